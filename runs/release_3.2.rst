Release 3.2
===========

Release 3.2 is commit ce95335. It is release 3.1 with the end of the
candidate loop mended, laid out again from the mended RTL with the flow and
settings of 3.1 (run A3), and signed off at 625 ps (``carpinus_nms_1600``)
and at 727 ps (``carpinus_nms``). Its views and both sign-offs come from
one run, V7, of a fresh clone of that commit, started as the README says,
with ``make signoff RELEASE=1 NUM_THREADS=8``, beside the locked files.

The fault
---------

At two to five lanes the loop could end at its 32nd keep while results of
a suppressed candidate's later issue groups were still in lane 0. Cost
build counts every lane 0 result from the cycle after ``loop_done``, so
those results became the first costs of survivor 0's row. Every later cost
moved by one column, and cost build ended early by as many cycles as
results were left. At six and seven lanes the last such result leaves lane
0 before cost build counts, so the released six-lane design never showed
it.

The top-level testbench showed it on a case of seven frames of that kind
(31 disjoint kept boxes, a wide box that matches all of them and is
suppressed by its first group, then a box of another class kept at once as
the 32nd survivor), with the RTL set to each lane count and the expected
words from the model at that count. Before the mend the first object word
of the first such frame came out as ``0bb0001830c8ca08`` at five lanes,
``2ee03e3b6106ca00`` at four, ``3cf3cf4714716400`` at three and
``2af03e377106ca00`` at two, against ``0000000c80c8ca00``. At six and seven
lanes the case passed.

The mend
--------

``nms_control`` now holds ``loop_done`` after the 32nd keep until its
in-flight count shows that the last issued group's result leaves lane 0
no later than the cycle of ``loop_done`` (``rtl/nms_control.sv``). The loop
then ends in the cycle after the 32nd keep's last cycle, but not before
issue + 11 of the last issue cycle. The other way out of the loop, when the
merge is exhausted, already waited for every result. At six and seven lanes
the hold never acts, so every word and every cycle count of the released
design is unchanged; the locked cases pass as before. At five lanes the
loop can end 1 cycle later, at four 2, at three 5 and at two 6, and the
specification's worst frame becomes 30,845 cycles at five lanes and 40,066
at two, against bounds of 36,000 and 48,000. The model now times the loop
at its own lane count (it used six at every count) and ends it the same
way. After the mend the top-level case passed at two to seven lanes.

A first mend, in which cost build carried its own pairs' valid through the
lane's ten stages and took only those results, passed the top-level case
too, and was laid out as run A1. It was dropped, because the locked track
unit testbench feeds cost build from a lane stand-in of nine cycles and
failed with it.

``tb/unit/nms_lane_share_tb.sv`` runs the loop, the register file, the
lanes and cost build wired as at the top, with the track table. It checks
every cost row against costs computed from the interface's rules, the
cycles from ``loop_done`` to cost build's end (32n + 15), that no loop
result leaves lane 0 after ``loop_done``, and, on frames offered back to
back, the loop's end cycle by the specification's rule. ``make unit`` runs
it at six, five and two lanes. On the RTL before the mend it failed at
five lanes (124 errors, for example ``loop result left lane 0 1 cycles
after loop_done`` and a cost build of 1038 cycles where 1039 were due) and
at two (162 errors, ends held up to 6 cycles), and passed at six. With the
mend it passed at two to seven lanes. Its end-cycle check was seen to fail
on vectors with one expected end moved by a cycle.

Layout runs
-----------

The mended RTL was synthesized and laid out with the flow of 3.1, whose
runs rebuild K7 exactly on this machine (the routed database's SHA-256
equalled K7's). Flow figures at 625 ps after the routed timing ECO:

====  ============================================  =====  =============  ========  ========
Run   Change                                        Setup  Hold SS / FF   Overflow  Tightest
====  ============================================  =====  =============  ========  ========
K7    3.1 (for comparison)                          +14.1  +30.2 / +10.1  0         105%
A1    cost build takes only its own pairs' results  +11.2  +22.9 / +10.1  1         102%
A2    A1 with M4's global-route reserve at 0.15     +4.3   +24.5 / +10.2  1         106%
A3    the loop's end held (c6a2ca6)                 +6.2   +28.0 / +10.1  0         101%
====  ============================================  =====  =============  ========  ========

A1's one overflow was a single M4 edge over the register file's read
wiring by one track, where detailed routing later had room. A2 lowered
M4's reserve, and its overflow and tightest area moved to the assignment.
Neither is kept. A3 routed with no overflow and no router violation, and
is the layout of the release. Its timing ECO added 1 cell and resized 1.

Every own check passed on A3's build before the release commit: the scan
flush of all 16 chains (1,464 flops each), the four-state reset test, the
gated share (93.81%), the SLVT share (15.69% of the final netlist), the
floorplan, the spare report (151 clusters, 0 faults), the port registers'
distances, the flow checks, clock reports, register-file reports and
triage of both grades. A partial sign-off of A3 at 625 ps passed slack,
clocks and electrical, with a port-register skew of 20.7 ps at SS.

Runs Y4 and Y5 renewed ``runs/signoff.csv`` with ``--record`` on the
checks that give its figures (bench, size, placement, routing, power and
slack, and at 625 ps also sdc, constrained and exceptions), so that the
release's record check compares against A3's figures. They took 66 and 24
minutes. The new power figure, 78.08 mW at 1.6 GHz, lies 1.99% above 3.1's.

V7
--

V7 started at 18:59:48 UTC on a fresh clone of ce95335 and ended at
22:31:04 UTC, 3 h 31 min in all, and exited 0. It synthesized the RTL, built the
layout through the timing ECO to GDS, built the views of both grades, ran
the whole sign-off at 625 ps and then at 727 ps with the release bars, and
then every own check of the layout and of each grade. The sign-off at
625 ps took 120.3 min, its largest process peaking at 15.6 GB, and the one
at 727 ps 69.9 min, peaking at 14.9 GB. Both ran longer than V6's (70 and 37 min). CI run C17
shared the machine for the first 12 minutes, and the rest of the
difference was not traced. At 625 ps the checks that ended last were the
routing check (112 min) and DRC (116 min)::

    SIGNOFF PASS carpinus_nms_1600: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: PASS, both sign-offs, every view and every own check

The pending list is empty. The record check passed its 16 items in each
sign-off against the figures of runs Y4 and Y5. The rebuilt check found
the five committed views of each grade equal to the ones the run built, so
V7 rebuilt A3's layout exactly. The final netlist was proved equal to the
synthesized one, and to the mended RTL at every output, clock, reset and
macro input and at 23,199 of 23,251 registers' next states. The other 52
compare points (``u_control.byte_rank_q``) were settled on random cycles, as
in 3.1. The own checks of the same run passed: the scan flush through all 16
chains (1,464 flops each), the four-state reset test, the gated share, the
SLVT share, the floorplan check, the spare report (0 faults), the port
registers' distance report, the flow checks, clock reports, register-file
reports and triage of both grades. The routed and filled database has the
same SHA-256 as A3's (7b6a540ff67da3d2...).

Figures
~~~~~~~

================================  ==========================  =====================  =====================
Figure                            3.1 (V6), 625 ps            V7, 625 ps             V7, 727 ps
================================  ==========================  =====================  =====================
Verdict                           PASS, 30 checks             PASS, 30 checks        PASS, 30 checks
Die area                          44,416.5 um2                44,416.5 um2           the same
Setup at SS / FF, ``func``        +12.3 / +120.3 ps           +9.8 / +126.8 ps       +111.8 / +228.8 ps
Hold at SS / FF                   +29.4 / +8.2 ps             +27.2 / +8.3 ps        +27.2 / +8.3 ps
Port-register skew at SS (limit)  19.6 ps (31.25)             19.7 ps (31.25)        19.7 ps (36.35)
Static IR drop, VDD / VSS         2.02% / 2.27%               1.92% / 1.85%          1.65% / 1.59%
Power at TT, sustained workload   76.56 mW                    78.08 mW               72.69 mW
Wire length                       881,314 um                  876,930 um             the same
Cells, synthesized                93,625                      93,403                 the same
Standard-cell area                18,391 um2                  18,463 um2             the same
Frame cycles, testbench           23,354                      23,354                 23,354
Mutants, all / control            96.7% / 100%                96.7% / 100%           96.7% / 100%
Coverage, lines / branches        99.85% / 99.50%             99.85% / 99.50%        99.85% / 99.50%
================================  ==========================  =====================  =====================

At 625 ps the worst setup at SS is a bus input into the first stage
(``fbus_in_data[250]`` to ``u_fbus_north.q[250]``), and at FF
``obj_out_ready`` into egress's word-valid register. The worst hold at FF
is ``obj_out_ready`` into ingest's ``frame_done_q``, and at SS a spare
flop's scan output into a band sorter's scan input. The static drop's
worst point is a clock leaf buffer. The power rose 1.52 mW over 3.1's at
1.6 GHz and was not broken down by cause. DRC ran on 94 of the die's 468
windows, where 41,815 markers lie in 14 rules that stock blocks break too.

Tables
------

A sign-off run now writes ``triage.rst``, ``triage_1375.rst`` and
``spares.rst`` into ``build/tables`` and ``make update-tables`` copies them
into ``runs/`` after the run. 3.1's release run wrote the 1.6 GHz triage
into ``runs/`` before the 1.375 GHz triage stamped its table, so the second
table named the clean checkout as ``0f0df74-dirty``. V7's three tables, committed
as the run wrote them, each name ``ce95335``.

CI
--

Run C17 of ``.ci/run`` on a clean clone of 557ed3d, whose tree is
ce95335's but for ``runs/signoff.csv``, exited 0 in 39 min 3 s with an
empty home and 8 threads, beside runs Y4 and Y5 and then V7. Its flow
rebuilt the layout through the timing ECO with no overflow and no router
violation, the routed netlist was proved equal to the RTL, the scan flush
passed all 16 chains, every unit testbench passed, the lane-sharing one
at six, five and two lanes, the spare report of the routed layout found
no fault, the testbench passed in both configurations with coverage and
mutants in the 1.6 GHz one, and the early constraint checks passed.

What is open
------------

* The object output's registers stand at the cost matrix's corners, 22.6
  um from their pins at the median and 28.6 um at most, not within 10 um.
* The spare clusters miss their distance aims in five units (ingest 66 of
  705 registers up to 20.0 um, merge 13 up to 13.3, control 8 up to 15.1,
  track update 12 up to 13.4, egress 43 of 85 up to 28.9 um), and there
  are 151 clusters against the plan's 100.
* The metal-only trial (M1) was made on 3.1's layout and is not signed
  off. Its change does not apply to this layout.
* One mutant survives (``nms_assign.sv:765``), argued equivalent, not
  proved. 52 of the RTL check's compare points rest on random cycles.
* DRC ran on 94 of 468 windows, asap7 has no LVS deck, and power, IR drop
  and SRAM paths rest on typical-only SRAM views.
* CI run C17 took 39 min 3 s beside the recording sign-offs, over the 30
  minutes that CI aims at.
