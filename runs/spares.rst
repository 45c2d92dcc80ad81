Spare cells of ``build/flow/results/asap7/carpinus_nms/base/6_final.def`` (SHA-256 1c5c314e67fb5f94...) from the checkout at ``ce95335``: PASS, 0 faults, 5 distance misses with the limits set to report.

Counts
------

151 clusters of 15 cells.

=====  ===================  ===========  ========  =====  =============
Type   Master               Per cluster  Expected  Found  Of the master
=====  ===================  ===========  ========  =====  =============
inv    INVx1_ASAP7_75t_L    2            302       302    302
nand2  NAND2x1_ASAP7_75t_L  2            302       302    302
nor2   NOR2x1_ASAP7_75t_L   2            302       302    302
aoi22  AOI22x1_ASAP7_75t_L  1            151       151    151
oai22  OAI22x1_ASAP7_75t_L  1            151       151    151
xor2   XOR2x1_ASAP7_75t_L   1            151       151    151
buf    BUFx2_ASAP7_75t_L    1            151       151    151
delay  HB1xp67_ASAP7_75t_L  1            151       151    151
flop   SDFHx1_ASAP7_75t_L   2            302       302    302
tiehi  TIEHIx1_ASAP7_75t_L  1            151       151    151
tielo  TIELOx1_ASAP7_75t_L  1            151       151    151
=====  ===================  ===========  ========  =====  =============

Clusters
--------

Centre of each cluster's cells in um, and the unit of the register nearest to it with its
distance.

=======  ======  ======  ======================
Cluster  X       Y       Nearest unit (um)
=======  ======  ======  ======================
000      8.23    68.04   g_lane[3].u_lane (1.6)
001      8.23    80.19   g_lane[3].u_lane (0.8)
002      8.23    92.07   g_lane[5].u_lane (0.7)
003      8.23    104.22  g_lane[5].u_lane (1.6)
004      8.02    134.46  g_lane[2].u_lane (0.7)
005      8.02    161.46  g_lane[2].u_lane (0.7)
006      19.58   50.22   g_lane[1].u_lane (1.6)
007      20.12   80.19   g_lane[3].u_lane (1.2)
008      20.12   92.07   g_lane[5].u_lane (1.3)
009      20.12   104.22  g_lane[5].u_lane (0.7)
010      20.12   116.10  g_lane[2].u_lane (1.2)
011      27.57   15.93   g_band[4].u_sort (0.7)
012      32.10   80.19   g_lane[3].u_lane (1.6)
013      32.10   92.07   g_lane[5].u_lane (1.8)
014      32.10   104.22  g_lane[2].u_lane (1.8)
015      32.10   116.10  g_lane[2].u_lane (1.8)
016      44.09   80.19   g_lane[5].u_lane (1.0)
017      36.59   135.54  g_band[0].u_sort (0.7)
018      36.59   160.65  g_band[0].u_sort (0.8)
019      48.57   106.92  g_lane[2].u_lane (1.6)
020      49.38   51.84   g_lane[1].u_lane (2.2)
021      56.24   8.10    g_band[4].u_sort (0.7)
022      56.24   20.25   g_band[4].u_sort (0.7)
023      56.24   32.13   g_band[4].u_sort (0.7)
024      56.24   44.28   g_band[4].u_sort (0.7)
025      59.59   140.13  g_band[0].u_sort (0.7)
026      68.12   46.71   u_merge (0.8)
027      68.23   128.25  u_merge (0.9)
028      68.23   140.13  u_merge (0.7)
029      68.23   152.28  g_band[0].u_sort (0.7)
030      68.23   170.10  g_band[0].u_sort (1.0)
031      78.44   75.87   u_kept_rf (0.9)
032      80.11   104.22  g_lane[4].u_lane (4.1)
033      80.11   116.10  u_control (0.7)
034      80.11   126.09  u_fbus_north (0.8)
035      80.59   47.79   u_kept_rf (0.9)
036      86.21   16.74   g_band[5].u_sort (0.7)
037      92.10   104.22  u_control (1.5)
038      92.10   116.10  u_fbus_south (0.7)
039      99.01   134.73  g_band[1].u_sort (0.7)
040      99.01   160.65  g_band[1].u_sort (0.7)
041      104.14  46.71   g_band[5].u_sort (0.7)
042      104.14  104.22  u_control (0.8)
043      107.32  76.14   u_ingest (0.7)
044      116.23  8.10    u_merge (0.7)
045      116.23  20.25   u_merge (0.7)
046      116.23  32.13   u_merge (0.8)
047      116.23  44.28   u_merge (0.9)
048      116.13  56.16   u_control (0.7)
049      116.13  104.22  u_ingest (1.1)
050      116.13  116.10  u_ingest (0.9)
051      116.13  126.09  u_merge (1.1)
052      122.77  140.13  u_merge (0.7)
053      122.77  164.16  u_fbus_north (0.7)
054      128.12  46.71   u_merge (0.7)
055      128.12  56.16   u_merge (0.7)
056      128.12  68.04   u_track_update (0.8)
057      128.12  80.19   g_lane[0].u_lane (0.9)
058      128.12  92.07   g_lane[0].u_lane (0.8)
059      128.12  104.22  u_ingest (0.7)
060      128.12  116.10  u_ingest (1.6)
061      128.17  128.25  u_fbus_south (0.9)
062      128.17  140.13  u_fbus_south (0.7)
063      128.17  152.28  u_merge (0.7)
064      128.17  164.16  g_band[1].u_sort (0.7)
065      140.54  44.28   g_band[6].u_sort (0.7)
066      140.10  56.16   g_band[6].u_sort (0.8)
067      140.10  68.04   u_track_update (1.2)
068      140.10  80.19   u_assign (0.7)
069      140.10  92.07   g_lane[0].u_lane (0.7)
070      140.10  104.22  g_lane[0].u_lane (1.8)
071      142.91  16.74   g_band[6].u_sort (1.0)
072      152.95  46.71   g_band[6].u_sort (0.7)
073      152.95  56.16   u_merge (0.9)
074      152.95  68.04   u_assign (0.8)
075      152.95  80.19   u_assign (0.7)
076      152.95  92.07   u_cost_build (0.9)
077      152.95  104.22  u_assign (0.9)
078      152.95  116.10  g_band[2].u_sort (0.9)
079      160.03  161.46  g_band[2].u_sort (0.7)
080      169.26  8.10    u_merge (0.7)
081      169.26  20.25   g_band[7].u_sort (0.7)
082      169.26  32.13   u_merge (0.7)
083      164.13  46.71   g_band[7].u_sort (1.0)
084      164.13  56.16   u_track_update (0.7)
085      164.13  68.04   u_assign (0.9)
086      164.13  80.19   u_assign (1.3)
087      164.13  92.07   u_cost_build (0.8)
088      164.13  104.22  u_fbus_south (0.7)
089      164.13  116.10  u_fbus_north (0.7)
090      163.05  128.25  g_band[2].u_sort (0.7)
091      174.01  8.10    g_band[7].u_sort (0.8)
092      174.01  32.13   g_band[7].u_sort (0.7)
093      174.01  44.28   u_assign (0.7)
094      175.91  56.16   u_assign (0.7)
095      175.91  68.04   u_assign (1.0)
096      175.91  80.19   u_assign (3.0)
097      175.91  92.07   u_assign (1.3)
098      175.91  104.22  u_assign (0.8)
099      175.91  116.10  u_assign (0.7)
100      175.91  126.09  u_fbus_south (0.7)
101      188.11  46.71   u_assign (0.7)
102      188.11  56.16   u_assign (1.6)
103      188.11  68.04   u_assign (0.8)
104      188.11  80.19   u_assign (1.7)
105      188.11  92.07   u_assign (0.8)
106      188.11  104.22  u_assign (0.7)
107      188.11  116.10  u_assign (1.0)
108      188.11  128.25  u_merge (1.0)
109      188.11  140.13  u_merge (0.7)
110      188.11  152.28  g_band[3].u_sort (0.8)
111      199.39  16.74   g_band[7].u_sort (1.0)
112      200.26  44.28   g_band[7].u_sort (0.7)
113      200.10  56.16   u_assign (1.0)
114      200.10  68.04   u_assign (1.6)
115      200.10  80.19   u_assign (1.6)
116      200.10  92.07   u_assign (0.9)
117      200.10  104.22  u_assign (0.8)
118      200.10  116.10  u_assign (0.7)
119      200.10  126.09  u_assign (1.5)
120      197.50  140.13  g_band[3].u_sort (0.7)
121      197.50  170.10  g_band[3].u_sort (1.6)
122      212.14  46.71   u_assign (0.8)
123      212.14  56.16   u_assign (0.9)
124      212.14  68.04   u_assign (1.3)
125      212.14  80.19   u_assign (0.7)
126      212.14  92.07   u_assign (0.7)
127      212.14  104.22  u_assign (1.4)
128      212.14  116.10  u_assign (0.8)
129      212.14  126.09  u_assign (1.1)
130      222.78  140.13  g_band[3].u_sort (0.9)
131      222.78  160.92  g_band[3].u_sort (0.9)
132      225.75  8.10    u_assign (0.7)
133      225.75  20.25   u_assign (0.7)
134      225.75  32.13   u_assign (0.7)
135      225.75  44.28   u_assign (0.7)
136      224.13  56.16   u_assign (1.5)
137      218.51  68.04   u_assign (0.7)
138      218.51  80.19   u_cost_build (0.7)
139      224.13  116.10  u_assign (0.7)
140      224.07  128.25  u_assign (0.7)
141      235.04  8.10    u_assign (1.5)
142      235.04  20.25   u_assign (1.2)
143      235.04  32.13   u_assign (0.7)
144      235.04  44.28   u_assign (1.0)
145      236.12  56.16   u_assign (2.3)
146      248.10  46.71   u_assign (1.5)
147      248.10  56.16   u_assign (2.1)
148      225.75  117.18  u_assign (0.7)
149      3.27    12.96   g_lane[1].u_lane (1.4)
150      3.27    34.83   g_lane[1].u_lane (0.7)
=======  ======  ======  ======================

Distances
---------

A distance is the Euclidean distance in um between the cell centres of a register and of the
nearest placed spare of one type. Each cell of the table gives the largest distance over the
unit's registers and the 95th percentile by nearest rank. Registers are the design's flops
without the spares, and the feature-bus stages and the reset synchronizer count as units of
their own. The limit is 10 um for u_ingest, u_control, u_merge, u_assign, u_track_update,
u_egress and 25 um for every other unit, and it applies to the largest distance.

================  =========  =====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Unit              Registers  Limit  inv          nand2        nor2         aoi22        oai22        xor2         buf          delay        flop         tiehi        tielo
================  =========  =====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
u_reset_sync      2          25     10.3 / 10.3  10.6 / 10.6  10.5 / 10.5  10.8 / 10.8  10.8 / 10.8  10.8 / 10.8  10.5 / 10.5  10.5 / 10.5  10.0 / 10.0  10.0 / 10.0  10.0 / 10.0
u_ingest          705        10     19.7 / 12.4  18.6 / 12.2  19.0 / 12.2  18.5 / 12.1  18.8 / 12.2  19.3 / 12.3  19.5 / 12.2  19.6 / 12.3  19.1 / 12.2  19.9 / 12.6  20.0 / 12.6
g_band[0].u_sort  858        25     13.5 / 11.5  13.2 / 11.1  13.5 / 11.3  13.3 / 11.2  13.5 / 11.3  13.7 / 11.6  13.7 / 11.6  13.8 / 11.7  13.2 / 11.1  13.6 / 11.5  13.6 / 11.6
g_band[1].u_sort  858        25     13.8 / 11.9  13.5 / 11.8  13.7 / 11.9  13.4 / 11.9  13.6 / 12.0  13.8 / 12.0  13.9 / 12.0  14.0 / 12.0  13.3 / 11.9  13.6 / 11.9  13.6 / 12.0
g_band[2].u_sort  858        25     17.4 / 14.9  17.0 / 14.8  17.2 / 14.8  17.0 / 14.7  17.2 / 14.7  17.3 / 14.9  17.4 / 14.9  17.4 / 14.9  17.0 / 14.7  17.3 / 14.9  17.3 / 14.9
g_band[3].u_sort  858        25     12.4 / 9.9   11.6 / 10.1  11.9 / 9.9   11.9 / 10.1  12.0 / 10.0  12.6 / 9.9   12.5 / 9.9   12.7 / 9.9   11.6 / 10.0  12.3 / 10.0  12.4 / 10.0
g_band[4].u_sort  858        25     19.7 / 16.5  20.0 / 17.0  19.6 / 16.7  20.3 / 17.1  19.9 / 16.9  19.5 / 16.7  19.5 / 16.7  19.4 / 16.5  20.0 / 16.8  19.8 / 16.6  19.8 / 16.6
g_band[5].u_sort  858        25     16.7 / 14.6  17.2 / 14.9  16.8 / 14.7  17.3 / 15.0  17.1 / 14.8  16.8 / 14.7  16.7 / 14.6  16.7 / 14.6  16.9 / 14.7  16.7 / 14.5  16.6 / 14.5
g_band[6].u_sort  858        25     14.6 / 13.0  15.1 / 13.2  15.0 / 13.1  15.4 / 13.3  15.3 / 13.3  15.2 / 13.2  14.9 / 13.1  14.9 / 13.0  14.6 / 12.9  14.4 / 13.0  14.3 / 12.9
g_band[7].u_sort  858        25     14.6 / 13.0  15.1 / 13.1  15.0 / 13.0  15.4 / 13.2  15.3 / 13.2  15.2 / 13.2  14.9 / 13.1  14.9 / 13.0  14.6 / 12.8  14.4 / 12.8  14.4 / 12.9
top level         2          25     4.4 / 4.4    4.9 / 4.9    4.7 / 4.7    5.2 / 5.2    5.0 / 5.0    4.9 / 4.9    4.6 / 4.6    4.6 / 4.6    4.3 / 4.3    4.1 / 4.1    4.1 / 4.1
u_merge           1397       10     13.0 / 7.2   12.9 / 7.0   12.8 / 7.1   12.7 / 7.0   12.6 / 7.1   12.5 / 7.2   12.8 / 7.3   12.7 / 7.3   13.1 / 7.2   13.3 / 7.3   13.3 / 7.2
u_control         510        10     14.6 / 8.5   15.1 / 8.3   14.6 / 8.4   15.0 / 8.5   14.7 / 8.7   14.3 / 8.8   14.5 / 8.6   14.3 / 8.6   15.1 / 8.1   14.9 / 8.4   14.8 / 8.3
u_kept_rf         2240       25     19.5 / 16.2  19.6 / 16.8  19.5 / 16.5  19.5 / 16.9  19.4 / 16.7  19.6 / 16.5  19.6 / 16.4  19.7 / 16.3  19.6 / 16.6  19.6 / 16.3  19.5 / 16.2
g_lane[0].u_lane  774        25     14.0 / 11.2  13.9 / 11.3  13.8 / 11.3  14.1 / 11.4  13.9 / 11.3  14.2 / 11.3  14.1 / 11.4  14.1 / 11.4  14.0 / 11.3  13.9 / 11.3  13.8 / 11.3
g_lane[1].u_lane  774        25     17.9 / 15.3  17.8 / 15.2  18.0 / 15.2  17.7 / 15.3  18.1 / 15.2  17.6 / 15.1  17.8 / 15.2  17.9 / 15.3  18.2 / 15.2  18.1 / 15.4  18.1 / 15.4
g_lane[2].u_lane  774        25     15.7 / 13.5  15.8 / 13.6  15.5 / 13.5  16.1 / 13.8  15.9 / 13.6  15.7 / 13.5  15.5 / 13.5  15.5 / 13.5  15.7 / 13.4  16.0 / 13.4  16.0 / 13.4
g_lane[3].u_lane  774        25     17.8 / 14.1  18.2 / 14.4  18.1 / 14.3  18.2 / 14.5  18.2 / 14.5  17.7 / 14.4  17.9 / 14.3  17.7 / 14.2  17.9 / 14.2  17.8 / 14.1  17.8 / 14.0
g_lane[4].u_lane  774        25     16.6 / 15.3  16.6 / 15.2  16.8 / 15.2  16.9 / 15.4  17.2 / 15.4  16.7 / 15.3  16.7 / 15.3  16.8 / 15.3  16.9 / 15.2  16.5 / 15.2  16.7 / 15.2
g_lane[5].u_lane  774        25     13.8 / 11.5  14.2 / 11.7  13.8 / 11.5  14.0 / 11.7  13.8 / 11.5  13.4 / 11.3  13.7 / 11.4  13.6 / 11.3  14.3 / 11.8  14.1 / 11.8  14.1 / 11.7
u_cost_build      461        25     17.9 / 13.5  17.1 / 13.3  17.6 / 13.1  17.3 / 13.2  17.7 / 13.4  18.2 / 13.6  18.0 / 13.6  18.2 / 13.6  17.1 / 13.1  17.7 / 13.5  17.8 / 13.6
u_assign          4714       10     8.4 / 7.1    8.4 / 7.0    8.6 / 7.0    8.6 / 7.1    8.5 / 7.1    8.7 / 7.1    8.5 / 7.1    8.5 / 7.1    8.5 / 7.1    8.5 / 7.1    8.5 / 7.1
u_track_update    412        10     13.3 / 8.1   12.3 / 7.4   12.7 / 7.8   12.6 / 7.6   12.6 / 7.7   13.0 / 8.3   13.2 / 8.3   13.4 / 8.4   12.7 / 7.5   13.2 / 8.2   13.3 / 8.3
u_egress          85         10     27.7 / 26.2  28.8 / 27.4  28.2 / 26.7  28.9 / 27.5  28.4 / 27.0  27.9 / 26.4  27.9 / 26.4  27.7 / 26.2  28.6 / 27.1  27.9 / 26.4  27.7 / 26.2
u_fbus_north      544        25     16.4 / 10.8  16.8 / 10.0  16.7 / 10.2  16.5 / 9.9   16.5 / 10.2  16.5 / 10.5  16.7 / 10.8  16.7 / 10.9  16.3 / 10.3  16.2 / 10.8  16.1 / 10.9
u_fbus_south      544        25     8.7 / 7.6    8.5 / 7.3    8.5 / 7.4    8.5 / 7.3    8.6 / 7.5    8.6 / 7.6    8.5 / 7.6    8.6 / 7.7    8.6 / 7.5    8.7 / 7.7    8.8 / 7.7
================  =========  =====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Spare flops
-----------

Centre in um, and place in the chain file /work/rel32/build/scan_chains.tsv.

================  ======  ======  =====  ========
Flop              X       Y       Chain  Position
================  ======  ======  =====  ========
spare_000_flop_0  8.02    67.63   14     175
spare_000_flop_1  8.02    67.91   14     176
spare_001_flop_0  8.02    79.78   14     177
spare_001_flop_1  8.02    80.06   8      599
spare_002_flop_0  8.02    91.66   8      606
spare_002_flop_1  8.02    91.94   8      605
spare_003_flop_0  8.02    103.81  8      604
spare_003_flop_1  8.02    104.09  8      603
spare_004_flop_0  7.80    134.06  2      63
spare_004_flop_1  7.80    134.32  2      64
spare_005_flop_0  7.80    161.06  2      65
spare_005_flop_1  7.80    161.32  2      66
spare_006_flop_0  19.36   49.81   14     189
spare_006_flop_1  19.36   50.09   14     1176
spare_007_flop_0  19.90   79.78   5      99
spare_007_flop_1  19.90   80.06   5      98
spare_008_flop_0  19.90   91.66   5      97
spare_008_flop_1  19.90   91.94   8      595
spare_009_flop_0  19.90   103.81  8      601
spare_009_flop_1  19.90   104.09  8      588
spare_010_flop_0  19.90   115.69  8      586
spare_010_flop_1  19.90   115.97  5      431
spare_011_flop_0  27.35   15.53   14     905
spare_011_flop_1  27.35   15.79   14     904
spare_012_flop_0  31.89   79.78   5      106
spare_012_flop_1  31.89   80.06   5      105
spare_013_flop_0  31.89   91.66   5      104
spare_013_flop_1  31.89   91.94   5      107
spare_014_flop_0  31.89   103.81  5      108
spare_014_flop_1  31.89   104.09  5      447
spare_015_flop_0  31.89   115.69  5      448
spare_015_flop_1  31.89   115.97  5      449
spare_016_flop_0  43.88   79.78   5      111
spare_016_flop_1  43.88   80.06   5      112
spare_017_flop_0  36.37   135.13  2      68
spare_017_flop_1  36.37   135.41  2      69
spare_018_flop_0  36.37   160.25  2      325
spare_018_flop_1  36.37   160.51  2      326
spare_019_flop_0  48.36   106.51  1      44
spare_019_flop_1  48.36   106.78  1      43
spare_020_flop_0  49.17   51.44   14     1182
spare_020_flop_1  49.17   51.70   14     1181
spare_021_flop_0  56.03   7.70    14     906
spare_021_flop_1  56.03   7.96    14     1423
spare_022_flop_0  56.03   19.84   14     1424
spare_022_flop_1  56.03   20.12   14     1425
spare_023_flop_0  56.03   31.73   14     1409
spare_023_flop_1  56.03   32.00   14     1410
spare_024_flop_0  56.03   43.88   14     1437
spare_024_flop_1  56.03   44.14   14     1438
spare_025_flop_0  59.37   139.73  1      729
spare_025_flop_1  59.37   140.00  1      724
spare_026_flop_0  67.91   46.31   12     1064
spare_026_flop_1  67.91   46.58   12     1065
spare_027_flop_0  68.01   127.84  1      709
spare_027_flop_1  68.01   128.12  1      726
spare_028_flop_0  68.01   139.73  1      723
spare_028_flop_1  68.01   140.00  1      722
spare_029_flop_0  68.01   151.88  1      1095
spare_029_flop_1  68.01   152.14  1      1096
spare_030_flop_0  68.01   169.69  1      1060
spare_030_flop_1  68.01   169.97  1      1059
spare_031_flop_0  78.22   75.47   8      851
spare_031_flop_1  78.22   75.73   8      850
spare_032_flop_0  79.89   103.81  1      28
spare_032_flop_1  79.89   104.09  1      27
spare_033_flop_0  79.89   115.69  2      774
spare_033_flop_1  79.89   115.97  2      775
spare_034_flop_0  79.89   125.69  2      781
spare_034_flop_1  79.89   125.95  2      780
spare_035_flop_0  80.38   47.39   9      1175
spare_035_flop_1  80.38   47.66   9      1174
spare_036_flop_0  85.99   16.34   12     1069
spare_036_flop_1  85.99   16.60   12     1068
spare_037_flop_0  91.88   103.81  10     345
spare_037_flop_1  91.88   104.09  10     337
spare_038_flop_0  91.88   115.69  2      1001
spare_038_flop_1  91.88   115.97  2      1000
spare_039_flop_0  98.79   134.32  2      955
spare_039_flop_1  98.79   134.60  1      369
spare_040_flop_0  98.79   160.25  1      371
spare_040_flop_1  98.79   160.51  1      361
spare_041_flop_0  103.92  46.31   9      1194
spare_041_flop_1  103.92  46.58   9      1191
spare_042_flop_0  103.92  103.81  2      1417
spare_042_flop_1  103.92  104.09  2      1418
spare_043_flop_0  107.11  75.73   13     148
spare_043_flop_1  107.11  76.00   13     147
spare_044_flop_0  116.02  7.70    10     754
spare_044_flop_1  116.02  7.96    10     755
spare_045_flop_0  116.02  19.84   10     756
spare_045_flop_1  116.02  20.12   10     757
spare_046_flop_0  116.02  31.73   10     747
spare_046_flop_1  116.02  32.00   10     748
spare_047_flop_0  116.02  43.88   10     1033
spare_047_flop_1  116.02  44.14   10     1186
spare_048_flop_0  115.91  55.75   10     1185
spare_048_flop_1  115.91  56.03   13     146
spare_049_flop_0  115.91  103.81  3      169
spare_049_flop_1  115.91  104.09  3      168
spare_050_flop_0  115.91  115.69  4      15
spare_050_flop_1  115.91  115.97  4      16
spare_051_flop_0  115.91  125.69  3      54
spare_051_flop_1  115.91  125.95  3      53
spare_052_flop_0  122.55  139.73  4      191
spare_052_flop_1  122.55  140.00  4      190
spare_053_flop_0  122.55  163.75  4      569
spare_053_flop_1  122.55  164.02  4      570
spare_054_flop_0  127.90  46.31   15     31
spare_054_flop_1  127.90  46.58   15     32
spare_055_flop_0  127.90  55.75   10     1290
spare_055_flop_1  127.90  56.03   10     1291
spare_056_flop_0  127.90  67.63   10     1392
spare_056_flop_1  127.90  67.91   10     1393
spare_057_flop_0  127.90  79.78   4      924
spare_057_flop_1  127.90  80.06   4      925
spare_058_flop_0  127.90  91.66   4      815
spare_058_flop_1  127.90  91.94   4      816
spare_059_flop_0  127.90  103.81  13     99
spare_059_flop_1  127.90  104.09  13     98
spare_060_flop_0  127.90  115.69  4      1095
spare_060_flop_1  127.90  115.97  4      97
spare_061_flop_0  127.95  127.84  4      478
spare_061_flop_1  127.95  128.12  4      479
spare_062_flop_0  127.95  139.73  4      222
spare_062_flop_1  127.95  140.00  4      221
spare_063_flop_0  127.95  151.88  4      282
spare_063_flop_1  127.95  152.14  4      283
spare_064_flop_0  127.95  163.75  4      576
spare_064_flop_1  127.95  164.02  4      685
spare_065_flop_0  140.32  43.88   15     850
spare_065_flop_1  140.32  44.14   15     808
spare_066_flop_0  139.89  55.75   15     1430
spare_066_flop_1  139.89  56.03   15     1429
spare_067_flop_0  139.89  67.63   15     1270
spare_067_flop_1  139.89  67.91   15     1269
spare_068_flop_0  139.89  79.78   4      950
spare_068_flop_1  139.89  80.06   4      951
spare_069_flop_0  139.89  91.66   4      831
spare_069_flop_1  139.89  91.94   4      830
spare_070_flop_0  139.89  103.81  4      1098
spare_070_flop_1  139.89  104.09  4      1099
spare_071_flop_0  142.69  16.34   15     851
spare_071_flop_1  142.69  16.60   15     852
spare_072_flop_0  152.74  46.31   15     809
spare_072_flop_1  152.74  46.58   15     810
spare_073_flop_0  152.74  55.75   15     1458
spare_073_flop_1  152.74  56.03   15     1459
spare_074_flop_0  152.74  67.63   15     1451
spare_074_flop_1  152.74  67.91   15     1452
spare_075_flop_0  152.74  79.78   4      969
spare_075_flop_1  152.74  80.06   4      970
spare_076_flop_0  152.74  91.66   7      79
spare_076_flop_1  152.74  91.94   7      78
spare_077_flop_0  152.74  103.81  7      241
spare_077_flop_1  152.74  104.09  7      242
spare_078_flop_0  152.74  115.69  3      1014
spare_078_flop_1  152.74  115.97  3      1013
spare_079_flop_0  159.81  161.06  4      741
spare_079_flop_1  159.81  161.32  4      742
spare_080_flop_0  169.05  7.70    15     991
spare_080_flop_1  169.05  7.96    15     992
spare_081_flop_0  169.05  19.84   15     993
spare_081_flop_1  169.05  20.12   15     854
spare_082_flop_0  169.05  31.73   15     960
spare_082_flop_1  169.05  32.00   15     961
spare_083_flop_0  163.92  46.31   11     483
spare_083_flop_1  163.92  46.58   11     482
spare_084_flop_0  163.92  55.75   11     542
spare_084_flop_1  163.92  56.03   11     543
spare_085_flop_0  163.92  67.63   11     556
spare_085_flop_1  163.92  67.91   11     557
spare_086_flop_0  163.92  79.78   7      169
spare_086_flop_1  163.92  80.06   7      170
spare_087_flop_0  163.92  91.66   7      163
spare_087_flop_1  163.92  91.94   7      162
spare_088_flop_0  163.92  103.81  7      494
spare_088_flop_1  163.92  104.09  7      495
spare_089_flop_0  163.92  115.69  7      543
spare_089_flop_1  163.92  115.97  7      555
spare_090_flop_0  162.84  127.84  3      260
spare_090_flop_1  162.84  128.12  3      551
spare_091_flop_0  173.80  7.70    15     994
spare_091_flop_1  173.80  7.96    15     995
spare_092_flop_0  173.80  31.73   15     987
spare_092_flop_1  173.80  32.00   15     988
spare_093_flop_0  173.80  43.88   15     978
spare_093_flop_1  173.80  44.14   11     562
spare_094_flop_0  175.69  55.75   11     547
spare_094_flop_1  175.69  56.03   11     559
spare_095_flop_0  175.69  67.63   11     560
spare_095_flop_1  175.69  67.91   11     561
spare_096_flop_0  175.69  79.78   7      1085
spare_096_flop_1  175.69  80.06   7      1086
spare_097_flop_0  175.69  91.66   7      1079
spare_097_flop_1  175.69  91.94   7      1080
spare_098_flop_0  175.69  103.81  7      691
spare_098_flop_1  175.69  104.09  7      690
spare_099_flop_0  175.69  115.69  7      597
spare_099_flop_1  175.69  115.97  7      596
spare_100_flop_0  175.69  125.69  6      276
spare_100_flop_1  175.69  125.95  6      275
spare_101_flop_0  187.89  46.31   13     1165
spare_101_flop_1  187.89  46.58   11     566
spare_102_flop_0  187.89  55.75   11     1210
spare_102_flop_1  187.89  56.03   11     1211
spare_103_flop_0  187.89  67.63   11     1215
spare_103_flop_1  187.89  67.91   7      1402
spare_104_flop_0  187.89  79.78   7      1403
spare_104_flop_1  187.89  80.06   7      1404
spare_105_flop_0  187.89  91.66   7      1396
spare_105_flop_1  187.89  91.94   7      1397
spare_106_flop_0  187.89  103.81  7      854
spare_106_flop_1  187.89  104.09  7      855
spare_107_flop_0  187.89  115.69  6      596
spare_107_flop_1  187.89  115.97  6      597
spare_108_flop_0  187.89  127.84  0      182
spare_108_flop_1  187.89  128.12  0      183
spare_109_flop_0  187.89  139.73  0      200
spare_109_flop_1  187.89  140.00  0      199
spare_110_flop_0  187.89  151.88  0      193
spare_110_flop_1  187.89  152.14  0      192
spare_111_flop_0  199.18  16.34   15     996
spare_111_flop_1  199.18  16.60   13     1164
spare_112_flop_0  200.04  43.88   11     1224
spare_112_flop_1  200.04  44.14   11     1214
spare_113_flop_0  199.88  55.75   11     1212
spare_113_flop_1  199.88  56.03   11     1213
spare_114_flop_0  199.88  67.63   11     1218
spare_114_flop_1  199.88  67.91   11     1219
spare_115_flop_0  199.88  79.78   7      1407
spare_115_flop_1  199.88  80.06   7      1408
spare_116_flop_0  199.88  91.66   7      1401
spare_116_flop_1  199.88  91.94   6      594
spare_117_flop_0  199.88  103.81  6      593
spare_117_flop_1  199.88  104.09  6      592
spare_118_flop_0  199.88  115.69  6      591
spare_118_flop_1  199.88  115.97  6      595
spare_119_flop_0  199.88  125.69  0      1180
spare_119_flop_1  199.88  125.95  0      1179
spare_120_flop_0  197.29  139.73  0      202
spare_120_flop_1  197.29  140.00  0      201
spare_121_flop_0  197.29  169.69  0      124
spare_121_flop_1  197.29  169.97  0      125
spare_122_flop_0  211.92  46.31   11     1226
spare_122_flop_1  211.92  46.58   11     1227
spare_123_flop_0  211.92  55.75   11     1228
spare_123_flop_1  211.92  56.03   11     1229
spare_124_flop_0  211.92  67.63   7      1416
spare_124_flop_1  211.92  67.91   7      1417
spare_125_flop_0  211.92  79.78   7      1412
spare_125_flop_1  211.92  80.06   7      1413
spare_126_flop_0  211.92  91.66   6      590
spare_126_flop_1  211.92  91.94   6      589
spare_127_flop_0  211.92  103.81  6      588
spare_127_flop_1  211.92  104.09  6      587
spare_128_flop_0  211.92  115.69  6      586
spare_128_flop_1  211.92  115.97  6      585
spare_129_flop_0  211.92  125.69  0      1181
spare_129_flop_1  211.92  125.95  0      1182
spare_130_flop_0  222.56  139.73  0      1183
spare_130_flop_1  222.56  140.00  0      1189
spare_131_flop_0  222.56  160.51  0      1188
spare_131_flop_1  222.56  160.79  0      1187
spare_132_flop_0  225.53  7.70    13     1163
spare_132_flop_1  225.53  7.96    13     1162
spare_133_flop_0  225.53  19.84   13     891
spare_133_flop_1  225.53  20.12   13     890
spare_134_flop_0  225.53  31.73   13     889
spare_134_flop_1  225.53  32.00   13     888
spare_135_flop_0  225.53  43.88   13     884
spare_135_flop_1  225.53  44.14   13     883
spare_136_flop_0  223.91  55.75   13     395
spare_136_flop_1  223.91  56.03   13     396
spare_137_flop_0  218.30  67.63   13     399
spare_137_flop_1  218.30  67.91   13     398
spare_138_flop_0  218.30  79.78   7      1418
spare_138_flop_1  218.30  80.06   7      1419
spare_139_flop_0  223.91  115.69  6      584
spare_139_flop_1  223.91  115.97  6      583
spare_140_flop_0  223.86  127.84  0      1184
spare_140_flop_1  223.86  128.12  0      1185
spare_141_flop_0  234.82  7.70    13     1158
spare_141_flop_1  234.82  7.96    13     1157
spare_142_flop_0  234.82  19.84   13     886
spare_142_flop_1  234.82  20.12   13     885
spare_143_flop_0  234.82  31.73   13     882
spare_143_flop_1  234.82  32.00   13     881
spare_144_flop_0  234.82  43.88   13     880
spare_144_flop_1  234.82  44.14   13     879
spare_145_flop_0  235.90  55.75   13     390
spare_145_flop_1  235.90  56.03   13     391
spare_146_flop_0  247.89  46.31   13     876
spare_146_flop_1  247.89  46.58   13     875
spare_147_flop_0  247.89  55.75   13     387
spare_147_flop_1  247.89  56.03   13     386
spare_148_flop_0  225.53  116.78  6      582
spare_148_flop_1  225.53  117.04  6      581
spare_149_flop_0  3.05    12.55   14     903
spare_149_flop_1  3.05    12.82   14     902
spare_150_flop_0  3.05    34.42   14     172
spare_150_flop_1  3.05    34.70   14     173
================  ======  ======  =====  ========

Faults
------

None.

Distance misses
---------------

::

    u_ingest: over the 10 um limit for inv 19.7, nand2 18.6, nor2 19.0, aoi22 18.5, oai22 18.8, xor2 19.3, buf 19.5, delay 19.6, flop 19.1, tiehi 19.9, tielo 20.0 um, 66 of 705 registers beyond it, worst u_ingest.box_row_sum[8]$_DFFE_PP_ at 20.0 um from a spare tielo
    u_merge: over the 10 um limit for inv 13.0, nand2 12.9, nor2 12.8, aoi22 12.7, oai22 12.6, xor2 12.5, buf 12.8, delay 12.7, flop 13.1, tiehi 13.3, tielo 13.3 um, 13 of 1397 registers beyond it, worst u_merge.g_band[4].has_head$_SDFF_PP0_ at 13.3 um from a spare tiehi
    u_control: over the 10 um limit for inv 14.6, nand2 15.1, nor2 14.6, aoi22 15.0, oai22 14.7, xor2 14.3, buf 14.5, delay 14.3, flop 15.1, tiehi 14.9, tielo 14.8 um, 8 of 510 registers beyond it, worst u_control.lane_valid_q[5]$_SDFF_PP0_ at 15.1 um from a spare flop
    u_track_update: over the 10 um limit for inv 13.3, nand2 12.3, nor2 12.7, aoi22 12.6, oai22 12.6, xor2 13.0, buf 13.2, delay 13.4, flop 12.7, tiehi 13.2, tielo 13.3 um, 12 of 412 registers beyond it, worst u_track_update.survivor_word[60]$_DFFE_PP_ at 13.4 um from a spare delay
    u_egress: over the 10 um limit for inv 27.7, nand2 28.8, nor2 28.2, aoi22 28.9, oai22 28.4, xor2 27.9, buf 27.9, delay 27.7, flop 28.6, tiehi 27.9, tielo 27.7 um, 43 of 85 registers beyond it, worst u_egress.obj_out_data[1]$_DFFE_PP_ at 28.9 um from a spare aoi22
