Carpinus-NMS integration notes
==============================

Carpinus-NMS is delivered as one flat ASAP7 hard macro, ``carpinus_nms``, that
runs on ``core_clk`` at 727 ps. It takes boxes from the decode heads on its
west edge, returns tracked objects to the fabric port on its east edge, and
carries the vision fabric's feature bus from its north edge to its south edge
through two register stages. It holds 91,097 synthesized cells (W6), six
IoU lanes and 18 SRAMs. The port functions are defined in *Carpinus-NMS
interface*, and the design in *Carpinus-NMS specification*. These notes give
what you need to place, route, time, power and test the macro.

These notes describe release 2.0, which is signed off by run W6. Run N2
built its layout from the RTL through the flow, which ends in a timing ECO,
with the core's M5 supply pairs at an offset of 1.96 um, and wrote the views
committed at commit 42a4314. Run W6, one ``make signoff`` on the build of N2,
judged it without rebuilding it (*Runs*). It gave ``SIGNOFF PASS`` with 29
checks passed, and every own check passed on the same build. The first
sign-off of 2.0, run W5 on the first build N1, failed the static IR drop at
3.52% on VDD and 3.65% on VSS and the power goal at 132.2 mW, and the grid
fix of N2 cured both (``runs/layout_2.0.rst``). The release run on a fresh
clone follows, and its record will be ``runs/release_2.0.rst``. Every figure
below names the run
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
Figure                                      Release 1.1 (E3)    Release 2.0 (W6)
==========================================  ==================  ==============================
Whole sign-off                              ``SIGNOFF PASS``    ``SIGNOFF PASS``
Sign-off setup at SS, ``func``              +18.7 ps            +23.1 ps
Sign-off setup at FF, ``func``              +226.8 ps           +216.5 ps
Sign-off hold at SS / FF, both modes        +19.7 / +5.5 ps     +26.3 / +7.9 ps
Cells in the layout                         104,288             103,847
Wire length                                 921,959 um          853,028 um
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
Core       252.72 x 168.48        42,578        268.92 x 179.28        48,212        N2
Die        257.04 x 172.80        44,417        273.24 x 183.60        50,167        N2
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
west   86      M4     0.576 um  0.084 x 0.024    110.892 down to 61.932  116.268 down to 67.308  N2
east   83      M4     0.576 um  0.084 x 0.024    110.028 down to 62.796  115.404 down to 68.172  N2
north  544     M7     0.192 um  0.032 x 0.070    76.304 to 180.560       84.368 to 188.624       N2
south  544     M7     0.192 um  0.032 x 0.070    76.304 to 180.560       84.368 to 188.624       N2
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
west   ``core_clk``                                    110.892          N2
west   ``core_rst_n``                                  110.316          N2
west   ``box_in_cmd``                                  109.740          N2
west   ``box_in_data[0]`` to ``box_in_data[63]``       109.164          N2
west   ``box_in_ready``                                72.300           N2
west   ``box_in_valid``                                71.724           N2
west   ``scan_en``                                     71.148           N2
west   ``scan_in[0]`` to ``scan_in[15]``               70.572           N2
east   ``obj_out_data[0]`` to ``obj_out_data[63]``     110.028          N2
east   ``obj_out_ready``                               73.164           N2
east   ``obj_out_status``                              72.588           N2
east   ``obj_out_valid``                               72.012           N2
east   ``scan_out[0]`` to ``scan_out[15]``             71.436           N2
north  ``fbus_in_data[0]`` to ``fbus_in_data[511]``    76.304           N2
north  ``fbus_in_side[0]`` to ``fbus_in_side[31]``     174.608          N2
south  ``fbus_out_data[0]`` to ``fbus_out_data[511]``  76.304           N2
south  ``fbus_out_side[0]`` to ``fbus_out_side[31]``   174.608          N2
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
``box_in_*``            39.2 / 216.5           4.0 / 134.6            N2
``obj_out_ready``       -102.9 / 206.1         -70.3 / 128.5          N2
``fbus_in_*``           -35.5 / 228.9          -55.1 / 140.1          N2
``scan_in``             -13.8 / 192.2          -26.3 / 120.7          N2
``scan_en``             1,158.5 / 126.4        532.2 / 90.6           N2
``core_rst_n``          -178.7 / none          -117.8 / none          N2
======================  =====================  =====================  ======

======================  =====================  =====================  ======
Outputs (ps)            Clock to output, SS    Clock to output, FF    Run
======================  =====================  =====================  ======
``box_in_ready``        459.9 to 502.3         270.1 to 290.5         N2
``obj_out_*``           384.6 to 487.8         225.1 to 276.7         N2
``fbus_out_*``          378.9 to 492.8         223.8 to 275.0         N2
``scan_out``            361.4 to 510.4         214.7 to 295.4         N2
======================  =====================  =====================  ======

Each input figure is the worst over the group's pins, and each output range
runs from the earliest pin to the latest. The clock-to-output times include
the clock's insertion delay, which is shorter in 2.0 (see Clock).

Clock
-----

``core_clk`` is the macro's only clock. It runs at 727 ps in functional mode
(``func``) and at 5 ns in scan shift (``shift``). The macro is timed with an
uncertainty of 25 ps for setup and 8 ps for hold and with 5% OCV, setup at
SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

====================================================  ==========================  =====  ==========================  =====
Figure                                                2.0                         Run    1.1                         Run
====================================================  ==========================  =====  ==========================  =====
Mean clock arrival at the registers, SS / TT / FF     270.7 / 202.8 / 164.9 ps    W6     280.1 / 210.2 / 171.2 ps    W3
Port-register skew, ``func``, SS / TT / FF            12.0 / 8.7 / 8.1 ps         W6     14.2 ps at SS               E3
Port-register skew, ``shift``, SS / TT / FF           20.4 / 14.4 / 11.6 ps       W6     19.0 ps at SS               E3
Clock skew                                            35.3 ps                     W6     33.6 ps                     W3
Worst clock-pin slew at TT, limit 60 ps               25.6 ps                     W6     25.8 ps                     W3
Mean insertion delay, SS / FF                         267.7 / 162.4 ps            N2     277.6 / 169.0 ps            E3
Earliest and latest register, SS                      251.3 and 288.5 ps          N2     260.9 and 298.1 ps          W3
Earliest and latest register, FF                      150.2 and 170.2 ps          N2     158.3 and 183.3 ps          W3
Skew over all registers, SS / FF                      37.1 / 20.0 ps              N2     37.2 / 24.9 ps              E3
Port-register skew, ``func``, SS / FF                 16.1 / 7.8 ps               N2     13.3 / 10.6 ps              E3
SRAM clock pins, SS                                   239.1 to 250.3 ps           N2     238.0 to 260.8 ps           W3
SRAM clock pins, FF                                   142.8 to 151.3 ps           N2     143.7 to 158.1 ps           W3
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
arrival, 270.7 ps at SS and 164.9 ps at FF after the edge at ``core_clk``
(W6), 9.4 and 6.3 ps earlier than in 1.1. The port budgets count from that
arrival. Every register on a functional port lies within 12.0 ps of it at
SS, and every register that ``scan_en`` reaches in scan shift within
20.4 ps (W6). The sign-off timed each port path with its own register's
arrival, so this skew is already inside the macro's share of each budget.
Do not balance to the longest clock tree path of the models, which is
13.6 ps later at SS (N2) and would take that time from the hold margin of the
macro's outputs and from the setup margin of its inputs. The SRAM clock
pins hang on the same tree, 18 to 29 ps before the mean at SS (N2), and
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
1, 5, 7, 11, 12, 14, 15            1,432         the bit shifted in   N2
0, 2, 3, 4, 6, 8, 9, 10, 13        1,431         its complement       N2
=================================  ============  ===================  =====

The chains hold 22,903 flops, with lengths within 0.04% of their mean, and
the shift simulation passed every bit of all 16 chains (N1). The layout is
new, so the order of the flops and the chains of odd length differ from 1.1,
and test patterns must be generated again from the 2.0 netlist. The order of
the flops in each chain, with the inversion at each link, is written to
``build/scan_chains.tsv`` by the build that made the layout.

Shift runs at up to 200 MHz (5 ns). Set ``scan_en`` to 1 to shift. It selects
the scan input of every flop and enables every clock gate (2,958 of them in
N2) through its test input, so every gated register shifts. Switch
``scan_en`` only while the clock runs at the shift period. In ``shift`` it is
timed like every other port, with a budget of 1 ns from the mean arrival,
through its own buffer tree, and the capture cycle is timed at 5 ns as well.
The sign-off gave setup +312.9 ps at SS and hold +26.3 ps at SS and
+7.9 ps at FF in ``shift`` (W6). In functional mode hold ``scan_en`` at 0,
because the functional timing takes it as constant. The models give
``scan_en`` setup and hold arcs, whose setup (1,158.5 ps at SS, N2) spans its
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
VSS    5.36 to 6.96                21.6          N2
VDD    8.56 to 10.16               21.6          N2
=====  ==========================  ============  =====

Below the straps the grid has M8 pairs 1.6 um wide every 10.8 um, M5 pairs
0.12 um wide every 7.41 um over the logic (7.2 um in 1.1), at an offset of
1.96 um that leaves two pairs in every gap of the north macro row, and every
2.16 um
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
Power at TT, sustained workload         131.3 mW              W6     131.4 mW              E3
of which the SRAMs                      105.9 mW              W6     106.0 mW              W3
of which the clock                      13.5 mW               W6     13.3 mW               W3
leakage                                 2.5 mW                W6     2.5 mW                W3
Static IR drop, VDD (limit 3%)          1.98% (13.8 mV)       W6     1.75% (12.3 mV)       E3
Static IR drop, VSS (limit 3%)          2.10% (14.7 mV)       W6     1.79% (12.6 mV)       E3
======================================  ====================  =====  ====================  =====

Both drops are within the limit, and the power of 131.29 mW (W6) is within
the goal of 2.0, which is 1.1's figure of 131.4 mW. The worst point of VSS
lies at x = 134.9, y = 139.3 um and that of VDD 0.3 um from it, in the
middle of the core's width and in its north half (W6). The drop of 1.1 was measured with 13 straps of each net, M5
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
centre band. The budgets are met as placed (W6).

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
  that writes them (N2) the worst hold is -6.1 ps at SS and at FF, while the
  sign-off with the specified BUFx2_ASAP7_75t_L drivers gives +7.9 ps at FF
  (W6). The hold arcs were not checked with a faster driver.
  Your drivers must not be faster than that buffer, or you must check the
  models' hold arcs at your level.
* The models are written from the ``func`` constraints with ``scan_en`` left
  switching, so that ``scan_en`` has setup and hold arcs. Its setup arc spans
  its buffer tree to every scan flop and is meant for the 5 ns of shift. No
  separate model of ``shift`` is written.
* DRC ran on 94 of the die's 468 windows, as the sign-off draws them (W6).
  The 42,553 markers found there lie in 12 rules that stock blocks break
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
  check of the synthesized netlist against the RTL left 52 of its 70,628
  compare points unproved, and 64 random runs of 20,000 cycles found no
  difference there (W6).

Views
-----

The committed views are the LEF abstract, the Liberty models at SS and FF and
the constraints of both modes. *Carpinus-NMS hand-off views* says what each
holds, how it is generated and what it leaves out.
