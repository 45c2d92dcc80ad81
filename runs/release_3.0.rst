Release 3.0
===========

Release 3.0 is commit d0531c2. It is the engine of release 2.0 with a
1.6 GHz grade added: one layout, built and closed with the 625 ps
constraints, that is signed off at 625 ps (``carpinus_nms_1600``) and at
727 ps (``carpinus_nms``) in 2.0's 257.04 x 172.80 um die. The work that
led to it is recorded in ``grade_1600.rst``. Its views and both sign-offs
come from one run, V5, of a fresh clone of that commit, started as the
README says, with ``make signoff RELEASE=1 NUM_THREADS=8`` and nothing
else. The clone sat beside the locked files, so the lock was compared.

The run synthesized the RTL, built the layout through the timing ECO to
GDS, built the views of both grades, ran the whole sign-off at 625 ps and
then at 727 ps, each with the release bars (``--release``, where nothing
may be open), and then every own check of the layout and of each grade. It
started at 22:15:09 UTC and ended at 00:30:20 UTC, 2 h 15 min in all, and
exited 0. The sign-off at 625 ps took 81.6 min and the one at 727 ps
42.4 min, their largest processes peaking at 14.2 and 13.6 GB::

    SIGNOFF PASS carpinus_nms_1600: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: PASS, both sign-offs, every view and every own check

The pending list is empty. With the release bars the record check ran in
each sign-off and passed its 16 items: each of the 14 figures lay within 2%
of its row in ``signoff.csv``, as W7 and W8 wrote them, no figure was left
unrecorded and none was left unmeasured. The rebuilt check
found the five committed views of each grade equal to the ones the run
built. The routed and filled database has the same SHA-256 as that of run
H9 (c7577df22ac06edc...), so V5 rebuilt H9's layout exactly, and every
figure below equals W7's and W8's.

Figures
-------

================================  ==========================  =====================
Figure                            V5, 625 ps                  V5, 727 ps
================================  ==========================  =====================
Verdict                           PASS, 30 checks             PASS, 30 checks
Die area                          44,416.5 um2 (goal 45,150)  the same
Setup at SS / FF, ``func``        +11.8 / +125.0 ps           +113.8 / +227.0 ps
Hold at SS / FF                   +27.3 / +7.5 ps             +27.3 / +7.5 ps
Port-register skew at SS (limit)  27.7 ps (31.25)             27.7 ps (36.35)
Static IR drop, VDD / VSS         1.96% / 1.95%               1.68% / 1.68%
Power at TT, sustained workload   73.30 mW (goal 152.9)       68.58 mW (goal 131.4)
Wire length                       873,194 um                  the same
Cells, synthesized / final        93,625 / 106,947            the same
Frame cycles, testbench           23,354                      23,354
Mutants, all / control            96.7% / 100%                96.7% / 100%
Coverage, lines / branches        99.85% / 99.50%             99.85% / 99.50%
================================  ==========================  =====================

The own checks of the same run passed: the scan flush through all 16
chains (15 of 1,445 flops and one of 1,446), the four-state reset test, the
gated share (95.10%), the SLVT share of the final netlist (17.76%), the
floorplan check, the flow checks of both grades (setup +9.5 ps at 625 ps and
+111.5 ps at 727 ps, hold +28.5 and +9.4 ps at SS and FF, no overflow, no
router violation), the clock report and the register file's report of
both grades, and the triage of both grades (``triage.rst``,
``triage_1375.rst``).

Before and after
----------------

2.0 is release 2.0 (runs N2 and W6, at 727 ps). The "before" is run H0,
the 2.0 RTL built at 625 ps. 3.0 is this run. Flow figures are the flow's
own, and sign-off figures the sign-off's.

=======================================  =====================  =====================  =====================
Figure                                   2.0 (N2, W6)           Before (H0)            3.0 (V5)
=======================================  =====================  =====================  =====================
period of the layout's constraints       727 ps                 625 ps                 625 ps
cycles added, testbench frame cycles     0, 23,354              0, 23,354              0, 23,354
worst-case frame cycles, six lanes       29,820                 29,820                 29,820
cells synthesized / final                91,097 / 103,847       92,720 / 107,867       93,625 / 106,947
utilization, routed                      73.0%                  74.4%                  74.0%
wire                                     853,028 um             872,021 um             873,194 um
global-route overflow, tightest area     0, 101%                2, 103%                0, 104%
flow setup at SS, 625 ps                 n/a                    +10.7 ps               +9.5 ps
flow hold at SS / FF                     +30.2 / +10.2 ps       +29.4 / +10.3 ps       +28.5 / +9.4 ps
sign-off setup at SS / FF, 625 ps        n/a                    not run                +11.8 / +125.0 ps
sign-off setup at SS / FF, 727 ps        +23.1 / +216.5 ps      not run                +113.8 / +227.0 ps
sign-off hold at SS / FF                 +26.3 / +7.9 ps        not run                +27.3 / +7.5 ps
insertion delay at SS / FF, mean         284 ps (Liberty, SS)   269.8 / 165.4 ps       267.1 / 163.9 ps
skew over all registers, SS / FF         n/a                    30.6 / 20.3 ps         47.6 / 29.1 ps
port-register skew at SS                 12.0 ps (W6)           12.5 ps (own check)    27.7 ps
hold buffers on the bus inputs           1,193                  1,216                  732
IR drop, worst rail                      2.10%                  2.77%                  1.96% (625 ps)
power at 1.6 GHz                         n/a                    148.93 mW              73.30 mW
power at 1.375 GHz                       131.29 mW              133.59 mW              68.58 mW
SLVT share, final netlist                4.62%                  15.25%                 17.76%
gated share                              95.08%                 95.08%                 95.10%
register-file box                        83.1 x 62.1 um         78.1 x 67.0 um         77.4 x 71.8 um
register-file read at SS, 625 ps         n/a                    +47.7 ps               +39.9 ps
register-file read at SS, 727 ps         +39.3 ps               n/a                    +141.9 ps
next-cycle visibility at SS, 625 ps      n/a                    +22.5 ps               +15.2 ps
scan chains                              16 of 1,431 to 1,432   16 of 1,431 to 1,432   16 of 1,445 to 1,446
=======================================  =====================  =====================  =====================

The grade adds no cycle. The status word's cycle field is part of the
function that the locked testbench checks, so the frame cycles stay at
23,354 on the workload and 29,820 in the specification's worst case at six
lanes, against 36,000. At the two rates that is 14.6 us and 17.0 us on the
workload. The hold buffers on the bus inputs are counted by
``scripts/bus_hold_buffers.py`` on each routed netlist (732 beside 481 port
buffers in V5). The skew over all registers rose because the first bus
stage is clocked about 20 ps early on purpose, and the port-register skew
of 27.7 ps is that stage's earliest flop against the mean.

Worst setup of each unit
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS in ``func``, in ps, from ``make triage``, which
times every endpoint with the grade's constraints. Placed figures have an
ideal clock and wires estimated from the placement, before any repair.
Routed figures have the propagated clock and the extracted wires. The eight
sorters and the six lanes give their worst instance, numbered in
parentheses.

====================  ==============  =============  =============  ==============  ==============  ==============
Unit                  2.0, routed,    Before,        Before,        3.0,            3.0,            3.0,
                      727 ps          placed         routed         placed (H9)     routed (V5)     routed, 727
====================  ==============  =============  =============  ==============  ==============  ==============
``u_ingest``          +24.7           +14.1          +24.7          +23.7           +28.6           +130.6
``u_sort``            +24.5 (1)       -17.3 (5)      +27.3 (5)      -22.9 (7)       +31.2 (4)       +133.2 (4)
``u_merge``           +44.1           -14.7          +36.0          +26.1           +47.9           +149.9
``u_control``         +22.2           +4.8           +22.5          -38.8           +14.3           +116.3
``u_kept_rf``         +87.6           +79.3          +56.3          +1.5            +52.0           +154.0
``u_lane``            +12.6 (2)       -15.3 (3)      +20.3 (4)      -30.8 (3)       +16.5 (0)       +118.5 (0)
``u_cost_build``      +54.7           +14.8          +37.6          +21.1           +52.4           +154.4
``u_assign``          +25.9           -67.4          +23.0          -1.6            +14.0           +116.0
``u_track_update``    +39.6           +24.3          +30.8          +4.4            +53.7           +155.7
``u_egress``          +111.6          +33.9          +43.4          +50.8           +48.7           +150.7
``u_fbus_north``      +117.0          +93.0          +10.7          +91.5           +5.6            +107.6
``u_fbus_south``      +469.3          +377.3         +75.2          +393.1          +341.5          +443.5
``u_reset_sync``      +313.2          +312.3         +276.1         +292.4          +315.6          +315.6
top level             +105.7          +69.9          +105.3         +121.4          +128.5          +230.5
output ports          +63.2           +32.4          +22.8          +16.4           +44.0           +146.0
====================  ==============  =============  =============  ==============  ==============  ==============

The 2.0 column is 2.0's own triage at 727 ps (``triage.rst`` at commit
3ff4c9e). The before's columns are ``triage_3.0_place.rst`` and
``triage_3.0_final.rst``, the triage of H0's placed and routed layout. 3.0's
placed column is ``triage_3.0_place_h9.rst``, of H9's placement, which V5
rebuilt exactly, and its routed columns are ``triage.rst`` and
``triage_1375.rst`` as V5 wrote them. The first bus stage's routed figure
is its input from the pins, which the early stage-1 clock shortens on
purpose (+5.6 ps at 625 ps, the sign-off's worst at +11.8 ps).

The re-timing took the assignment from -67.4 ps placed to within the 31 ps
aim (+1.7 ps at run H7's placement, -1.6 ps at H9's). H9's own placement,
of the same RTL with the SRAM clock gates and cells swelled for
routability, shows -38.8 ps in the candidate loop control
(``survivor_count`` to ``loop_done_q``, seven gates that synthesis mapped to
RVT complex cells, 593.5 ps of cell delay against 8.0 ps of wire) and
-30.8 ps in the divider of lane 3. These are the synthesized gates before
any sizing, and the repair after the clock tree closes both (+14.3 and
+16.5 ps routed, worst of the six lanes). The before's routed figures are
positive too, but only after that repair resized 51,824 cells and
overflowed global routing (``grade_1600.rst``, H0).

Notes of the sign-off
---------------------

These notes of V5's sign-offs say what the checks left out or estimated:

* Paths through the SRAMs, their power and the IR drop rest on the kit's
  typical-only SRAM views, and are estimates.
* DRC ran on 94 of the die's 468 windows that the sign-off draws, not on the
  whole die. 43,646 markers lie in 14 rules that stock blocks break too.
* The check of the RTL against the synthesized netlist settled 52 of its
  71,300 compare points (``u_control.byte_rank_q``) on 20,000 random
  cycles, not by proof. The routed netlist was proved equal to the
  synthesized one at every output, register and macro input, and the flow's
  own equivalence check proves it equal to the RTL in CI.
* asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The one surviving mutant, ``nms_assign.sv:765``, is argued to be
  equivalent (run B1), not proved.

CI
--

CI had not run on the release commit itself when V5 started; its last
local run then was C12, on commit b6f24ff, whose layout files the release
commit does not change. Afterwards, run C13 of ``.ci/run`` on a clean clone
of 02f9b33, the release commit with this record added, exited 0 in
21 min 20 s with an empty home and 8 threads. Its flow rebuilt the layout
through the timing ECO with no router violation and no overflow, the
routed netlist proved equal to the RTL, the scan flush passed all 16
chains, the testbench passed in both configurations, with coverage and
mutants in the 1.6 GHz one, and the early constraint checks of both
passed.

What is open
------------

* ``box_in_ready`` and ``obj_out_valid`` keep one gate after their
  registers, by which the reset closes them (run H1).
* Placed paths within 5% of the period outside the assignment were left to
  repair and not re-timed, and H9's own placement is 38.8 ps short before
  repair, as above.
* The SRAM clock gates' saving rests on the kit models' charging of the
  clock pin at every edge, and is smaller on silicon.
* The congestion map (``make congestion-map``) reads a few points below the
  router's own figure, and the two bus stages are left to the placer.
