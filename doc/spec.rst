Carpinus-NMS specification
==========================

Carpinus-NMS is the object non-maximum-suppression and track-merge engine of
an eight-camera ADAS vision SoC. It is one flat ASAP7 macro, ``carpinus_nms``,
clocked by ``core_clk`` at 1.375 GHz (727 ps), with about 85,000 standard
cells and 18 SRAMs. It takes scored boxes from the detector's decode heads on
the west edge, suppresses overlapping boxes of the same class, matches the
survivors to the camera's tracks, and sends the updated tracks and a status
word out on the east edge. The vision fabric's 544-bit feature bus passes
through the macro from north to south in two register stages.

What you see at the ports (word formats, commands, results, reset and
throughput) is defined in *Carpinus-NMS interface*. This document describes
how the engine produces it, and how the macro is clocked, tested and laid out.

Function
--------

The engine works on one frame at a time, in these phases:

1. Ingest decodes each word, bins each box by its centre row into one of eight
   bands, and writes it into the band's bank.
2. Each band is sorted by score, highest first, ties in arrival order.
3. An eight-way merge issues the frame's boxes as candidates in global score
   order, and the candidate loop compares each with the boxes kept so far in
   its own and the two neighbouring bands. A candidate is kept when no IoU
   exceeds its class threshold. The loop stops at 32 survivors.
4. Cost build computes a cost for every survivor against each of the camera's
   32 tracks.
5. Assignment finds the minimum-total matching of survivors to tracks.
6. Track update moves matched tracks toward their detections, starts new
   tracks, frees stale ones, and passes each changed track to egress.
7. Egress sends the object words and the status word.

A phase starts when the previous one has finished. ``box_in_ready`` stays low
from the frame end until the status word has been taken, so frames never
overlap in the engine.

Data flow
---------

Every unit is one module, in a file of its own name, under ``carpinus_nms``.

====================  =====  ===========================================================
Unit                  Count  Function
====================  =====  ===========================================================
``nms_ingest``        1      word decode, configuration registers, band binning, drop count
``nms_band_sort``     8      merge sort of one band between its two banks
``nms_merge8``        1      eight-way tournament over the band heads
``nms_control``       1      candidate loop: match vector, ranking, issue, keep
``nms_kept_rf``       1      32 kept boxes in flops, L + 1 read ports, 2 write ports
``nms_iou_lane``      L      IoU of two boxes, one pair a cycle
``nms_iou_divider``   L      radix-4 divider inside each lane
``nms_cost_build``    1      32 x 32 cost matrix into the cost SRAM
``nms_assign``        1      Hungarian search and tie pass
``nms_track_update``  1      track table, confidence and box update, new and freed tracks
``nms_egress``        1      object and status words, frame cycle counter
``nms_fbus_stage``    2      one 544-bit stage of the feature bus each
====================  =====  ===========================================================

SRAMs, clock gates and the reset synchronizer sit behind the wrappers
``nms_sram_256x64``, ``nms_sram_64x256``, ``nms_clock_gate`` and
``nms_reset_sync``. A wrapper's SRAM read data is registered at the macro's
pins, so data requested in cycle n is valid in cycle n + 2.

Ingest, band sort and merge
---------------------------

Ingest takes one word a cycle. A box goes to band b, as defined in
*Carpinus-NMS interface*, section Frames, and is written into the band's
set-A bank at the band's fill count. A box that finds its band holding 256
boxes is dropped and counted.

At the frame end all eight sorters start together. Each runs a bottom-up merge
sort in eight passes, with runs of 1, 2, 4 and so on up to 128 words. A pass
reads set A and writes set B, or the reverse, so the band finishes in set A.
One word is read and one written each cycle. A small prefetch queue per run
hides the two-cycle read latency. On equal scores the merge takes the word of
the earlier run, which keeps arrival order.

``nms_merge8`` then reads the eight sorted bands and issues candidates by a
tournament on score, ties to the lower band. It prefetches so that the next
candidate is waiting when the loop asks for it.

Candidate loop
--------------

``nms_control``, ``nms_kept_rf`` and the L lanes form the candidate loop. The
register file holds up to 32 kept boxes with their band and a valid bit.
``nms_control`` takes a candidate in cycle t - 1 and, with k issue groups
(k at most ceil(31 / L)), runs it as follows, where "issue" stands for the
cycle in which a group is issued:

======================  =======================================================
Cycle                   Work
======================  =======================================================
t                       match vector (valid, same class, band within one of
                        the candidate's) and the ranks within each byte
t + 1                   full ranks and the number of matching entries
t + 2 to t + 1 + k      issue: each read port's one-hot select for rank
                        gL + p (group g, port p) is formed and registered
issue + 1               read: the 32-to-1 AND-OR selection lands in the
                        lane's operand register
issue + 2 to issue + 9  lane stages 2 to 9
issue + 10              IoU compared with the class threshold, OR over the
                        lanes, keep decision registered
issue + 11              keep written into the register file, next candidate
                        taken
======================  =======================================================

The match vector and its ranking are the two ranking cycles, and groups take
ranks gL to gL + L - 1 in order of entry index. The write and the taking of
the next candidate share one edge, so the next candidate's match vector in
the following cycle already contains the keep, and a read of that entry
issued then returns the new box. Neither the one-cycle read nor this
write-to-read feedback can be pipelined, because each keep decision must
reach the following candidate.

From the last issue cycle to the keep write is 12 cycles, and a candidate
takes 2 + k + 11 cycles, at most 13 + ceil(31 / L). A candidate without a
matching entry is kept in 3 cycles. A group's result returns 10 cycles after
its issue, and the first suppression that returns ends the candidate, also
while later groups are still being issued (possible only when k exceeds 10).
Results still in flight for an ended candidate are discarded.

The register file has L + 1 read ports. Each registers a one-hot select,
decoded ahead of the register, rather than an entry index, so the read is a
single AND-OR level into the operand register. Ports 0 to L - 1 feed the
lanes. Port L reads survivors for cost build and track update, which share
it. Write port 0 writes a keep into the entry given by the survivor count.
Write port 1 clears every valid bit when the loop starts. Each entry has its
own clock gate, enabled by a keep into the entry, by the clear or by reset.

IoU lane and divider
--------------------

A lane computes IoU = min(255, floor(256 x I / U)), with I the intersection
area, U = A + B - I, and IoU 0 when U is 0. Its pipeline has these stages:

======  ===============================================================
Stage   Work
======  ===============================================================
1       operand register (the register file's read lands here)
2       widths, heights and overlaps on both axes, clamped at zero
3       three 12 x 12 multiplications (A, B and I)
4       union U, forced to 1 when both boxes are empty so that IoU is 0
5       3U formed once with a parallel-prefix adder
6 to 9  four radix-4 stages, two quotient bits each
======  ===============================================================

Each radix-4 stage shifts the remainder R left by two and forms 4R - U,
4R - 2U and 4R - 3U at once in three Brent-Kung adders. A 4:1 select keeps
the largest non-negative difference and gives the two quotient bits. Two
restoring steps in series do not fit 727 ps at SS, so one bit a stage would
need 8 stages and add 4 cycles to every candidate. I never exceeds U, so the
quotient reaches 256 only when I = U. Every stage then selects 4R - 3U and
the quotient comes out as 255, which is the saturated value without a
separate clamp.

Cost build
----------

For each survivor, cost build reads the survivor through read port L and the
camera's 32 tracks from the track table, streams the 32 pairs through lane 0
at one IoU a cycle, and writes the survivor's row of 32 eight-bit costs into
the cost matrix. The rows follow each other without a gap, so the matrix
takes 32 cycles a survivor plus the pipeline's fill. The cost is defined in
*Carpinus-NMS interface*, section Assignment. A free track or one of another
class is sent to the lane as a zero-area box, so its IoU is 0 and its cost
255 at every gate setting.

Lane 0 is shared. While cost build runs (``cost_select``), its first operand
enters read port 0's AND-OR selection as one more leg, and ``nms_control``
passes cost build's second operand and valid to the lane. The candidate loop
has finished by then, and its last results have left the lane.

Assignment
----------

The result is the minimum-total assignment that is lexicographically least in
the tracks of survivor 0, then survivor 1, and so on (*Carpinus-NMS
interface*, section Assignment). The hardware reaches it in two passes.

The Hungarian search adds one survivor row at a time and finds a shortest
augmenting path. A search step reads one 256-bit cost row, updates the 32
slacks in parallel and takes their minimum. The step is a loop through the
SRAM that pipelining cannot hide, so it takes six cycles, in this order:

1. the row read, two cycles (the read register sits at the macro's pins),
2. the slack update of the 32 free columns,
3. the minimum tree, lowest column on equal slack, as a 4:1 level, a second
   4:1 level and a 2:1 level in three cycles.

Row potentials and negated column potentials stay within 0 to 8,160, so they
take 13 bits, and slacks take 14 bits with the all-ones value as infinity.
The survivor in row i (from 0) needs at most i + 1 steps. With k steps its
search takes at most 2 + 7k cycles: six a step, one for each column on the
path back, and one each for the row start and the path end. Thirty-two
survivors need at most 528 steps and therefore take at most
64 + 7 x 528 = 3,760 cycles.

The tie pass first reads every cost row again to mark the tight edges
(reduced cost 0), in survivor count + 3 cycles. With fewer than 32 survivors
the tight edges alone do not keep the total least, because a track whose
column potential is below 0 must stay matched to a survivor. The pass
therefore works on a complete 32 by 32 problem: each column that no survivor
holds gets an idle row, which may sit only on a column of potential 0. It
then takes the survivors in order. For survivor s it grows, one round a cycle, the set of columns that
an alternating path of tight edges can hand to s without changing the total,
takes the lowest such column in its own tight row, and moves the owners
along the path one column a cycle. A column that a survivor has taken stays
fixed. Survivor s then needs at most 67 - 2s cycles, so 32 survivors take at
most 35 + 1,152 = 1,187 cycles.

Track update and egress
-----------------------

Track update first reads the live flags of the camera's 32 tracks. It then
walks the tracks in order, two cycles a track. A track matched by a survivor
takes the confidence and coordinate update of *Carpinus-NMS interface*,
section Update. A track that was free when the frame's assignment began goes
to the lowest unmatched survivor not yet given one, and a new track starts
with confidence floor(s / 2). A track freed in this frame is not started
again before the camera's next frame. A live unmatched track counts one more unmatched frame and is
freed when its count reaches 4. Each changed track is written back, and each
matched or started track is passed to egress as an object word. The walk
waits while egress holds a word that it cannot take.

Egress holds one word in its output register and takes the next only when the
register is empty, so it sends at most one word every two cycles, which is
the rate of the walk. After the last object word it sends the status word.
It counts the frame's cycles from the frame start.

A track word holds the box (bits 63:16), the confidence (15:8), the class
(7:4), the live flag (3) and the unmatched count (2:0). Its address is
camera x 32 + track. After reset the track table is cleared with 256 writes
before ``box_in_ready`` rises.

Memories
--------

Every SRAM is single-port.

========================================  ===============  =============  ====================================
Instance                                  Macro            Size (um)      Use
========================================  ===============  =============  ====================================
``g_band[b].u_sort.u_band_a.u_mem`` (x8)  fakeram_256x64   16.72 x 42.0   band bank, set A
``g_band[b].u_sort.u_band_b.u_mem`` (x8)  fakeram_256x64   16.72 x 42.0   band bank, set B
``u_track_update.u_tracks.u_mem``         fakeram_256x64   16.72 x 42.0   track table, camera x 32 + track
``u_assign.u_costs.u_mem``                fakeram7_64x256  33.25 x 46.8   cost matrix, one survivor row a word
========================================  ===============  =============  ====================================

The cost matrix uses 32 of its 64 rows, because it is the smallest macro in
the kit with a 256-bit word. The kit's Liberty models of both macros are
typical only, so every SRAM timing figure at SS or FF is an estimate. The
kit ships no simulation model of fakeram7_64x256, and the one for
fakeram_256x64 ORs a write into the old word, so simulation uses models of
its own for both.

Frame budget
------------

The budget is the worst case of the sustained workload (1,024 candidates,
32 survivors, 32 tracks) with the output always ready. The candidate loop,
the assignment and the tie pass are derived from the RTL as above. The other
phases are planned values.

=================================================  =======  =======  ========
Phase                                                L = 5    L = 2  Source
=================================================  =======  =======  ========
ingest, 1,024 boxes and commands                     1,030    1,030  planned
sort, 8 passes of up to 256 words                    2,120    2,120  planned
candidate loop, 1,024 x (13 + ceil(31 / L))         20,480   29,696  RTL
cost build, 32 x 32 IoUs                             1,060    1,060  planned
assignment, at most 528 steps                        3,760    3,760  RTL
tie pass                                             1,187    1,187  RTL
update and output                                      200      200  planned
total                                               29,837   39,053
bound                                               36,000   48,000
=================================================  =======  =======  ========

At five lanes a candidate takes at most 13 + 7 = 20 cycles, and at two lanes
13 + 16 = 29. The margin is 6,163 cycles (17%) at five lanes and 8,947
(19%) at two. The plan counted 2 + ceil(31 / L) + 12 cycles a candidate,
3,700 for the assignment and 1,100 for the tie pass, which gave 30,714 and
39,930.

The testbench's ``workload`` run prints ``FIGURE frame_cycles N``, where N is
the largest count over all frames from the cycle in which the frame start is
taken to the cycle in which the frame's status word is taken, and fails above
the bound. At six lanes the figure is 23,354 cycles (run C1 of the runs
table).

Clocking and reset
------------------

``core_clk`` is the only clock. Setup is timed at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV and an uncertainty of 25 ps for setup and 8 ps for
hold, in both modes, ``func`` (727 ps) and ``shift`` (scan shift, 5 ns). The
constraints are in ps and fF. The port budgets are given in *Carpinus-NMS
integration notes*, section Port budgets.

Clock gates are ICGx*_ASAP7_75t_L cells behind ``nms_clock_gate``, with the
test enable tied to ``scan_en``. The register file instantiates one gate per
entry. Elsewhere synthesis infers the gates from the registers' load enables.
A register with a reset has reset in its enable, so its gate is open while
reset is active. Registers that hold only data have no reset and keep their
own enable. Gating covers the register-file entries, each lane, each sorter,
the merge, the assignment, cost build, the SRAM read registers (enabled by
the read one cycle late), the configuration registers and the counters. The
target is 90% of the flops outside the bus stages, and the estimate is about
97%.

``core_rst_n`` enters ``nms_reset_sync``, two plain DFFHQNx1 flops in
series followed by an inverter, so the internal reset rises after the second
edge that samples ``core_rst_n`` low and falls after the second edge that
samples it high. The synchronizer has no asynchronous set or clear. An
asynchronous assertion would pull ``box_in_ready`` and ``obj_out_valid``
low in the middle of a cycle, inside the setup window of the neighbours'
flops, where timing analysis cannot see it. The internal reset forces both
outputs low, and every other register takes it synchronously and directly,
without a reset pipeline, because the kit's scan flops have no asynchronous
reset. The bus stages have no reset.

The minimum reset length is 4 rising edges of a running ``core_clk``
(*Carpinus-NMS interface*, section Reset). The engine then sees the internal
reset at 4 edges. The first of them opens the clock-gate latches, which are
enabled while reset is active, and resets every register behind them,
because the latches are transparent in the low phase that follows the
synchronizer's output. The other three edges are margin. The testbench
applies every reset at exactly 4 edges.

Scan
----

Every flop except the two synchronizer flops is replaced by an SDFH* scan flop
after the floorplan. The flops form 16 chains whose lengths differ by at most
5% of their mean, stitched by location after global placement. The two bus
stages (1,088 flops) are on the chains. In the functional mode ``scan_en`` is
held at 0 by case analysis. In shift mode it is left free with an input
delay, so its buffer tree is timed. The RTL has the scan ports but no chains,
so its ``scan_out`` is 0 and its ``scan_in`` is unused.

Floorplan
---------

Utilization is (standard-cell area + macro area) / core area, and the core is
a 3:2 rectangle with its long edges north and south, sized at 62%. The macro
area is:

=================  =====  ===============  =============
Macro              Count  Size (um)        Area (um2)
=================  =====  ===============  =============
fakeram_256x64     17     16.72 x 42.0     11,938
fakeram7_64x256    1      33.25 x 46.8     1,556
total                                      13,494
=================  =====  ===============  =============

With about 9,400 um2 of cells (planned, to be replaced by the first
synthesized netlist with scan flops), the core area is (9,400 + 13,494) / 0.62
= 36,926 um2. A 3:2 rectangle of that area is 235.3 x 156.9 um, so the core
is 235 x 157 um, at 62.1%.

The macros sit in two rows, with a centre band between them:

* Band units 0 to 3 stand along the north edge and 4 to 7 along the south
  edge, flush with the core edge. Each unit is the set-A bank (mirrored, pins
  east), a sorter channel of about 12 um, and the set-B bank (pins west),
  16.72 + 12 + 16.72 = 45.4 um wide and 42 um high. Four units take 182 um
  of each long edge.
* The track table stands at the east end of the south row, which then spans
  198 um.
* The centre band is 157 - 2 x 42 = 73 um high and runs west to east with the
  data: ingest and configuration at the west edge, then the merge and the
  candidate loop, then the register file with the lanes on both sides of it,
  then cost build and assignment, then the cost matrix (pins facing west,
  46.8 um high) with track update and egress at the east edge.
* The feature bus pins sit in one window of about 110 um in the middle of the
  north edge, with the south window exactly below it, which gives about
  0.2 um a pin for 544 pins. The first stage is placed just inside the north
  macro row and the second just inside the south row. The bus runs straight
  down on M7 over the register file and lanes, whose own wiring is kept on M2
  to M6 there. The macros block M1 to M4 only, so the bus can cross the macro
  rows above them.

Signal routing uses M2 to M7. The power grid has followpin rails on M1 and M2,
a sparse strap layer that reaches them and the macros' M4 supply pins, and a
mesh on M8 (horizontal) and M9 (vertical). The M9 straps are the block's
supply pins. Static IR drop is held to 3% on each rail, with the SRAMs at
2.0 mW (256x64) and 3.0 mW (64x256).

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 030c5c3, the last change to ``rtl/``. From then
on a change to the RTL needs a reason from a report, a review case or a
failing test. The frozen netlist (90,757 cells, 22,903 registers, six lanes)
has 16,351 um2 of standard cells with scan flops and 13,494 um2 of macros,
so a core of 62% utilization is (16,351 + 13,494) / 0.62 = 48,137 um2.
Rounded out to the row and track grid, the outline is fixed at these
figures:

=========  =====================  ============
Outline    Width x height (um)    Area (um2)
=========  =====================  ============
Core       268.92 x 179.28        48,212
Die        273.24 x 183.60        50,167
=========  =====================  ============

The core ratio is 1.500, its utilization at the start 61.9%, and the core
lies 2.16 um inside the die on every side. The estimate above was smaller,
because the plan's 9,400 um2 of cells came out at 16,351 um2.

Vt plan
-------

LVT is the main flavour, for flops and clock buffers. SLVT is used on critical
paths up to 25% of cells, and RVT where slack allows. A project script
measures the SLVT share on the final netlist.

Lane count
----------

The lane count L is the parameter ``LANES`` of ``carpinus_nms``, from 2 to 7.
It was set once, after the first full synthesis, to the value whose cell
count came nearest 85,000. That synthesis (run S1 of the runs table) gave
79,627 cells at five lanes, 86,471 at six and 91,863 at seven, so ``LANES``
is 6. A lane with its divider and read port came to about 5,300 cells, not
the 9,000 planned, and the assignment and the band sorters came out larger
than planned. The per-unit counts for every L are in runs/.
