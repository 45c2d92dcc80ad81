Run L1: feature-bus stages fenced along the macro rows
======================================================

In the layout of W2 (commit 706fe15) the placer puts both feature-bus
stages where their wires are shortest, near the north pins. The 544 flops
of ``u_fbus_north`` lie within (76.7, 118.0) to (197.2, 180.9) um and those
of ``u_fbus_south`` within (78.9, 106.4) to (198.0, 168.8) um, so the nets
from the second stage to the south pins run down across the register
file. Of the bus's 105.8 mm of routed wire, 55.0% lies on M7, 30.2% on M5
and 10.6% on M3. The specification (section Floorplan) places the first
stage just inside the north macro row and the second just inside the south
row, with the bus straight down on M7.

Change tried
------------

The floorplan geometry gave each stage a strip along the inner edge of its
macro row, as wide as the bus window and 15 rows high, so that the stage's
198.3 um2 of scan flops filled half of it:

=======  =====================  =================
Stage    x (um)                 y (um)
=======  =====================  =================
first    84.35 to 188.84        133.38 to 137.43
second   84.35 to 188.84        46.17 to 50.22
=======  =====================  =================

The floorplan script fenced each stage's flops into its strip (an exclusive
region with a group of its own), and the scan swap put each scan flop back
into the group of the flop that it replaced. Every flop then sat within a
median 0.7 um (at most 6.2 um) of the x of its pin.

OpenROAD has no layer range for single nets. ``set_routing_layers`` gives
one range to all signal nets and one to clock nets,
``set_global_routing_layer_adjustment`` and
``set_global_routing_region_adjustment`` change capacity for every net of a
layer or area, a non-default rule (``create_ndr``, ``assign_ndr``) sets
widths, spacings and vias but no layers, and ``detailed_route`` takes one
bottom and top layer for the whole design. The router has a per-net range
of its own, which only a hook under ``tools/`` may use. The run held the
bus nets to M6 and M7 with it, from global routing on. The bus nets were
found from the ports through every buffer and inverter to the stage flops
(4,598 nets at global routing). The bus pins were on M7 already.

Figures
-------

Both columns were made from a clean build at 4 threads, by ``make final
check-flow rf-report``. The left one is the W2 layout (run R2), which gives
R2's figures again. Slack is in ps from the flow checks, and the bus
figures come from the routed database (wire by layer from
``report_wire_length``).

==================================  ===========================  ===========================
Item                                R2                           L1
==================================  ===========================  ===========================
Global-route overflow               0                            0
Tightest gcells                     108% at (93.5, 82.1) um      106% at (94.6, 94.6) um
Global-route wire                   1,149,151 um                 1,175,038 um (+2.3%)
Routed wire, vias                   921,457 um, 1,124,192        947,473 um, 1,172,172
Router violations                   0                            0
Setup SS                            +13.3                        +34.7
Hold SS / FF                        +27.3 / +6.9                 +29.1 / +5.2
Register file, worst read           +66.5                        +63.5
Register file, entry to operand     +80.9                        +109.2
Register file box                   98.39 x 61.02 at             94.66 x 61.56 at
                                    (57.02, 51.30) um            (58.86, 65.61) um
Hold buffers on the bus             1,397                        876
Bus wire                            105.8 mm                     112.9 mm
Bus wire on M6 and M7               56.5%                        99.0%
Bus wire on M3 and M5               40.8%                        0.6%
Area (utilization)                  31,352 um2 (65%)             31,583 um2 (66%)
==================================  ===========================  ===========================

A single placement can mislead here, so both layouts were built again
with the placer's random seed at 2 and at 3:

==============================  ==================  ==================  ==================  ==================
Item                            R2, seed 2          L1, seed 2          R2, seed 3          L1, seed 3
==============================  ==================  ==================  ==================  ==================
Global-route overflow           0                   0                   1                   0
Tightest gcells                 105%                106%                109%                108%
Global-route wire (um)          1,148,041           1,153,680           1,137,120           1,168,825
Setup SS                        +10.4               +12.1               +26.4               +21.1
Hold SS / FF                    +30.3 / +7.6        +25.8 / +9.1        +28.5 / +10.0       +28.6 / +9.1
Register file, worst read       +65.5               +60.3               +63.5               +48.2
Hold buffers on the bus         1,804               1,404               1,573               1,243
Bus wire on M6 and M7           54.2%               98.8%               57.1%               98.9%
==============================  ==================  ==================  ==================  ==================

The flow check of L1 and the register-file report read::

    pass     flow_setup_slack     setup_func_slow 34.7 ps (tns 0.0)
    pass     flow_hold_slack      hold_func_fast 5.2 ps (tns 0.0)
    pass     flow_overflow        global_route_overflow 0
    rf report: read, read-select register to operand register, worst slack 63.5 ps

In every placement the fences took 21 to 37% of the bus's hold buffers
away and put 99% of its wire on M6 and M7, and global routing stayed free
of overflow. But in every placement the total wire grew, by 0.5 to 2.8% at
global routing, and the register file's worst read lost 3 to 15 ps. Of
the routed wire, 7 to 8 mm of the growth is the bus itself. Its port
buffers sit in the gaps and sorter channels of the macro rows (512 of the
544 input buffers and 468 of the output buffers in L1), away from the
straight line of their bits. The two strips also take 8 um of the centre
band's height across the register file's columns, and on the default seed
the register file's box lies 14 um higher than in R2.

Other tries
-----------

All on the default seed, through detailed routing:

==============================================  ========  ========  ==============  ==========
Try                                             Overflow  Setup SS  Hold SS / FF    Bus on M7
==============================================  ========  ========  ==============  ==========
Fences without the layer range                  1         +23.1     +28.2 / +4.0    30%
Open fences without the layer range             2         +23.8     +28.9 / +9.0    28%
Open fences with the layer range                1         +17.7     +27.9 / +9.3    90%
Strips of 11 rows, layer range                  2         +36.5     +27.7 / +3.8    not taken
Strips of 9 rows, layer range                   1         +16.1     -46.5 / -36.2   90%
==============================================  ========  ========  ==============  ==========

An open fence (an inclusive region) lets other cells into the strip.
Without the range, the long vertical bus nets went to M5 more than to M7
(46% of the bus wire on M5 and 30% on M7, against 30% and 55% in R2), so
the straight placement alone does not keep the bus on M7. The fences
without the range also cost the register file more (worst read +47.4 ps).
Strips of 9 rows left no room beside the flops for the hold buffers, and
hold failed at both corners.

Global-route reserve
--------------------

The per-layer reserve of run G1 (0.25 on M2 and M3, 0.20 on M4 and M5,
0.15 on M6 and M7) was tried against the stock 0.25 with global routing
alone, on the placements of R2 and L1:

==============================  =======================  ======================
Reserve (M2-M3, M4-M5, M6-M7)   R2 placement             L1 placement
==============================  =======================  ======================
0.25, 0.25, 0.25                10 edges (M2, M4, M6)    2 edges (M2, M4)
0.25, 0.25, 0.15                not run                  1 edge
0.25, 0.20, 0.25                not run                  3 edges (M6)
0.25, 0.20, 0.20                not run                  1 edge
0.25, 0.20, 0.15 (G1)           0                        0
==============================  =======================  ======================

On L1's placement the stock reserve came closer, but it still overflowed,
so G1's setting stays. At the stock reserve L1's two edges lie where run G1
found its edges, in the gcells just west of x = 88.92 and 96.33 um, beside
the M5 supply pairs. Detailed routing still has room there. In R2, 317
wires cross x = 88.92 um between y = 60 and 91 um on M6 (65% of its 484
tracks), 319 on M4 (49%) and 288 on M2 (36%).
In L1, where the register file lies higher, 276 cross x = 96.33 um between
y = 80 and 111 um on M6 (57%), 301 on M4 (47%) and 258 on M2 (32%).

Outcome
-------

The fenced stages are not kept, because they make the total wire and the
register file's worst read worse in every placement. The scripts written for
the run (the strips in the floorplan geometry, the fences, the scan swap that
keeps each scan flop in its group, the bus nets' layer range and a report of
the bus wire by layer) are therefore not in the repository, and the run
cannot be rebuilt from it. The layout keeps the
placement of W2, and the specification (section Floorplan) now says where
the stages sit.

Not run
-------

None of the sign-off checks, the equivalence check, the scan flush or the
clock report ran on the fenced layouts. Their slack figures are the flow's
own, with its extraction, and the register-file figures come from
``make rf-report`` at SS.
