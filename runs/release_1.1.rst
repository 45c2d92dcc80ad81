Release 1.1
===========

Release 1.1 is commit 5f49150, tagged ``v1.1``. It is release 1.0 with the
track expiry ECO (``runs/eco1.rst``). Its views and both sign-offs come from
one run, V3, of a fresh clone of that commit, started as the README says,
with ``make signoff RELEASE=1 NUM_THREADS=8`` and nothing else. The clone
sat beside the locked files, so the lock was compared in both sign-offs.

The run rebuilt the frozen 1.0 RTL to the routed 1.0 layout and its GDS,
built the views of that layout, and ran its whole sign-off with the release
bars (``--release``, where nothing may be open), then every own check of
the 1.0 layout. It then applied ``eco/eco1.patch`` to a copy of the
sources, synthesized the patched RTL, ran the ECO script on the routed 1.0
database, filled it and wrote its GDS and views, ran the ECO's sign-off
(``signoff/carpinus_nms_eco1.toml``) with the release bars, and every own
check of the ECO layout. It started at 01:11:37 and ended at 02:39:57 UTC,
88 min 20 s in all, and exited 0::

    signoff: PASS, every own check and view passes
    signoff: 1.0 layout: SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: ECO layout: SIGNOFF PASS carpinus_nms-eco1: 31 passed; not applicable: antenna, levels, faults

The pending list is empty. With the release bars the record check ran in
both sign-offs: 16 of 16 recorded figures lay within 2% of
``runs/signoff.csv`` in each, against the rows that W3 (the 1.0 layout) and
E3 (the ECO layout) wrote.

Times
-----

===================================================  ==========  =========
Step                                                 Started     Seconds
===================================================  ==========  =========
synthesis, layout flow to GDS, 1.0 views             01:11:37    171
sign-off of the 1.0 layout (``--release``)           01:14:28    2,277
own checks of the 1.0 layout                         01:52:25    about 190
patched copy and its synthesis, ECO, fill, views     01:55:35    about 86
sign-off of the ECO layout (``--release``)           01:57:01    2,262
own checks of the ECO layout                         02:34:43    314
===================================================  ==========  =========

The step times come from the run's log and the time stamps of its files.
The largest process of each sign-off peaked at 14.9 GB (1.0 layout) and
18.4 GB (ECO layout). The machine's memory in use was not logged. Each
sign-off took about 38 minutes, where the same sign-offs took 74 minutes
(V2, 1.0 layout) and 74 to 103 minutes (V2 by hand and E3, ECO layout) in
the previous session. The figures below equal those of W3 and E3, and the
rebuilt checks found the committed views equal to the built ones, so the
layouts are the same and the difference is the machine's speed.

Sign-off of the 1.0 layout
--------------------------

Times are seconds from the start of the sign-off (8 jobs).

==============  =======  ====================================================
Check           Time     Result
==============  =======  ====================================================
rebuilt         2        5 of 5, every view in ``views/1.0`` equals the built one
lock            2        0 of 34 locked files missing or changed
placement       38       4 of 4
size            40       90,518 cells (limit 169,500)
structure       54       6 of 6
grid            62       7 of 7
design          63       14 of 14
crossings       179      6 of 6
coverage        194      99.84% lines, 99.49% branches
equiv           250      611 outputs and 22,903 registers proved
bench           277      11 runs pass, 26.2 s of simulation
parasitics      371      3 of 3
electrical      372      13 of 13
slack           387      36 of 36
corners         388      11 of 11
lvs             441      7 of 7
macros          847      11 of 11
power           1,097    131.4 mW at TT (an estimate)
ir              1,459    1.75% VDD, 1.79% VSS
routing         1,748    0 violations
rtl             1,926    7 of 7, 52 of 70,622 points on 20,000 random cycles
exceptions      1,944    3 of 3
constrained     1,951    19 of 19
clocks          1,952    10 of 10
sdc             1,952    20 of 20
gatesim         2,001    22 of 22
drc             2,113    0 beyond stock rules, 107 of 532 windows
mutants         2,260    29 of 30, 20 of 20
goals           0        frame cycles 23,354, die 50,167 um2
record          0        16 of 16 figures within 2% of the record
==============  =======  ====================================================

Sign-off of the ECO layout
--------------------------

==============  =======  ====================================================
Check           Time     Result
==============  =======  ====================================================
rebuilt         2        5 of 5, every view in ``views/`` equals the built one
lock            2        0 of 34 locked files missing or changed
placement       47       4 of 4
size            55       90,888 cells (limit 169,500)
grid            69       7 of 7
structure       71       6 of 6
design          110      14 of 14
equiv           247      611 outputs and 22,905 registers proved, against
                         the patched RTL's synthesis
parasitics      269      3 of 3
electrical      270      13 of 13
frozen          277      7 of 7; 16 cells added, 0 removed, 0 resized,
                         0 moved, 37 nets rerouted
slack           280      36 of 36
corners         282      11 of 11
coverage        344      99.84% lines, 99.49% branches
crossings       345      6 of 6
bench           364      12 runs pass, 26.8 s of simulation
lvs             464      7 of 7
macros          1,159    11 of 11
routing         1,344    0 violations
exceptions      1,560    3 of 3
constrained     1,562    19 of 19
clocks          1,562    10 of 10
sdc             1,562    20 of 20
gatesim         1,888    24 of 24
rtl             1,934    7 of 7 against the patched RTL, 52 of 70,586 points
                         on 20,000 random cycles
power           2,030    131.4 mW at TT (an estimate)
drc             2,099    0 beyond stock rules, 107 of 532 windows
ir              2,175    1.75% VDD, 1.79% VSS
mutants         2,240    29 of 30, 20 of 20 on the patched RTL
goals           0        7 of 7: frame cycles, die, and the five ECO goals
record          0        16 of 16 figures within 2% of the record
==============  =======  ====================================================

The one surviving mutant of each sign-off is the one of 1.0, at
``nms_assign.sv:684``.

Own checks
----------

Every own check that ``make signoff`` runs passed on both layouts. The
model, unit benches, routed equivalence and picture run there for the ECO
layout only; for the 1.0 layout the sign-off's ``equiv`` and ``rtl`` checks
above stand, and CI runs the model, the unit benches and the routed
equivalence of the 1.0 layout.

==========================  ======================================  ======================================
Check                       1.0 layout                              ECO layout
==========================  ======================================  ======================================
model, cases                not run by ``make signoff``             PASS, 11 cases equal to the generator's
unit testbenches            not run by ``make signoff``             4 of 4 pass
scan flush                  16 chains of 1,431 to 1,432 flops       16 chains of 1,431 to 1,432 flops
four-state reset            XCHECK PASS                             XCHECK PASS
gated share, layout         95.09% (20,742 of 21,813), placed       95.09% (20,744 of 21,815), final
SLVT share, layout          10.19% (9,894 of 97,121), placed        6.84% (7,135 of 104,288), final
floorplan                   PASS                                    PASS
flow timing                 setup +13.3, hold +27.3 SS / +6.9 FF    setup +13.3, hold +20.2 SS / +5.8 FF
equivalence, routed         not run by ``make signoff``             EQUIVALENT with the patched RTL
clock report, SS            skew 37.2 ps, port-register 13.5 ps     skew 37.2 ps, port-register 13.3 ps
clock report, FF            skew 25.0 ps, port-register 10.7 ps     skew 24.9 ps, port-register 10.6 ps
register-file report, SS    read +66.5 ps (lane 4)                  read +67.0 ps (lane 4)
timing triage               ``runs/triage.rst``                     ``runs/triage_eco1.rst``
placement picture           not run by ``make signoff``             ``runs/placement_eco1.png``, unchanged
==========================  ======================================  ======================================

Both triage files were written by this run and differ from the committed
ones only in the commit that they name. The ECO's triage names
``5f49150-dirty``, because the 1.0 triage had already rewritten
``runs/triage.rst`` in the clone when it ran.

Figures against E3
------------------

The ECO layout's figures equal those of E3, the ECO's recorded sign-off
(commit 891124b on the ECO layout of commit 6171b59), because the clean
clone rebuilt the same layout.

====================================  ======================  ======================
Figure                                E3 (891124b)            Release (5f49150)
====================================  ======================  ======================
Setup at SS, ``func`` / ``shift``     +18.7 / +322.8 ps       +18.7 / +322.8 ps
Setup at FF, ``func``                 +226.8 ps               +226.8 ps
Hold at SS / FF                       +19.7 / +5.5 ps         +19.7 / +5.5 ps
Port-register skew, ``func`` SS       14.2 ps                 14.2 ps
Port-register skew, ``shift`` SS      19.0 ps                 19.0 ps
Power at TT                           131.4 mW                131.4 mW
IR drop VDD / VSS                     1.75% / 1.79%           1.75% / 1.79%
Wire length                           921,959 um              921,959 um
Cells synthesized / in the layout     91,097 / 104,288        91,097 / 104,288
Cells added, removed, resized, moved  16, 0, 0, 0             16, 0, 0, 0
Nets rerouted                         37                      37
Frame cycles                          23,354                  23,354
Mutants, all / control                29 of 30, 20 of 20      29 of 30, 20 of 20
Coverage, lines / branches            99.84% / 99.49%         99.84% / 99.49%
Bench simulation, 12 runs             67 s                    26.8 s
Sign-off time                         6,209 s                 2,262 s
====================================  ======================  ======================

The sign-off of the 1.0 layout gave W3's figures in the same way: setup
+18.7 ps at SS, hold +28.0 / +9.3 ps, 131.4 mW, 1.75% / 1.79%,
921,458 um, 90,739 cells synthesized and 104,272 in the layout.

The bench's 12 runs took 26.8 s here, under the 40 s that the sign-off
advises, and the 11 runs of 1.0 took 26.2 s in the same run. In the
session of E3 the same runs took 67 s and 43 s.

Views
-----

The hand-off views are those of the ECO layout, in this run's
``build/eco1/views``. The five small ones equal the committed files in
``views/`` (the ECO sign-off's rebuilt check), and those of the 1.0 layout
equal ``views/1.0`` (the 1.0 sign-off's). The four large ones are not
committed.

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
``carpinus_nms.gds``        158,216,062  812c04dda4f81ac8d9ee705f0d75d2d303dbd1ff0e5d4234530bf64f756bd02e
``carpinus_nms.v``          21,385,399   0dc7e130edfb09d1147c793f474a180f985361dccedf95527297654bc26968c9
``carpinus_nms_SS.spef``    145,675,568  d8da75c31456d26a56cd457be53266482034c938dec6c1d23be52c7abf6af2a7
``carpinus_nms_FF.spef``    145,675,851  ede308a4d19d766d89c7554208cbfd461570bb23d1d38184aee8f0d3474b5e70
``carpinus_nms.lef``        207,859      4141465693f156a3491c201ec83dac7b38f6cd034da3e08afeb2dd5a17a82ca4
``carpinus_nms_SS.lib``     3,213,255    c511b4341e36b8a270ca0499a91db63f008b41c5d15aaf8ef95ed5784d60ab01
``carpinus_nms_FF.lib``     3,236,024    45fb108576424d8d5b9d63be73ddddd5a7a498182e55a5362b9cdf8689a6b0da
``carpinus_nms_func.sdc``   581,490      da5c481de2fcc218bcb3d01bd29b4a58118f00d3cc6a6dc8093ca62078ab3f17
``carpinus_nms_shift.sdc``  582,704      1d9b7a1e5ffe4bcbed8f2cee3d5aa68eea875077d309fb000f3826ec9630bf09
==========================  ===========  ================================================================

The LEF and both SDC files have the same SHA-256 as 1.0's: the ECO changed
no port, pin or outline, and the constraints are those of 1.0. The large
views of E3 and V2 are not kept on this machine, so the netlist and SPEF
files were not compared by SHA-256 with theirs; the sign-off's figures
above, which read them, are equal.

What the README did not say
---------------------------

* The run writes ``runs/triage.rst`` and ``runs/triage_eco1.rst`` into the
  checkout (the README names the outputs), so the clone's working tree is
  not clean afterwards.
* The README gave about three and a half hours for ``make signoff``, from
  V2 and E3, and about 13.5 GB for the largest process. This run took
  88 minutes, and the ECO sign-off's largest process reached 18.4 GB.
* This checkout had no ``v1.0`` tag. It was made again, annotated, at
  commit 6412493, the commit that ``runs/release_1.0.rst`` names.

Open
----

Nothing of either sign-off is open. The weaknesses that remain are listed
in the README and in *Carpinus-NMS integration notes*: the surviving mutant
at ``nms_assign.sv:684``, which run B1 reasons to be equivalent; the
+5.5 ps hold at FF on the ECO's unbuffered scan link from
``u_ingest.expiry_limit[0]``; the feature-bus stages in the north half
(run L1); DRC on 107 of 532 windows; and power, IR drop and SRAM paths as
estimates on typical-only SRAM views.
