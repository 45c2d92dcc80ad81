Release 3.1
===========

Release 3.1 is commit 0f0df74. It is the engine of release 3.0 laid out
again with 149 clusters of spare cells, so that a later change can go in by
metal and vias alone, and with the box input's and the object output's
port registers placed beside their pins. Its function, RTL, testbench,
ports, pins, outline and both grades' limits are those of 3.0, and one
layout is signed off at 625 ps (``carpinus_nms_1600``) and at 727 ps
(``carpinus_nms``). The work that led to it is recorded in
``spares_3.1.rst``. Its views and both sign-offs come from one run, V6, of
a fresh clone of that commit, started as the README says, with ``make
signoff RELEASE=1 NUM_THREADS=8`` and nothing else. The clone sat beside
the locked files, so the lock was compared.

The run synthesized the RTL, built the layout through the timing ECO to
GDS, built the views of both grades, ran the whole sign-off at 625 ps and
then at 727 ps with the release bars (``--release``, where nothing may be
open), and then every own check of the layout and of each grade. It started
at 07:10:19 UTC and ended at 09:05:58 UTC, 1 h 55 min in all, and exited 0. The
sign-off at 625 ps took 69.7 min and the one at 727 ps 36.7 min, their
largest processes peaking at 15.7 and 15.4 GB::

    SIGNOFF PASS carpinus_nms_1600: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: PASS, both sign-offs, every view and every own check

The pending list is empty. The record check passed its 16 items in each
sign-off: each figure lay within 2% of its row in ``signoff.csv``, as runs
Y1 and Y2 wrote them on the layout of run K7. The rebuilt check found the
five committed views of each grade equal to the ones the run built. The
routed and filled database has the same SHA-256 as K7's (4fdb727ab76d5985...),
so V6 rebuilt K7's layout exactly and its own checks give K7's figures.

A first start of V6, on commit 0a93b5f, was stopped about 23 minutes in,
during its sign-off at 625 ps, once ``make triage`` had been seen to stop on
a copy of K7's build: it put the spare flops' scan inputs in no unit.
Commit 0f0df74 triages the spare cells as a unit of their own and adds the
port registers' distance report to ``make signoff``, and changes nothing
that the layout reads.

Figures
-------

================================  ==========================  =====================
Figure                            V6, 625 ps                  V6, 727 ps
================================  ==========================  =====================
Verdict                           PASS, 30 checks             PASS, 30 checks
Die area                          44,416.5 um2 (goal 45,150)  the same
Setup at SS / FF, ``func``        +12.3 / +120.3 ps           +114.3 / +222.3 ps
Hold at SS / FF                   +29.4 / +8.2 ps             +29.4 / +8.2 ps
Port-register skew at SS (limit)  19.6 ps (31.25)             19.6 ps (36.35)
Static IR drop, VDD / VSS         2.02% / 2.27%               1.74% / 1.96%
Power at TT, sustained workload   76.56 mW (goal 152.9)       71.37 mW (goal 131.4)
Wire length                       881,314 um                  the same
Cells, synthesized / final        93,625 / 111,104            the same
Frame cycles, testbench           23,354                      23,354
Mutants, all / control            96.7% / 100%                96.7% / 100%
Coverage, lines / branches        99.85% / 99.50%             99.85% / 99.50%
================================  ==========================  =====================

The setup figures take the worse of register and output paths. At 625 ps
the worst at SS is a bus input into the first stage (``fbus_in_data[142]``
to ``u_fbus_north.q[142]``), and at FF the reset synchronizer's path to
``obj_out_valid``. The worst hold at FF is a band sorter's write data into
its SRAM.

The own checks of the same run passed: the scan flush through all 16
chains (1,463 or 1,464 flops each), the four-state reset test, the gated
share (93.83% on the placed netlist), the SLVT share of the final netlist
(13.56%), the floorplan check, the spare report (0 faults), the port
registers' distance report, the flow checks of both grades (setup +14.1 ps
at 625 ps, hold +30.2 and +10.1 ps at SS and FF, no overflow, no router
violation), the clock report and the register file's report of both
grades, and the triage of both grades. ``triage.rst``, ``triage_1375.rst``
and ``spares.rst`` are committed as V6 wrote them, and each names the
checkout ``0f0df74``.

Before and after
----------------

3.0 is release 3.0 (run V5 and its layout H9). 3.1 is this run, with its
layout's own checks. Flow figures are the flow's own, and sign-off figures
the sign-off's.

=============================================  =========================  =========================
Figure                                         3.0 (V5, H9)               3.1 (V6, K7)
=============================================  =========================  =========================
cells synthesized / final                      93,625 / 106,947           93,625 / 111,104
spare clusters / cells / flops                 none                       149 / 2,235 / 298
utilization, routed                            74.0%                      75.4%
standard-cell area (sign-off)                  18,017.5 um2               18,391 um2
wire                                           873,194 um                 881,314 um
global-route overflow, tightest area           0, 104%                    0, 105%
sign-off setup at SS / FF, 625 ps              +11.8 / +125.0 ps          +12.3 / +120.3 ps
sign-off setup at SS / FF, 727 ps              +113.8 / +227.0 ps         +114.3 / +222.3 ps
sign-off hold at SS / FF, both grades          +27.3 / +7.5 ps            +29.4 / +8.2 ps
flow setup at SS / hold at FF, 625 ps          +9.5 / +9.4 ps             +14.1 / +10.1 ps
insertion delay at SS / FF, mean               267.1 / 163.9 ps           275.6 / 167.7 ps
skew over all registers, SS / FF               47.6 / 29.1 ps             35.1 / 26.1 ps
port-register skew at SS, sign-off             27.7 ps                    19.6 ps
first bus stage's lead on the mean             20 ps                      16 ps
hold buffers on the box inputs and ready       137                        222
hold buffers on the bus inputs                 732                        1,156
IR drop, worst rail, 625 / 727 ps              1.96% / 1.68%              2.27% / 1.96%
power at 1.6 GHz                               73.30 mW                   76.56 mW
power at 1.375 GHz                             68.58 mW                   71.37 mW
SLVT share, final netlist                      17.76%                     13.56%
gated share                                    95.10%                     93.83%
register-file box                              77.4 x 71.8 um             87.5 x 70.5 um
register-file read at SS, 625 / 727 ps         +39.9 / +141.9 ps          +36.6 / +138.6 ps
next-cycle visibility at SS, 625 / 727 ps      +15.2 ps / n/a             +33.8 / +135.8 ps
scan chains                                    16 of 1,445 to 1,446       16 of 1,463 to 1,464
=============================================  =========================  =========================

The frame cycles stay at 23,354 on the workload and 29,820 in the
specification's worst case, since the function is 3.0's. The hold buffers
are counted by ``scripts/port_hold_buffers.py`` on the routed netlists of
K7 and H9. 3.0's next-cycle visibility is the worst of its triage class
(``register-file write-to-read``); 3.1's is timed from the written entries
into the ranking register by ``flow/rf_report.tcl`` as extended after this
release commit, on K7's layout, which V6 rebuilt. The power rose by 3.26
and 2.79 mW, about 4%. It was not broken down by cause: the spares, the
85 box and 424 bus hold buffers more than 3.0 and the longer tree are its
likely parts. The lower SLVT share and the better flow setup come from the
same RTL and constraints placed again, and were not traced to one cause.

Port classes
~~~~~~~~~~~~

Worst setup at SS in ``func`` and worst hold at FF, in ps, from the triage
tables of 3.0 (commit 02f9b33) and of V6, with the distance from each pin to
its registers by ``make port-register-report`` on H9's and on V6's routed
layout (median, and the largest, over the pin-register pairs of the class):

===================  ===============  ===============  ===============  ===============  ====================  ====================
Class                3.0, 625 ps      3.1, 625 ps      3.0, 727 ps      3.1, 727 ps      3.0 distance (um)     3.1 distance (um)
                     setup / hold     setup / hold     setup / hold     setup / hold
===================  ===============  ===============  ===============  ===============  ====================  ====================
``box_in_`` ports    +28.6 / +20.6    +33.5 / +19.9    +130.6 / +20.6   +135.6 / +19.9   100.6, 116.5 (in),    3.0, 24.8 (in),
                                                                                         110.7 (ready)         13.3 (ready)
``obj_out_`` ports   +35.7 / +16.5    +20.0 / +13.5    +137.7 / +16.5   +122.0 / +13.5   90.6, 113.7 (out),    22.8, 28.4 (out),
                                                                                         114.6 (ready)         13.5 (ready)
``fbus_in_`` ports   +5.6 / +9.4      +15.8 / +13.6    +107.6 / +9.4    +117.8 / +13.6   not moved             not moved
``fbus_out_`` ports  +47.4 / +21.7    +39.6 / +22.7    +149.4 / +21.7   +141.6 / +22.7   not moved             not moved
``scan_`` ports      +50.7 / +23.2    +58.2 / +18.1    +152.7 / +23.2   +160.2 / +18.1   not moved             not moved
===================  ===============  ===============  ===============  ===============  ====================  ====================

The object output's worst setup is the reset synchronizer's path to
``obj_out_valid``, through the gate by which the reset closes the port; the
synchronizer stays at the west edge, so that path still crosses the die
(+20.0 ps at 625 ps, 24.6 ps of it wire). Its registers' own paths to the
pins are no longer the worst. The box inputs' worst setup is
``box_in_valid`` into ``u_ingest.ready_q``, and their worst hold
``box_in_data[25]`` into its word register, which the hold buffers keep at
+19.9 ps. The Liberty models' port arcs are those of the committed views,
which the rebuilt check compared.

Worst setup of each unit
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS in ``func``, in ps, from the routed triage tables of
V5 and V6. The sorters and lanes give their worst instance, in parentheses.

====================  ==============  ==============  ==============  ==============
Unit                  3.0, 625 ps     3.1, 625 ps     3.0, 727 ps     3.1, 727 ps
====================  ==============  ==============  ==============  ==============
``u_ingest``          +28.6           +25.0           +130.6          +127.0
``u_sort``            +31.2 (4)       +20.0 (0)       +133.2 (4)      +122.0 (0)
``u_merge``           +47.9           +47.2           +149.9          +149.2
``u_control``         +14.3           +26.7           +116.3          +128.7
``u_kept_rf``         +52.0           +56.3           +154.0          +158.3
``u_lane``            +16.5 (0)       +14.4 (0)       +118.5 (0)      +116.4 (0)
``u_cost_build``      +52.4           +39.3           +154.4          +141.3
``u_assign``          +14.0           +19.7           +116.0          +121.7
``u_track_update``    +53.7           +17.9           +155.7          +119.9
``u_egress``          +48.7           +29.2           +150.7          +131.2
``u_fbus_north``      +5.6            +15.8           +107.6          +117.8
``u_fbus_south``      +341.5          +97.8           +443.5          +199.8
``u_reset_sync``      +315.6          +268.4          +315.6          +320.5
top level             +128.5          +85.4           +230.5          +187.4
spare cells           n/a             +291.3          n/a             +393.3
output ports          +44.0           +20.0           +146.0          +122.0
====================  ==============  ==============  ==============  ==============

The spare cells' endpoints are the spare flops' scan inputs. Track update
lost most (+53.7 to +17.9 ps). Its worst is now its own walk
(``walk_step`` to ``next_survivor``, 14 gates, 521.9 ps of cell delay
against 7.9 ps of wire), which synthesis and repair left with less slack
than in 3.0. Egress's worst is ``obj_out_ready`` into its word-valid
register, through the hold buffers that the input now takes. Neither was
traced further. At 625 ps both lie below the cost of one spare hop that
the trial measured (36.6 ps), so a change on those paths needs base layers
or holds at 727 ps only (``metal_trial_3.1.rst``).

Spare report
------------

``spares.rst`` is the spare report of V6's final layout. Every type of the
mix is present 149 or 298 times with its own master, every spare is fixed
and connected only to its own ties, its chain and the ungated tree, and
none lies in a macro's halo or a placement blockage. The report was seen
to fail on copies of a final layout with a spare removed, resized, rewired
to a design net, unplaced or moved into a halo (``spares_3.1.rst``). Every
unit's registers lie within the plan's aim of a spare of each type, 10 um
for the control units and 25 um for the rest, except these:

==============  ==========================  ========================
Unit            Registers beyond the aim    Largest distance
==============  ==========================  ========================
u_ingest        9 of 705                    11.5 um
u_control       22 of 509                   17.5 um
u_track_update  12 of 412                   15.2 um
u_egress        43 of 85                    29.0 um
==============  ==========================  ========================

Each spare flop's clock at FF against the gated registers within 20 um
(``make clock-report`` on K7, 298 flops, each with at least one gated
neighbour): the gated neighbour is earlier by up to 16.3 ps and later by
up to 14.2 ps. 38 spare flops have a neighbour more than 10 ps earlier, and
14 one more than 10 ps later. A change that feeds a spare flop from a gated
register must therefore hold against up to 16.3 ps at FF, for which each
cluster has its delay cell.

Notes of the sign-off
---------------------

These notes of V6's sign-offs say what the checks left out or estimated:

* Paths through the SRAMs, their power and the IR drop rest on the kit's
  typical-only SRAM views, and are estimates.
* DRC ran on 94 of the die's 468 windows that the sign-off draws, not on the
  whole die. 42,232 markers lie in 13 rules that stock blocks break too.
* The check of the RTL settled 52 of its 71,439 compare points
  (``u_control.byte_rank_q``) on 20,000 random cycles, not by proof. The
  routed netlist was proved equal to the synthesized one, and the flow's own
  equivalence check proves it equal to the RTL in CI.
* asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The one surviving mutant, ``nms_assign.sv:765``, is argued to be
  equivalent (run B1), not proved.

CI
--

Run C14 of ``.ci/run`` on a clean clone of 0a93b5f, the first candidate,
exited 0 in 21 min 22 s with an empty home and 8 threads, beside V6's first
start. 0f0df74 changes only the triage script, the port registers'
distance report and ``make signoff``, none of which CI runs. Its flow
rebuilt the layout through the timing ECO with no router violation and no
overflow, the routed netlist proved equal to the RTL, the scan flush
passed all 16 chains, the spare report of the routed layout found no
fault, the testbench passed in both configurations, with coverage and
mutants in the 1.6 GHz one, and the early constraint checks of both passed.

What is open
------------

* The metal-only change stage and its trial on this layout land after the
  release commit (``metal_trial_3.1.rst``). The trial's whole sign-off at
  625 ps and its timing checks at 727 ps are not run yet.
* The object output's registers stand 22.8 um from their pins at the
  median, not within the plan's 10 um, because the cost matrix stands
  against the east pin window.
* The four distance misses of the spare report above, and 149 clusters
  against the plan's 100.
* ``box_in_ready`` and ``obj_out_valid`` keep one gate after their
  registers, by which the reset closes them (run H1), and the reset
  synchronizer's path to ``obj_out_valid`` is the object output's worst.
* The power rise of about 4% is not broken down by cause.
* Placed paths within 5% of the period were left to repair and not
  re-timed, as in 3.0.
* The SRAM clock gates' saving rests on the kit models' charging of the
  clock pin at every edge, and is smaller on silicon.
* The congestion map (``make congestion-map``) reads a few points below the
  router's own figure, and the two bus stages are left to the placer.
