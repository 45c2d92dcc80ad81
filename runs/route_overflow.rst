Run G1: global-route overflow over the register file
====================================================

From commit 53512fe on, global routing left gcell edges over capacity in its
first pass: 1 edge in CI runs C4 and C5, and 8 edges at commit 00083e6 after
the reset synchronizer change and the new power grid (2 after repair).
Detailed routing cleared them every time, with router DRC 0, but the flow
check listed them as pending.

Cause
-----

Every overflowing edge was a horizontal edge on M4 or M6 (sometimes M2) in
the gcell just west of a core M5 supply pair. The pairs repeat every 7.2 um,
and two of them, at x = 88.86 and 96.06 um, lie on gcell boundaries (88.92
and 96.33 um), where their via stacks take horizontal capacity. The nets on
the hot edges were the register file's read fan-out (entry flops driving 12
to 14 selection gates across the six lanes and the extra port) and the
lanes' select trees, then the register file's gated clocks, which are held
to M4 to M7. Cell density in the hot window was 0.65 against 0.57 around
it, and removing all 544 bus output nets on the same placement took the
overflow only from 4 edges to 3, so neither density nor the bus was the
driver. In the routed layout of 00083e6 about 900 wires cross x = 88.92 um
between y = 60 and 91 um, which is 35% of the M2 tracks there, 48% of M4 and
63% of M6. The flat 25% reserve of global routing, on top of the stacks that
it already counts as blockages, overstated the shortage above M3.

Tries
-----

Each try is a whole flow at 4 threads, timed by the flow checks.

=============================================  ===============  =========  ==============  ===
Run                                            Overflow, first  Setup SS   Hold SS / FF    DRC
                                               / after repair
=============================================  ===============  =========  ==============  ===
00083e6, flat 0.25 (8 threads)                 8 / 2            +13.0      +22.9 / +4.5    0
Placement swells cells at 0.9 of capacity      6 / 6            +8.9       +23.8 / +1.4    0
0.25 on M2-M3, 0.20 on M4-M5, 0.15 on M6-M7    0 / 0            +13.3      +27.3 / +6.9    0
=============================================  ===============  =========  ==============  ===

Spreading cells grew the wire length by 3.4% and left the same columns over
capacity, because the traffic crosses the columns whatever the local
density. The per-layer reserve was first tried with global routing alone on
the placement of 00083e6 (4 edges at the flat 0.25), where 0.15 on M4 to M7
and the chosen setting both gave 0 edges. The chosen setting also gave 0 on
its own placement, so it held on two placements. It landed in
``flow/route.tcl`` at commit 706fe15.

The router's tightest area reads 108% with the fix against 105% before,
because the fix gives global routing more room rather than lowering the
demand. Detailed routing cleared it with no violation, and its track use at
the hot column barely changed (317 of 484 M6 tracks against 307).

Not checked
-----------

The figures above come from the flow's own timing. The whole sign-off of
the fixed layout is run W2. The feature bus's second stage is not placed
just inside the south macro row, as the plan places it: both stages sit at
y = 100 to 180 um, so the 544 output nets run down through the register file,
about half their length on M3 and M5 rather than M7. This did not cause the
overflow, but it departs from the plan and is open.
