Carpinus-NMS integration notes
==============================

Carpinus-NMS is delivered as one flat ASAP7 hard macro, ``carpinus_nms``, that
runs on ``core_clk`` at 727 ps. It takes boxes on its west edge, returns
tracked objects on its east edge, and carries the vision fabric's feature bus
from its north edge to its south edge. The port functions are defined in
*Carpinus-NMS interface*, and the design in *Carpinus-NMS specification*.
These notes give what you need to place, connect, time and power the macro.

**The macro is not signed off yet.** The open items are listed in the
README. Figures below are budgets or planned values unless they name a run.

Outline and pins
----------------

The outline is a 3:2 rectangle with its long edges north and south. The
floorplan generator sizes the core at 62% utilization from the synthesized
netlist. For the current RTL that gives a core of 268.92 x 179.28 um and a die
of 273.24 x 183.60 um (run C1 of the runs table). The outline is fixed at RTL
freeze, which has not been declared yet.

=====  =====  ==========================================================
Edge   Pins   Ports
=====  =====  ==========================================================
west   86     ``core_clk``, ``core_rst_n``, ``box_in_valid``,
              ``box_in_ready``, ``box_in_data[63:0]``, ``box_in_cmd``,
              ``scan_en``, ``scan_in[15:0]``
east   83     ``obj_out_valid``, ``obj_out_ready``, ``obj_out_data[63:0]``,
              ``obj_out_status``, ``scan_out[15:0]``
north  544    ``fbus_in_data[511:0]``, ``fbus_in_side[31:0]``
south  544    ``fbus_out_data[511:0]``, ``fbus_out_side[31:0]``
=====  =====  ==========================================================

The bus pins sit in a window of about 110 um in the middle of the north edge,
and the south window lies exactly below it, so the fabric's bus can run
straight through the macro's column. The box and object pins are spread along
the west and east edges. Signals use M1 to M7 inside the macro, and M8 and M9
carry its power mesh.

Port budgets
------------

These are the specification's port budgets. An input budget is the time
that your logic may use after the clock edge before the signal reaches the
pin, and an output budget is the time that the signal must still have after
the pin. The macro's share is the rest of the cycle, from which the setup
uncertainty of 25 ps is still taken.

===================  =====  ============  =============  ==================
Ports                Mode   Input (ps)    Output (ps)    Macro's share (ps)
===================  =====  ============  =============  ==================
``box_in_*``         func   290           290            437
``obj_out_*``        func   365           365            362
``fbus_in_*``        func   330                          397
``fbus_out_*``       func                 330            397
``scan_*``           func   290           290            437
every port           shift  1,000         1,000          4,000
===================  =====  ============  =============  ==================

Both directions of a handshake are held to their interface's figure. The
timing models assume that every input is driven by a BUFx2_ASAP7_75t_L and
that every output drives 5 fF. In functional mode ``core_rst_n`` has no
budget, because it is asynchronous.

Clock and reset
---------------

``core_clk`` is the macro's only clock. It runs at 727 ps in functional mode
(``func``) and at 5 ns in scan shift (``shift``). The macro is timed with an
uncertainty of 25 ps for setup and 8 ps for hold and 5% OCV, setup at SS and
hold at SS and FF. The clock's insertion delay will be given with the
Liberty views once the clock tree is built.

``core_rst_n`` is active low and needs no timing relation to ``core_clk``.
The macro synchronizes both of its edges with two flops, so the ports see
the reset only from clock edges. Transfers can still complete at the first
two rising edges at which ``core_rst_n`` is low, and none completes from the
third edge until the reset has ended. You must hold ``core_rst_n`` low for
at least 4 rising edges of a running ``core_clk``. What happens at the ports
during and after the reset is given in *Carpinus-NMS interface*, section
Reset.

Feature bus
-----------

The two stages of the feature bus belong to the fabric and are placed inside
the outline on ``core_clk``. The bus leaves on the south edge exactly two
rising edges after it enters on the north edge, in every cycle, with no reset
and no enable.

=======================  ==============================================
Path                     Time available
=======================  ==============================================
north pins to stage 1    727 - 330 = 397 ps, less uncertainty
stage 1 to stage 2       one cycle, across the 73 um centre band
stage 2 to south pins    727 - 330 = 397 ps, less uncertainty
=======================  ==============================================

Stage 1 is placed just inside the north macro row and stage 2 just inside
the south row, so each port path stays short and the long wire falls between
the stages. The stages are on the macro's scan chains, so the bus does not
pass unchanged in scan shift.

Power
-----

The supply pins are the M9 straps of the macro's mesh (``VDD`` and ``VSS``,
13 straps each, 1.6 um wide, at a pitch of 21.6 um), which you connect from
the SoC grid. Below them the mesh has M8 pairs every 10.8 um, M5 pairs every
7.2 um over the logic and every 2.16 um over each SRAM, and the M1 and M2
rails. The macro holds static IR drop to 3% on each rail, measured from its
M9 straps as ideal sources. That 3% is the macro's share of the chip's
budget, so the drop of your grid up to the straps must fit within the rest
of it.

The sustained workload gives 131.4 mW at TT, of which 106 mW is the SRAMs
(run W2 of the runs table). For each SRAM the figure holds the kit model's
clock energy and the specification's 2.0 mW (256x64) or 3.0 mW (64x256) on
top. At that power the static drop is 1.75% (12.3 mV) on VDD and 1.79%
(12.6 mV) on VSS. Both figures rest on the kit's SRAM models, which are
typical only, and are estimates.

Scan
----

The macro has 16 scan chains, from ``scan_in[15:0]`` on the west edge to
``scan_out[15:0]`` on the east edge, with lengths within 5% of their mean.
Hold ``scan_en`` at 0 in functional mode. In scan shift, ``scan_en`` at 1
shifts every chain at up to 200 MHz and enables every clock gate through its
test input. The two flops of the reset synchronizer are not on a chain.
Until the chains are stitched, ``scan_out`` is 0.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views/`` and checks each of them. Every view is taken from the routed
and filled database of one build, and ``make signoff`` writes them after the
whole sign-off of that same build, so the views and the sign-off report
describe one layout.

============================  ===============  ==========================================
File                          Corner           Content
============================  ===============  ==========================================
``carpinus_nms.gds``                           full layout, cells and wiring merged
``carpinus_nms.lef``                           abstract with port pins, supply pins and
                                               obstructions
``carpinus_nms_SS.lib``       SS, 0.63 V,      timing model of ``func``
                              100 C
``carpinus_nms_FF.lib``       FF, 0.77 V, 0 C  timing model of ``func``
``carpinus_nms.v``                             routed Verilog netlist
``carpinus_nms_SS.spef``      SS               extracted parasitics
``carpinus_nms_FF.spef``      FF               extracted parasitics
``carpinus_nms_func.sdc``     SS tree          constraints of ``func`` (727 ps)
``carpinus_nms_shift.sdc``    SS tree          constraints of ``shift`` (5 ns)
============================  ===============  ==========================================

The check requires every port of the macro in the LEF, both Liberty models,
both SPEF files and the netlist, with its direction, and each LEF pin on its
edge as given under Outline and pins. It also requires the FF model to be
faster than the SS model, both in its clock tree and in its clock-to-output
delays.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is the flow's merged layout, with the top cell ``carpinus_nms`` of
273.24 x 183.60 um. The kit's SRAMs have no layout, so the GDS holds the cells
``fakeram_256x64`` (17 placements) and ``fakeram7_64x256`` (1 placement)
empty. You must merge the memories' own layout into these cells for the chip.
The sign-off's DRC and LVS take the kit's SRAMs as black boxes, whose pins
and the spacing to their metal are checked.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. It
has the outline as ``SIZE``, one pin for each port bit and the supply pins
``VDD`` and ``VSS``, and it obstructs the whole outline on M1 to M9, so no
wire of yours can cross the macro.

==========================  ======  ==========================================
Pins                        Layer   Place
==========================  ======  ==========================================
west ports                  M4      67 to 117 um from the south edge
east ports                  M4      68 to 116 um from the south edge
``fbus_in_*`` (north)       M7      84.35 to 188.64 um from the west edge
``fbus_out_*`` (south)      M7      the same window as north
``VDD``, ``VSS``            M9      13 straps each, 1.6 um wide, the full
                                    height of the core
==========================  ======  ==========================================

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session of its own, in
which only that corner's Liberty is loaded, from the routed database with
that corner's SPEF and a propagated clock. With several corners loaded, the
fast model would get the slow clock-to-output delays and hide hold misses at
your level. The constraints are those of ``func`` with every input left
undriven, the clock included, because ``write_timing_model`` counts the
clock port's driving cell into every arc. The arcs are tables over input
slew and output load, so your own drivers and loads apply.

The models contain the setup and hold checks of every input against the
rising edge of ``core_clk``, the clock-to-output arcs of every output, and the
clock tree delay from ``core_clk`` to the registers. The setup and hold
checks include the 5% OCV derates of sign-off but not the clock uncertainty,
so you must add your own. The minimum period does include the 25 ps setup
uncertainty.

==========================================  =========  =========
Figure (ps)                                 SS         FF
==========================================  =========  =========
mean clock arrival at the registers         280.1      171.2
longest clock tree path, zero input slew    296.1      183.3
mean clock-to-output, least slew and load   408.6      238.1
==========================================  =========  =========

The mean arrivals are those of the whole sign-off W2, and the model figures
come from the views of run R2, both at commit 706fe15. The mean arrival is
the one that the port budgets count from (see Port budgets). In the session
that writes each model, with every input undriven, the worst hold slack is
-0.4 ps at SS and -3.8 ps at FF, at input ports. With the specified
BUFx2_ASAP7_75t_L drivers the sign-off's hold slack is +9.3 ps at FF, so
your drivers must not be faster than that buffer, or you must check the
models' hold arcs at your level.

Note the following when you use the models:

* They describe ``func`` alone. ``scan_en`` is held at 0 there, so it has no
  arc, and scan shift is not modelled. Time scan shift at the top with the
  netlist, the SPEF and ``carpinus_nms_shift.sdc``.
* ``core_rst_n`` has a setup check and no hold check, because the reset is
  asynchronous at the pin. The constraints bound its wire to 360 ps.
* The kit's SRAM views are typical only (0.7 V, 25 C), and both models use
  them with a derate of 10% each way. No port path reaches an SRAM pin, so
  the port arcs do not depend on them, but the minimum period rests on these
  views and is an estimate.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist is the flow's final netlist of the routed design. It is flat, its
instance names keep the unit path (``g_lane[2].u_lane...``) as escaped
identifiers, and the SRAMs appear as instances of ``fakeram_256x64`` and
``fakeram7_64x256``. It has no tap, filler or decap cells and no supply
pins, so use the GDS for LVS.

Both SPEF files are extracted from the final database with the kit's
extraction rules and via resistances, each in the session of its model. The
kit has one set of extraction rules, so the SS and FF files carry the same
values, to a few parts per million. The sign-off extracts its own parasitics, so its slack can differ
from a timing run on these files by a few ps.

Constraints
~~~~~~~~~~~

The committed constraints of each mode count the port budgets from the mean
clock arrival at the registers, through a helper script of the sign-off. The
views hold them resolved instead: each mode's constraints were read on the
final layout after the clock tree at SS and written out whole with
``write_sdc``, so they need no other file. Every port delay refers, through
``-reference_pin``, to the clock pin of the register whose arrival lies
nearest the mean. Times are in ps and capacitances in fF. Use these files
with the netlist and the SPEF to time the macro alone; at your level the
Liberty models take their place.
