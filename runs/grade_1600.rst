The 1.6 GHz grade
=================

Release 3.0 closes the 2.0 engine at 625 ps on one layout that is signed off
at 625 ps and at 727 ps. This record keeps the runs that decided it. The
runs table (``runs.rst``) lists them with the others.

H0: release 2.0 at 625 ps, the "before"
---------------------------------------

H0 is the RTL of release 2.0, unchanged, synthesized at 625 ps and built in
the 2.0 floorplan with the 625 ps constraints through routing, the timing
ECO and the GDS (``make final`` at 8 threads, from the working tree that
was committed as bde7a43, which the triage files name as 2639f9f-dirty). Synthesis gave
92,720 cells against 91,097 at 727 ps, with 11.1% SLVT.

Placement. At placement, with an ideal clock and wires estimated from the
placement (``triage_3.0_place.rst``), setup at SS fails by 67.4 ps on 102
endpoints. The assignment holds 71 of them and the whole worst path::

    u_assign   71 failing   TNS -1664.1   worst -67.4
    u_assign.slack_delta[3] -> u_assign.minv[18][13]   depth 15   616.1 / 28.0 ps (cell / wire)

The other units stay within 5% of the period (31 ps): the dividers of lanes
2 and 3 (-15.3 ps, 26 endpoints), two sorters (-17.3 and -8.5 ps), the merge
(-14.7 ps) and one lane datapath endpoint (-3.1 ps). Every other unit
passes, the two paths of requirement 6 included:

=============================  ==============  ==============================================
Path                           Placed slack    Worst path
=============================  ==============  ==============================================
register-file read             +14.8 ps        ``surv_select_q`` to cost build's operand
register-file write-to-read    +42.3 ps        ``entry_word`` to lane 2's operand register
candidate loop control         +4.8 ps         ``cand_word`` to ``byte_total_q``
box input                      +43.5 ps        ``box_in_valid`` to ``u_ingest.ready_q``
object output                  +32.4 ps        ``u_reset_sync.u_second`` to ``obj_out_valid``
bus input / output             +93.0 / +46.4   pin to stage 1 / stage 2 to pin
=============================  ==============  ==============================================

The assignment is the one unit that the RTL must change at this stage.

Clock tree. The tree reached the registers in 280.9 to 305.7 ps at SS, with
24.7 ps of skew (the tree builder's figures). Before repair,
setup at SS failed by 142.9 ps on 1,971 endpoints, because the tree's skew
and derate act on top of the placed figures. The repair after the tree
resized 51,824 cells (42,746 of them to another Vt), added 2,253 buffers,
removed 1,676 and met setup at +10.1 ps with 2,161 hold buffers
(``triage_3.0_cts.rst``: worst +6.9 ps in lane 1, 1,659 endpoints within
31 ps).

Routing and ECO. Global routing ended with 2 overflowing gcell edges on M6,
its tightest area at 103% of capacity. Detailed routing left no violation,
and the timing ECO added 4 cells::

    eco: after, func SS setup 10.7 ps (tns 0.0), hold 29.4 ps (tns 0.0)
    eco: after, func FF setup 108.4 ps (tns 0.0), hold 10.3 ps (tns 0.0)

Power and IR drop. The sign-off's power and drop checks at 625 ps (``signoff
run signoff/carpinus_nms_1600.toml --only power,ir``) gave 148.93 mW at TT
on the sustained workload, against the goal of 152.9 mW, and a static drop
of 2.765% (19.4 mV) against 3%. The SRAMs take 116.8 mW of it: 79.8 mW from
their Liberty clock-pin energy, charged at every edge whether a macro is
enabled or not, and 37 mW from the specification's estimates of 2.0 and
3.0 mW a macro. The clock tree takes 18.1 mW. The same layout at
727 ps (``signoff run signoff/carpinus_nms.toml --only power``) draws
133.59 mW, over the 1.375 GHz goal of 131.4 mW that 2.0 met with 131.29 mW.

Clock and register file on the routed layout (``make clock-report
rf-report``, at 625 ps with the extracted wires):

=================================  ===================  ===================
Figure                             SS                   FF
=================================  ===================  ===================
insertion delay, mean              269.8 ps             165.4 ps
insertion delay, least to most     257.8 to 288.4 ps    154.4 to 174.7 ps
skew over all registers            30.6 ps              20.3 ps
SRAM clock pins from the mean      -26.8 to -16.5 ps    -20.8 to -11.5 ps
port-register skew (limit 31.2)    12.5 ps              5.6 ps
=================================  ===================  ===================

The register file's 4,174 cells lie in a box of 78.08 x 66.96 um, and its
worst read, select register to operand register, has +47.7 ps at SS (lane
1), and from an entry register +51.4 ps. The next-cycle visibility path,
from an entry's valid bit through the match vector to the ranking register
(``u_kept_rf.entry_valid[2]`` to ``u_control.byte_total_q[0][1]``), has
+22.5 ps at SS (``make triage`` on the final layout, ``triage_3.0_final.rst``).

Other figures. The final netlist has 107,867 standard cells, 15.25% of them
SLVT, and 95.08% of its flops are gated. The routed wire is 872,021 um. The
bus inputs carry 1,216 buffers besides their 488 port buffers
(``scripts/bus_hold_buffers.py`` on the routed netlist), against 1,193
besides 542 in 2.0's run N2.

What H0 shows. The 2.0 RTL already routes at 625 ps with positive setup and
hold, but only because repair resizes most of the design after the tree and
adds 1.7 times 2.0's SLVT share. The assignment misses its placed target by
67 ps, global routing overflows, the layout misses the 1.375 GHz power
goal by 2.2 mW, and the 1.6 GHz goal and the drop limit leave only 4 mW and
0.24 points. The RTL changes of 3.0 are therefore the
assignment's re-timing, the port registers and the SRAM clock gates, and
the layout's are the overflow and the first bus stage's clock.

H1: registers at the two reset-gated ports
------------------------------------------

H1 gave ``box_in_ready`` and ``obj_out_valid`` registers of their own at the
top level (``box_in_ready_q``, ``obj_out_valid_q``), each loaded with the
next cycle's value and the reset of the next edge taken from the
synchronizer's first stage, so that the pins showed the same values as
before in every cycle. The unit testbenches, the locked testbench (12 of
12, 23,354 frame cycles), the four-state reset test, the mutants (29 of 30
and 20 of 20) and coverage (99.85% of lines, 99.50% of branches) passed. A
version that closed the registers on the current reset instead failed 4 of
the 12 runs, so the testbench sees the ports' reset timing.

The port classes moved as follows (setup at SS, 625 ps):

===========================  ==============  ==============
Class                        Placed          After the tree
===========================  ==============  ==============
``box_in_`` ports, H0 / H1   +43.5 / +132.2  +29.4 / +68.0
``obj_out_`` ports, H0 / H1  +32.4 / +19.8   +9.4 / +18.5
===========================  ==============  ==============

Three placements of equivalent RTL spread the box input from +60.9 to
+132.2 ps and the object output from +11.3 to +19.8 ps, so part of the gain
is placement noise. The sign-off's crossing check failed the change in both
modes::

    stage 1 of 2 (u_reset_sync.u_first) must feed one flip-flop of its own
    clock and nothing else, and feeds box_in_ready_q, obj_out_valid_q,
    u_reset_sync.u_second

The check is right. A change of ``core_rst_n`` in the first stage's setup
window can resolve one way in a port register and the other way in the
second stage, and leave ``box_in_ready`` high for an edge after the engine
has entered reset. A copy of the second stage breaks the same rule, and a
third stage closes the ports an edge late, which the testbench fails. The
change was therefore dropped, and the two ports keep their gate.

Placement of the port registers. In H0 and H1 the flow puts ingest and
egress well inside the die: the object output's registers lie 91 to 124 um
from their pins on the east edge, with their output buffers beside them,
and the box input's word registers a median of 105 um from the west pins.
The wire from pin to register costs every port path about 35 to 45 ps.

H2 to H7: re-timing the assignment
----------------------------------

The assignment was re-timed in six steps, each placed and triaged at 625 ps
(placed worst of ``u_assign`` at SS, failing endpoints, endpoints within
31 ps). No cycle changed: the unit testbench's cycle counts and the locked
testbench's 12 runs (23,354 frame cycles) were the same after every step.

====  ===============================================================  =========  =======  ======  =====
Step  Change (path, before and after)                                  Worst      Failing  Near    Flops
====  ===============================================================  =========  =======  ======  =====
H0    2.0 RTL                                                          -67.4      71       389     4,239
H2    the step's delta held in four copies for u, nv and minv, one     -34.0      28       n/a     +117
      per eight columns, in place of one register driving 32 adders
      through a 172 ps buffer tree (``slack_delta`` to ``minv``:
      -67.4 to +14.1)
H3    slack compares written as a carry tree in place of the ripple    -22.4      16       n/a     0
      chains that synthesis built (about 280 ps), and the slack
      update's test taken as a sign from a carry-save row
      (``minv`` to ``tree_first``: -34.0 to +10.3)
H4    each build row's zero test registered before it fans out to      -7.4       1        220     +64
      the 32 tight rows, and written in the build's last cycle,
      which wrote nothing (tight rows: -5.2 to over +31)
H5    the reduced cost as an 8-bit add whose carry selects the         -96.2      42       n/a     0
      difference's high bits or their increment (cost row to
      ``minv``: -7.4 to +4.9); an untouched path, ``tight_own``,
      fell to -96.2 in this placement
H6    the columns of the tie pass's next survivor found a cycle        +6.6       0        178     +32
      early, in the build's or the previous result's cycle, and
      held (``tight_own`` and ``reach_good``: -96.2 and -47.3 to
      over +31)
H7    the augmentation reads the source column a cycle ahead           +1.7       0        144     +5
      (``owner``: +33.5 to +91.0)
====  ===============================================================  =========  =======  ======  =====

The unit grew by 218 flops (5.1%), 32 clock gates and 873 cells (141 um2).
Its worst after the clock tree is +5.6 ps with 49 endpoints within 31 ps,
against +10.1 ps and 579 in H0, so it no longer rests on repair. The whole
design's placed worst at H7 is -11.1 ps, in another unit. Placements of
unchanged paths moved by about 15 ps from run to run, so the +1.7 ps is a
thin margin at placement. Writing the phase-0 adders as plain sums in place
of the project's prefix adder made them 14 to 19 ps slower and was dropped.
On the final RTL the mutant check caught 29 of 30 and 20 of 20 (the one
survivor is the known equivalent mutant of 2.0, recorded in
``status_cycles.rst``), coverage reached 99.85% of lines and 99.50% of

X2: SRAM clock gates
--------------------

The kit's Liberty of both SRAMs charges the clock pin at every transition,
with no condition on ``ce_in``::

    pin(clk)   {
        internal_power(){
            rise_power(fakeram_256x64_energy_template_clkslew) {
                values ("1.345, 1.345")

That is 1.345 pJ a transition, 4.30 mW a macro at 1.6 GHz and 3.70 mW at
1.375 GHz, whether or not the macro is accessed. The sign-off takes power
from a gate-level run with every pin's activity annotated, clock pins
included (in 2.0's report each macro's internal power equals 1.345 pJ times
its simulated clock toggle rate), and adds the specification's estimates of
2.0 and 3.0 mW a macro, 37.0 mW in all, which no gate changes.

X2 gated each macro's clock in its wrapper by its chip enable (commit
6fae478, with the tree's changes in 273c1ec) and built the 2.0 RTL so at
625 ps through the GDS. Each bank's clock pin then toggles at about 5.7% of
the clock rate, and the cost matrix's at 1.8%:

=====================  ==============  ==============  ===============  ===============
Figure (mW)            H0, 1.6 GHz     X2, 1.6 GHz     H0, 1.375 GHz    X2, 1.375 GHz
=====================  ==============  ==============  ===============  ===============
power                  148.93          71.94           133.59           67.40
SRAMs                  116.82          43.19           105.95           42.64
clock tree             18.13           15.01           15.59            12.90
IR drop, VDD / VSS     2.68 / 2.77%    2.36 / 2.22%    not run          not run
=====================  ==============  ==============  ===============  ===============

A macro without an edge keeps its read data, in the Liberty (``rd_out`` has
only the rising-edge arc) and in the simulation models, and the read
register still takes it in the cycle after the read. Each gate is sized to
ICGx6p67DC and placed beside its macro's clock pin, and hung on the tree
at the mean arrival of the registers that feed the macro, less 35 ps. 15 of
the 18 SRAM clocks landed within 10 ps of that aim and the rest from 11.5 ps
early to 18.7 ps late, with a clock-pin slew of 38 to 40 ps at SS. A buffer
behind each gate, tried first, left them up to 35 ps off. The unit and
locked testbenches, the four-state reset test, the equivalence of the
routed netlist, coverage (99.84%, 99.49%) and the mutants (29 of 30, 20 of
20) passed. The sign-off's gate-level simulation was started alone on X2
and stopped unfinished after 34 of its 96 runs, all passing, so it counts
as not run for X2.

On silicon an idle macro's clock costs less than this model charges, so
the real saving is smaller than these figures. Every power figure here is
an estimate on typical-only SRAM views.

branches, and the four-state reset test passed.

H8 and X1: the integrated build and the placement's routability aim
--------------------------------------------------------------------

H8 is the flow build of the re-timed assignment with the SRAM clock gates and
the planned first bus stage (commit 02ff045 with the scripts of the two
grades, ``make final``, 8 threads). Its timing ECO ended at +13.8 ps of setup
at SS and +4.4 ps of hold at FF, with zero global-route overflow but a
tightest area of 107%, over the 105% that the floorplan trial allows::

    [INFO GRT-9011] Tightest area (79.8, 84.4) (82.1, 86.6) um: 107% of what detailed routing can fill

The spot lies where the bus window's west edge crosses the register file, the
hot spot of 1.x and 2.0. The whole sign-off of H8 at 625 ps was started and
stopped after 19 of its checks had passed, to take the fix below.

Trial X1 placed the same netlist with cells swelling where global routing
asks for more than 85% of a gcell, in place of 90%. Its tightest area fell to
104% with no overflow, and the flow's hold at FF rose from +4.4 to +9.4 ps
(setup +9.5 ps at SS). The flow takes 85% from commit 75ed920 on.

First bus stage. The tree put the 544 first-stage flops on 77 leaves. Each
leaf's group moved to a buffer of its own, tapped for an arrival 20 ps before
the mean register arrival at SS, and the flops arrived from 300.3 to
320.3 ps against the aim of 308.1 ps. The hold buffers on the bus inputs
after the tree fell from 566 (the same netlist without the move) to 387, and
in the routed layout H8 carries 716 against H0's 1,216. A larger lead would
take the flops out of the port-register skew limit.

H9, W7 and W8: the 3.0 layout and its sign-offs
-----------------------------------------------

H9 is the flow build of commit 75ed920 (``make final`` at 8 threads, then
``make update-views``), the layout of release 3.0's candidate. It equals
trial X1 in every figure that both report. Global routing ended with no
overflow and a tightest area of 104%, detailed routing with no violation,
and the timing ECO added 25 cells and resized 10 on 70 rerouted nets::

    eco: after, func SS setup 9.5 ps (tns 0.0), hold 28.5 ps (tns 0.0)
    eco: after, func FF setup 113.9 ps (tns 0.0), hold 9.4 ps (tns 0.0)

W7 is the whole sign-off of H9 at 625 ps, the first half of ``make signoff``
on the same build (``--record``)::

    figures: bench_frame_cycles=23354 synth_cells=93625 die_area_um2=44417 ... power_mw=73.296
             period_ns=0.625 setup_slack_ns=0.011754 hold_slack_ns=0.007476
    SIGNOFF PASS carpinus_nms_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

W8 is the whole sign-off of the same build at 727 ps, the second half of
``make signoff``, which then ran every own check for both grades::

    figures: ... power_mw=68.575 period_ns=0.727 setup_slack_ns=0.11375 ...
    SIGNOFF PASS carpinus_nms: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: PASS, both sign-offs, every view and every own check

W7 took 85 min, 25 of them with CI C12 beside it, and W8 48 min; their
largest processes peaked at 14.6 and 13.7 GB. At 727 ps the setup slack is
+113.8 ps at SS and +227.0 ps at FF, the hold slack the same as at 625 ps,
the power 68.58 mW and the drop 1.68%. The port-register skew is 27.7 ps
at SS in both grades. The register file's read has +39.9 ps at 625 ps and
+141.9 ps at 727 ps, in a box of 77.44 x 71.82 um, and its next-cycle
visibility path (``entry_word`` to ``byte_total_q``) +15.2 ps at 625 ps
(``runs/triage.rst``, written by ``make signoff``).

C12 is ``.ci/run`` on a clean clone of commit b6f24ff (H9's views and
records), as CI runs it, with an empty home and 8 threads. It exited 0 in
25 min 3 s while W7 ran beside it. Its flow rebuilt H9's layout, and its
mutants caught 29 of 30 (96.7%) and 20 of 20, its coverage reached 99.85%
of lines and 99.50% of branches, the routed netlist proved equal to the
RTL, and the scan flush passed all 16 chains of 1,445 or 1,446 flops.

Before and after
~~~~~~~~~~~~~~~~

2.0 is run N2 with its sign-off W6 at 727 ps, the "before" is H0 (2.0's RTL
at 625 ps), and 3.0 is H9 with its sign-offs W7 (625 ps) and W8 (727 ps).
Flow figures are the flow's own, sign-off figures the sign-off's.

=======================================  =====================  =====================  =====================
Figure                                   2.0 (N2, W6)           Before (H0)            3.0 (H9, W7, W8)
=======================================  =====================  =====================  =====================
period of the layout's constraints       727 ps                 625 ps                 625 ps
placed worst, u_assign, at 625 ps        n/a                    -67.4 ps               +1.7 ps (H7)
placed worst, other units, at 625 ps     n/a                    -17.3 ps (sorter 5)    -11.1 ps (H7)
cycles added, frame cycles               0, 23,354              0, 23,354              0, 23,354
worst-case frame cycles (six lanes)      29,820                 29,820                 29,820
cells synthesized / placed               91,097 / 103,847       92,720 / 107,867       93,625 / 106,947
utilization, routed                      73.0%                  74.4%                  74.0%
wire                                     853,028 um             872,021 um             873,194 um
global-route overflow, tightest area     0, 101%                2, 103%                0, 104%
flow setup at SS, 625 ps                 n/a                    +10.7 ps               +9.5 ps
flow hold at SS / FF                     +30.2 / +10.2 ps       +29.4 / +10.3 ps       +28.5 / +9.4 ps
sign-off setup at SS, 625 ps             n/a                    not run                +11.8 ps (W7)
sign-off setup at SS, 727 ps             +23.1 ps               not run                +113.8 ps (W8)
sign-off hold at SS / FF, 625 ps         n/a                    not run                +27.3 / +7.5 ps (W7)
insertion delay at SS / FF, mean         284 ps (Liberty, SS)   269.8 / 165.4 ps       267.1 / 163.9 ps
skew over all registers, SS / FF         n/a                    30.6 / 20.3 ps         47.6 / 29.1 ps
port-register skew, sign-off, 625 ps     n/a                    12.5 ps (own, SS)      27.7 ps (W7)
hold buffers on the bus inputs           1,193                  1,216                  732
IR drop, worst rail                      2.10%                  2.77%                  1.96% (W7)
power at 1.6 GHz                         n/a                    148.93 mW              73.30 mW (W7)
power at 1.375 GHz                       131.29 mW              133.59 mW              68.58 mW (W8)
SLVT share, final netlist                4.62%                  15.25%                 17.76%
gated share, final netlist               95.08%                 95.08%                 95.10%
register-file box                        83.1 x 62.1 um         78.1 x 67.0 um         77.4 x 71.8 um
register-file read at SS, 625 ps         n/a                    +47.7 ps               +39.9 ps
next-cycle visibility at SS, 625 ps      n/a                    +22.5 ps               +15.2 ps
scan chains                              16 of 1,431 to 1,432   16 of 1,431 to 1,432   16 of 1,445 to 1,446
=======================================  =====================  =====================  =====================

The skew over all registers rose from 30.6 to 47.6 ps at SS because the
first bus stage is clocked early on purpose; the port-register skew of
27.7 ps is that stage's flops against the mean, within the limit of
31.25 ps. The register file's read lost 7.8 ps against H0, in a box 4.8 um
taller.

Run V5, the release run on a fresh clone of commit d0531c2, rebuilt this
layout exactly and gave SIGNOFF PASS at both periods (``release_3.0.rst``).

What is open
~~~~~~~~~~~~

* The placed worst of H7 (-11.1 ps, outside the assignment) and the
  dividers of the before (-15.3 ps) were left to repair, within 5% of the
  period, and not re-timed.
* The two handshake outputs that the reset closes keep their gate (run H1).
* The sign-off's gate-level simulation ran on H9 within W7 and W8, but not
  on X2 alone.
* Power and IR drop are estimates on typical-only SRAM views, and the SRAM
  clock gates' saving rests on the kit models' charging of every clock edge.
* DRC ran on the windows that the sign-off samples, not on the whole die.
