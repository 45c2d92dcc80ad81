Carpinus-NMS integration notes
==============================

Carpinus-NMS is delivered as one flat ASAP7 hard macro, ``carpinus_nms``, that
runs on ``core_clk`` at 727 ps. It takes boxes from the decode heads on its
west edge, returns tracked objects to the fabric port on its east edge, and
carries the vision fabric's feature bus from its north edge to its south edge
through two register stages. It holds 91,097 synthesized cells (W5), six
IoU lanes and 18 SRAMs. The port functions are defined in *Carpinus-NMS
interface*, and the design in *Carpinus-NMS specification*. These notes give
what you need to place, route, time, power and test the macro.

These notes describe release 2.0, which is not signed off. Run N1 built its
layout from the RTL through the flow, which ends in a timing ECO, and wrote
the views committed at commit a4d107c. Run W5, one ``make signoff`` in the
checkout at that commit, judged the build of N1 without rebuilding it
(*Runs*). It gave ``SIGNOFF FAIL`` with 27 checks passed and two failed. The
static IR drop is above its limit of 3% on both rails, and the power on the
sustained workload is above the release's goal of 131.4 mW (see Power).
Timing, DRC, LVS, equivalence, the testbench and the rebuilt views passed,
and so did every own check on the same build. If the layout changes to meet
the two limits, its views change with it. Every figure below names the run
that made it, in a Run column or in parentheses. A figure without a run is a
budget or a setting.

Changes in release 2.0
----------------------

Release 2.0 is the function of release 1.1 in a smaller die. Its layout is
new, placed and routed from the RTL of 1.1, with the same ports, pin sides,
functions and timing budgets. Your software sees no difference. Your
floorplan, pin and supply connections, timing and scan patterns must take
the new views.

==================================  ==============================================
Item                                Release 2.0 against 1.1
==================================  ==============================================
outline                             6% smaller in each direction (Outline
                                    and placement)
pin positions                       moved with the outline (Pins)
ports, their order and sides        unchanged
pin layers, shapes and pitches      unchanged
orientation and placement grid      unchanged, R0 only
function and command set            unchanged, track expiry included
mode constraints (SDC)              same budgets, drivers and loads, with
                                    another reference register
timing models, SS and FF            written again from the new layout (Port
                                    budgets, Clock)
LEF abstract                        written again for the new outline and pins
supply pins                         same layers, widths and pitches, one M9 and
                                    one M8 strap fewer of each net (Power)
scan chains                         16, on the same ports, with a new order and
                                    new lengths (Scan)
==================================  ==============================================

The sign-off figures of the two layouts:

==========================================  ==================  ==============================
Figure                                      Release 1.1 (E3)    Release 2.0 (W5)
==========================================  ==================  ==============================
Whole sign-off                              ``SIGNOFF PASS``    ``SIGNOFF FAIL``, IR drop and
                                                                power goal
Sign-off setup at SS, ``func``              +18.7 ps            +28.2 ps
Sign-off setup at FF, ``func``              +226.8 ps           +210.9 ps
Sign-off hold at SS / FF, both modes        +19.7 / +5.5 ps     +15.1 / +9.6 ps
Cells in the layout                         104,288             104,409
Wire length                                 921,959 um          871,417 um
==========================================  ==================  ==============================

Release 1.1 was a functional ECO on the release 1.0 layout that added the
track expiry command (*Carpinus-NMS interface*, section Changes in release
1.1). Releases 1.0 and 1.1 are rebuilt from their release commits, 6412493
and 5f49150, as the Releases table of ``README.rst`` describes, and their
views are the ones committed there.

Outline and placement
---------------------

The core is a 3:2 rectangle with its long edges north and south, and it lies
2.16 um inside the die on every side. The outline of 2.0 was set by its die
goal of 45,150 um2 (*Carpinus-NMS specification*, section Floorplan).

=========  =====================  ============  =====================  ============  =====
Outline    2.0 (um)               Area (um2)    1.1 (um)               Area (um2)    Run
=========  =====================  ============  =====================  ============  =====
Core       252.72 x 168.48        42,578        268.92 x 179.28        48,212        N1
Die        257.04 x 172.80        44,417        273.24 x 183.60        50,167        N1
=========  =====================  ============  =====================  ============  =====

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

=====  ======  =====  ========  ===============  ======================  ======================  =====
Edge   Pins    Layer  Pitch     Shape            Window, 2.0 (um)        Window, 1.1 (um)        Run
=====  ======  =====  ========  ===============  ======================  ======================  =====
west   86      M4     0.576 um  0.084 x 0.024    110.892 down to 61.932  116.268 down to 67.308  N1
east   83      M4     0.576 um  0.084 x 0.024    110.028 down to 62.796  115.404 down to 68.172  N1
north  544     M7     0.192 um  0.032 x 0.070    76.304 to 180.560       84.368 to 188.624       N1
south  544     M7     0.192 um  0.032 x 0.070    76.304 to 180.560       84.368 to 188.624       N1
=====  ======  =====  ========  ===============  ======================  ======================  =====

The shapes are given as width x height. The side windows are centred on
the middle of the core's height, and the bus window on the middle of its
width. Every west and east pin therefore lies 5.376 um lower than in 1.1,
and every north and south pin 8.064 um further west, with the order and
spacing of 1.1. Each south pin lies exactly below the north pin of the same
bit, so the fabric's bus can run straight through the macro's column.

=====  ==============================================  ===============  =====
Edge   Ports, in pin order                             First pin (um)   Run
=====  ==============================================  ===============  =====
west   ``core_clk``                                    110.892          N1
west   ``core_rst_n``                                  110.316          N1
west   ``box_in_cmd``                                  109.740          N1
west   ``box_in_data[0]`` to ``box_in_data[63]``       109.164          N1
west   ``box_in_ready``                                72.300           N1
west   ``box_in_valid``                                71.724           N1
west   ``scan_en``                                     71.148           N1
west   ``scan_in[0]`` to ``scan_in[15]``               70.572           N1
east   ``obj_out_data[0]`` to ``obj_out_data[63]``     110.028          N1
east   ``obj_out_ready``                               73.164           N1
east   ``obj_out_status``                              72.588           N1
east   ``obj_out_valid``                               72.012           N1
east   ``scan_out[0]`` to ``scan_out[15]``             71.436           N1
north  ``fbus_in_data[0]`` to ``fbus_in_data[511]``    76.304           N1
north  ``fbus_in_side[0]`` to ``fbus_in_side[31]``     174.608          N1
south  ``fbus_out_data[0]`` to ``fbus_out_data[511]``  76.304           N1
south  ``fbus_out_side[0]`` to ``fbus_out_side[31]``   174.608          N1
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

These are the specification's port budgets, unchanged from 1.1. They count
from the mean clock arrival at the macro's registers (see Clock). An input
budget is the time that your logic may use after that edge before the signal
reaches the pin. An output budget is the time that your logic needs after
the pin before the next edge. The macro's share is the rest of the cycle,
from which the setup uncertainty of 25 ps is still taken.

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
the data may arrive after the edge at the pin. Every arc was written again
for 2.0, so take the figures below and not those of 1.1.

======================  =====================  =====================  ======
Inputs (ps)             Setup / hold, SS       Setup / hold, FF       Run
======================  =====================  =====================  ======
``box_in_*``            -2.5 / 206.8           -21.2 / 141.9          N1
``obj_out_ready``       -128.7 / 234.3         -89.5 / 149.6          N1
``fbus_in_*``           -39.8 / 230.8          -63.6 / 154.7          N1
``scan_in``             1.6 / 240.3            -20.1 / 141.6          N1
``scan_en``             1,328.2 / 162.9        631.8 / 108.8          N1
``core_rst_n``          -218.6 / none          -144.4 / none          N1
======================  =====================  =====================  ======

======================  =====================  =====================  ======
Outputs (ps)            Clock to output, SS    Clock to output, FF    Run
======================  =====================  =====================  ======
``box_in_ready``        501.2 to 554.7         291.2 to 327.6         N1
``obj_out_*``           408.5 to 504.1         243.1 to 301.4         N1
``fbus_out_*``          404.7 to 531.3         239.1 to 297.4         N1
``scan_out``            389.5 to 528.3         230.4 to 322.4         N1
======================  =====================  =====================  ======

Each input figure is the worst over the group's pins, and each output range
runs from the earliest pin to the latest. The clock-to-output times include
the clock's insertion delay, which is longer in 2.0 (see Clock).

Clock
-----

``core_clk`` is the macro's only clock. It runs at 727 ps in functional mode
(``func``) and at 5 ns in scan shift (``shift``). The macro is timed with an
uncertainty of 25 ps for setup and 8 ps for hold and with 5% OCV, setup at
SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

====================================================  ==========================  =====  ==========================  =====
Figure                                                2.0                         Run    1.1                         Run
====================================================  ==========================  =====  ==========================  =====
Mean clock arrival at the registers, SS / TT / FF     302.4 / 228.1 / 186.3 ps    W5     280.1 / 210.2 / 171.2 ps    W3
Port-register skew, ``func``, SS / TT / FF            11.7 / 7.0 / 5.1 ps         W5     14.2 ps at SS               E3
Port-register skew, ``shift``, SS / TT / FF           12.0 / 9.5 / 9.4 ps         W5     19.0 ps at SS               E3
Clock skew                                            24.0 ps                     W5     33.6 ps                     W3
Worst clock-pin slew at TT, limit 60 ps               26.9 ps                     W5     25.8 ps                     W3
Mean insertion delay, SS / FF                         298.4 / 182.7 ps            N1     277.6 / 169.0 ps            E3
Earliest and latest register, SS                      285.8 and 313.0 ps          N1     260.9 and 298.1 ps          W3
Earliest and latest register, FF                      173.7 and 190.0 ps          N1     158.3 and 183.3 ps          W3
Skew over all registers, SS / FF                      27.3 / 16.3 ps              N1     37.2 / 24.9 ps              E3
Port-register skew, ``func``, SS / FF                 11.8 / 4.4 ps               N1     13.3 / 10.6 ps              E3
SRAM clock pins, SS                                   256.2 to 279.6 ps           N1     238.0 to 260.8 ps           W3
SRAM clock pins, FF                                   154.3 to 168.6 ps           N1     143.7 to 158.1 ps           W3
====================================================  ==========================  =====  ==========================  =====

The first five rows are the sign-off's. The rows from the mean insertion
delay on come from the clock report (``make clock-report``). It measures as
the sign-off does, with each register's arrival midway between its early and
late arrival under the 5% derates and the mean over the same 22,905
registers, but it reads the flow's extraction instead of the sign-off's own
and times ``func`` alone, so its arrivals differ by a few ps. The W3 rows of
the 1.1 column are from the 1.0 layout. The ECO of 1.1 added cells and wires
only, and it moved none of the clock report's figures that E3 repeated by
more than 0.2 ps. The models' clock tree path and minimum period are given
in *Carpinus-NMS hand-off views*, section Figures.

The port-register skew is the largest distance of a register on a port path
from the mean arrival. In ``func`` these are the 1,254 registers that
launch or capture a path at a port with a budget. In ``shift``, ``scan_en``
reaches every scan flop, so all registers but the first synchronizer flop
count, and the latest register of the tree sets the figure. The limit is
36.35 ps in ``func`` and 250 ps in ``shift``, 5% of the period.

Balance the clock pins of your registers that talk to the macro to its mean
arrival, 302.4 ps at SS and 186.3 ps at FF after the edge at ``core_clk``
(W5), 22.3 and 15.1 ps later than in 1.1. The port budgets count from that
arrival. Every register on a functional port lies within 11.7 ps of it at
SS, and every register that ``scan_en`` reaches in scan shift within
12.0 ps (W5). The sign-off timed each port path with its own register's
arrival, so this skew is already inside the macro's share of each budget.
Do not balance to the longest clock tree path of the models, which is
3.2 ps later at SS and would take that time from the hold margin of the
macro's outputs and from the setup margin of its inputs. The SRAM clock
pins hang on the same tree, 19 to 42 ps before the mean at SS (N1), and
are not port registers.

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
port before they are written. *Carpinus-NMS interface*, section Reset, gives
the full rules.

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
0, 2, 3, 6, 9, 11, 15              1,432         the bit shifted in   N1
1, 4, 5, 7, 8, 10, 12, 13, 14      1,431         its complement       N1
=================================  ============  ===================  =====

The chains hold 22,903 flops, with lengths within 0.04% of their mean, and
the shift simulation passed every bit of all 16 chains (N1, and again in
W5). The layout is
new, so the order of the flops and the chains of odd length differ from 1.1,
and test patterns must be generated again from the 2.0 netlist. The order of
the flops in each chain, with the inversion at each link, is written to
``build/scan_chains.tsv`` by the build that made the layout.

Shift runs at up to 200 MHz (5 ns). Set ``scan_en`` to 1 to shift. It selects
the scan input of every flop and enables every clock gate (2,958 of them in
N1) through its test input, so every gated register shifts. Switch
``scan_en`` only while the clock runs at the shift period. In ``shift`` it is
timed like every other port, with a budget of 1 ns from the mean arrival,
through its own buffer tree, and the capture cycle is timed at 5 ns as well.
The sign-off gave setup +311.9 ps at SS and hold +15.1 ps at SS and
+9.6 ps at FF in ``shift`` (W5). In functional mode hold ``scan_en`` at 0,
because the functional timing takes it as constant. The models give
``scan_en`` setup and hold arcs, whose setup (1,328.2 ps at SS) spans its
buffer tree and is met only at the shift period.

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

The supply pins are the straps of the mesh. On M9 there are 12 VDD and 12 VSS
straps, 1.6 um wide and 21.6 um apart per net, running the full core height
(y = 2.151 to 170.649 um). On M8 there are 16 straps of each net, 1.6 um wide
and 10.8 um apart, running the core's width. 1.1 had 13 and 17 of each, on
the same layers and pitches. Lay your M9 supply straps over the M9 pins, or
land your M8 straps on the M8 pins.

=====  ==========================  ============  =====
Net    First strap, x (um)         Pitch (um)    Run
=====  ==========================  ============  =====
VSS    5.36 to 6.96                21.6          N1
VDD    8.56 to 10.16               21.6          N1
=====  ==========================  ============  =====

Below the straps the grid has M8 pairs 1.6 um wide every 10.8 um, M5 pairs
0.12 um wide every 7.41 um over the logic (7.2 um in 1.1) and every 2.16 um
over each SRAM, joined to its M4 supply pins, and followpin rails on M1 and
M2.

The power and the drop come from the testbench's sustained workload at TT
(0.7 V). The kit's SRAM models are typical only, so each SRAM is counted with
its model's power and the specification's estimate on top, which is 2.0 mW
for each of the 17 256x64 macros and 3.0 mW for the 64x256 cost matrix,
37 mW in all. Both power and drop are therefore estimates.

======================================  ====================  =====  ====================  =====
Figure                                  2.0                   Run    1.1                   Run
======================================  ====================  =====  ====================  =====
Power at TT, sustained workload         132.2 mW              W5     131.4 mW              E3
of which the SRAMs                      105.9 mW              W5     106.0 mW              W3
of which the clock                      13.9 mW               W5     13.3 mW               W3
leakage                                 2.5 mW                W5     2.5 mW                W3
Static IR drop, VDD (limit 3%)          3.52% (24.7 mV)       W5     1.75% (12.3 mV)       E3
Static IR drop, VSS (limit 3%)          3.65% (25.5 mV)       W5     1.79% (12.6 mV)       E3
======================================  ====================  =====  ====================  =====

Both drops exceed the limit, and the power exceeds the goal of 2.0, which is
1.1's figure of 131.4 mW. These are the two failures of W5. The worst point
of VSS lies on a cell of the second bus stage at x = 121.9, y = 138.2 um,
and that of VDD 4.6 um south of it, in the middle of the core's width and in
its north half. The drop of 1.1 was measured with 13 straps of each net, M5
pairs every 7.2 um and 13% more core area for about the same power. The 1.1
rows from W3 are from the 1.0 layout, whose total power E3 repeated.

At 0.7 V the workload draws about 189 mA, or 16 mA a strap. The drop is
measured from the M9 straps as ideal sources. The drop of your grid up to
the straps adds to it, so your budget for the chip's grid must leave room
for the macro's own.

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

The placer puts both stages where their wires are shortest, across the bus
window. The plan placed stage 1 just inside the north macro row and stage 2
just inside the south row, with the bus on M6 and M7. That placement was
built and measured on the 1.x layout (run L1) and is not used, because it
lengthened the total wire and cut the register file's read slack in each of
three placements.

=======  ================  ================================================  =====
Stage    Instance          Flops placed                                      Run
=======  ================  ================================================  =====
1        ``u_fbus_north``  x = 70 to 185 um, y = 70 to 170 um                N1
2        ``u_fbus_south``  x = 70 to 187 um, y = 60 to 160 um                N1
=======  ================  ================================================  =====

Most flops of both stages lie in the north half (their median heights are
122 and 116 um), so the nets from stage 2 to the south pins run across the
centre band. The budgets are met as placed (W5).

Known weaknesses and what was not run
-------------------------------------

* The 2.0 layout fails the static IR drop limit and the power goal (see
  Power), so release 2.0 is not signed off.
* The kit's SRAM timing views are typical only (0.7 V, 25 C). Every timing
  figure of a path through an SRAM, and the minimum period of the models,
  rests on them with a derate of 10% each way, and is an estimate. No port
  path reaches an SRAM pin.
* Power and IR drop rest on the same SRAM models and on the specification's
  SRAM estimates, and are estimates. The activity came from a simulation
  without cell delays, so glitch power is left out. Dynamic drop and current
  density were not checked.
* The timing models were written with every input undriven. In the session
  that writes them (N1) the worst hold is +12.7 ps at SS and +1.0 ps at FF,
  while the sign-off with the specified BUFx2_ASAP7_75t_L drivers gives
  +9.6 ps at FF (W5). The hold arcs were not checked with a faster driver.
  Your drivers must not be faster than that buffer, or you must check the
  models' hold arcs at your level.
* The models are written from the ``func`` constraints with ``scan_en`` left
  switching, so that ``scan_en`` has setup and hold arcs. Its setup arc spans
  its buffer tree to every scan flop and is meant for the 5 ns of shift. No
  separate model of ``shift`` is written.
* DRC ran on 94 of the die's 468 windows, as the sign-off draws them (W5).
  The 43,679 markers found there lie in 13 rules that stock blocks break
  too. The kit has no antenna rules, so antennas were not checked.
* The kit's SRAMs have no layout. The GDS holds their cells empty, and DRC and
  LVS took them as black boxes. LVS traced the metal and vias to the cells'
  pins, since the kit has no LVS deck. You must merge the memories' own
  layout for the chip.
* The feature bus stages are not placed as the plan places them (see Feature
  bus), and the split of the bus's wire over the layers was not measured on
  the 2.0 layout.
* The synchronizer is two plain flops. Its mean time between failures was
  not computed.
* Shift power, at-speed capture and the SRAM arrays are not covered by any
  run or test.
* One mutant survives (``nms_assign.sv:684``), as in 1.x. The sign-off's
  check of the synthesized netlist against the RTL left 52 of its 70,586
  compare points unproved, and 64 random runs of 20,000 cycles found no
  difference there (W5).

Views
-----

The committed views are the LEF abstract, the Liberty models at SS and FF and
the constraints of both modes. *Carpinus-NMS hand-off views* says what each
holds, how it is generated and what it leaves out.
