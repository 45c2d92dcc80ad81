Spare cells of ``build/flow/results/asap7/carpinus_nms/base/6_final.def`` (SHA-256 2fa452952483221e...) from the checkout at ``0f0df74``: PASS, 0 faults, 4 distance misses with the limits set to report.

Counts
------

149 clusters of 15 cells.

=====  ===================  ===========  ========  =====  =============
Type   Master               Per cluster  Expected  Found  Of the master
=====  ===================  ===========  ========  =====  =============
inv    INVx1_ASAP7_75t_L    2            298       298    298
nand2  NAND2x1_ASAP7_75t_L  2            298       298    298
nor2   NOR2x1_ASAP7_75t_L   2            298       298    298
aoi22  AOI22x1_ASAP7_75t_L  1            149       149    149
oai22  OAI22x1_ASAP7_75t_L  1            149       149    149
xor2   XOR2x1_ASAP7_75t_L   1            149       149    149
buf    BUFx2_ASAP7_75t_L    1            149       149    149
delay  HB1xp67_ASAP7_75t_L  1            149       149    149
flop   SDFHx1_ASAP7_75t_L   2            298       298    298
tiehi  TIEHIx1_ASAP7_75t_L  1            149       149    149
tielo  TIELOx1_ASAP7_75t_L  1            149       149    149
=====  ===================  ===========  ========  =====  =============

Clusters
--------

Centre of each cluster's cells in um, and the unit of the register nearest to it with its
distance.

=======  ======  ======  ======================
Cluster  X       Y       Nearest unit (um)
=======  ======  ======  ======================
000      8.23    68.04   g_lane[5].u_lane (1.6)
001      8.23    80.19   g_lane[5].u_lane (1.5)
002      8.23    92.07   g_lane[4].u_lane (1.9)
003      8.23    104.22  g_lane[4].u_lane (1.6)
004      8.02    134.73  g_lane[1].u_lane (3.4)
005      8.02    161.73  g_lane[1].u_lane (0.7)
006      19.25   50.22   g_lane[3].u_lane (1.8)
007      20.12   80.19   g_lane[5].u_lane (0.8)
008      20.12   104.22  g_lane[4].u_lane (1.9)
009      27.57   16.47   g_band[4].u_sort (0.7)
010      32.10   80.19   g_lane[5].u_lane (0.7)
011      32.10   92.07   g_lane[4].u_lane (1.7)
012      36.64   136.35  g_band[0].u_sort (0.7)
013      36.75   160.65  g_band[0].u_sort (0.7)
014      47.49   106.92  g_lane[2].u_lane (0.7)
015      49.98   77.49   g_lane[5].u_lane (0.9)
016      56.24   8.10    g_band[4].u_sort (0.7)
017      56.24   20.25   g_band[4].u_sort (0.7)
018      56.24   32.13   g_band[4].u_sort (0.7)
019      56.24   44.28   g_band[4].u_sort (0.7)
020      56.13   56.16   u_merge (0.8)
021      68.12   46.71   u_merge (1.0)
022      68.12   116.10  g_lane[1].u_lane (0.7)
023      68.23   128.25  u_merge (0.8)
024      68.23   140.13  g_band[0].u_sort (0.7)
025      68.23   152.28  g_band[0].u_sort (0.7)
026      68.23   164.16  g_band[0].u_sort (1.6)
027      68.23   170.10  g_band[0].u_sort (0.8)
028      73.68   104.76  u_kept_rf (0.9)
029      78.11   77.76   u_cost_build (0.7)
030      80.06   48.06   u_kept_rf (0.8)
031      80.11   116.10  u_control (0.7)
032      80.11   126.09  u_fbus_north (0.8)
033      86.21   16.20   g_band[5].u_sort (0.7)
034      92.10   116.10  u_control (1.0)
035      94.04   128.25  g_band[1].u_sort (0.7)
036      99.22   161.46  g_band[1].u_sort (1.0)
037      104.14  46.71   g_band[5].u_sort (1.0)
038      104.14  80.19   u_ingest (0.7)
039      104.14  116.10  u_fbus_north (0.7)
040      104.14  126.09  g_band[1].u_sort (0.7)
041      116.23  8.10    u_merge (0.8)
042      116.23  20.25   g_band[5].u_sort (1.6)
043      116.23  32.13   g_band[5].u_sort (0.7)
044      116.23  44.28   u_merge (0.7)
045      116.13  56.16   u_merge (0.9)
046      116.13  68.04   u_control (0.7)
047      116.13  80.19   u_ingest (1.0)
048      116.13  92.07   u_ingest (0.7)
049      116.13  104.22  u_control (0.8)
050      116.13  116.10  u_fbus_north (0.7)
051      116.13  126.09  u_merge (1.2)
052      122.77  152.28  g_band[1].u_sort (0.7)
053      122.77  164.16  u_fbus_north (0.7)
054      128.12  56.16   g_band[6].u_sort (0.8)
055      128.12  68.04   u_cost_build (0.8)
056      128.12  80.19   g_lane[0].u_lane (0.9)
057      128.12  92.07   g_lane[0].u_lane (0.7)
058      128.12  104.22  g_lane[0].u_lane (0.7)
059      128.12  116.10  u_fbus_south (0.9)
060      128.17  128.25  u_merge (0.7)
061      128.17  140.13  g_band[2].u_sort (1.1)
062      128.17  152.28  u_merge (1.0)
063      128.17  164.16  g_band[1].u_sort (1.0)
064      140.54  8.10    u_fbus_south (0.7)
065      140.54  44.28   g_band[6].u_sort (0.7)
066      140.10  56.16   g_band[6].u_sort (0.7)
067      140.10  68.04   u_track_update (1.5)
068      140.10  80.19   u_assign (0.7)
069      140.10  92.07   g_lane[0].u_lane (0.7)
070      140.10  104.22  g_lane[0].u_lane (2.3)
071      140.10  116.10  g_lane[0].u_lane (0.9)
072      152.95  46.71   g_band[6].u_sort (0.7)
073      152.95  56.16   u_assign (0.7)
074      152.95  68.04   u_assign (0.7)
075      152.95  80.19   u_assign (0.7)
076      152.95  92.07   u_track_update (0.7)
077      152.95  104.22  u_track_update (0.8)
078      152.95  116.10  u_fbus_north (0.7)
079      160.25  161.46  g_band[2].u_sort (0.9)
080      169.26  8.10    u_merge (0.7)
081      169.26  32.13   u_merge (0.7)
082      164.13  46.71   u_merge (1.3)
083      164.13  56.16   u_track_update (1.1)
084      164.13  68.04   u_assign (0.7)
085      164.13  80.19   u_assign (0.9)
086      164.13  92.07   u_track_update (1.1)
087      164.13  104.22  u_track_update (1.2)
088      164.13  116.10  g_band[2].u_sort (0.9)
089      163.05  128.25  g_band[2].u_sort (0.7)
090      171.21  18.90   g_band[7].u_sort (1.0)
091      174.01  8.10    g_band[7].u_sort (0.8)
092      174.01  32.13   u_assign (1.2)
093      174.01  44.28   u_assign (1.2)
094      175.91  56.16   u_assign (0.7)
095      175.91  68.04   u_assign (0.7)
096      175.91  80.19   u_assign (0.7)
097      175.91  92.07   u_assign (1.3)
098      175.91  104.22  u_assign (0.7)
099      175.91  116.10  u_assign (1.1)
100      175.91  126.09  u_fbus_south (0.7)
101      188.11  46.71   u_assign (0.8)
102      188.11  56.16   u_assign (1.0)
103      188.11  68.04   u_assign (0.7)
104      188.11  80.19   u_assign (0.8)
105      188.11  92.07   u_assign (0.8)
106      188.11  104.22  u_assign (0.9)
107      188.11  116.10  u_assign (0.7)
108      188.11  128.25  u_assign (0.9)
109      188.11  140.13  u_merge (1.0)
110      188.11  152.28  g_band[3].u_sort (0.7)
111      188.11  164.16  g_band[3].u_sort (1.3)
112      199.18  17.28   g_band[7].u_sort (0.7)
113      200.26  44.28   u_assign (0.7)
114      200.10  56.16   u_assign (0.8)
115      200.10  68.04   u_assign (1.6)
116      200.10  80.19   u_assign (1.2)
117      200.10  92.07   u_assign (0.7)
118      200.10  104.22  u_assign (0.8)
119      200.10  116.10  u_assign (1.0)
120      200.10  126.09  u_assign (1.5)
121      197.50  140.13  u_assign (0.7)
122      212.14  46.71   u_assign (1.5)
123      212.14  56.16   u_assign (0.9)
124      212.14  68.04   u_assign (1.1)
125      212.14  80.19   u_assign (0.7)
126      212.14  92.07   u_assign (0.7)
127      212.14  104.22  u_assign (1.5)
128      212.14  116.10  u_assign (1.1)
129      212.14  126.09  u_assign (1.1)
130      222.99  160.92  g_band[3].u_sort (0.7)
131      225.75  20.25   u_assign (0.7)
132      225.75  32.13   u_assign (0.7)
133      225.75  44.28   u_assign (0.7)
134      224.13  56.16   u_assign (2.4)
135      218.51  68.04   u_assign (0.7)
136      224.13  116.10  u_merge (0.7)
137      224.07  128.25  g_band[3].u_sort (0.9)
138      229.85  10.80   g_band[7].u_sort (0.8)
139      235.04  20.25   g_band[7].u_sort (0.7)
140      235.04  32.13   u_assign (1.0)
141      235.04  44.28   u_assign (0.7)
142      236.12  56.16   u_assign (1.6)
143      248.10  46.71   u_assign (0.9)
144      248.10  56.16   u_assign (1.4)
145      225.75  117.18  u_merge (0.7)
146      157.22  144.18  g_band[2].u_sort (0.7)
147      3.27    14.58   g_lane[3].u_lane (0.7)
148      3.48    34.83   g_lane[3].u_lane (0.7)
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
u_reset_sync      2          25     6.4 / 6.4    5.2 / 5.2    5.8 / 5.8    5.2 / 5.2    5.7 / 5.7    6.2 / 6.2    6.3 / 6.3    6.6 / 6.6    5.7 / 5.7    6.5 / 6.5    6.7 / 6.7
u_ingest          705        10     11.2 / 8.4   10.5 / 7.8   10.7 / 8.0   10.3 / 7.9   10.4 / 8.1   10.8 / 8.2   10.9 / 8.3   11.1 / 8.4   10.9 / 8.1   11.4 / 8.4   11.5 / 8.4
g_band[0].u_sort  858        25     13.6 / 11.0  13.2 / 10.5  13.5 / 10.7  13.0 / 10.6  13.3 / 10.8  13.5 / 11.0  13.8 / 11.0  13.9 / 11.1  13.1 / 10.5  13.6 / 10.9  13.7 / 11.1
g_band[1].u_sort  858        25     17.0 / 15.0  17.2 / 15.1  17.0 / 15.0  17.1 / 15.1  17.0 / 15.0  17.0 / 15.0  17.0 / 15.0  17.1 / 15.0  16.9 / 14.9  17.0 / 15.1  17.0 / 15.1
g_band[2].u_sort  858        25     11.1 / 8.7   11.3 / 8.7   11.1 / 8.6   11.1 / 8.6   11.0 / 8.6   10.7 / 8.6   11.0 / 8.7   10.9 / 8.7   11.5 / 8.7   11.4 / 8.9   11.4 / 8.9
g_band[3].u_sort  858        25     16.6 / 14.6  16.5 / 14.7  16.6 / 14.7  16.6 / 14.7  16.5 / 14.7  16.7 / 14.7  16.8 / 14.6  16.9 / 14.6  16.4 / 14.5  16.8 / 14.6  16.9 / 14.6
g_band[4].u_sort  858        25     19.8 / 16.7  20.4 / 17.1  20.0 / 16.8  20.6 / 17.3  20.3 / 17.1  19.9 / 16.8  19.9 / 16.7  19.9 / 16.5  20.2 / 16.9  19.7 / 16.7  19.6 / 16.6
g_band[5].u_sort  858        25     17.2 / 14.6  17.4 / 14.9  17.0 / 14.8  17.7 / 15.2  17.4 / 14.9  17.1 / 14.8  16.9 / 14.7  16.9 / 14.6  17.3 / 14.7  17.1 / 14.5  17.0 / 14.4
g_band[6].u_sort  858        25     18.9 / 16.1  19.0 / 16.5  18.7 / 16.3  19.2 / 16.5  19.0 / 16.4  18.8 / 16.2  18.7 / 16.3  18.6 / 16.2  18.9 / 16.2  18.7 / 16.2  18.6 / 16.2
g_band[7].u_sort  858        25     15.0 / 12.7  15.1 / 12.8  15.2 / 12.7  15.4 / 12.9  15.5 / 12.8  15.5 / 12.8  15.3 / 12.7  15.3 / 12.7  14.6 / 12.4  14.7 / 12.5  14.8 / 12.6
top level         2          25     5.7 / 5.7    5.7 / 5.7    5.8 / 5.8    6.0 / 6.0    6.1 / 6.1    6.2 / 6.2    6.0 / 6.0    6.1 / 6.1    5.3 / 5.3    5.5 / 5.5    5.5 / 5.5
u_merge           1397       10     8.1 / 6.7    8.1 / 6.7    8.3 / 6.6    8.5 / 6.8    8.2 / 6.8    8.2 / 6.7    8.1 / 6.7    8.1 / 6.7    8.1 / 6.7    8.4 / 6.7    8.3 / 6.7
u_control         509        10     17.2 / 8.6   16.1 / 8.9   16.8 / 8.9   16.3 / 9.0   16.8 / 9.1   17.4 / 9.1   17.3 / 8.9   17.5 / 8.9   16.4 / 8.6   17.1 / 8.4   17.1 / 8.4
u_kept_rf         2240       25     19.7 / 16.5  19.9 / 16.6  19.5 / 16.5  20.0 / 16.7  19.9 / 16.6  19.7 / 16.6  19.6 / 16.6  19.7 / 16.5  19.5 / 16.5  19.7 / 16.5  19.7 / 16.5
g_lane[0].u_lane  774        25     12.5 / 7.9   11.8 / 7.9   12.4 / 7.8   11.9 / 7.9   12.4 / 7.9   13.0 / 7.8   12.7 / 7.9   12.8 / 7.8   12.2 / 8.0   12.4 / 8.0   12.4 / 8.1
g_lane[1].u_lane  774        25     17.5 / 15.9  17.4 / 15.7  17.3 / 15.8  17.5 / 15.9  17.5 / 15.9  17.8 / 16.0  17.7 / 15.9  17.8 / 15.9  17.3 / 15.6  17.4 / 15.8  17.4 / 15.8
g_lane[2].u_lane  774        25     18.8 / 17.2  18.7 / 17.2  18.9 / 17.3  18.7 / 17.3  18.8 / 17.2  18.6 / 17.2  18.8 / 17.3  18.8 / 17.2  18.7 / 17.2  18.7 / 17.3  18.8 / 17.3
g_lane[3].u_lane  774        25     19.9 / 17.9  19.9 / 17.6  19.7 / 17.8  20.0 / 17.7  20.0 / 17.9  19.9 / 18.0  20.0 / 18.0  19.9 / 17.9  19.6 / 17.9  20.1 / 18.0  20.0 / 17.9
g_lane[4].u_lane  774        25     16.2 / 12.7  17.0 / 13.0  16.7 / 12.8  17.0 / 13.0  16.8 / 13.0  16.5 / 12.8  16.5 / 12.7  16.4 / 12.6  16.5 / 12.9  16.3 / 12.7  16.3 / 12.7
g_lane[5].u_lane  774        25     18.1 / 15.3  17.8 / 15.3  18.3 / 15.3  17.9 / 15.4  18.3 / 15.4  18.6 / 15.4  18.4 / 15.3  18.3 / 15.3  17.7 / 15.1  17.9 / 15.4  17.8 / 15.3
u_cost_build      461        25     17.2 / 13.9  18.1 / 13.5  17.7 / 13.9  18.2 / 13.7  17.9 / 13.9  17.6 / 13.9  17.5 / 13.9  17.3 / 13.7  17.5 / 13.9  17.1 / 13.9  17.0 / 14.0
u_assign          4714       10     8.5 / 7.0    8.6 / 6.9    8.6 / 6.9    8.7 / 7.0    8.6 / 7.0    8.6 / 7.1    8.5 / 7.0    8.7 / 7.1    8.4 / 7.0    8.7 / 7.1    8.7 / 7.1
u_track_update    412        10     14.9 / 7.6   13.8 / 7.6   14.4 / 7.5   14.0 / 7.5   14.5 / 7.6   15.1 / 7.6   15.0 / 7.6   15.2 / 7.5   14.1 / 7.6   14.8 / 7.5   15.0 / 7.5
u_egress          85         10     27.8 / 26.3  28.9 / 27.4  28.2 / 26.7  29.0 / 27.6  28.5 / 27.0  27.9 / 26.4  28.0 / 26.4  27.7 / 26.2  28.7 / 27.2  27.9 / 26.4  27.8 / 26.3
u_fbus_north      544        25     11.0 / 6.9   11.4 / 7.0   10.9 / 7.0   11.5 / 7.2   11.0 / 7.1   10.6 / 7.1   10.8 / 7.0   10.8 / 7.0   11.3 / 7.0   11.3 / 6.9   11.3 / 6.9
u_fbus_south      544        25     14.6 / 7.6   15.5 / 7.4   15.1 / 7.3   15.9 / 7.5   15.5 / 7.5   15.2 / 7.5   14.9 / 7.5   14.8 / 7.6   15.0 / 7.2   14.5 / 7.6   14.4 / 7.6
================  =========  =====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Spare flops
-----------

Centre in um, and place in the chain file /work/rel31/build/scan_chains.tsv.

================  ======  ======  =====  ========
Flop              X       Y       Chain  Position
================  ======  ======  =====  ========
spare_000_flop_0  8.02    67.63   12     868
spare_000_flop_1  8.02    67.91   12     869
spare_001_flop_0  8.02    79.78   12     870
spare_001_flop_1  8.02    80.06   12     871
spare_002_flop_0  8.02    91.66   12     343
spare_002_flop_1  8.02    91.94   12     344
spare_003_flop_0  8.02    103.81  4      801
spare_003_flop_1  8.02    104.09  4      802
spare_004_flop_0  7.80    134.32  4      194
spare_004_flop_1  7.80    134.60  4      195
spare_005_flop_0  7.80    161.32  4      196
spare_005_flop_1  7.80    161.60  4      197
spare_006_flop_0  19.04   49.81   12     931
spare_006_flop_1  19.04   50.09   12     932
spare_007_flop_0  19.90   79.78   12     491
spare_007_flop_1  19.90   80.06   12     492
spare_008_flop_0  19.90   103.81  4      806
spare_008_flop_1  19.90   104.09  4      807
spare_009_flop_0  27.35   16.06   12     1301
spare_009_flop_1  27.35   16.34   12     1300
spare_010_flop_0  31.89   79.78   7      1373
spare_010_flop_1  31.89   80.06   7      1372
spare_011_flop_0  31.89   91.66   4      1024
spare_011_flop_1  31.89   91.94   4      1025
spare_012_flop_0  36.42   135.94  2      365
spare_012_flop_1  36.42   136.22  2      366
spare_013_flop_0  36.53   160.25  4      292
spare_013_flop_1  36.53   160.51  4      291
spare_014_flop_0  47.28   106.51  2      489
spare_014_flop_1  47.28   106.78  2      174
spare_015_flop_0  49.76   77.09   7      1370
spare_015_flop_1  49.76   77.35   7      1369
spare_016_flop_0  56.03   7.70    15     413
spare_016_flop_1  56.03   7.96    15     414
spare_017_flop_0  56.03   19.84   15     415
spare_017_flop_1  56.03   20.12   15     416
spare_018_flop_0  56.03   31.73   15     448
spare_018_flop_1  56.03   32.00   15     449
spare_019_flop_0  56.03   43.88   15     218
spare_019_flop_1  56.03   44.14   15     219
spare_020_flop_0  55.92   55.75   15     111
spare_020_flop_1  55.92   56.03   15     110
spare_021_flop_0  67.91   46.31   15     919
spare_021_flop_1  67.91   46.58   15     918
spare_022_flop_0  67.91   115.69  7      171
spare_022_flop_1  67.91   115.97  7      170
spare_023_flop_0  68.01   127.84  7      330
spare_023_flop_1  68.01   128.12  7      329
spare_024_flop_0  68.01   139.73  2      1059
spare_024_flop_1  68.01   140.00  2      1060
spare_025_flop_0  68.01   151.88  2      823
spare_025_flop_1  68.01   152.14  2      822
spare_026_flop_0  68.01   163.75  2      927
spare_026_flop_1  68.01   164.02  2      964
spare_027_flop_0  68.01   169.69  2      965
spare_027_flop_1  68.01   169.97  2      966
spare_028_flop_0  73.47   104.35  7      118
spare_028_flop_1  73.47   104.62  7      119
spare_029_flop_0  77.89   77.35   8      876
spare_029_flop_1  77.89   77.62   8      875
spare_030_flop_0  79.84   47.66   15     969
spare_030_flop_1  79.84   47.92   15     968
spare_031_flop_0  79.89   115.69  8      1449
spare_031_flop_1  79.89   115.97  8      1448
spare_032_flop_0  79.89   125.69  8      1365
spare_032_flop_1  79.89   125.95  8      1364
spare_033_flop_0  85.99   15.79   15     843
spare_033_flop_1  85.99   16.06   15     842
spare_034_flop_0  91.88   115.69  8      1200
spare_034_flop_1  91.88   115.97  8      1199
spare_035_flop_0  93.83   127.84  8      1141
spare_035_flop_1  93.83   128.12  8      1142
spare_036_flop_0  99.01   161.06  3      334
spare_036_flop_1  99.01   161.32  2      1155
spare_037_flop_0  103.92  46.31   15     1295
spare_037_flop_1  103.92  46.58   15     1296
spare_038_flop_0  103.92  79.78   11     127
spare_038_flop_1  103.92  80.06   11     126
spare_039_flop_0  103.92  115.69  8      387
spare_039_flop_1  103.92  115.97  8      396
spare_040_flop_0  103.92  125.69  8      375
spare_040_flop_1  103.92  125.95  8      374
spare_041_flop_0  116.02  7.70    11     1066
spare_041_flop_1  116.02  7.96    11     1067
spare_042_flop_0  116.02  19.84   11     1103
spare_042_flop_1  116.02  20.12   11     1104
spare_043_flop_0  116.02  31.73   15     1141
spare_043_flop_1  116.02  32.00   15     1142
spare_044_flop_0  116.02  43.88   15     1457
spare_044_flop_1  116.02  44.14   15     1458
spare_045_flop_0  115.91  55.75   15     1455
spare_045_flop_1  115.91  56.03   15     1456
spare_046_flop_0  115.91  67.63   11     718
spare_046_flop_1  115.91  67.91   11     717
spare_047_flop_0  115.91  79.78   11     654
spare_047_flop_1  115.91  80.06   11     655
spare_048_flop_0  115.91  91.66   11     671
spare_048_flop_1  115.91  91.94   11     672
spare_049_flop_0  115.91  103.81  8      237
spare_049_flop_1  115.91  104.09  8      236
spare_050_flop_0  115.91  115.69  3      566
spare_050_flop_1  115.91  115.97  3      567
spare_051_flop_0  115.91  125.69  3      553
spare_051_flop_1  115.91  125.95  3      552
spare_052_flop_0  122.55  151.88  0      425
spare_052_flop_1  122.55  152.14  0      424
spare_053_flop_0  122.55  163.75  0      343
spare_053_flop_1  122.55  164.02  0      344
spare_054_flop_0  127.90  55.75   10     74
spare_054_flop_1  127.90  56.03   11     1403
spare_055_flop_0  127.90  67.63   11     1429
spare_055_flop_1  127.90  67.91   11     721
spare_056_flop_0  127.90  79.78   11     720
spare_056_flop_1  127.90  80.06   11     662
spare_057_flop_0  127.90  91.66   11     677
spare_057_flop_1  127.90  91.94   11     678
spare_058_flop_0  127.90  103.81  8      91
spare_058_flop_1  127.90  104.09  8      90
spare_059_flop_0  127.90  115.69  3      119
spare_059_flop_1  127.90  115.97  3      118
spare_060_flop_0  127.95  127.84  3      39
spare_060_flop_1  127.95  128.12  3      38
spare_061_flop_0  127.95  139.73  3      353
spare_061_flop_1  127.95  140.00  3      354
spare_062_flop_0  127.95  151.88  0      436
spare_062_flop_1  127.95  152.14  0      444
spare_063_flop_0  127.95  163.75  0      520
spare_063_flop_1  127.95  164.02  0      519
spare_064_flop_0  140.32  7.70    11     1070
spare_064_flop_1  140.32  7.96    11     1071
spare_065_flop_0  140.32  43.88   10     325
spare_065_flop_1  140.32  44.14   10     598
spare_066_flop_0  139.89  55.75   10     216
spare_066_flop_1  139.89  56.03   10     217
spare_067_flop_0  139.89  67.63   10     287
spare_067_flop_1  139.89  67.91   10     288
spare_068_flop_0  139.89  79.78   10     844
spare_068_flop_1  139.89  80.06   10     845
spare_069_flop_0  139.89  91.66   10     941
spare_069_flop_1  139.89  91.94   0      1145
spare_070_flop_0  139.89  103.81  0      1031
spare_070_flop_1  139.89  104.09  0      1172
spare_071_flop_0  139.89  115.69  0      261
spare_071_flop_1  139.89  115.97  0      262
spare_072_flop_0  152.74  46.31   3      1329
spare_072_flop_1  152.74  46.58   3      1328
spare_073_flop_0  152.74  55.75   3      1327
spare_073_flop_1  152.74  56.03   3      1326
spare_074_flop_0  152.74  67.63   13     379
spare_074_flop_1  152.74  67.91   13     380
spare_075_flop_0  152.74  79.78   6      1434
spare_075_flop_1  152.74  80.06   6      1433
spare_076_flop_0  152.74  91.66   10     1308
spare_076_flop_1  152.74  91.94   10     1309
spare_077_flop_0  152.74  103.81  10     1434
spare_077_flop_1  152.74  104.09  10     1435
spare_078_flop_0  152.74  115.69  0      1316
spare_078_flop_1  152.74  115.97  0      1315
spare_079_flop_0  160.03  161.06  0      782
spare_079_flop_1  160.03  161.32  0      783
spare_080_flop_0  169.05  7.70    13     242
spare_080_flop_1  169.05  7.96    13     243
spare_081_flop_0  169.05  31.73   13     164
spare_081_flop_1  169.05  32.00   13     165
spare_082_flop_0  163.92  46.31   3      1093
spare_082_flop_1  163.92  46.58   3      1094
spare_083_flop_0  163.92  55.75   3      1099
spare_083_flop_1  163.92  56.03   3      1100
spare_084_flop_0  163.92  67.63   13     381
spare_084_flop_1  163.92  67.91   13     382
spare_085_flop_0  163.92  79.78   6      1437
spare_085_flop_1  163.92  80.06   6      1436
spare_086_flop_0  163.92  91.66   6      600
spare_086_flop_1  163.92  91.94   6      601
spare_087_flop_0  163.92  103.81  6      694
spare_087_flop_1  163.92  104.09  6      693
spare_088_flop_0  163.92  115.69  6      257
spare_088_flop_1  163.92  115.97  6      258
spare_089_flop_0  162.84  127.84  6      364
spare_089_flop_1  162.84  128.12  6      79
spare_090_flop_0  170.99  18.49   13     90
spare_090_flop_1  170.99  18.77   13     91
spare_091_flop_0  173.80  7.70    13     248
spare_091_flop_1  173.80  7.96    13     249
spare_092_flop_0  173.80  31.73   13     169
spare_092_flop_1  173.80  32.00   13     170
spare_093_flop_0  173.80  43.88   13     171
spare_093_flop_1  173.80  44.14   3      1089
spare_094_flop_0  175.69  55.75   13     924
spare_094_flop_1  175.69  56.03   13     753
spare_095_flop_0  175.69  67.63   13     754
spare_095_flop_1  175.69  67.91   13     755
spare_096_flop_0  175.69  79.78   1      145
spare_096_flop_1  175.69  80.06   1      144
spare_097_flop_0  175.69  91.66   1      104
spare_097_flop_1  175.69  91.94   1      105
spare_098_flop_0  175.69  103.81  6      924
spare_098_flop_1  175.69  104.09  6      925
spare_099_flop_0  175.69  115.69  6      1145
spare_099_flop_1  175.69  115.97  6      1146
spare_100_flop_0  175.69  125.69  6      1279
spare_100_flop_1  175.69  125.95  6      1242
spare_101_flop_0  187.89  46.31   13     1036
spare_101_flop_1  187.89  46.58   13     929
spare_102_flop_0  187.89  55.75   13     928
spare_102_flop_1  187.89  56.03   13     927
spare_103_flop_0  187.89  67.63   13     756
spare_103_flop_1  187.89  67.91   13     757
spare_104_flop_0  187.89  79.78   1      150
spare_104_flop_1  187.89  80.06   1      149
spare_105_flop_0  187.89  91.66   1      291
spare_105_flop_1  187.89  91.94   1      290
spare_106_flop_0  187.89  103.81  6      1037
spare_106_flop_1  187.89  104.09  6      1038
spare_107_flop_0  187.89  115.69  6      1390
spare_107_flop_1  187.89  115.97  6      1389
spare_108_flop_0  187.89  127.84  1      459
spare_108_flop_1  187.89  128.12  1      460
spare_109_flop_0  187.89  139.73  1      1114
spare_109_flop_1  187.89  140.00  1      1113
spare_110_flop_0  187.89  151.88  1      1214
spare_110_flop_1  187.89  152.14  1      946
spare_111_flop_0  187.89  163.75  1      965
spare_111_flop_1  187.89  164.02  1      966
spare_112_flop_0  198.96  16.88   14     169
spare_112_flop_1  198.96  17.15   14     170
spare_113_flop_0  200.04  43.88   14     1059
spare_113_flop_1  200.04  44.14   14     1060
spare_114_flop_0  199.88  55.75   13     1041
spare_114_flop_1  199.88  56.03   13     1040
spare_115_flop_0  199.88  67.63   14     98
spare_115_flop_1  199.88  67.91   14     97
spare_116_flop_0  199.88  79.78   5      1241
spare_116_flop_1  199.88  80.06   5      1240
spare_117_flop_0  199.88  91.66   1      293
spare_117_flop_1  199.88  91.94   5      1239
spare_118_flop_0  199.88  103.81  5      929
spare_118_flop_1  199.88  104.09  1      721
spare_119_flop_0  199.88  115.69  1      722
spare_119_flop_1  199.88  115.97  1      723
spare_120_flop_0  199.88  125.69  1      461
spare_120_flop_1  199.88  125.95  5      677
spare_121_flop_0  197.29  139.73  1      1116
spare_121_flop_1  197.29  140.00  1      1115
spare_122_flop_0  211.92  46.31   14     1062
spare_122_flop_1  211.92  46.58   14     1063
spare_123_flop_0  211.92  55.75   14     729
spare_123_flop_1  211.92  56.03   14     728
spare_124_flop_0  211.92  67.63   14     727
spare_124_flop_1  211.92  67.91   14     726
spare_125_flop_0  211.92  79.78   5      1235
spare_125_flop_1  211.92  80.06   5      1234
spare_126_flop_0  211.92  91.66   5      928
spare_126_flop_1  211.92  91.94   5      927
spare_127_flop_0  211.92  103.81  5      926
spare_127_flop_1  211.92  104.09  5      533
spare_128_flop_0  211.92  115.69  5      532
spare_128_flop_1  211.92  115.97  5      676
spare_129_flop_0  211.92  125.69  5      675
spare_129_flop_1  211.92  125.95  5      674
spare_130_flop_0  222.78  160.51  5      242
spare_130_flop_1  222.78  160.79  5      243
spare_131_flop_0  225.53  19.84   14     472
spare_131_flop_1  225.53  20.12   14     1064
spare_132_flop_0  225.53  31.73   14     1065
spare_132_flop_1  225.53  32.00   14     1066
spare_133_flop_0  225.53  43.88   14     1067
spare_133_flop_1  225.53  44.14   14     1068
spare_134_flop_0  223.91  55.75   14     878
spare_134_flop_1  223.91  56.03   14     879
spare_135_flop_0  218.30  67.63   14     731
spare_135_flop_1  218.30  67.91   14     730
spare_136_flop_0  223.91  115.69  5      531
spare_136_flop_1  223.91  115.97  5      530
spare_137_flop_0  223.86  127.84  5      672
spare_137_flop_1  223.86  128.12  5      671
spare_138_flop_0  229.63  10.39   14     474
spare_138_flop_1  229.63  10.66   14     473
spare_139_flop_0  234.82  19.84   14     476
spare_139_flop_1  234.82  20.12   14     475
spare_140_flop_0  234.82  31.73   14     1073
spare_140_flop_1  234.82  32.00   14     1074
spare_141_flop_0  234.82  43.88   14     1075
spare_141_flop_1  234.82  44.14   14     1281
spare_142_flop_0  235.90  55.75   14     1282
spare_142_flop_1  235.90  56.03   14     1283
spare_143_flop_0  247.89  46.31   14     1438
spare_143_flop_1  247.89  46.58   14     1439
spare_144_flop_0  247.89  55.75   14     1440
spare_144_flop_1  247.89  56.03   14     1441
spare_145_flop_0  225.53  116.78  5      529
spare_145_flop_1  225.53  117.04  5      528
spare_146_flop_0  157.00  143.77  3      185
spare_146_flop_1  157.00  144.05  3      184
spare_147_flop_0  3.05    14.17   12     153
spare_147_flop_1  3.05    14.45   12     152
spare_148_flop_0  3.27    34.42   12     155
spare_148_flop_1  3.27    34.70   12     154
================  ======  ======  =====  ========

Faults
------

None.

Distance misses
---------------

::

    u_ingest: over the 10 um limit for inv 11.2, nand2 10.5, nor2 10.7, aoi22 10.3, oai22 10.4, xor2 10.8, buf 10.9, delay 11.1, flop 10.9, tiehi 11.4, tielo 11.5 um, 9 of 705 registers beyond it, worst u_ingest.box_data[15]$_DFFE_PP_ at 11.5 um from a spare tielo
    u_control: over the 10 um limit for inv 17.2, nand2 16.1, nor2 16.8, aoi22 16.3, oai22 16.8, xor2 17.4, buf 17.3, delay 17.5, flop 16.4, tiehi 17.1, tielo 17.1 um, 22 of 509 registers beyond it, worst u_control.rank_q[3][3]$_DFFE_PP_ at 17.5 um from a spare delay
    u_track_update: over the 10 um limit for inv 14.9, nand2 13.8, nor2 14.4, aoi22 14.0, oai22 14.5, xor2 15.1, buf 15.0, delay 15.2, flop 14.1, tiehi 14.8, tielo 15.0 um, 12 of 412 registers beyond it, worst u_track_update.survivor_word[56]$_DFFE_PP_ at 15.2 um from a spare delay
    u_egress: over the 10 um limit for inv 27.8, nand2 28.9, nor2 28.2, aoi22 29.0, oai22 28.5, xor2 27.9, buf 28.0, delay 27.7, flop 28.7, tiehi 27.9, tielo 27.8 um, 43 of 85 registers beyond it, worst u_egress.obj_out_data[1]$_DFFE_PP_ at 29.0 um from a spare aoi22
