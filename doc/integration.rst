Carpinus-NMS integration notes
==============================

Carpinus-NMS is delivered as one flat ASAP7 hard macro, ``carpinus_nms``, that
runs on ``core_clk`` at 727 ps. It takes boxes on its west edge, returns
tracked objects on its east edge, and carries the vision fabric's feature bus
from its north edge to its south edge. The port functions are defined in
*Carpinus-NMS interface*, and the design in *Carpinus-NMS specification*.
These notes give what you need to place, connect, time and power the macro.

**This is a first draft.** The design routes, but the whole sign-off has not
been run, and no view has been handed over yet. Figures below are budgets or
planned values unless they name a run.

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

The supply pins are the M9 straps of the macro's mesh (``VDD`` and ``VSS``),
which you connect from the SoC grid. The macro is to hold static IR drop to
3% on each rail, measured from its M9 straps (not yet analysed). That 3% is
the macro's share of the chip's budget, so the drop of your grid up to the
straps must fit within the rest of it.

The SRAMs are estimated at 2.0 mW for each of the 17 256x64 macros and
3.0 mW for the 64x256 macro, 37 mW in total at full rate. The power of the
logic has not yet been measured. It will be taken from the sustained
workload's activity.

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

These views are built by ``make`` from a tagged checkout, all from one
sign-off run.

===========  ============================================================
View         Content
===========  ============================================================
GDS          full layout, SRAMs and cells merged
LEF          abstract with pins, obstructions and the M9 supply pins
Liberty SS   timing model at SS (0.63 V, 100 C)
Liberty FF   timing model at FF
netlist      routed Verilog netlist
SPEF         extracted parasitics of the routed macro
SDC          constraints for ``func`` and ``shift``
===========  ============================================================

The kit's SRAM timing models are typical only, so the SRAM arcs in both
Liberty views are estimates.

Not yet done
------------

**Later work.** None of the following exists yet, and no view above has been
built:

* scan stitching and the scan shift simulation,
* the clock tree and its insertion delay,
* routing, extraction and the SPEF,
* sign-off, including IR drop and power,
* the outline, which is fixed at RTL freeze.
