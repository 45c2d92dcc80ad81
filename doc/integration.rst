Carpinus-NMS integration notes
==============================

Carpinus-NMS is delivered as one flat ASAP7 hard macro, ``carpinus_nms``,
clocked by ``core_clk``. Release 3.2, like 3.0 and 3.1, comes in two speed grades of
one layout: 1.6 GHz (625 ps) for SoCs whose vision fabric runs at 6,400
MT/s, and 1.375 GHz (727 ps) for those that keep the 5,500 MT/s fabric. The
macro takes boxes from the decode heads on its west edge, returns tracked
objects to the fabric port on its east edge, and carries the vision fabric's
feature bus from its north edge to its south edge through two register
stages. It holds 93,625 synthesized cells (W7), six IoU lanes and 18 SRAMs.
The port functions are defined in *Carpinus-NMS interface*, and the design
in *Carpinus-NMS specification*. These notes give what you need to place,
route, time, power and test the macro in either grade.

Release 3.2 is laid out again from the mended RTL of 3.1 (run A3), and its
sign-off figures are given in the release record of 3.2. The figures in
these notes are those of release 3.0 unless they name a run of 3.1 or 3.2,
and sections Changes in release 3.2 and Changes in release 3.1 say which of
them the later layouts change.

Run H9 built the 3.0 layout from the RTL through the flow, which closes it
with the 625 ps constraints and ends in a timing ECO, and wrote the views of
both grades. The whole sign-off judged that build twice without rebuilding
it (*Runs*). Run W7, under the configuration of the 1.6 GHz grade (sign-off
level ``carpinus_nms_1600``), gave ``SIGNOFF PASS`` with 29 checks passed,
and run W8, under that of the 1.375 GHz grade (level ``carpinus_nms``), gave
``SIGNOFF PASS`` with 29 checks passed. Every figure below names the run
that made it, in a Run column or in parentheses. A figure without a run is a
budget or a setting. Figures of release 2.0 that are kept for comparison
name its runs, N2 for the build and W6 for its sign-off.

Changes in release 3.2
----------------------

Release 3.2 is release 3.1 with the end of the candidate loop mended, laid
out again from the mended RTL with the flow and settings of 3.1 (run A3).
After the 32nd keep the loop ends only once the result of the last issued
group has left lane 0 (*Carpinus-NMS specification*, section Candidate
loop). With the macro's six lanes that was already so, and every word and
every cycle count at the ports is unchanged. Your software, floorplan, pin
and supply connections stay as they were for 3.1. Your timing, power
figures and scan patterns must take the views of 3.2.

==================================  ==============================================
Item                                Release 3.2 against 3.1
==================================  ==============================================
ports, their order and sides        unchanged
outline and pin positions           unchanged, the LEF abstract of run A3 is
                                    byte-identical to 3.1's
supply pins and power grid          unchanged
function and command set            unchanged at six lanes, cycle for cycle at
                                    the ports
frame cycles                        unchanged at six lanes
port budgets in ps                  unchanged in both grades (Port budgets)
speed grades                        both, 625 ps and 727 ps, on one layout
timing models and constraints       written again from run A3 by ``make
                                    update-views``, same names
port arc tables                     read from the committed views by ``make
                                    arc-table``, naming run A3 (Port budgets)
spare cells                         151 clusters of 15 cells in run A3, against
                                    149 in 3.1 (K7)
scan chains                         16, on the same ports, with a new order
                                    (Scan)
build targets                       ``make update-tables`` and ``make
                                    arc-table`` added
area and power                      measured in the release record of 3.2
==================================  ==============================================

The figures of the layout in the rest of these notes name run A3 where it
changes them.

Changes in release 3.1
----------------------

Release 3.1 is the engine of release 3.0 laid out again, with spare cells
for changes that are made later in the metal and via masks alone, and with
the registers of the box input and the object output placed at their pins
(*Carpinus-NMS specification*, section Spare cells and port registers).
Your software, floorplan, pin and supply
connections stay as they were for 3.0. Your timing, power figures and scan
patterns must take the views of 3.1.

==================================  ==============================================
Item                                Release 3.1 against 3.0
==================================  ==============================================
ports, their order and sides        unchanged
outline and pin positions           unchanged, the LEF abstract of run K7 is
                                    byte-identical to 3.0's
supply pins and power grid          unchanged
function and command set            unchanged, cycle for cycle at the ports
frame cycles                        unchanged
port budgets in ps                  unchanged in both grades (Port budgets)
speed grades                        both, 625 ps and 727 ps, on one layout
names of the views                  unchanged, ``views/`` and ``views/1600``
build targets                       unchanged, with ``make metal-eco`` and
                                    ``make metal-eco-signoff`` added for a
                                    later change (Metal-only changes)
spare cells                         new, 149 clusters of 15 cells in run K7
port registers                      beside their pins, so the data part of the
                                    port arcs is set by a script (below)
box inputs and ``obj_out_ready``    hold buffers between the pin and the
                                    register (below)
first bus stage                     clocked 16 ps before the mean arrival, in
                                    place of 20 ps (below)
reset bound at 625 ps               310 ps, in place of 360 ps (Reset)
scan chains                         16, on the same ports, with the spare flops
                                    on them and new lengths (Scan)
area and power                      the spares' share added, measured in the
                                    release record of 3.1
==================================  ==============================================

The spare cells are part of the netlist and the layout. Each cluster holds
two inverters, two NAND2s, two NOR2s, an AOI22, an OAI22, an XOR2, a
buffer, a hold delay cell, two scan flops and a tie-high and a tie-low
cell, and every instance is named ``spare_<cluster>_<type>_<n>``. Run A3
has 151 clusters, 2,265 cells, of which 302 are scan flops. Every spare
input is tied, every gate output is left open, and the flops take tied data
on the ungated clock, so the spares do nothing until a change wires them.
The control units' 12 um grid of clusters leaves out every grid cell in
which the register file's registers outnumber theirs, because global
routing is tightest there, and the control-unit registers of those cells
are served by clusters nearby. The specification derives the spares'
planned share as about 1.6% of the standard-cell area and 0.57% of the
power at 1.6 GHz and 0.52% at 1.375 GHz. Run A3's design area after routing
is 32,184 um2, 75.6% of the core, against 31,512 um2 and 74.0% in 3.0 (H9).
The rest of the measured share is given in the release record of 3.2.

In 3.0 the port registers stood where the placer put ingest and egress, up
to 124 um from their pins, so the data part of each port arc changed from
build to build. In 3.1 a script places every register that drives a
``box_in_`` or ``obj_out_`` pin, or first receives one, beside its pin
before global placement, so the data part of those arcs is set by that
script and no longer by the placer. The object output's registers stand at
the cost matrix's corners, at most 27.4 um from their pins (A3), and
``u_ingest.frame_done_q``, which first receives ``obj_out_ready``, stands
at the east edge with them. The arcs of both grades' models are written
again from the 3.1 layout, and section Port budgets gives their figures.

With their registers at the pins, the box inputs and ``obj_out_ready`` no
longer have the wire that covered their hold, so they carry hold buffers
between the pin and the register, as the bus inputs do. The minimum input
delay of 0 stands, and the hold arcs of the models include the buffers.
Run A3 has 212 of them on these 67 inputs, beside 67 port buffers, where
the 3.0 layout had 137 (H9).

The spare flops sit on the ungated tree. With the first bus stage clocked
20 ps before the mean register arrival, as in 3.0, the earliest
first-stage flops stood 31.6 ps from the mean at SS (K2), over the
port-register skew limit of 31.25 ps at 625 ps. In 3.1 the first stage is
clocked 16 ps before the mean. The port-register skew of run A3 at 625 ps
is 20.7 ps at SS and 11.0 ps at FF (``make clock-report``), and its bus
inputs carry 1,171 hold buffers beside 543 port buffers, against 732 in 3.0
(H9).

The layout of 3.2, run A3, closes in the flow after the routed timing ECO
with setup +6.2 ps at SS and hold +10.1 ps at FF at 625 ps, and its global
route ends with no overflow and the tightest area at 101%. Its sign-off
figures are given in the release record of 3.2. The sign-off's
timing of the first 3.1 layout (K1) gave setup +7.6 ps, on the path from
``obj_out_ready`` to ``u_ingest.frame_done_q``, and hold +9.6 ps at
625 ps.

Changes in release 3.0
----------------------

Release 3.0 is the engine of release 2.0 with a 1.6 GHz grade added. One
layout, with one GDS, LEF, netlist and SPEF, is signed off at 625 ps and at
727 ps, so the same macro drops into either SoC. Your software sees no
difference, and your floorplan, pin and supply connections stay as they
were for 2.0. Your timing, power figures and scan patterns must take the new
views. The changes of release 2.0 against 1.1 are given in the integration
notes of 2.0, at its commit 3ff4c9e.

==================================  ==============================================
Item                                Release 3.0 against 2.0
==================================  ==============================================
ports, their order and sides        unchanged
outline and pin positions           unchanged, the LEF abstract of H9 is
                                    byte-identical to 2.0's
supply pins and power grid          unchanged
function and command set            unchanged, cycle for cycle at the ports
frame cycles                        unchanged, the grade adds no cycle
port budgets in ps                  unchanged in both grades, so the macro's
                                    share is 102 ps smaller at 625 ps (Port
                                    budgets)
frame latency in us                 set by the grade (table below)
timing models, SS and FF            written again from the new layout, the
                                    same tables in both grades (Port budgets)
mode constraints, 727 ps            same budgets, drivers and loads, with
                                    another reference register
mode constraints, 625 ps            new, in ``views/1600``. ``shift`` is the
                                    same in both grades
clock tree                          SRAM clocks behind gates of their own, first
                                    bus stage clocked early (Clock)
power                               much lower, each SRAM's clock gated by its
                                    chip enable (Power)
scan chains                         16, on the same ports, with a new order and
                                    new lengths (Scan)
build targets                       ``make views`` and ``make signoff`` cover
                                    both grades
==================================  ==============================================

Inside the macro, the assignment unit is re-timed for 625 ps without a
cycle changed, each SRAM's clock is gated by its chip enable, and the first
stage of the feature bus is clocked about 20 ps before the mean register
arrival (*Carpinus-NMS specification*, section 1.6 GHz grade). The
repository's ``README.rst``, section Building, gives the build targets.
``make views`` writes the views of both grades, ``make signoff`` runs the
whole sign-off of the 1.6 GHz grade and then that of the 1.375 GHz grade,
and ``GRADE=1600`` (the default) or ``GRADE=1375`` selects the grade of the
flow checks, the clock report, the register file report and the triage.

A frame takes exactly as many cycles as in 2.0, so its latency in time
follows the grade:

======================================  ========  ===========  =============  ======
Frame                                   Cycles    1.6 GHz      1.375 GHz      Run
======================================  ========  ===========  =============  ======
testbench workload, largest frame       23,354    14.6 us      17.0 us        W7
specification's worst case, six lanes   29,820    18.6 us      21.7 us
bound                                   36,000    22.5 us      26.2 us
======================================  ========  ===========  =============  ======

Every row is within the 75 us of the perception budget in either grade.

The sign-off figures of the two releases:

==========================================  ================  ================  ================
Figure                                      3.0, 625 ps (W7)  3.0, 727 ps (W8)  2.0, 727 ps (W6)
==========================================  ================  ================  ================
Whole sign-off                              ``SIGNOFF PASS``  ``SIGNOFF PASS``  ``SIGNOFF PASS``
Sign-off setup at SS, ``func``              +11.8 ps          +113.8 ps         +23.1 ps
Sign-off setup at FF, ``func``              +125.0 ps         +227.0 ps         +216.5 ps
Sign-off hold at SS / FF, both modes        +27.3 / +7.5 ps   +27.3 / +7.5 ps   +26.3 / +7.9 ps
Power at TT, sustained workload             73.3 mW           68.6 mW           131.3 mW
Power goal                                  152.9 mW          131.4 mW          131.4 mW
Cells in the layout                         106,947           106,947           103,847
Wire length                                 873,194 um        873,194 um        853,028 um
==========================================  ================  ================  ================

Outline and placement
---------------------

The core is a 3:2 rectangle with its long edges north and south, and it lies
2.16 um inside the die on every side. The outline is that of 2.0, which was
set by the die goal of 45,150 um2, and the 625 ps netlist fits in it
(*Carpinus-NMS specification*, sections Floorplan and 1.6 GHz grade).

=========  =====================  ============  =====
Outline    Size (um)              Area (um2)    Run
=========  =====================  ============  =====
Core       252.72 x 168.48        42,578        H9
Die        257.04 x 172.80        44,417        H9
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
the die's south edge (west and east) or west edge (north and south). They
are those of 2.0.

=====  ======  =====  ========  ===============  ======================  =====
Edge   Pins    Layer  Pitch     Shape            Window (um)             Run
=====  ======  =====  ========  ===============  ======================  =====
west   86      M4     0.576 um  0.084 x 0.024    110.892 down to 61.932  H9
east   83      M4     0.576 um  0.084 x 0.024    110.028 down to 62.796  H9
north  544     M7     0.192 um  0.032 x 0.070    76.304 to 180.560       H9
south  544     M7     0.192 um  0.032 x 0.070    76.304 to 180.560       H9
=====  ======  =====  ========  ===============  ======================  =====

The shapes are given as width x height. The side windows are centred on
the middle of the core's height, and the bus window on the middle of its
width. Each south pin lies exactly below the north pin of the same bit, so
the fabric's bus can run straight through the macro's column.

=====  ==============================================  ===============  =====
Edge   Ports, in pin order                             First pin (um)   Run
=====  ==============================================  ===============  =====
west   ``core_clk``                                    110.892          H9
west   ``core_rst_n``                                  110.316          H9
west   ``box_in_cmd``                                  109.740          H9
west   ``box_in_data[0]`` to ``box_in_data[63]``       109.164          H9
west   ``box_in_ready``                                72.300           H9
west   ``box_in_valid``                                71.724           H9
west   ``scan_en``                                     71.148           H9
west   ``scan_in[0]`` to ``scan_in[15]``               70.572           H9
east   ``obj_out_data[0]`` to ``obj_out_data[63]``     110.028          H9
east   ``obj_out_ready``                               73.164           H9
east   ``obj_out_status``                              72.588           H9
east   ``obj_out_valid``                               72.012           H9
east   ``scan_out[0]`` to ``scan_out[15]``             71.436           H9
north  ``fbus_in_data[0]`` to ``fbus_in_data[511]``    76.304           H9
north  ``fbus_in_side[0]`` to ``fbus_in_side[31]``     174.608          H9
south  ``fbus_out_data[0]`` to ``fbus_out_data[511]``  76.304           H9
south  ``fbus_out_side[0]`` to ``fbus_out_side[31]``   174.608          H9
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

These are the specification's port budgets, in ps and the same in both
grades, because they stand for your circuits and wires, which do not speed
up with the macro's clock. They count from the mean clock arrival at the
macro's registers (see Clock). An input budget is the time that your logic
may use after that edge before the signal reaches the pin. An output budget
is the time that your logic needs after the pin before the next edge. The
macro's share is the rest of the cycle, from which the setup uncertainty of
25 ps is still taken.

=================  =====  ==============  ==========  ==========  ======================================
Ports              Mode   Budget (ps)     Share at    Share at    Neighbour
                                          625 ps      727 ps
=================  =====  ==============  ==========  ==========  ======================================
``box_in_*``       func   290 in and out  335 ps      437 ps      decode heads, abutting on the west
``obj_out_*``      func   365 in and out  260 ps      362 ps      fabric port, across the die
``fbus_in_*``      func   330 in          295 ps      397 ps      fabric bus from the ISP, north
``fbus_out_*``     func   330 out         295 ps      397 ps      fabric bus to the NPU, south
``scan_*``         func   290 in and out  335 ps      437 ps      test controller
every port         shift  1,000           4,000 ps    4,000 ps    test controller
=================  =====  ==============  ==========  ==========  ======================================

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
the edge at ``core_clk``. The tables below are read from the committed
models, those of release 3.2, which ``make update-views`` wrote from the
layout of run A3, and which the release run of 3.2 checks. They are taken at zero slew on the clock and data pins, and with
5 fF at each output beyond the pin's own capacitance. Setup and hold leave
out the clock uncertainty, so add your own. A negative setup means that the
data may arrive after the edge at the pin. The models of the two grades
describe the same layout at the same corners, and the grade's period enters
no arc. Only the period in the grade's constraints differs.

``make arc-table`` (``scripts/arc_table.py``) writes these tables from the
models in ``views/`` and ``views/1600``. Run it again after the views
change.

.. include:: port_arcs.rst

Each input figure is the worst over the group's pins, and each output range
runs from the earliest pin to the latest. The clock-to-output times include
the clock's insertion delay (see Clock). ``box_in_ready`` and
``obj_out_valid`` pass through the gate by which the reset closes them
(see Reset).

Clock
-----

``core_clk`` is the macro's only clock. In functional mode (``func``) it runs
at 625 ps in the 1.6 GHz grade and at 727 ps in the 1.375 GHz grade, and in
scan shift (``shift``) at 5 ns in both. The macro is timed with an
uncertainty of 25 ps for setup and 8 ps for hold and with 5% OCV, setup at
SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

====================================================  ==========================  ==========================  ==========================
Figure                                                3.0, 625 ps (W7)            3.0, 727 ps (W8)            2.0, 727 ps (W6)
====================================================  ==========================  ==========================  ==========================
Mean clock arrival at the registers, SS / TT / FF     268.6 / 202.7 / 165.6 ps    268.6 / 202.7 / 165.6 ps    270.7 / 202.8 / 164.9 ps
Port-register skew, ``func``, SS / TT / FF            27.7 / 19.3 / 16.0 ps       27.7 / 19.3 / 16.0 ps       12.0 / 8.7 / 8.1 ps
Port-register skew, ``shift``, SS / TT / FF           27.7 / 19.3 / 16.0 ps       27.7 / 19.3 / 16.0 ps       20.4 / 14.4 / 11.6 ps
Clock skew                                            46.8 ps                     46.8 ps                     35.3 ps
Worst clock-pin slew at TT, limit 60 ps               35.0 ps                     35.0 ps                     25.6 ps
====================================================  ==========================  ==========================  ==========================

The clock report (``make clock-report``) measures as the sign-off does, with
each register's arrival midway between its early and late arrival under the
5% derates, but it reads the flow's extraction instead of the sign-off's own
and times ``func`` alone, so its arrivals differ by a few ps:

====================================================  ==========================  =====  ==========================  =====
Figure                                                3.0                         Run    2.0                         Run
====================================================  ==========================  =====  ==========================  =====
Mean insertion delay, SS / FF                         267.1 / 163.9 ps            H9     267.7 / 162.4 ps            N2
Earliest and latest register, SS                      239.4 and 287.0 ps          H9     251.3 and 288.5 ps          N2
Earliest and latest register, FF                      147.9 and 177.0 ps          H9     150.2 and 170.2 ps          N2
Skew over all registers, SS / FF                      47.6 / 29.1 ps              H9     37.1 / 20.0 ps              N2
Port-register skew, ``func``, SS / FF                 27.7 / 16.1 ps              H9     16.1 / 7.8 ps               N2
SRAM clock pins, SS                                   230.6 to 243.9 ps           H9     239.1 to 250.3 ps           N2
SRAM clock pins, FF                                   138.7 to 152.6 ps           H9     142.8 to 151.3 ps           N2
====================================================  ==========================  =====  ==========================  =====

The models' clock tree path and minimum period are given in *Carpinus-NMS
hand-off views*, section Figures.

The port-register skew is the largest distance of a register on a port path
from the mean arrival. In ``func`` these are the registers that launch or
capture a path at a port with a budget. In ``shift``, ``scan_en`` reaches
every scan flop, so all registers but the first synchronizer flop count.
The limit is 5% of the period: 31.25 ps at 625 ps, 36.35 ps at 727 ps and
250 ps in ``shift``. In 3.0 the early first bus stage sets the figure in
both modes (``u_fbus_north.q[109]``, 27.7 ps before the mean at SS, W7).

Balance the clock pins of your registers that talk to the macro to its mean
arrival, 268.6 ps at SS and 165.6 ps at FF after the edge at ``core_clk``
(W7), 2.1 ps earlier and 0.7 ps later than in 2.0 (W6). The port budgets
count from that arrival. Every register on a functional port, and every
register that ``scan_en`` reaches in scan shift, lies within 27.7 ps of it
at SS (W7). The sign-off timed each port path with its own register's
arrival, so this skew is already inside the macro's share of each budget.
Do not balance to the longest clock tree path of the models (308.8 ps at
SS, H9), which is 40.2 ps later than the mean at SS and would take that
time from the hold margin of the macro's outputs and from the setup margin
of its inputs.

Two groups of clock pins are placed off the mean on purpose. Each SRAM is
clocked through a clock gate of its own, placed beside the macro's clock pin
and tapped on the tree at the mean arrival of the registers that feed the
SRAM, less 35 ps. The first stage of the feature bus is clocked 8 to 28 ps
before the mean arrival at SS, so that its inputs need fewer hold buffers.
Its flops are port registers and stay within the port-register skew above.

Reset
-----

``core_rst_n`` is active low and needs no timing relation to ``core_clk``.
It reaches only the D pin of the first of two plain flops in series
(``u_reset_sync``, DFFHQNx1), and the inverted output of the second is the
internal reset. The synchronizer has no asynchronous set or clear, so
``box_in_ready`` and ``obj_out_valid`` change only after rising edges of
``core_clk``, in reset as well. The wire from the pin to the first flop is
bounded to just under half a period, 310 ps in the 1.6 GHz grade and
360 ps in the 1.375 GHz grade, and it has no hold check. In release 3.0 the
1.6 GHz grade's constraints kept the 360 ps of the 1.375 GHz grade.

In both grades, ``box_in_ready`` and ``obj_out_valid`` leave the macro
through one gate after their registers, by which the internal reset closes
them. Every other output is driven straight by a register. A register of
their own at these two pins would have to sample the synchronizer's first
flop beside its second, which the crossing rules forbid (*Carpinus-NMS
specification*, section 1.6 GHz grade, Ports). Their clock-to-output arcs
include the gate.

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
14                                 1,446         the bit shifted in   H9
0 to 13, 15                        1,445         its complement       H9
=================================  ============  ===================  =====

The chains hold 23,121 flops, 218 more than in 2.0 because of the
assignment's re-timing, with lengths within 0.07% of their mean, and the
shift simulation passed all 16 chains (C12, on the same layout). The layout is new, so the
order of the flops and the lengths of the chains differ from 2.0, and test
patterns must be generated again from the 3.0 netlist. The order of the
flops in each chain, with the inversion at each link, is written to
``build/scan_chains.tsv`` by the build that made the layout.

In 3.1 the spare flops are stitched into the chains like every other flop.
Their D is tied low, so they capture 0. The chains of run A3 hold 1,464
flops each, and its scan flush passes. The order changes with every layout,
so generate the patterns of 3.2 from its netlist and chain file.

Shift runs at up to 200 MHz (5 ns) in both grades. Set ``scan_en`` to 1 to
shift. It selects the scan input of every flop and enables every clock gate
(3,007 of them in H9, 18 of which gate the SRAM clocks) through its test
input, so every gated register and every SRAM is clocked. Switch
``scan_en`` only while the clock runs at the shift period. In ``shift`` it is
timed like every other port, with a budget of 1 ns from the mean arrival,
through its own buffer tree, and the capture cycle is timed at 5 ns as well.
The sign-off gave setup +316.2 ps at SS and hold +27.3 ps at SS and
+7.5 ps at FF in ``shift`` (W7). In functional mode hold ``scan_en`` at 0,
because the functional timing takes it as constant. The models give
``scan_en`` setup and hold arcs, whose setup (section Port budgets) spans
its buffer tree and is met only at the shift period.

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

The supply pins are the straps of the mesh, as in 2.0. On M9 there are 12
VDD and 12 VSS straps, 1.6 um wide and 21.6 um apart per net, running the
full core height (y = 2.151 to 170.649 um). On M8 there are 16 straps of
each net, 1.6 um wide and 10.8 um apart, running the core's width. Lay your
M9 supply straps over the M9 pins, or land your M8 straps on the M8 pins.

=====  ==========================  ============  =====
Net    First strap, x (um)         Pitch (um)    Run
=====  ==========================  ============  =====
VSS    5.36 to 6.96                21.6          H9
VDD    8.56 to 10.16               21.6          H9
=====  ==========================  ============  =====

Below the straps the grid has M8 pairs 1.6 um wide every 10.8 um, M5 pairs
0.12 um wide every 7.41 um over the logic, at an offset of 1.96 um that
leaves two pairs in every gap of the north macro row, and every 2.16 um over
each SRAM, joined to its M4 supply pins, and followpin rails on M1 and M2.

Each SRAM's clock is gated by its chip enable, so a macro sees a clock edge
only in the cycles that access it. The kit's SRAM models charge their clock
pin's energy at every edge, whether the macro is enabled or not, so the
gates remove most of the power that 2.0 spent in its SRAMs. A real macro's
idle clock costs less than the model says, so on silicon the saving is
smaller than these figures show.

The power and the drop come from the testbench's sustained workload at TT
(0.7 V). The kit's SRAM models are typical only, so each SRAM is counted with
its model's power and the specification's estimate on top, which is 2.0 mW
for each of the 17 256x64 macros and 3.0 mW for the 64x256 cost matrix,
37 mW in all. Both power and drop are therefore estimates.

======================================  ================  ================  ================
Figure                                  3.0, 625 ps (W7)  3.0, 727 ps (W8)  2.0, 727 ps (W6)
======================================  ================  ================  ================
Power at TT, sustained workload         73.3 mW           68.6 mW           131.3 mW
of which the SRAMs                      43.2 mW           42.6 mW           105.9 mW
of which the clock                      16.2 mW           13.9 mW           13.5 mW
leakage                                 2.6 mW            2.6 mW            2.5 mW
Power goal                              152.9 mW          131.4 mW          131.4 mW
Static IR drop, VDD (limit 3%)          1.96% (13.7 mV)   1.68% (11.8 mV)   1.98% (13.8 mV)
Static IR drop, VSS (limit 3%)          1.95% (13.6 mV)   1.68% (11.7 mV)   2.10% (14.7 mV)
======================================  ================  ================  ================

The goal of each grade is 2.0's bound of 131.4 mW at the same energy a
cycle. The 1.6 GHz grade draws 73.3 mW against its goal of 152.9 mW (W7).
Of the SRAMs' 43.2 mW, 37 mW are the specification's estimates, so the
power of the SRAM models themselves fell from 68.9 mW in 2.0 (W6) to
6.2 mW (W7). At 0.7 V the workload of the 1.6 GHz grade draws about
105 mA, or 9 mA a strap (W7). The drop is measured from the M9 straps as
ideal sources. The drop of your grid up to the straps adds to it, so your budget
for the chip's grid must leave room for the macro's own.

Feature bus
-----------

The two stages of the feature bus belong to the fabric and sit inside the
outline on ``core_clk``. ``fbus_out_*`` repeats ``fbus_in_*`` exactly two
rising edges later, in every cycle of functional mode, with no reset and no
enable. Count these two edges in the bus's pipeline.

=======================  ==============================  ==============================
Path                     Time available, 625 ps          Time available, 727 ps
=======================  ==============================  ==============================
north pins to stage 1    625 - 330 = 295 ps              727 - 330 = 397 ps
stage 1 to stage 2       one cycle                       one cycle
stage 2 to south pins    625 - 330 = 295 ps              727 - 330 = 397 ps
=======================  ==============================  ==============================

The uncertainty is still taken from the pin paths. The placer puts both
stages where their wires are shortest, across the bus window, as in 2.0.
The plan placed stage 1 just inside the north macro row and stage 2 just
inside the south row, with the bus on M6 and M7. That placement was built
and measured on the 1.x layout (run L1) and is not used, because it
lengthened the total wire and cut the register file's read slack in each of
three placements.

=======  ================  ================================================  =====
Stage    Instance          Flops placed                                      Run
=======  ================  ================================================  =====
1        ``u_fbus_north``  x = 75 to 186 um, y = 14 to 170 um                H9
2        ``u_fbus_south``  x = 75 to 186 um, y = 4 to 148 um                 H9
=======  ================  ================================================  =====

Most flops of both stages lie in the north half (their median heights are
111 and 105 um), so the nets from stage 2 to the south pins run across the
centre band. Stage 1 is clocked early (see Clock), and the bus inputs carry
732 hold buffers besides their port buffers, against 1,193 in 2.0 (H9 and
N2). The budgets are met as placed (W7).

Metal-only changes
------------------

The spare cells let a later change to the function go in by the
metal and via masks alone, with the base layers, the pins and the outline
kept. The LEF abstract then stays as it is. You take the new GDS, netlist,
SPEF and both grades' models and constraints, and time your level again.

A change is a script on the release's routed database, which make rebuilds
from the release's RTL and scripts. ``make metal-eco`` runs it, outside CI,
taking the script from ``ECO_CHANGE`` (``eco/metal_trial.tcl`` by default).
The script wires spares by their names, ties again every input that it
frees, and routes the nets that it changes with every other net held in its
wiring.

``make metal-eco-signoff`` then checks the change under two configurations
of its own. ``signoff/carpinus_nms_metal_eco.toml`` runs the whole
sign-off at 625 ps with the limits of the 1.6 GHz grade, and its
``[frozen]`` table starts from the release's final DEF and keeps
``base_layers``, ``pins`` and ``outline``, so the change fails if a cell, a
pin or the outline differs from the release.
``signoff/carpinus_nms_metal_eco_1375.toml`` runs the timing checks at
727 ps. The change's record compares the clock nets' wiring, the
port-register skew and both grades' port arcs before and after.

A spare gate in a path costs its own delay, the wire to it and back and the
load that it adds to the net that it taps. For an inversion 20 um away the
specification estimates 35 to 55 ps at SS, and a trial change measures the
cost before release. Every control unit's worst routed path at 625 ps has
less slack than 55 ps (3.0, V5), so a change on a near-critical path may
need new base layers in the 1.6 GHz grade, or hold in the 1.375 GHz grade
only. The trial on the 3.1 layout (run M1) measured one spare hop at
36.6 ps at SS, and in run A3 386 endpoints have less slack than that at
625 ps, 10 of them in ingest, 6 in control and 35 in assignment. The egress
registers in the soft blockage above the cost matrix lie more than 10 um
from a spare (43 of the 85 egress registers, up to 28.9 um in A3), so a
change there takes a longer wire. A few registers of ingest, merge, control
and track update lie beyond 10 um as well (66, 13, 8 and 12 of them, up to
20.0, 13.3, 15.1 and 13.4 um in A3).

Known weaknesses and what was not run
-------------------------------------

* The kit's SRAM timing views are typical only (0.7 V, 25 C). Every timing
  figure of a path through an SRAM, and the minimum period of the models,
  rests on them with a derate of 10% each way, and is an estimate. No port
  path reaches an SRAM pin.
* Power and IR drop rest on the same typical-only SRAM models and on the
  specification's SRAM estimates, and are estimates. The saving of the SRAM
  clock gates rests on the kit's models, which charge the clock pin's energy
  at every edge. A real macro's idle clock costs less, so the saving on
  silicon is smaller. The activity came from a simulation without cell
  delays, so glitch power is left out. Dynamic drop and current density
  were not checked.
* ``box_in_ready`` and ``obj_out_valid`` keep one gate after their
  registers, by which the reset closes them, so these two outputs are not
  driven straight by a register.
* The timing models were written with every input undriven. In the session
  that writes them (H9) the worst hold is -9.7 ps at SS and -2.2 ps at FF,
  while the sign-off with the specified BUFx2_ASAP7_75t_L drivers gives
  +7.5 ps at FF (W7). The hold arcs were not checked with a faster driver.
  Your drivers must not be faster than that buffer, or you must check the
  models' hold arcs at your level.
* The models are written from the ``func`` constraints with ``scan_en`` left
  switching, so that ``scan_en`` has setup and hold arcs. Its setup arc spans
  its buffer tree to every scan flop and is meant for the 5 ns of shift. No
  separate model of ``shift`` is written.
* DRC ran only on the 94 windows of the die that the sign-off samples (W7).
  The 43,646 markers found there lie in 14 rules that stock blocks break
  too. The kit has no antenna rules, so antennas were not
  checked.
* The kit's SRAMs have no layout. The GDS holds their cells empty, and DRC and
  LVS took them as black boxes. LVS traced the metal and vias to the cells'
  pins, since the kit has no LVS deck. You must merge the memories' own
  layout for the chip.
* The feature bus stages are not placed as the plan places them (see Feature
  bus), and the split of the bus's wire over the layers was not measured on
  the 3.0 layout.
* The synchronizer is two plain flops. Its mean time between failures was
  not computed.
* Shift power, at-speed capture and the SRAM arrays are not covered by any
  run or test.
* One mutant survives (``nms_assign.sv:765``, line 684 in 2.0), the one
  known from 2.0. The sign-off's check of the synthesized netlist against
  the RTL left 52 of its 71,300 compare points unproved, and 64 random runs
  of 20,000 cycles found no difference there (W7).

Views
-----

The committed views are the LEF abstract, the Liberty models at SS and FF and
the constraints of both modes, for each grade. Those of the 1.375 GHz grade
are in ``views/`` and those of the 1.6 GHz grade in ``views/1600``, and the
abstract serves both. *Carpinus-NMS hand-off views* says what each holds,
how it is generated and what it leaves out.
