Run W3: closing sign-off from a clean make signoff
==================================================

W3 is one literal ``make signoff NUM_THREADS=8`` on a clean clone of commit
c75ced7, with ``build/`` empty. It rebuilt the design from the frozen RTL
(030c5c3) to GDS, built and checked the hand-off views, ran the whole
sign-off with ``--record``, and then every own check and the timing triage.
The clone sat beside the locked limits, so the lock was compared too. It
started at 07:34 and ended at 08:17 UTC, 43 min 20 s in all, and exited 0::

    SIGNOFF PASS carpinus_nms: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: PASS, every own check and view passes, and the sign-off gave SIGNOFF PASS

The pending list is empty. The record check is not applicable in a
recording run, and the 14 figures that it wrote to ``runs/signoff.csv``
equal W2's, so the file is unchanged. ``runs/triage.rst`` and
``runs/placement.png`` were written by this build.

Between W2 (706fe15) and c75ced7 the RTL, the constraints and the layout
scripts up to GDS did not change, and the layout came out identical: the
final database has the same SHA-256 as that of a clean build of 10699aa,
whose flow equals W2's, and every figure below equals W2's and R2's. What changed is the testbench and the cases (the
status word's cycle field is checked, run B1; constant delays, run B3), the
locked limits (the die-area goal), the view scripts (supply pins on M8 and
M9, ``scan_en`` arcs), the committed views with their ``[[rebuilt]]``
entries, the triage and the placement picture.

Checks
------

Times are seconds from the start of the sign-off, which ran its checks in
parallel on 8 jobs. The sign-off took 2,231 s, the largest process peaked
at 15.6 GB, and the machine's memory in use peaked at 27.7 GB.

==============  =======  ====================================================
Check           Time     Result
==============  =======  ====================================================
lock            0        2 of 2, the limits equal the locked copy
rebuilt         2        5 of 5, every committed view equals the built one
placement       40       4 of 4
size            46       90,518 cells (limit 169,500)
structure       58       6 of 6
design          63       14 of 14
grid            68       7 of 7
bench           166      11 runs pass, 25.4 s of simulation
crossings       208      6 of 6
coverage        229      99.84% lines, 99.49% branches
equiv           295      611 outputs and 22,903 registers proved
macros          355      11 of 11
parasitics      370      3 of 3
electrical      370      13 of 13
slack           374      36 of 36
corners         374      11 of 11
lvs             408      7 of 7
rtl             1,095    7 of 7, 52 of 70,622 points on 20,000 random cycles
routing         1,259    0 violations, 0 of 111,150 nets open
power           1,368    131.4 mW at TT (an estimate)
ir              1,768    1.75% VDD, 1.79% VSS
exceptions      1,992    3 of 3
constrained     1,993    19 of 19
clocks          1,993    10 of 10
sdc             1,993    20 of 20
gatesim         2,059    22 of 22, both netlists from three random starts and all ones
drc             2,074    0 beyond stock rules, 107 of 532 windows
mutants         2,212    29 of 30, 20 of 20
goals           0        frame cycles 23,354 (36,000), die 50,167 um2 (50,167)
==============  =======  ====================================================

Figures against W2
------------------

====================================  ====================  ====================
Figure                                W2 (706fe15)          W3 (c75ced7)
====================================  ====================  ====================
Setup at SS, ``func`` / ``shift``     +18.7 / +322.8 ps     +18.7 / +322.8 ps
Hold at SS / FF                       +28.0 / +9.3 ps       +28.0 / +9.3 ps
Clock arrival SS / TT / FF            280.1 / 210.2 /       280.1 / 210.2 /
                                      171.2 ps              171.2 ps
Port-register skew at SS              14.6 ps               14.6 ps
Clock skew, clock-pin slew            33.6 ps, 25.8 ps      33.6 ps, 25.8 ps
Power at TT, of which macros          131.4 mW, 106.0 mW    131.4 mW, 106.0 mW
IR drop VDD / VSS                     1.75% / 1.79%         1.75% / 1.79%
Wire length, vias                     921,458 um,           921,458 um,
                                      1,124,192             1,124,192
Cells synthesized / placed            90,739 / 104,272      90,739 / 104,272
Area, of the core                     31,114 um2, 65.0%     31,114 um2, 65.0%
Die area (goal at most 50,167)        50,166.9 um2          50,166.9 um2
Frame cycles                          23,354                23,354
Mutants, all / control                29 of 30, 19 of 20    29 of 30, 20 of 20
Coverage, lines / branches            99.84% / 99.49%       99.84% / 99.49%
Bench simulation (sign-off figure)    not recorded          25.4 s
Sign-off time                         68 min 25 s           37 min 11 s
====================================  ====================  ====================

The sign-off's worst paths in ``func``:

===========  ========  ==========================================================
Check        Slack     Path
===========  ========  ==========================================================
setup SS     +18.7     ``g_lane[4].u_lane.operand_a[12]`` to
                       ``g_lane[4].u_lane.extent_overlap_width[1]``
hold SS      +28.0     ``u_control.cand_word[9]`` to ``u_kept_rf.entry_word[1865]``
setup FF     +227.0    ``obj_out_ready`` to ``u_egress.word_valid``
hold FF      +9.3      ``fbus_in_data[30]`` to ``u_fbus_north.q[30]``
===========  ========  ==========================================================

The mutant check caught the one at ``nms_assign.sv:430`` that W2 missed.
The survivor is ``nms_assign.sv:684``, a constant bit inverted in
``state == TIE_MOVE``, which run B1 reasons to be equivalent: the tie
pass's target column then takes a stale tight row, but that column is fixed
and no later step of the frame reads it.

Own checks
----------

=============================  ==================================================
Check                          Result
=============================  ==================================================
views                          GDS, LEF, Liberty SS and FF, netlist, SPEF SS and
                               FF, both modes' SDC: pass
scan flush                     16 of 16 chains of 1,431 or 1,432 flops, every
                               one of 2,880 pattern bits at ``scan_out``
four-state reset               XCHECK PASS
gated share                    95.09% synthesized and placed (20,742 of 21,813)
SLVT share                     7.57% synthesized, 10.19% placed
floorplan                      utilization 0.629, outline, macros, halos,
                               pin sides, chains: pass
flow checks                    setup +13.3 ps SS, hold +27.3 SS / +6.9 ps FF,
                               overflow 0, router violations 0
clock report, SS / FF          insertion 277.5 / 169.0 ps, skew 37.2 / 25.0 ps,
                               port-register skew 13.5 / 10.7 ps
register-file report           see below
timing triage                  ``runs/triage.rst``
=============================  ==================================================

The register file's 4,185 cells (1,027 um2) lie within (57.02, 51.30) to
(155.41, 112.32) um, a box of 98.39 x 61.02 um. At SS with OCV, from
``make rf-report``::

    rf report: read, read-select register to operand register, worst slack 66.5 ps
    rf report: read, entry register to operand register, worst slack 80.9 ps
    rf report: lane 4, worst read slack 66.5 ps, u_kept_rf.lane_select_q[4][10]$_SDFFE_PP0P_/QN to g_lane[4].u_lane.operand_a[29]$_DFFE_PP_/D

The read-select register is the lane's registered entry index, so the
one-cycle read holds with 66.5 ps to spare, and a keep written into an
entry reaches an operand register with 80.9 ps. The write-to-read path of a
keep into the next candidate's match vector has +45.3 ps at SS (triage).

Timing triage
-------------

``make triage`` grouped the 50,737 ``func`` and 76,596 ``shift`` endpoints.
The closest classes at SS in ``func``:

============================  ========  ======  =====  ============================
Class                         Setup SS  Within  Depth  Worst path, cell / wire ps
                                        5%
============================  ========  ======  =====  ============================
lane datapath                 +13.3     124     16     645.4 / 2.0
divider                       +16.1     98      13     647.5 / 2.1
assignment                    +16.7     46      12
candidate loop control        +22.3     1       14
band sort                     +24.4     7       13
ingest                        +24.9     3       17     631.0 / 3.0
register-file read            +34.7     2       10     610.4 / 29.6
register-file write-to-read   +45.3     0       16     592.2 / 4.6
============================  ========  ======  =====  ============================

Hold is closest at FF on the ``fbus_in_`` ports (+9.2 ps, 522 endpoints
within 5%) and along the scan chains (+9.8 ps). The triage loads one corner
a session, so its hold at SS (+25.9 ps) lies 1.4 ps below the flow check's,
which loads both.

Not run
-------

The views' GDS differs in its SHA-256 from one build to the next, because
the GDS carries its write time; the netlist and both SPEF files repeat
exactly. DRC ran on 107 of the 532 windows that the sign-off draws. Power,
IR drop and every path through an SRAM rest on the kit's typical-only SRAM
views and the specification's SRAM figures, and are estimates.
