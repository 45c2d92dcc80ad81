Layout of release 2.0
=====================

Release 2.0 is release 1.1's function in a die 10% smaller. Its layout was
built from RTL, and three runs frame it:

* N0, the "before": the folded sources of commit 051e3eb built through the
  whole flow in the 1.x outline with the 1.x settings, and signed off (not
  recorded). It stands for 1.1 built from RTL, since 1.1's own layout came
  from an ECO on 1.0.
* T1 to T6, the trials that fixed the outline (``outline_2.0.rst``).
* N1 and W5: the build of commit a4d107c in the 2.0 floorplan through the
  timing ECO, fill and the views, with every own check (N1), and its whole
  recorded sign-off, ``make signoff`` on the same build (W5), which failed
  static IR drop and the power goal.
* T7 to T9, trials against those two misses, and N2 and W6: the build of
  commit 42a4314 with the grid fixed, and its whole recorded sign-off.

N0: the folded sources in the 1.x outline
-----------------------------------------

N0 routed with no overflow and no router violation. Its sign-off passed 28
checks and failed two, both expected of the old outline::

    FAIL  rebuilt      1 of 5 items passed
    FAIL  goals        2 of 4 items passed
          die_area_um2  50167 (at most 45150)
          power_mw      132.87 (at most 131.4)

``rebuilt`` compared the 1.1 views, then still in ``views/``, with N0's.
N0's power, 1.5 mW above 1.1's, comes from the standard cells (26.9 mW
against 25.4 mW, 14.8 mW of it the clock tree): the SRAMs take 106 mW of
the total in both. The floorplan check fails N0's placement at 62.9%
utilization, as the 2.0 check should.

The 2.0 floorplan
-----------------

The trials are in ``outline_2.0.rst``. Two changes beside the outline came
out of them, each from a cause that the congestion report showed:

* The core's M5 supply pairs stand every 7.41 um, 13 global-route gcells,
  so that no pair straddles a gcell edge. Every overflowing edge of T1 lay
  on such a pair over the register file.
* Global placement aims at a density of 0.70, just above the 67.4% to
  which the movable cells fill the rows beside the SRAM halos, and swells
  cells wherever global routing asks for more than 90% of a gcell.

N1: the first build of the 2.0 floorplan
----------------------------------------

The flow's timing ECO, its last stage, found nothing failing on the routed
database and padded two FF hold ends to the 10 ps margin::

    eco: before, func FF setup 188.6 ps (tns 0.0), hold 9.9 ps (tns 0.0)
    eco: 2 cells added, 0 resized, 0 removed, 0 moved by the repair and put back
    eco: rerouting 4 nets
    eco: the router also moved the wires of 0 other nets
    eco: the router left 0 violations
    eco: after, func FF setup 188.6 ps (tns 0.0), hold 10.1 ps (tns 0.0)

The flow's checks passed all 16 items (setup +23.2 ps at SS, hold +10.9 /
+10.1 ps at SS / FF, no overflow, no router violation), and every own check
passed: scan flush (16 chains of 1,431 to 1,432 flops), floorplan (71.2%
placed), gated share, SLVT share, clock and register-file reports, and
equivalence of the routed netlist with the RTL.

W5: the first whole sign-off
----------------------------

W5 passed 27 checks, every own check of ``make signoff`` passed, and two
checks failed::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.5217 % (at most 3), 24.7 mV at output3880 (121.905, 133.65)
          fail drop/VSS: 3.6464 % (at most 3), 25.5 mV at u_fbus_south._0891_ (121.851, 138.24)
    FAIL  goals        3 of 4 items passed
          fail power_mw: 132.17 (at most 131.4)

Setup was +28.2 ps at SS and hold +9.6 ps at FF.

IR drop. A map of the drop in 10 um squares put every square above 2.2% in
one place, x = 120 to 140 um and y = 130 to 150 um: the gap between the
north bands 1 and 2, under the middle of the bus window. The cells there
draw about 1.9 mW (the instance power of W5), most of it the two bus stages
(604 uW), the clock buffers that drive them (468 uW), the bus's port buffers
(270 uW) and hold buffers (249 uW). The macro grids own the 2 um halos, so
only core M5 pairs that lie clear of the halos feed the rows of a gap. At
the 0.25 um offset of T6 that gap had one such pair (x = 128.4 um), where
the 1.x outline had two in the same gap. Of the offsets that keep the
pairs inside their gcells, 1.96 um gives two pairs in every north gap and
at least one in every south gap and channel.

Power. The 2.0 layout's standard cells draw 26.2 mW against 25.4 mW in
1.1 and 26.9 mW in N0; the SRAMs' 106 mW is the same in all three. The
clock tree is 13.9 mW of it, and the hold buffers on the bus inputs 1.05
mW (1,635 buffers ahead of the first stage, three a bit).

T7 to T9: the power and the grid
--------------------------------

Each trial ran the flow to GDS and then the sign-off's power and IR checks
alone (``--only power,ir``), about 14 minutes.

=====  =========================================  ===========  ==============  ==========
Trial  Change from W5's build                     Power (mW)   IR VDD / VSS    Setup SS
=====  =========================================  ===========  ==============  ==========
T7     clock tree aims at 55 ps at the registers  132.92       not run         +12.8
T8     M5 pairs at an offset of 1.96 um           131.29       1.98% / 2.10%   +12.7
T9     T8, and the kit's delay cells freed        133.93       2.01% / 2.12%   +26.7
       for hold repair
=====  =========================================  ===========  ==============  ==========

T7 left the leaves of the clock tree to drive more registers at a slower
edge (37.5 ps before). It saved 98 of 3,626 clock buffers, and the slower
edges cost more in the registers than the buffers saved. T8 fixed the drop
and, with its new placement, drew 0.9 mW less, most of it in the clock tree
and in 728 fewer hold buffers. T9 let hold repair use the delay cells
HB1xp67 to HB4xp67, which the platform bars; repair then used 3,639 of them,
and the clock power rose by 3.2 mW. T8's grid went into the flow (commit
a75cd1f). Two trials of power recovery after global routing, which trades
spare setup slack for smaller cells, came to nothing: T10 set the stock
flow's recovery, which stopped on a power report that names no corner, and
T11 ran the recovery from a hook with a 15 ps setup margin, which no path
exceeded, so it changed no cell. The power goal is therefore met with 0.11
mW to spare, by the layout of T8 as it stands.

N2 and W6: the 2.0 layout
-------------------------

N2 is the build of commit 42a4314. It is T8's layout to the bit through
detailed routing (the database files match), since the flow gives the same
result at 6 and at 8 threads, and the ECO now keeps to the platform's
barred cells::

    eco: before, func FF setup 196.7 ps (tns 0.0), hold 9.0 ps (tns 0.0)
    eco: 5 cells added, 0 resized, 0 removed, 0 moved by the repair and put back
    eco: after, func FF setup 196.7 ps (tns 0.0), hold 10.2 ps (tns 0.0)

The flow's checks passed all 16 items (setup +12.7 ps at SS, hold +30.2 /
+10.2 ps at SS / FF), and the sign-off's power and IR checks read 131.29 mW
and 1.98% / 2.10%. Global routing's tightest area is 101%, at (68.4, 59.3)
um over the register file (``congestion_2.0.png``).

W6 is ``make signoff`` on the build of N2, with nothing rebuilt. It started
at 07:53:58 and ended at 08:32:27 UTC, and exited 0::

    SIGNOFF PASS carpinus_nms: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: PASS, every own check and view passes

The sign-off took 2,092 s, its largest process peaked at 15.5 GB, and it
wrote its figures to ``runs/signoff.csv``. Setup is +23.1 ps at SS and hold
+26.3 / +7.9 ps at SS / FF, the static drop 1.98% / 2.10%, power 131.29 mW at TT on the
sustained workload, and the die 44,416.5 um2. The router's and the deck's DRC
found no violation.

Before and after
----------------

1.1 is the ECO layout of release 1.1 (run E3, and V3 for the release run);
N0 the folded sources in the 1.x outline; 2.0 the layout of N2 and its
sign-off W6. Sign-off timing is at 5% OCV with the specification's
uncertainty. The SLVT share is on the final netlist in every column.

=======================================  ======================  ======================  ======================
Figure                                   1.1 (E3)                N0                      2.0 (W6, N2)
=======================================  ======================  ======================  ======================
Die (um)                                 273.24 x 183.60         273.24 x 183.60         257.04 x 172.80
Core (um)                                268.92 x 179.28         268.92 x 179.28         252.72 x 168.48
Die area (um2)                           50,166.9                50,166.9                44,416.5
Utilization at the start                 61.9%                   61.9%                   70.1%
Cells and SRAMs, routed (um2, util.)     31,116 (64.5%)          31,226 (64.8%)          31,093 (73.0%)
Cells, synthesized                       91,097                  91,097                  91,097
Cells, placed (no fill or tap)           104,288                 105,362                 103,847
Wire length (um)                         921,959                 915,051                 853,028
Global-route overflow                    0                       0                       0
Tightest global-route area               105% to 109% (G1)       106%                    101%
Setup, SS (ps)                           +18.7                   +18.1                   +23.1
Setup, FF (ps)                           +226.8                  +216.4                  +216.5
Hold, SS (ps)                            +19.7                   +28.4                   +26.3
Hold, FF (ps)                            +5.5                    +9.6                    +7.9
Port-register skew, func SS (ps)         14.2                    12.7                    12.0
Port-register skew, shift SS (ps)        19.0                    17.7                    20.4
Static IR drop, VDD / VSS                1.75% / 1.79%           1.89% / 1.97%           1.98% / 2.10%
Power at TT, sustained workload (mW)     131.4                   132.9                   131.29
SLVT share, final netlist                6.84%                   7.85%                   4.62%
Gated share                              95.09%                  95.08%                  95.08%
Register file's box (um)                 98 x 61                 91.8 x 61.6             83.1 x 62.1
Register file's worst read (ps, flow)    +67.0                   +48.2                   +39.3
Frame cycles                             23,354                  23,354                  23,354
Scan chains (flops)                      16 of 1,431 to 1,432    16 of 1,431 to 1,432    16 of 1,431 to 1,432
=======================================  ======================  ======================  ======================

The register file's box and worst read are the flow's own report at SS
(``make rf-report``) on each layout. The 1.0 layout's SLVT share on its
final netlist is 6.84% (7,135 of 104,272 cells), measured on a rebuild of
commit 6412493 to GDS at 8 threads (run R3), so 1.0 and 1.1 compare with
2.0 on the same netlist stage.

CI run C10
----------

``.ci/run`` ran on a clean clone of commit a4d107c (the N1 layout) with
``CI=true`` and an empty home, from 06:23 to 06:43 UTC, about 21 minutes.
Every step of ``make ci`` passed in its log: the model, the four unit
benches, the testbench runs with coverage and mutants (29 of 30 and 20 of
20), the flow through detailed routing and the timing ECO with its checks
(16 of 16), the early sign-off, the floorplan check, equivalence of the
routed netlist, the scan flush, the gated and SLVT shares and the
four-state reset. The wrapper that was to log its exit code was stopped by
hand, so the exit code itself was not recorded; CI on the release commit
gives it.

CI run C11
----------

``.ci/run`` ran on a clean clone of commit e633c50, which adds only the
release record to the release commit 3ff4c9e, with ``CI=true``, an empty
home and 8 threads, from 14:24:20 to 14:43:06 UTC (18 min 46 s), and
exited 0. The flow rebuilt N2's layout: the timing ECO read the same slack
before and after (setup +12.7 ps at SS, hold +30.2 / +10.2 ps at SS / FF
after 5 cells on 10 nets), and the router left no violation. The other
steps gave::

    PASS  mutants      2 of 2 items passed, 447 s
    figures: bench_frame_cycles=23354
    ok    utilization 0.712 (cells 16824 um2, macros 13494 um2) within 0.67 to 0.76
    equiv: PASS .../5_2_route.v equals the RTL
    scan flush: PASS, 16 chains of 1431 to 1432 flops
    gated share 95.08% (20742 of 21815 flops), limit at least 90%
    SLVT share 4.62% (4794 of 103847 standard cells), limit at most 25%
    XCHECK PASS

Mutants were 96.7% of all and 100% of the control draw (29 of 30 and 20 of
20), coverage 99.84% of lines and 99.49% of branches, and the early
sign-off on the placed DEF passed its five checks.

Not checked
-----------

N0 ran once and was not recorded; its views were not compared. Power and
IR drop rest on the kit's typical-only SRAM views and are estimates. DRC
ran on the windows that the sign-off draws, not on the whole die.
