Carpinus-NMS integration notes
==============================

Carpinus-NMS is delivered as one flat ASAP7 hard macro, ``carpinus_nms``, that
runs on ``core_clk`` at 727 ps. It takes boxes from the decode heads on its
west edge, returns tracked objects to the fabric port on its east edge, and
carries the vision fabric's feature bus from its north edge to its south edge
through two register stages. It holds 90,739 synthesized cells (W3), six IoU
lanes and 18 SRAMs. The port functions are defined in *Carpinus-NMS interface*,
and the design in *Carpinus-NMS specification*. These notes give what you
need to place, route, time, power and test the macro.

The macro is signed off. Run W3, one ``make signoff`` on a clean clone of
commit c75ced7, rebuilt it to GDS, built these views, gave ``SIGNOFF PASS``
and passed every own check on the same build (*Runs*, and *Run W3: closing
sign-off from a clean make signoff*). Every figure
below names the run that made it, in a Run column or in parentheses. A
figure without a run is a budget or a setting.

Release 1.1
-----------

Release 1.1 is a functional ECO on the release 1.0 layout. It adds the track
expiry command (*Carpinus-NMS interface*, section Changes in release 1.1),
held in a two-bit register of ``nms_ingest``. Your software must know the
command. Opcode 0x7 was rejected and counted by 1.0, and is taken between
frames by 1.1. A stream that never sends it gets the same results from both
releases.

==============================  ================================================
Item                            Release 1.1
==============================  ================================================
ports, pin shapes and order     unchanged
outline and supply pins         unchanged
constraints (SDC)               unchanged, byte for byte
LEF abstract                    unchanged, byte for byte
Liberty models, SS and FF       written again from the ECO layout, with the
                                same clock tree delay and minimum period
command set                     track expiry added, opcode 0x7
==============================  ================================================

Run E3, the whole sign-off of the ECO layout (``signoff/carpinus_nms_eco1.toml``,
commit 891124b), gave ``SIGNOFF PASS`` with 30 checks passed and gave these
figures. Every other figure in these notes is from the release 1.0 layout
and names its run. The ECO added cells and wires only, so each of those
figures holds for 1.1 within the differences shown here.

==========================================  ==================  ==================
Figure                                      Release 1.0 (W3)    Release 1.1 (E3)
==========================================  ==================  ==================
Cells added, removed, resized, moved        none                16, 0, 0, 0
Nets rerouted                               none                37
Sign-off setup at SS, ``func``              +18.7 ps            +18.7 ps
Sign-off hold at SS / FF                    +28.0 / +9.3 ps     +19.7 / +5.5 ps
Port-register skew, ``func`` at SS          14.6 ps (W4)        14.2 ps
Port-register skew, ``shift`` at SS         19.0 ps (W4)        19.0 ps
Mean clock arrival at the registers, SS     280.1 ps            280.1 ps
Power at TT, sustained workload             131.4 mW            131.4 mW
Static IR drop, VDD / VSS                   1.75% / 1.79%       1.75% / 1.79%
Wire length                                 921,458 um          921,959 um
==========================================  ==================  ==================

The worst hold path of 1.1 in both modes runs from the new limit register
(``u_ingest.expiry_limit[0]``) to the scan input of the next flop on its
chain. Hold inside the macro therefore has 3.8 ps less margin at FF than in
1.0, and the port arcs of the models do not include that path.

Outline and placement
---------------------

The outline is fixed at RTL freeze. The core is a 3:2 rectangle with its long
edges north and south, and it lies 2.16 um inside the die on every side.

=========  =====================  ============  =====
Outline    Width x height (um)    Area (um2)    Run
=========  =====================  ============  =====
Core       268.92 x 179.28        48,212        W3
Die        273.24 x 183.60        50,167        W3
=========  =====================  ============  =====

The abstract's origin is the lower left corner of the die. Place the macro
unrotated (R0). Any other orientation moves ports to an edge where their
neighbour is not. The pins lie on the kit's M4 and M7 tracks counted from
that origin, so place the origin on a multiple of 0.064 um in x and of
0.048 um in y to keep them on your own tracks.

Pins
----

Every signal pin is one rectangle that touches the die edge. The west and
east pins run from north to south in the order of the table, and the north
and south pins from west to east. Positions are pin centres, measured from
the die's south edge (west and east) or west edge (north and south).

=====  ======  =====  ========  ===============  ==========================  =====
Edge   Pins    Layer  Pitch     Shape            Window (um)                 Run
=====  ======  =====  ========  ===============  ==========================  =====
west   86      M4     0.576 um  0.084 x 0.024    116.268 down to 67.308      W3
east   83      M4     0.576 um  0.084 x 0.024    115.404 down to 68.172      W3
north  544     M7     0.192 um  0.032 x 0.070    84.368 to 188.624           W3
south  544     M7     0.192 um  0.032 x 0.070    84.368 to 188.624           W3
=====  ======  =====  ========  ===============  ==========================  =====

The shapes are given as width x height. The side windows are centred on
the middle of the core's height, and the bus window on the middle of its
width. Each south pin lies exactly below the north pin of the
same bit, so the fabric's bus can run straight through the macro's column.

=====  ==============================================  ===============  =====
Edge   Ports, in pin order                             First pin (um)   Run
=====  ==============================================  ===============  =====
west   ``core_clk``                                    116.268          W3
west   ``core_rst_n``                                  115.692          W3
west   ``box_in_cmd``                                  115.116          W3
west   ``box_in_data[0]`` to ``box_in_data[63]``       114.540          W3
west   ``box_in_ready``                                77.676           W3
west   ``box_in_valid``                                77.100           W3
west   ``scan_en``                                     76.524           W3
west   ``scan_in[0]`` to ``scan_in[15]``               75.948           W3
east   ``obj_out_data[0]`` to ``obj_out_data[63]``     115.404          W3
east   ``obj_out_ready``                               78.540           W3
east   ``obj_out_status``                              77.964           W3
east   ``obj_out_valid``                               77.388           W3
east   ``scan_out[0]`` to ``scan_out[15]``             76.812           W3
north  ``fbus_in_data[0]`` to ``fbus_in_data[511]``    84.368           W3
north  ``fbus_in_side[0]`` to ``fbus_in_side[31]``     182.672          W3
south  ``fbus_out_data[0]`` to ``fbus_out_data[511]``  84.368           W3
south  ``fbus_out_side[0]`` to ``fbus_out_side[31]``   182.672          W3
=====  ==============================================  ===============  =====

Blockages and routing over the macro
------------------------------------

Inside the macro, signals are routed on M2 to M7 and the clock on M4 to M7.
M8 and M9 carry only the power mesh. The abstract obstructs M1 to M7 over the
whole outline, together with the kit's threshold-voltage layers, and gives
every M8 and M9 strap of the mesh as a shape of the VDD or VSS pin. M8 and M9
are otherwise free above the block, so your power mesh can run over it and
land on the straps. Your signal wires must go around it on M1 to M7, and the
feature bus reaches its south side only through the macro's own pins and
stages.

Port budgets
------------

These are the specification's port budgets. They count from the mean clock
arrival at the macro's registers (see Clock). An input budget is the time
that your logic may use after that edge before the signal reaches the pin.
An output budget is the time that your logic needs after the pin before the
next edge. The macro's share is the rest of the cycle, from which the setup
uncertainty of 25 ps is still taken.

=================  =====  ==============  ===============  ======================================
Ports              Mode   Budget (ps)     Macro's share    Neighbour
=================  =====  ==============  ===============  ======================================
``box_in_*``       func   290 in and out  437 ps           decode heads, abutting on the west
``obj_out_*``      func   365 in and out  362 ps           fabric port, across the die
``fbus_in_*``      func   330 in          397 ps           fabric bus from the ISP, north
``fbus_out_*``     func   330 out         397 ps           fabric bus to the NPU, south
``scan_*``         func   290 in and out  437 ps           test controller
every port         shift  1,000           4,000 ps         test controller
=================  =====  ==============  ===============  ======================================

Both directions of a handshake are held to their interface's figure, so
``box_in_ready`` has 290 ps and ``obj_out_ready`` has 365 ps. The scan ports
take the tightest interface budget in functional mode, where ``scan_en`` is
held at 0. Every minimum delay is 0. An input may change from the edge at the
mean arrival on, and an output does not change before that edge, so your own
path must cover the hold time of your capturing register.

The budgets assume that every input, ``core_clk`` included, is driven by a
BUFx2_ASAP7_75t_L and that every output drives 5 fF. The sign-off timed the
macro with these drivers and loads. ``core_rst_n`` has no budget,
because it is asynchronous (see Reset).

The timing models give the macro's side of each port at the pin, relative to
the edge at ``core_clk``, with zero input slew and 5 fF. Setup and hold
leave out the clock uncertainty, so add your own. A negative setup means that
the data may arrive after the edge at the pin.

======================  =====================  =====================  ======
Inputs (ps)             Setup / hold, SS       Setup / hold, FF       Run
======================  =====================  =====================  ======
``box_in_*``            -16.2 / 219.4          -27.6 / 139.7          W3
``obj_out_ready``       -126.3 / 220.9         -83.2 / 138.8          W3
``fbus_in_*``           -26.9 / 233.3          -53.2 / 147.8          W3
``scan_in``             -23.1 / 194.9          -41.7 / 128.1          W3
``scan_en``             1,522.8 / 169.4        711.1 / 116.0          W3
``core_rst_n``          -200.6 / none          -129.5 / none          W3
======================  =====================  =====================  ======

======================  =====================  =====================  ======
Outputs (ps)            Clock to output, SS    Clock to output, FF    Run
======================  =====================  =====================  ======
``box_in_ready``        449.3 to 481.6         270.5 to 291.3         W3
``obj_out_*``           387.7 to 510.6         228.1 to 295.2         W3
``fbus_out_*``          387.8 to 504.1         232.8 to 288.5         W3
``scan_out``            380.8 to 518.2         224.2 to 304.8         W3
======================  =====================  =====================  ======

Each input figure is the worst over the group's pins, and each output range
runs from the earliest pin to the latest.

Clock
-----

``core_clk`` is the macro's only clock. It runs at 727 ps in functional mode
(``func``) and at 5 ns in scan shift (``shift``). The macro is timed with an
uncertainty of 25 ps for setup and 8 ps for hold and with 5% OCV, setup at
SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

====================================================  ==========================  =====
Figure                                                Value                       Run
====================================================  ==========================  =====
Mean clock arrival at the registers, SS / TT / FF     280.1 / 210.2 / 171.2 ps    W3
Port-register skew, ``func``, SS / TT / FF            14.6 / 12.8 / 11.5 ps       W4
Port-register skew, ``shift``, SS / TT / FF           19.0 / 15.5 / 14.2 ps       W4
Clock skew                                            33.6 ps                     W3
Worst clock-pin slew at TT, limit 60 ps               25.8 ps                     W3
Mean insertion delay, SS / FF                         277.5 / 169.0 ps            W3
Earliest and latest register, SS                      260.9 and 298.1 ps          W3
Earliest and latest register, FF                      158.3 and 183.3 ps          W3
Skew over all registers, SS / FF                      37.2 / 25.0 ps              W3
Port-register skew, ``func``, SS / FF                 13.5 / 10.7 ps              W3
SRAM clock pins, SS                                   238.0 to 260.8 ps           W3
SRAM clock pins, FF                                   143.7 to 158.1 ps           W3
Model clock tree path at zero slew, SS                222.8 to 296.1 ps           W3
Model clock tree path at zero slew, FF                135.7 to 183.3 ps           W3
Model minimum period, SS / FF                         713.7 / 416.4 ps            W3
====================================================  ==========================  =====

The first five rows are the sign-off's. The rows from the mean insertion
delay to the SRAM clock pins come from the clock report
(``make clock-report``). It measures as the sign-off does, with each
register's arrival midway between its early and late arrival under the 5%
derates and the mean over the same 22,903 registers, but it reads the
flow's extraction instead of the sign-off's own and times ``func`` alone. Its
arrivals therefore differ by a few ps, and its port-register skew at SS is
1.1 ps below the sign-off's (*Run W4: port-register skew*). The model rows
come from the timing models of W3, whose minimum period includes the 25 ps
setup uncertainty.

The port-register skew is the largest distance of a register on a port path
from the mean arrival. In ``func`` these are the 1,252 registers that launch
or capture a path at a port with a budget. In ``shift``, ``scan_en`` reaches
every scan flop, so all registers but the first synchronizer flop count,
and the latest register of the tree sets the figure. The limit is 36.35 ps
in ``func`` and 250 ps in ``shift``, 5% of the period.

Balance the clock pins of your registers that talk to the macro to its mean
arrival, 280.1 ps at SS and 171.2 ps at FF after the edge at ``core_clk``
(W3). The port budgets count from that arrival. Every register on a
functional port lies within 14.6 ps of it at SS, and every register that
``scan_en`` reaches in scan shift within 19.0 ps (W4). The sign-off's single
port-skew figure is the larger, 19.0 ps, and bounds every port in both
modes. The sign-off timed each port path with its own register's arrival, so
this skew is already inside the macro's share of each budget. Do not balance
to the longest clock tree path of the models, which is 16 ps later at SS
and would take that time from the hold margin of the macro's outputs and
from the setup margin of its inputs. The SRAM clock pins hang on the same tree, 17 to 40 ps before the
mean at SS (W3), and are not port registers.

Reset
-----

``core_rst_n`` is active low and needs no timing relation to ``core_clk``.
It reaches only the D pin of the first of two plain flops in series
(``u_reset_sync``, DFFHQNx1, since commit 3fcd1e7), and the inverted output
of the second is the internal reset. The synchronizer has no asynchronous set
or clear, so ``box_in_ready`` and ``obj_out_valid`` change only after rising
edges of ``core_clk``, in reset as well. The wire from the pin to the first
flop is bounded to 360 ps, and it has no hold check.

Call edge 1 the first rising edge at which the first flop samples
``core_rst_n`` low. The ports then behave as follows:

=======================  =====================================================
Time                     Ports
=======================  =====================================================
edges 1 and 2            transfers can still complete on both ports. A word
                         taken on the west port is lost. Words taken on the
                         east port are the next words of the frame's output,
                         and the rest of that output is lost.
after edge 2             ``box_in_ready`` and ``obj_out_valid`` are low, and
                         stay low until the reset ends.
after the release        the engine frees every track (256 writes) and
                         restores the default configuration.
                         ``box_in_ready`` rises within 300 cycles, and a word
                         offered in the first cycle waits for it.
throughout               the feature bus passes unchanged, because its
                         stages have no reset.
=======================  =====================================================

Hold ``core_rst_n`` low for at least 4 rising edges of a running
``core_clk``. The engine then sees its internal reset for 4 edges, which
opens every clock gate and clears every register that has a reset. The band
banks and the cost matrix are not reset, and their contents never reach a
port before they are written. *Carpinus-NMS interface*, section Reset, gives the full rules.

Scan
----

The macro has 16 scan chains of SDFH scan flops, stitched by location and
reordered along the clock tree. Chain i runs from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. A bit shifted in at ``scan_in[i]``
appears at ``scan_out[i]`` after as many rising edges as the chain has flops.
The chains take each flop's inverting output, so a chain of odd length shows
the complement at ``scan_out``.

=================================  ============  ===================  =====
Chains                             Flops each    At ``scan_out``      Run
=================================  ============  ===================  =====
1, 2, 6, 10, 13                    1,432         the bit shifted in   W3
0, 3, 4, 5, 7, 8, 9, 11, 12,       1,431         its complement       W3
14, 15
=================================  ============  ===================  =====

The chains hold 22,901 flops, with lengths within 0.07% of their mean, and
the shift simulation passed every bit of all 16 chains (W3). The order of the
flops in each chain, with the inversion at each link, is written to
``build/scan_chains.tsv`` by the build that made the layout.

Shift runs at up to 200 MHz (5 ns). Set ``scan_en`` to 1 to shift. It selects
the scan input of every flop and enables every clock gate (2,958 of them in
W3) through its test input, so every gated register shifts. Switch ``scan_en``
only while the clock runs at the shift period. In ``shift`` it is timed like
every other port, with a budget of 1 ns from the mean arrival, through its
own buffer tree, and the capture cycle is timed at 5 ns as well. The sign-off
gave setup +322.8 ps at SS and hold +28.0 ps at SS and +9.3 ps at FF in
``shift`` (W3). In functional mode hold ``scan_en`` at 0, because the
functional timing takes it as constant. The models give ``scan_en`` setup
and hold arcs, whose setup (1,522.8 ps at SS) spans its buffer tree and is
met only at the shift period.

The two synchronizer flops (``u_reset_sync.u_first`` and
``u_reset_sync.u_second``) are the only registers off the chains. The first
samples an asynchronous input, and keeping both off lets the internal reset
follow ``core_rst_n`` during test rather than scan data. Hold ``core_rst_n``
high during shift and capture unless the pattern means to reset.

During shift the feature bus stages are part of the chains, so
``fbus_out_*`` carries chain data and the NPU side must ignore it. The SRAMs
have no test access of their own and may be written during shift, so reset
the macro after a scan test.

Power
-----

The supply pins are the straps of the mesh. On M9 there are 13 VDD and 13 VSS
straps, 1.6 um wide and 21.6 um apart per net, running the full core height
(y = 2.151 to 181.449 um). On M8 there are 17 straps of each net, 1.6 um wide
and 10.8 um apart, running the core's width. Lay your M9 supply straps over
the M9 pins, or land your M8 straps on the M8 pins.

=====  ==========================  ============  =====
Net    First strap, x (um)         Pitch (um)    Run
=====  ==========================  ============  =====
VSS    5.36 to 6.96                21.6          W3
VDD    8.56 to 10.16               21.6          W3
=====  ==========================  ============  =====

Below the straps the grid (*Run I1: static IR drop of the power grid*) has
M8 pairs 1.6 um wide every 10.8 um, M5 pairs 0.12 um wide every 7.2 um over
the logic and every 2.16 um over each SRAM, joined to its M4 supply pins, and
followpin rails on M1 and M2.

The power and the drop come from the testbench's sustained workload at TT
(0.7 V). The kit's SRAM models are typical only, so each SRAM is counted with its
model's power and the specification's estimate on top, which is 2.0 mW for
each of the 17 256x64 macros and 3.0 mW for the 64x256 cost matrix, 37 mW
in all. Both power and drop are therefore estimates.

======================================  ====================  =====
Figure                                  Value                 Run
======================================  ====================  =====
Power at TT, sustained workload         131.4 mW              W3
of which the SRAMs                      106.0 mW              W3
of which the clock                      13.3 mW               W3
leakage                                 2.5 mW                W3
Static IR drop, VDD (limit 3%)          1.75% (12.3 mV)       W3
Static IR drop, VSS (limit 3%)          1.79% (12.6 mV)       W3
Static IR drop, VDD / VSS, at 3fcd1e7   1.77% / 1.82%         I1
======================================  ====================  =====

At 0.7 V the workload draws about 188 mA, or 14 mA a strap. The drop
is measured from the M9 straps as ideal sources. The drop of your grid up to
the straps adds to it, so your budget for the chip's grid must leave room for
the macro's own.

Feature bus
-----------

The two stages of the feature bus belong to the fabric and sit inside the
outline on ``core_clk``. ``fbus_out_*`` repeats ``fbus_in_*`` exactly two
rising edges later, in every cycle of functional mode, with no reset and no
enable. Count these two edges in the bus's pipeline.

=======================  ==============================================
Path                     Time available
=======================  ==============================================
north pins to stage 1    727 - 330 = 397 ps, less uncertainty
stage 1 to stage 2       one cycle
stage 2 to south pins    727 - 330 = 397 ps, less uncertainty
=======================  ==============================================

The placer puts both stages where their wires are shortest, near the north
pins and across the bus window. The plan placed stage 1 just inside the north
macro row and stage 2 just inside the south row, with the bus on M6 and M7.
That placement was built and measured (run L1) and is not used, because it
lengthened the total wire and cut the register file's read slack in each of
three placements.

=======  ================  ================================================  =====
Stage    Instance          Placed                                            Run
=======  ================  ================================================  =====
1        ``u_fbus_north``  x = 77 to 196 um, y = 118 to 181 um               W3
2        ``u_fbus_south``  x = 79 to 197 um, y = 106 to 168 um               W3
=======  ================  ================================================  =====

Both stages sit in the north half, and the 544 output nets of stage 2 run
106 um or more south to their pins, 55% of the bus wire on M7, 30% on M5 and
11% on M3 (run L1). The budgets are met as placed (W3).

Known weaknesses and what was not run
-------------------------------------

* The kit's SRAM timing views are typical only (0.7 V, 25 C). Every timing
  figure of a path through an SRAM, and the minimum period of the models,
  rests on them with a derate of 10% each way, and is an estimate. No port
  path reaches an SRAM pin.
* Power and IR drop rest on the same SRAM models and on the specification's
  SRAM estimates, and are estimates. The activity came from a simulation
  without cell delays, so glitch power is left out. Dynamic drop and current
  density were not checked.
* The timing models were written with every input undriven. In the session
  that writes them (W3) the worst hold is -0.4 ps at SS and -3.8 ps at FF, at input
  ports, while the sign-off with the specified BUFx2_ASAP7_75t_L drivers gives
  +9.3 ps at FF (W3). Your drivers must not be faster than that buffer, or you
  must check the models' hold arcs at your level.
* The models are written from the ``func`` constraints with ``scan_en`` left
  switching, so that ``scan_en`` has setup and hold arcs. Its setup arc spans
  its buffer tree to every scan flop and is meant for the 5 ns of shift. No
  separate model of ``shift`` is written.
* DRC ran on 107 of the die's 532 windows, as the sign-off draws them (W3).
  The 45,596 markers found there lie in 14 rules that stock blocks break too.
  The kit has no antenna rules, so antennas were not checked.
* The kit's SRAMs have no layout. The GDS holds their cells empty, and DRC and
  LVS took them as black boxes. LVS traced the metal and vias to the cells'
  pins, since the kit has no LVS deck. You must merge the memories' own
  layout for the chip.
* The feature bus stages are not placed as the plan places them, and the bus
  runs partly on M3 and M5 (see Feature bus).
* The synchronizer is two plain flops. Its mean time between failures was
  not computed.
* Shift power, at-speed capture and the SRAM arrays are not covered by any
  run or test.
* Verification weaknesses that do not touch the ports are listed in *Run W3:
  closing sign-off from a clean make signoff*.

Views
-----

The committed views are the LEF abstract, the Liberty models at SS and FF and
the constraints of both modes. *Carpinus-NMS hand-off views* says what each
holds, how it is generated and what it leaves out.
