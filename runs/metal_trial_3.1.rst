Metal-only trial on the 3.1 layout
==================================

This is the record of run M1, the metal-only trial of release 3.1. The
change was made with ``make metal-eco`` on a scratch copy of the final
layout of run K7, which the release run V6 rebuilt exactly, through its
spare cells, and it is not released. The trial is not signed off: its whole sign-off at 625 ps (run
Y3, below) was stopped before its last checks, and its timing checks at
727 ps are not run. The
figures below come from the stage's own checks and timing sessions, the
views of both grades, the clock report, the scan flush, the equivalence
check and the sign-off's lock and frozen checks.

The change
----------

``eco/metal_trial.tcl`` finds everything by query on the start layout,
which the stage times at SS with the 625 ps constraints and the wires
extracted from its DEF. It takes the endpoint of ``u_control`` or
``u_egress`` with the least setup slack from 35 ps (the planned lower cost
of one spare hop) to 70 ps whose start register drives eight loads or more
with a free spare flop within 12 um, and whose path passes a gate that a free
spare of the same function within 12 um outdrives. The design has 3,055
endpoints in that range. Those of ``u_control`` below 59.7 ps are
``byte_total_q`` and ``byte_rank_q`` bits, whose paths start at
``cand_word[4]`` and ``cand_word[6]``, and each of these registers drives a
single repair inverter or buffer, so the first endpoint that qualifies is
this one:

==========================  ==============================================================
Item                        Found on run K7
==========================  ==============================================================
Endpoint                    ``u_control.loop_done_q``, +59.7 ps at SS
Start register              ``u_control.target[0][0]`` (SDFHx2, LVT), 33 loads and its
                            chain successor, 21.1 fF, clock to QN 129.6 ps, on the
                            gated clock net ``clknet_0_u_control__0203_``
Clone                       ``spare_031_flop_0`` (SDFHx1, LVT), 10.6 um away, on the
                            register's gated clock net and D net, with the 16 loads of
                            most slack (251.6 to 265.0 ps, all ``u_kept_rf`` AO32 inputs)
Replaced gate               ``u_control._3086_`` (INVx1, RVT) by ``spare_049_inv_0``
                            (INVx1, LVT), 2.6 um away
==========================  ==============================================================

No spare inverter drives harder than INVx1, so the spare is stronger by its
Vt alone. The spare takes the inverter's input net and its output net. The
old inverter keeps its input and drives nothing. The clone keeps its place
in scan chain 4. Nine nets changed, the two clock nets, the register's D
and output, the clone's output, the inverter's input and output, and the
two clusters' tie-low nets. The stage routed them with 116,195 nets held as
fixed special wiring. The router left 0 violations, the spliced layout had 0
rule violations and 0 wiring faults, and the final DEF kept every other net
statement exactly (``held nets: PASS``, 209,553 lines outside the nets
identical). The stage took 94 s, and a second run of it on the same copy
gave a byte-identical final DEF.

Cost of one spare hop
---------------------

The spare inverter replaces a gate on the path, so its hop is measured from
the output of the tapped driver (``u_control._3085_``, OA211x2) as it was
before the change to the input of the next gate (``u_control._3088_``), at
SS, from the extracted wires of the start and final DEF:

===================================  ======================  ======================
Part                                 INVx1 RVT, before       spare INVx1 LVT, after
===================================  ======================  ======================
tapped net                           5.63 fF                 8.04 fF (+2.41 fF)
driver delay on it                   57.3 ps                 62.8 ps (+5.5 ps)
wire to the gate                     2.0 ps                  2.7 ps
gate delay (input slew)              31.9 ps (39.7 ps)       28.2 ps (50.6 ps)
wire to the next gate                0.1 ps                  0.2 ps
hop from the old driver output       34.0 ps                 36.6 ps
===================================  ======================  ======================

The measured cost of one spare hop is therefore 36.6 ps at SS: 5.5 ps of
extra load on the tapped net, 2.9 ps of wire and 28.2 ps of gate. The tapped
net was already 32.5 um long and the change added 2.8 um of wire, so a spare
further from its net costs more wire, as the plan's 35 to 55 ps for 20 um
assumes. In place, the swap lost 2.6 ps, because the old inverter's input
stays on the tapped net and its load outweighs the faster Vt.

Slack before and after
----------------------

Setup at SS and hold at FF, 625 ps, extracted wires:

=======================================================  =========  =========  =========  =========
Path                                                     Setup SS   Setup SS   Hold FF    Hold FF
                                                         before     after      before     after
=======================================================  =========  =========  =========  =========
``u_control.loop_done_q``, worst path                    +59.7      +72.3      +81.4      +83.5
``target[0][0]`` to ``loop_done_q``                      +59.7      +78.7      n/a        n/a
``target[0][2]`` to ``loop_done_q``, through the spare   +74.9      +72.3      n/a        n/a
worst of the 16 moved loads                              +251.6     +250.4     +81.5      +79.6
worst of the 16 ``u_kept_rf`` loads that stay            +233.8     +256.2     +81.4      +73.2
clone's D, from the register's D net                     n/a        +142.7     n/a        +93.4
loads of the register's D net (29 pins), worst           +82.3      +75.9      +92.4      +92.2
registers on the gated clock net, worst change           n/a        -4.4       n/a        -0.4
bus registers on the clone's former clock leaf, worst    +61.4      +60.4      +15.5      +15.6
scan link ``spare_031_flop_1`` to the clone's SI         +518.1     +498.8     +13.5      +8.6
the whole design                                         +14.4      +14.4      +10.1      +8.6
=======================================================  =========  =========  =========  =========

The register's load fell from 21.1 to 14.1 fF and its clock to QN from
129.6 to 111.7 ps, while its clock came 2.7 ps later. The clone drives
11.4 fF with 124.8 ps of clock to QN. Hold at SS went from +29.9 to
+23.6 ps for the whole design, on the same scan link. That link now runs
from the ungated tree into a gated flop and lost most of its common clock
path, and it is the design's worst hold at FF. The flow's final report of
the changed layout gives setup +11.3 ps and hold +23.6 ps at SS, setup
+115.5 ps and hold +8.6 ps at FF, against +11.3, +30.1, +115.5 and +10.1 ps
for run K7.

Clock nets
----------

The start DEF holds 7,129 clock nets, all regular. 7,127 keep their
statements exactly, and two changed:

==================================  ==========  ================  ==============  ================
Net                                 Sinks       Wire (um)         Wire cap (fF)   Change
==================================  ==========  ================  ==============  ================
``clknet_0_u_control__0203_``       6 to 7      17.36 to 23.59    2.39 to 3.74    the clone joins
``clknet_leaf_505_core_clk``        10 to 9     15.52 to 15.97    2.22 to 3.18    the clone leaves
==================================  ==========  ================  ==============  ================

At SS, 42 of the 23,439 register clock pins moved by 0.05 ps or more, 23 at
FF. The six registers of the gated net arrive 2.7 to 2.9 ps later at SS (1.3
to 1.5 ps at FF), the nine sinks left on leaf 505 0.8 ps later (0.3 ps),
among them five feature-bus output registers, and every other register by
at most 0.14 ps. The clone now arrives at 297.9 ps at SS, with the
registers that it copies, against 299.6 ps on the ungated leaf.

Port-register skew
------------------

``flow/clock_report.tcl`` on the changed layout, in a session of its own for
each grade and corner (``make metal-eco-clock-report``), against run K7's
own reports:

=======  ======  ===============  ===============  =========
Grade    Corner  Before (ps)      After (ps)       Limit
=======  ======  ===============  ===============  =========
1600     SS      19.8             19.8             31.25
1600     FF      14.1             14.1             31.25
1375     SS      19.8             19.8             36.35
1375     FF      14.1             14.1             36.35
=======  ======  ===============  ===============  =========

The extremes stay at ``u_fbus_north.q[355]`` (SS) and ``u_fbus_north.q[64]``
(FF), and none of the 1,253 port registers is over the limit. The spare
flops' largest gap to the gated registers within 20 um is unchanged, -22.8
ps at SS and -16.3 ps at FF.

Port arcs
---------

The views of both grades were built for the changed layout with the main
rules (``make metal-eco-views``, ``check_views: PASS``, the same arc counts)
and compared with run K7's table by table. Each table of the changed view
was looked up on the union of both tables' axes, because the first point of
an output's load axis is the port net's own capacitance, which moved for
twelve outputs. The two grades' tables are the same, so both give these
figures:

===========================  =======  ===============================  ===============================
Arcs                         Ports    Largest difference, SS           Largest difference, FF
===========================  =======  ===============================  ===============================
setup                        629      0.02 ps                          0.02 ps
hold                         628      0.03 ps                          0.02 ps
clock to output, delay       627      1.41 ps, ``fbus_out_data[36]``   0.50 ps, ``fbus_out_data[36]``
clock to output, transition  627      0.81 ps, ``fbus_out_data[24]``   1.05 ps, ``fbus_out_data[22]``
===========================  =======  ===============================  ===============================

Eight outputs changed a delay by more than 0.1 ps at SS: the five bus
outputs whose registers are on leaf 505, ``fbus_out_data[22]`` and
``[24]``, whose nets took up to 0.26 fF more coupling from the new wires,
and ``obj_out_data[35]``, whose table lost one load point, so that its
figure is one of interpolation. Every other port arc moved by at most
0.03 ps.

Endpoints below one hop
-----------------------

Setup endpoints of run K7 at 625 ps whose slack at SS is below the measured
hop of 36.6 ps, from the triage sessions on the views' wires, with the count
below the planned upper cost of 55 ps for comparison:

====================  =========  ===========  ==========  ============================================
Unit                  Endpoints  Below 36.6   Below 55    Worst (ps)
====================  =========  ===========  ==========  ============================================
``u_ingest``          1,535      8            10          +25.0, ``bin_select[5]``
``u_control``         1,036      9            16          +26.7, ``byte_total_q[1][1]``
``u_merge``           2,989      0            8           +47.2, ``out_entry[0][41]``
``u_assign``          10,379     60           262         +19.7, ``state[0]``
``u_track_update``    961        9            29          +17.9, ``next_survivor[1]``
``u_egress``          183        1            1           +29.2, ``word_valid`` from ``obj_out_ready``
lanes                 9,852      455          1,008       +14.4, lane 0 divider
``u_fbus_north``      1,088      96           206         +15.8, from ``fbus_in_data[171]``
band sorters          15,976     21           90          +20.0, band 0 sorter
output ports          627        1            36          +20.0, ``obj_out_valid``
all others            6,898      0            12          +39.3, ``u_cost_build``
all                   51,524     660          1,678
====================  =========  ===========  ==========  ============================================

A change on one of these 660 endpoints cannot go in by metal alone in the
1.6 GHz grade.

Function and scan
-----------------

The project's equivalence command (``tools/equiv.py``, as ``make equiv``
runs it) pointed at the changed final netlist gave no answer. The check
ended with exit 2 after 109 s, having found no relation between the
registers. The same command on run K7's final netlist passed in 21 s. The
clone may power up unequal to its register and stay so while their clock
gate is closed, which the command's one-way comparison from any power-up
state cannot accept. Two runs by hand on the same inputs, comparing both
designs after ``core_rst_n`` held low for 4 cycles (the second also letting
the registers that the reset leaves unset take any value after it), used up
their budget at 866 and 870 s without an answer. The trial's function is
therefore not proved.

``scripts/scan_flush.py`` on the changed final netlist with the chain file
of run K7 passed, 16 chains of 1,463 to 1,464 flops, in 154 s.

``signoff run signoff/carpinus_nms_metal_eco.toml --only lock,frozen`` gave
lock and frozen ``PASS`` (``SIGNOFF PARTIAL``), with base layers, pins and
outline unchanged, no cell added, removed, resized or moved, and 9 nets
rerouted, the goal's bound.

Commands
--------

The build is a copy of run K7's (its base results, views, synthesis folder
and chain file). The checkout's sources equal those that K7 was built from,
and their file dates were set before that build, so that ``make -n`` shows
only the timing sessions of ``make triage``. The hop, clock-arrival and
Liberty comparisons were made by short scripts outside the repository, in
timing sessions on the stage's DEF and SPEF files.

.. code-block:: sh

   make triage TRIAGE_OUTPUT=build/triage_k7.rst NUM_THREADS=4
   make metal-eco NUM_THREADS=4
   make metal-eco-views NUM_THREADS=4
   make metal-eco-clock-report NUM_THREADS=4
   python3 tools/equiv.py ... --netlist build/flow/results/asap7/carpinus_nms/metal_eco/6_final.v
   python3 scripts/scan_flush.py --netlist build/flow/results/asap7/carpinus_nms/metal_eco/6_final.v ...
   signoff run signoff/carpinus_nms_metal_eco.toml --only lock,frozen -j 4 -D build=build \
       --out build/signoff/metal_eco_frozen

Not run, and open points
------------------------

* The whole sign-off of the trial at 625 ps and its timing checks at 727 ps
  (``make metal-eco-signoff``) are not yet run. No timing of the changed
  layout at 727 ps was run beyond the comparison of the 1.375 GHz views.
* Equivalence of the changed netlist is not proved (see above).
* ``make triage`` wrote its four path reports and then stopped in its table
  step, because ``scripts/timing_triage.py`` places the spare flops'
  endpoints (``spare_075_flop_1/SI``) in no unit. The counts above come from
  its ``func`` report at SS.
* The replaced inverter lost 2.6 ps on the path through it. The endpoint's
  gain of 12.6 ps is the clone's.
* The clone's scan link now sets the design's worst hold at FF, +8.6 ps
  against +10.1 ps before. The cluster's delay cell was not used.
* Power, IR drop and the other checks of the whole sign-off were not run on
  the changed layout.

Y3: the trial's sign-off at 625 ps, stopped
-------------------------------------------

After the release run, the whole sign-off of the changed layout ran with
its own configuration (``signoff run signoff/carpinus_nms_metal_eco.toml -j 8
--record``, started 09:13:43 UTC, alone on the machine but for a CI run).
It was stopped at 10:24 UTC, 70 minutes in, to end the session's work
between runs, with six checks unfinished: equiv (still in its proof after
64 minutes, where the release layout's took 5), rtl, ir, drc, gatesim and
mutants. Every check that had finished passed:

    PASS  lock, design, bench, coverage, size, placement, grid, structure,
          parasitics, electrical, slack (36 of 36), corners, frozen (3 of 3),
          crossings, macros, lvs, exceptions, constrained, clocks (10 of 10),
          sdc, routing (6 of 6), power

The frozen check kept base layers, pins and outline with 0 cells added,
removed, resized or moved. The 727 ps timing checks
(``signoff/carpinus_nms_metal_eco_1375.toml --only timing``) were not run.
Both are the next work on the trial, and the slow equivalence proof is to
be watched there, since the project's own check gave no answer on this
netlist.
