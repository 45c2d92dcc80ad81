Placed timing at 727 ps
=======================

These runs took the full-size design through synthesis, floorplan, scan-flop
swap and placement, and read setup timing at SS (0.63 V, 100 C) with 5% OCV
derates, 25 ps of setup uncertainty, scan flops and clock gates in, on an
ideal clock with placement parasitics. The target for this stage was a WNS no
worse than -36 ps. Placement does not repair setup timing, so a path can
move by up to 30 ps between placements of nearly the same RTL. Each run
placed the working tree named in the table.

=====  ==================================  =====  ========  ==========  ======
Run    RTL                                 Lanes  WNS (ps)  TNS (ps)    Cells
=====  ==================================  =====  ========  ==========  ======
P1     commit 2783dea with the first       5      -67.5     -5,807      78,042
       assignment edits
P2     commit 852c811                      6      -25.5     -945.5      86,471
P3     commit c22c19c                      6      -7.7      -7.7        92,702
=====  ==================================  =====  ========  ==========  ======

P1: first placement
-------------------

The misses were RTL logic, not wire: 339 of the 359 failing endpoints were in
the assignment, and the rest in ingest, the sorters and the merge.

=========================  ============================================  =========
Unit                       Worst path                                    Slack
=========================  ============================================  =========
``u_assign``               ``good[4]`` to ``state[1]``, 17 logic levels   -67.5 ps
``u_ingest``               ``word_data[41]`` to ``box_band[2]``           -48.1 ps
``g_band[*].u_sort``       ``band_fill[3]`` to ``pair_no_right``          -16.0 ps
``u_merge``                ``band_fill`` to ``final_score_q``             -10.2 ps
=========================  ============================================  =========

The ingest path formed the centre row and compared it with seven boundary
rows in one cycle, and the sorters and the merge read the live fill counts
of ingest across the die.

P2: front end, control and update
---------------------------------

Ingest now bins in two stages (row sum, then compares and a one-hot band),
and each band's fill counter increments itself. The sorters and the merge
latch the band counts at their start. The merge compares all 28 score pairs
at select time in place of a two-level tournament. Control keeps a copy of
the class thresholds per lane, and track update forms floor((3t + d) / 4)
with a prefix adder. The ingest, sorter and merge paths of P1 left the worst
list (ingest +29.9 ps, sorter +9.3 ps, control +35.0 ps). What remained was
the assignment (74 endpoints, worst the cost row into the tight-edge matrix
at -25.5 ps) and the lanes (a 12 x 6 partial product ending in a ripple
adder at -2.1 ps).

P3: lanes and assignment
------------------------

Each lane product is now a carry-save reduction registered as sum and carry,
with a prefix adder in the next stage. The tie pass tests a tight edge as
cost + difference = 0 without a carry chain, and decodes the survivor row
from the row register alone. The potential updates use prefix adders.

================================================  ========  ========
Path                                              P2 (ps)   P3 (ps)
================================================  ========  ========
cost row to tight-edge matrix (``u_assign``)      -25.5     above +25
``count`` to ``target_potential`` (``u_assign``)  -24.3     removed
``good`` to ``state`` (``u_assign``)              -16.2     removed
lane extent to partial product                    -2.1      removed
tie-pass walk, ``walk_level`` to ``carry_tight``  not seen  -7.7
divider stage to remainder (lane)                 not seen  +9.7
================================================  ========  ========

The one failing endpoint of P3 is the tie pass's walk loop (a level compare,
a lowest-one select and a 32-way select of a tight row). The divider stage
(design review DR6) is at +9.7 ps, and the register-file read into the lane
operand and the ranking (DR10) are not among the ten worst paths. The
six-cycle assignment step (DR7) has its worst path, the ``nv`` update, at
+9.3 ps. The cell count grew by 6,231 cells (7.2%), most of it the prefix
adders of the assignment.

What was not run here: timing after the clock tree and routing, and hold.
Those are in the flow runs of the runs table.
