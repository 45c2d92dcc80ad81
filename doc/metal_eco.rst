Metal-only changes
==================

Release 3.1 carries spare cells, so that a change made after the base layers
are frozen can go in by metal and via masks alone. ``make metal-eco`` makes
such a change on a copy of the final layout. It applies a change script,
routes the nets that the script touched, and leaves every other net's wiring
exactly as it was. The result is a layout of its own, the flow variant
``metal_eco``, with the flow's final report, GDS and views, and with its own
sign-off configurations.

Running the stage
-----------------

The stage reads the final layout of the main flow, or of the folder that
``METAL_ECO_FROM`` names, and never writes there:

.. code-block:: sh

   make metal-eco ECO_CHANGE=eco/metal_trial.tcl NUM_THREADS=4
   make metal-eco-views NUM_THREADS=4
   make metal-eco-clock-report NUM_THREADS=4
   make metal-eco-signoff

``ECO_CHANGE`` defaults to ``eco/metal_trial.tcl``. The views and the clock
report, with its port-register skew, serve the comparison with the release. The stage takes a few
minutes. It is not part of CI. The whole sign-off at 625 ps and the timing
checks at 727 ps take as long as those of the release.

===============================================================  =====================================================
File                                                             Contents
===============================================================  =====================================================
``build/metal_eco/start.def``                                    the release's final DEF, copied before the change
``build/metal_eco/changed_nets.tsv``                             each changed net with its pins before and after
``build/metal_eco/metal_eco.rpt``                                held-net comparison and timing before and after
``build/metal_eco/clock_nets.tsv``                               every clock net, compared statement by statement
``build/flow/results/asap7/carpinus_nms/metal_eco/6_final.*``    the changed layout: DEF, database, netlist, SPEF, GDS
``build/metal_eco/views/``                                       views of both grades, as ``make views`` builds them
===============================================================  =====================================================

Writing a change script
-----------------------

A change script is Tcl, sourced in a session that holds the layout read from
its DEF. Before the script runs, the stage times that layout as the sign-off
does, at SS with the 625 ps constraints after the tree and the wires extracted
from the DEF, so that the script can choose its paths by slack
(``find_timing_paths``). It rewires pins with ``connect_pin``,
``disconnect_pin`` and ``make_net``, and it finds spares by their names,
``spare_<cluster>_<type>_<n>``. The stage refuses a script that adds,
removes, resizes, moves or turns any cell, filler cells included, that moves
a port to another net, or that leaves an input pin without a net. A spare
input that a change frees is tied again to its cluster's
``spare_<cluster>_low`` or ``spare_<cluster>_high`` net.

A spare that replaces a gate takes the gate's input nets and its output net.
The gate keeps its inputs and drives nothing, because no tie serves it, so
each net that it reads carries one more input than before. In the 3.1 trial
that load cost the tapped net 5.5 ps at SS, more than the 3.8 ps that the
spare's faster Vt gained, so a swap in place gains little unless the spare
drives harder.

Every scan register has only a QN output, as every spare flop has, so
a clone's QN carries the same polarity as the register's. A clone takes the
register's D net, and it must take the register's clock net as well. Most
registers sit behind a clock gate, while the spare flops sit on the ungated
tree, and a clone on the ungated tree would load its D in cycles in which the
register holds. Moving the clone's clock pin reroutes two clock nets, the
register's leaf and the leaf that the spare leaves, and the registers on the
first one see their clock a few picoseconds later.

A clone keeps its place in the scan chain, so its scan input still comes
from a flop on the ungated tree while the clone itself is now gated. In the
3.1 trial the hold slack of that link fell from 13.5 to 8.6 ps at FF, which
became the design's worst hold. Note also that a clone and its register may
power up unequal and stay so until the register's gate first opens, so an
equivalence check that accepts any power-up state cannot prove the change.

A script should find its registers, gates and spares by query rather than by
the synthesized names of cells and nets (``_3086_``), which change whenever
synthesis runs again, and check that the spares that it uses are still free
and near the cells that they serve, because a layout built again can place
them elsewhere. ``eco/metal_trial.tcl`` takes the endpoint of ``u_control``
or ``u_egress`` with the least setup slack from 35 to 70 ps whose start
register drives eight loads or more and whose path passes a gate that a free
spare of the same function outdrives, both spares within 12 um, and stops
when no endpoint qualifies. It prints what it chose.

How other nets are held
-----------------------

The router moves routed neighbours and clock trunks to make way, whatever
their wire type or dont_touch setting. The stage therefore routes in a scratch
session from the DEF, in which every unchanged net becomes a special net whose
shapes are fixed special wires. Only the changed nets are left for the global
and detailed router, which route them driven by timing with the 625 ps
constraints at SS. Their new wiring is then spliced into the start DEF, so that
every other line of the file stays as it was. A second session reads the
spliced layout, checks each changed net's pins against the change, the design
rules over the whole layout, and the wiring for opens, and hands it to the
flow's final stages.

At the end the stage compares the final DEF with the start DEF net by net,
regular and special nets alike, and every section outside the nets line by
line. It fails if any net that the change did not touch differs in its
connections or wiring. The report lists the nets whose wiring changed with
their wire length before and after, and the clock nets in full. The frozen
check of the sign-off counts the rerouted nets independently
(``nets_rerouted``), and each change's configuration bounds that count by its
own number of changed nets.

Sign-off
--------

``signoff/carpinus_nms_metal_eco.toml`` signs off the changed layout at
625 ps with every check of the release and its locked limits.
``signoff/carpinus_nms_metal_eco_1375.toml`` holds the 727 ps limits and is
run with ``--only timing``. Both have a frozen table whose start is the
release's final DEF as the stage copied it, keeping base layers, pins and
outline, and goals of no cell added, removed, resized or moved. The change is
a trial and not released, so its views are not committed and no view is
rebuilt. Note that the Liberty tables' load axes follow each port net's
extracted load, and new wires near a port net move it.
