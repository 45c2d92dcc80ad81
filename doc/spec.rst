Carpinus-NMS specification
==========================

Carpinus-NMS is the object non-maximum-suppression and track-merge engine of
an eight-camera ADAS vision SoC. It is one flat ASAP7 macro, ``carpinus_nms``,
clocked by ``core_clk`` at 1.375 GHz (727 ps) or, in its 1.6 GHz grade, at
625 ps, with about 85,000 standard cells and 18 SRAMs. It takes scored boxes from the detector's decode heads on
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

Ingest takes one box word a cycle, and no word in the cycle after a
command word. A box goes to band b, as defined in
*Carpinus-NMS interface*, section Frames, and is written into the band's
set-A bank at the band's fill count. A box that finds its band holding 256
boxes is dropped and counted.

Ingest also holds the configuration registers. Each is loaded by its
command when the command is taken between frames (*Carpinus-NMS interface*,
section Command word), and set to its reset value by reset.

==================  =======  ===========  ===============  ======================
Register            Bits     Reset value  Loaded by        Read by
==================  =======  ===========  ===============  ======================
``threshold``       16 x 8   128          class threshold  ``nms_control``
``band_row``        7 x 12   135 x k      band row         ingest's band binning
``assign_gate``     8        64           assignment gate  ``nms_cost_build``
``expiry_limit``    2        3            track expiry     ``nms_track_update``
==================  =======  ===========  ===============  ======================

No register changes inside a frame, because its command is rejected there.

At the frame end all eight sorters start together. Each runs a bottom-up merge
sort in eight passes, with runs of 1, 2, 4 and so on up to 128 words. A pass
reads set A and writes set B, or the reverse, so the band finishes in set A.
One word is read and one written each cycle. A small prefetch queue per run
hides the two-cycle read latency. On equal scores the merge takes the word of
the earlier run, which keeps arrival order.

``nms_merge8`` then reads the eight sorted bands and issues candidates by a
tournament on score, ties to the lower band. It prefetches so that the next
candidate is waiting when the loop asks for it.

Sort timing
~~~~~~~~~~~

The sort starts 4 cycles after the frame end is taken: the edge that takes
the frame end is followed by the decode, the band's last write and the
start pulse. Count the sort's cycles from that pulse, cycle 0. A band without
boxes is done in cycle 2. A band of n boxes runs as follows, and its sort
time is the cycle in which it is done.

* The first pass begins in cycle 1, and each later pass in the cycle that
  takes the previous pass's last word. Pass p (0 to 7) merges
  the runs of width w = 2^p in pairs from the start of the band, left run
  [2jw, 2jw + w) and right run [2jw + w, 2jw + 2w), both cut at n. A left run
  at the end of the band may have no right run.
* The reader loads the first pair in the cycle after the pass begins and
  reads from the cycle after that, one word a cycle, each run in order. A
  run can be read while it has words left and its queue holds fewer than
  four words, counting reads in flight. When both runs can be read, the one
  whose queue holds fewer words is read, the left one on equal counts. The
  cycle of a pair's last read also loads the next pair, so the reads go on
  without a gap to the end of the pass.
* A word read in cycle c can be taken from its queue from cycle c + 3.
* The merger takes at most one word a cycle. It takes the left head when
  that head is in its queue and the pair's right run is all taken or absent,
  or the right head is in its queue with a score not above the left head's.
  It takes the right head when that head is in its queue and the left run is
  all taken, or the left head is in its queue with a lower score. A taken
  word leaves its queue at the end of the cycle.
* The band is done two cycles after the cycle that takes the last word of
  pass 7.

The merge and the candidate loop start together, one cycle after the
first cycle in which every band is done. The sort phase therefore takes one
cycle more than the largest sort time of the eight bands.

Merge timing
~~~~~~~~~~~~

Count the cycles of the merge and the loop from their common start, cycle
0. From cycle 1 each band reads its sorted words in order, one a cycle,
while its queue holds fewer than two words, counting reads in flight. A
word read in cycle c shows as the band's head from cycle c + 4.

A selection starts in a cycle in which no selection is in its second cycle,
every band that still has words not selected shows its head, and the
candidate queue holds fewer than two candidates or the loop takes one in the
same cycle. In its second cycle the selection moves the highest head, of the
lowest band on equal scores, into the candidate queue, and the head leaves
its band's queue at the end of that cycle. The loop can take the candidate
from the next cycle. The merge is exhausted from the cycle after one in
which every band has all its words selected, the candidate queue is empty
and no selection is in its second cycle.

Candidate loop
--------------

``nms_control``, ``nms_kept_rf`` and the L lanes form the candidate loop. The
register file holds up to 32 kept boxes with their band and a valid bit.
``nms_control`` takes a candidate in cycle t - 1 and, with k issue groups
(k at most ceil(31 / L)), runs it as follows, where "issue" stands for the
cycle in which a group is issued:

========================  =====================================================
Cycle                     Work
========================  =====================================================
t                         match vector (valid, same class, band within one of
                          the candidate's) and the ranks within each byte
t + 1                     full ranks and the number of matching entries
t + 2 to t + 1 + k        issue: each read port's one-hot select for rank
                          gL + p (group g, port p) is formed and registered
issue + 1                 read: the 32-to-1 AND-OR selection lands in the
                          lane's operand register
issue + 2 to issue + 10   lane stages 2 to 10
issue + 11                IoU compared with the class threshold, OR over the
                          lanes, keep decision registered
issue + 12                keep written into the register file, next candidate
                          taken
========================  =====================================================

The match vector and its ranking are the two ranking cycles, and groups take
ranks gL to gL + L - 1 in order of entry index. The write and the taking of
the next candidate share one edge, so the next candidate's match vector in
the following cycle already contains the keep, and a read of that entry
issued then returns the new box. Neither the one-cycle read nor this
write-to-read feedback can be pipelined, because each keep decision must
reach the following candidate.

From the last issue cycle to the keep write is 12 cycles, and a kept
candidate takes 2 + k + 12 = 14 + k cycles, at most 14 + ceil(31 / L). A
candidate without a matching entry is kept in 3 cycles. A group's result is
compared 11 cycles after its issue, and the first suppression ends the
candidate in the next cycle, also while later groups are still being issued
(possible only when k exceeds 11). A candidate suppressed by group g (from
0) therefore takes 14 + (g + 1) cycles, as if it had g + 1 groups. No
group is issued in a candidate's last cycle. Results still in flight for an
ended candidate are discarded.

The loop clears the register file in cycle 1 of the loop (counted as in
section Merge timing) and waits for a candidate from cycle 2. It takes one
in a waiting cycle, or in the last cycle of the previous candidate, when the
candidate queue holds one. Otherwise it waits, one cycle at a time. The loop
ends in the cycle after the last cycle of the 32nd kept candidate, but not
before issue + 11 of the last issue cycle, or in the cycle after a waiting
cycle in which the merge is exhausted and at least 12 cycles have passed
since the last issue cycle (a loop that has issued no group meets this at
once). A loop that ends in cycle X takes X cycles.

The bound on the 32nd keep holds the loop's end until the result of the
last issued group has left lane 0, because cost build takes every lane 0
result from the cycle after the loop's end. It matters only with fewer than
six lanes, where a candidate suppressed by group g can still have results in
flight when the next candidate is kept at once as the 32nd. The end then
comes up to min(k - 6 - g, 6) cycles later, k being the suppressed
candidate's issue groups: at most 1 cycle at five lanes, 2 at four, 5 at
three and 6 at two.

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

=======  ===============================================================
Stage    Work
=======  ===============================================================
1        operand register (the register file's read lands here)
2        widths, heights and overlaps on both axes, clamped at zero
3        three 12 x 12 multiplications (A, B and I) to carry-save rows
4        the three areas added out
5        union U, forced to 1 when both boxes are empty so that IoU is 0
6        3U formed once with a parallel-prefix adder
7 to 10  four radix-4 stages, two quotient bits each
=======  ===============================================================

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
takes 32 cycles a survivor plus the pipeline's fill. From the loop's end to
the start of the assignment, cost build takes 32n + 15 cycles for n
survivors, and 1 cycle without survivors. The cost is defined in
*Carpinus-NMS interface*, section Assignment. A free track or one of another
class is sent to the lane as a zero-area box, so its IoU is 0 and its cost
255 at every gate setting.

Lane 0 is shared. While cost build runs (``cost_select``), its first operand
enters read port 0's AND-OR selection as one more leg, and ``nms_control``
passes cost build's second operand and valid to the lane. The candidate loop
has finished by then, and its last results have left the lane (section
Candidate loop).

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

Every row potential u and negated column potential nv is 0 when the
assignment starts, and the search takes the rows in survivor order. The
search of row i starts with every slack infinite and with row i alone in
its tree. Each step works as follows.

1. It reads the row that last joined the tree (row i in the first step).
   For every column outside the tree whose reduced cost c - u + nv from
   that row is below its slack, the slack takes that value and the column
   remembers the column through which the row joined (none for row i).
2. It takes the least slack d over all columns, the lowest column on equal
   slack. Columns in the tree hold an infinite slack.
3. It adds d to u of every row and to nv of every column in the tree, and
   subtracts d from the slack of every column outside it.
4. If the column is free, the path ends. Otherwise the column joins the tree
   with an infinite slack, and its owner row joins and is read by the next
   step.

At the path end the owners move back along the remembered columns, one
column a cycle, so that row i holds the first column of the path. The column
that each owner comes from is read one cycle ahead. With k_i
steps and p_i columns on the path (the free column back to the one reached
from row i), row i takes 2 + 6 k_i + p_i cycles: the row start, six cycles a
step, the path end and one cycle a column of the path. The row in position i
(from 0) needs at most i + 1 steps and has at most k_i columns on its path,
so it takes at most 2 + 7 k_i cycles. Thirty-two survivors need at most 528
steps and therefore take at most 64 + 7 x 528 = 3,760 cycles.

The tie pass first reads every cost row again to mark the tight edges
(reduced cost 0), in survivor count + 3 cycles. Each row's zero test is
registered in the cycle after its read data arrives and written into the
tight row of the column that its survivor holds in the next cycle, so the
last row is written in the build's final cycle. With fewer than 32 survivors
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

In detail, each column carries a tight row: its owner's tight edges, or for
a column that no survivor holds, the idle row (the columns with nv = 0).
Survivor s takes 4 + g_s + m_s cycles: a start, g_s growth rounds, a
selection, a first move, m_s further moves and the result. The column that
s holds is found in the cycle before its start, the build's last cycle for
survivor 0 and the result cycle of survivor s - 1 otherwise, in both of
which no owner changes.

* Growth starts from the column that s holds, at level 0. In each round,
  every column that is not fixed, not yet reached and whose tight row has a
  column already reached is reached, with the round's number (from 1) as
  its level. The last round is the first that begins with the lowest column
  of the tight row of s (fixed or not) already reached, or in which no
  column is newly reached, and the columns of that round are still reached.
* s takes the target, the lowest reached column of its own tight row. The
  target is fixed and takes the tight row of s.
* Unless the target is the column that s held, its former owner moves with
  its tight row to the lowest reached column of that row whose level is
  below the target's. The owner that this move displaces moves in the same
  way, with the level of the column just taken as the limit, and so on until
  a move takes the column that s held. m_s counts these moves.

The assignment phase, from the start of the assignment to its result, takes
1 + the sum over the rows of (2 + 6 k_i + p_i) + (n + 3) + the sum over the
survivors of (4 + g_s + m_s) cycles for n survivors, and 1 cycle without
survivors. The model counts the steps and moves by this description,
separately from the result, which it takes from the definition.

Track update and egress
-----------------------

Track update first reads the live flags of the camera's 32 tracks. It then
walks the tracks in order, two cycles a track. A track matched by a survivor
takes the confidence and coordinate update of *Carpinus-NMS interface*,
section Update. A track that was free when the frame's assignment began goes
to the lowest unmatched survivor not yet given one, and a new track starts
with confidence floor(s / 2). A track freed in this frame is not started
again before the camera's next frame. A live unmatched track adds one to its
stored count, and is freed when the sum exceeds the limit
(``age_count > {1'b0, expiry_limit}``, with ``age_count`` the three-bit
sum). Otherwise the sum is written back, so a stored count never exceeds 3.
Each changed track is written back, and each matched or started track is
passed to egress as an object word. The walk waits while egress holds a
word that it cannot take.

Egress holds one word in its output register and takes the next only when the
register is empty, so it sends at most one word every two cycles, which is
the rate of the walk. After the last object word it sends the status word.
It counts the frame's cycles from the frame start.

With the east port taking every word at once, the status word is presented
104 cycles after the assignment's result. They hold the read of the 32
live flags, the walk of 34 two-cycle steps and the handover to egress.

A word that waits for ``obj_out_ready`` holds up the walk only when the
walk has the next word ready, because egress holds a single word. The walk
needs two cycles a track, so when the object word of track t waits w edges
and the next object word is for track t', the walk loses
max(0, w - 2(t' - t - 1)) cycles. When the last object word, of track t,
waits w edges, the status word comes max(0, w - 1 - 2(31 - t)) cycles
later.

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

Each wrapper clocks its macro through a clock gate of its own (an ICG behind
``nms_clock_gate``) that the chip enable opens, so a macro sees a clock edge
only in the cycles that access it, and its read data holds otherwise. The
read data is still registered by the wrapper one cycle after the read, as
before. The kit's SRAM models charge their clock pin's energy at every edge
whether or not the macro is enabled, and the gate removes that charge in
the idle cycles (section 1.6 GHz grade). In scan shift the gate's test pin,
tied to ``scan_en``, keeps every SRAM clocked. The clock tree places each
gate beside its macro's clock pin and hangs it on the register tree at the
mean arrival of the registers that feed the macro, less 35 ps.

Frame cycles
------------

The status word's cycle field counts the edges from the one that takes the
frame start to the one that first presents the status word
(*Carpinus-NMS interface*, section Object output). A cycle here ends at an
edge, and each phase starts in the cycle after the previous one ends. With
the frame start taken at edge S, the frame end at edge E and the east port
taking every word at once, the status word is presented at edge E + F, where
F is the sum of these phases:

=============================  =====================================================
Phase                          Cycles
=============================  =====================================================
frame end to sort start        4
sort                           1 + the largest sort time of the eight bands
                               (section Sort timing)
candidate loop                 from the loop start to its end, with the merge
                               (sections Merge timing and Candidate loop)
cost build                     32n + 15 for n survivors, 1 without survivors
assignment                     search and tie pass (section Assignment)
update and output              104
=============================  =====================================================

F depends only on the frame's words and the state of the camera's tracks,
and the model computes it. The ingest, E - S, depends on the gaps between
the words on the box input. The waits of object words for
``obj_out_ready`` add the cycles that section Track update and egress gives.
Nothing else on the ports changes the count.

Frame budget
------------

The budget is the worst case of the sustained workload (1,024 candidates,
32 survivors, 32 tracks) with the output always ready. The ingest is a
planned value. The sort is the slowest order of 256 scores in one band
that the model found (ascending scores). The other phases are derived from
the RTL as above.

=================================================  =======  =======  ========
Phase                                                L = 5    L = 2  Source
=================================================  =======  =======  ========
ingest, 1,024 boxes and commands                     1,030    1,030  planned
frame end to sort start                                  4        4  RTL
sort, 8 passes of up to 256 words                    2,215    2,215  model
candidate loop, 1,024 x (14 + ceil(31 / L))         21,504   30,720  RTL
loop end after the 32nd keep                             1        6  RTL
cost build, 32 x 32 IoUs                             1,039    1,039  RTL
assignment, at most 528 steps                        3,761    3,761  RTL
tie pass                                             1,187    1,187  RTL
update and output                                      104      104  RTL
total                                               30,845   40,066
bound                                               36,000   48,000
=================================================  =======  =======  ========

At five lanes a candidate takes at most 14 + 7 = 21 cycles, and at two lanes
14 + 16 = 30. The margin is 5,155 cycles (14%) at five lanes and 7,934
(17%) at two. An earlier version of this budget counted 13 + ceil(31 / L)
cycles a candidate, one fewer than the RTL takes, and planned values for
the sort, cost build and output.

The testbench's ``workload`` run prints ``FIGURE frame_cycles N``, where N is
the largest count over all frames from the cycle in which the frame start is
taken to the cycle in which the frame's status word is taken, and fails above
the bound. At six lanes the figure is 23,354 cycles (run C1 of the runs
table).

Clocking and reset
------------------

``core_clk`` is the only clock. Setup is timed at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV and an uncertainty of 25 ps for setup and 8 ps for
hold, in both modes, ``func`` (727 ps, or 625 ps in the 1.6 GHz grade) and
``shift`` (scan shift, 5 ns). The
constraints are in ps and fF. The port budgets are given in *Carpinus-NMS
integration notes*, section Port budgets.

Clock gates are ICGx*_ASAP7_75t_L cells behind ``nms_clock_gate``, with the
test enable tied to ``scan_en``. The register file instantiates one gate per
entry. Elsewhere synthesis infers the gates from the registers' load enables.
A register with a reset has reset in its enable, so its gate is open while
reset is active. Registers that hold only data have no reset and keep their
own enable. Gating covers the register-file entries, each lane, each sorter,
the merge, the assignment, cost build, the SRAM read registers (enabled by
the read one cycle late), the configuration registers and the counters.
Each SRAM's clock is gated by its chip enable (section Memories). These gates
have no reset term: the macros hold nothing that the reset clears, and the
track table is cleared after reset by writes, which open its gate. The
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
a 3:2 rectangle with its long edges north and south. The requirements start
the outline at 62%, which set the outline of releases 1.0 and 1.1 (see RTL
freeze and outline below). Release 2.0 is an area recovery from that
signed-off layout: the same netlist in a die of at most 45,150 um2, 10% less
than 1.x. It starts at 70%, because the outline is now set by the die goal
and no longer by a starting utilization. The macro area is:

=================  =====  ===============  =============
Macro              Count  Size (um)        Area (um2)
=================  =====  ===============  =============
fakeram_256x64     17     16.72 x 42.0     11,938
fakeram7_64x256    1      33.25 x 46.8     1,556
total                                      13,494
=================  =====  ===============  =============

The macros sit in two rows, with a centre band between them:

* Band units 0 to 3 stand along the north edge and 4 to 7 along the south
  edge, flush with the core edge. Each unit is the set-A bank (mirrored, pins
  east), a sorter channel of 12 um, and the set-B bank (pins west),
  16.72 + 12 + 16.72 = 45.44 um wide and 42 um high.
* The track table stands at the east end of the south row.
* The centre band runs west to east with the data: ingest and configuration
  at the west edge, then the merge and the candidate loop, then the register
  file with the lanes on both sides of it, then cost build and assignment,
  then the cost matrix (pins facing west, 46.8 um high) with track update and
  egress at the east edge.
* The feature bus pins sit in one window in the middle of the north edge,
  with the south window exactly below it. The macros block M1 to M4 only, so
  the bus can cross the macro rows above them. Where its two stages sit is
  given under Feature bus stages below.

The power grid has followpin rails on M1 and M2, pairs of M5 straps that
reach them and the macros' M4 supply pins, and a mesh on M8 (horizontal) and
M9 (vertical). The M9 straps are the block's supply pins. Signal routing
uses M2 to M7, within the specification's limit of M1 to M7, and M8 and M9
carry only supply. Static IR drop is held to 3% on each rail, with the SRAMs
at 2.0 mW (256x64) and 3.0 mW (64x256).

Release 2.0 outline
~~~~~~~~~~~~~~~~~~~

The 2.0 floorplan keeps the macro rows, the data flow and the pin sides of
1.x, and was sized again from three records of the 1.1 layout: its
congestion (run G1 in ``runs/route_overflow.rst``, tightest global-route
cells of 105% to 109% over the register file, where its read fan-out runs
east to west across the M5 supply columns), its placement picture
(``runs/placement_eco1.png``, register file in a 98 x 61 um box with most of
the lanes' cells west of it) and its worst paths (``runs/triage_eco1.rst``, the
lanes and dividers at +13.3 ps and the register file's read at +67.0 ps of
setup slack). The trials that fixed the outline are recorded in
``runs/outline_2.0.rst``.

The core must stay exactly 3:2 and a whole number of 2.16 um steps high,
since eight rows are also 45 M4 tracks and a macro flush with the north edge
then keeps its pins on M4 tracks. With the 1.x die margin of 2.16 um, the
largest such core under the goal is 78 steps high:

=========  =====================  ============  =====================  ============
Outline    2.0 (um)               Area (um2)    1.x (um)               Area (um2)
=========  =====================  ============  =====================  ============
Core       252.72 x 168.48        42,578        268.92 x 179.28        48,212
Die        257.04 x 172.80        44,417        273.24 x 183.60        50,167
=========  =====================  ============  =====================  ============

The folded netlist of 2.0 has 16,368 um2 of standard cells with scan flops,
so the utilization at the start is (16,368 + 13,494) / 42,578 = 70.1%,
against 61.9% in 1.x. The floorplan check holds the placed layout to 67% to
76%. A 79-step core (255.96 x 170.64 um) fits the goal only with a 1.62 um
margin (45,070 um2), which puts the north-row pins 0.036 um off the M4
tracks. Its trial (T3) routed globally with room to spare, but the 78-step
core met the same conditions once the grid and placement below were set.

Density. The SRAMs and their 2 um halos take 17,201 um2 of the core, which
leaves 25,377 um2 of rows. The synthesized cells fill 64.5% of them and the
placed cells, after repair, about 66% (69.8% once routed), against 57% in
1.x. Global placement therefore aims at a density of 0.70 (0.60 in 1.x), and
swells cells wherever global routing asks for more than 90% of a gcell's
capacity (``-routability_target_rc_metric 0.9``). That limit is local: it
spreads the register file's read wiring, the hot spot of 1.x, and leaves the
rest of the band at the target.

Macro rows and channels. The edges keep room for the 16 banks and the track
table (150.5 um of macro width in the south row), so the sorter channels keep
their 12 um (8 um of rows between the halos). The units are centred on
eighths of their row:

=====================================  ============  ============
Gap                                    2.0 (um)      1.x (um)
=====================================  ============  ============
north row, between units               17.74         21.78
north row, at the west and east ends   8.87          10.89
south row, between units               11.06         15.11
south row, at the west end             5.53          7.56
south row, band 7 to the track table   15.53         17.56
centre band, between the macro rows    84.48         95.28
centre band, between the halos         80.48         91.28
=====================================  ============  ============

The centre band loses 10.8 um of height. The cost matrix stays flush with the
east edge, centred on the band (63.0 to 109.8 um), and the pocket between it
and band 3's B bank stays closed to cells.

Register file. It stays where the lanes converge, in the middle of the band,
and the placer gives it its box. In the 2.0 layout (run N2) its 4,203 cells
lie within 83.1 x 62.1 um, against 91.8 x 61.6 um in the folded 1.x layout
(run N0), and its worst read has +39.3 ps of setup slack at SS with OCV, on
the flow's own report (``make rf-report``).

Bus window. The 544 bus pins are on every third M7 track (0.192 um), a
window of 104.4 um from x = 76.30 um, in the middle of the north edge, and
the south window lies exactly below it. The bus crosses the centre band,
now 80 um between the halos, on M5 to M7.

Pins. The west edge carries 86 pins and the east edge 83, on M4 at a pitch of
0.576 um (every twelfth track), in windows of 49.0 and 47.2 um centred on
the core's middle row. The north and south edges carry the bus alone.

Power grid and IR drop. The grid keeps the 1.x layers and straps, with one
change: the core's M5 pairs stand every 7.41 um (13 global-route gcells of
0.57 um) in place of 7.2 um, with an offset that puts each pair 0.13 um
into its gcell. A pair across a gcell edge takes M4 and M6 capacity from
both gcells, and every overflowing edge of the first 2.0 trials lay on such
a pair over the register file. Of the offsets that keep the pairs inside
their gcells, 1.96 um leaves two pairs clear of the halos in every gap of
the north macro row. The gap between bands 1 and 2 lies under the bus window
and holds both bus stages, their port buffers and their hold buffers, about
1.9 mW in 20 x 40 um. With one pair there (offset 0.25 um, run W5) the
static drop reached 3.52% on VDD and 3.65% on VSS, and with two (trial T8)
1.98% and 2.10%. The same power (131.4 mW at TT in 1.1) in a core 13%
smaller, and M5 pairs 3% further apart, raise the estimate of 1.1's drop
(1.75% on VDD, 1.79% on VSS) to about 2.1%, within the 3% limit.

Routing reserve. Global routing keeps the per-layer reserve of 1.x, taken
from the capacity on top of the supply grid's own blockages:

=========  ========  =====================================================
Layers     Reserve   Reason
=========  ========  =====================================================
M2, M3     25%       cell pin access and the M2 supply rails
M4, M5     20%       the stacked vias of the M5 pairs take part of M4
M6, M7     15%       no pins; detailed routing had room at 1.x's hot spot
=========  ========  =====================================================

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 030c5c3, the last change to ``rtl/`` before
release 1.0. From then on a change to the RTL needs a reason from a report,
a review case or a failing test. Release 1.1 added the expiry limit in
``nms_ingest`` and ``nms_track_update`` as a patch placed and routed as an
ECO on the 1.0 layout. Release 2.0 folds that patch into ``rtl/``, so the
sources are those of 1.1, and builds a new layout from them.

The 1.x outline was set from the frozen netlist (90,757 cells, 22,903
registers, six lanes), which had 16,351 um2 of standard cells with scan flops
and 13,494 um2 of macros, so a core of 62% utilization was
(16,351 + 13,494) / 0.62 = 48,137 um2, rounded out to the row and track grid
as 268.92 x 179.28 um (61.9%) in a 273.24 x 183.60 um die.

Feature bus stages
~~~~~~~~~~~~~~~~~~

The two stages of the feature bus are left to the placer, which puts them
where their wires are shortest, near the north pins and across the bus
window. In the 1.0 layout (run W2) the first stage lay between y = 118 and
181 um and the second between y = 106 and 169 um. The nets from the second
stage to the south pins then run down across the register file, and of the
bus's 106 mm of wire 55% is on M7, 30% on M5 and 11% on M3. The plan placed
the first stage just inside the north macro row and the second just inside
the south row, with the bus straight down on M7. Fencing each stage into a
strip of 15 rows along its macro row, with the bus held to M6 and M7, put 99%
of the bus on those layers and removed a fifth to a third of its hold
buffers. In each of three placements, though, it lengthened the total wire
by 0.5 to 2.8% and cut the register file's worst read slack by 3 to 15 ps.
The two strips would take 8 um of a centre band that 2.0 makes 10.8 um
shorter. The stages are therefore not fenced, and run L1 of the runs table
gives the figures.

1.6 GHz grade
-------------

Release 3.0 adds a grade for SoCs whose vision fabric runs at 6,400 MT/s,
with ``core_clk`` at 1.6 GHz (625 ps), a quarter of that rate. The same
macro must still serve SoCs that keep the 5,500 MT/s fabric, so one layout
is signed off twice, at 625 ps (sign-off level ``carpinus_nms_1600``) and at
727 ps (``carpinus_nms``). The layout is built and closed with the 625 ps
constraints. The ports, the function, the modes, the uncertainty, the OCV,
the scan chains, the layers, the IR-drop limit and the frame bound are those
of 1.375 GHz. The port budgets stay in ps (box input 290, object output 365,
bus 330 each way), because they are the neighbours' circuits and wires,
which do not speed up with the clock.

Timing budget
~~~~~~~~~~~~~

In the 2.0 layout at 727 ps (run N2, ``runs/triage.rst``) the worst path of
each unit carries 630 to 673 ps of cell delay, wire and slack, the rest of
the period going to the uncertainty, the endpoint's setup time and the
clock. At 625 ps the same overhead leaves 102 ps less:

=================================  =============  ===============================
Paths                              Target (ps)    2.0 at 727 ps (cell, wire, slack)
=================================  =============  ===============================
within a unit                      550            630 to 661 (sorter, ingest,
                                                  control, lanes, assignment)
between units                      530            651 to 673 (register file to
                                                  cost build and track update)
=================================  =============  ===============================

A path between units carries 25 to 55 ps of wire where a unit's own paths
carry under 10, hence the lower target. The targets hold at placement, with
an ideal clock and wires estimated from the placement, where the tree's
skew and its derate are still missing. The RTL is changed where a placed
625 ps report shows a path more than 5% of the period (31 ps) past them.

Frame cycles
~~~~~~~~~~~~

The grade adds no cycle. The status word's cycle field is part of the
function (*Carpinus-NMS interface*, section Object output), and the
testbench's cases hold the model's count of every frame, so a cycle added
anywhere between the frame start and the status word would change the
function that release 2.0 delivers. Every re-timed path is therefore closed
inside its stage, by faster logic, by moving logic between the stages of one
unit where the cycle counts stay as they are, or by placement and sizing.
The worst case of section Frame budget stands: 29,820 cycles at six lanes
and 30,845 at five, against 36,000. Each cycle between a candidate's issue
and its keep would cost 1,024 cycles a frame, and the margin would allow at
most five of them at five lanes and six at six.

At 625 ps the worst case of 29,820 cycles takes 18.6 us and the bound of
36,000 cycles 22.5 us, against 21.7 us and 26.2 us at 727 ps, within the
75 us of the perception budget in either grade.

Register file
~~~~~~~~~~~~~

Both paths of requirement 6 stay one cycle long at 625 ps. The read runs
from the registered one-hot select of a read port (``lane_select_q``)
through the 32-to-1 AND-OR selection into the lane's operand register, and
the next-cycle visibility from an entry written at one edge (its band and
class) through the next candidate's match vector into the ranking register
(``byte_total_q`` of ``nms_control``). The select is already decoded, so
neither has logic to remove. Both close by placement, sizing and Vt: the
placer keeps the file's cells where the lanes converge, the match-vector
logic lands beside the entries, and repair takes SLVT cells on these paths
within the 25% limit. Moving the operand registers to the file's edge would
move the wire into the lanes' second stage, and splitting the ranking would
cost 1,024 cycles a frame, so neither is done.

Ports
~~~~~

Every output is driven by a register with no gate before the pin, except
the two handshake outputs that the reset closes. ``box_in_ready`` is
``ready_q & ~reset`` and ``obj_out_valid`` is ``word_valid & ~reset``, one
gate after two registers, as in 2.0. A register of their own would have to
take the reset one edge early, from the synchronizer's first stage, and
that stage must feed the second stage alone: a second flop sampling it can
resolve a change of ``core_rst_n`` in its setup window differently from the
second stage, and leave a port open for an edge after the engine has
entered reset (run H1 in ``runs/grade_1600.rst``, where the sign-off's
crossing check failed it). A third synchronizer stage would close the ports
one edge late, against the interface's reset rule. The gate costs these two
paths their slack at 625 ps in run H0 (+22.8 ps for ``obj_out_valid``), and
they close with placement and sizing.

Inputs meet little logic before their first register: the data bits go
straight to the word registers, and ``box_in_valid`` reaches the ready
register and the word-valid register through the few gates of the
handshake. A skid buffer, with ready taken from its occupancy, is not used:
it would take a word in the cycle after a frame end, where the interface
holds ``box_in_ready`` low, and the frame's cycles counted at the port
would change. The port registers' clock pins are held within the
port-register skew limit, 5% of the period (31.25 ps at 625 ps).

Feature bus stages
~~~~~~~~~~~~~~~~~~

The stages stay where the placer puts them, as in 2.0 (section Feature bus
stages above), and the bus outputs close with buffering. The first stage's
clock is planned. Its flops sample inputs whose budget counts from the mean
clock arrival, with a minimum input delay of 0, so a first stage clocked
later than the mean needs hold buffers on every bus input (1,193 of them in
the 2.0 layout, besides the 544 port buffers, by ``scripts/bus_hold_buffers.py``
on run N2). The first stage is therefore clocked 20 ps before the mean
register arrival at SS: after the tree is built, each leaf's group of
first-stage flops moves to a clock buffer of its own, tapped on the tree net
whose arrival meets that aim. The lead cannot be larger, because the
first-stage flops are port registers and must stay within the port-register
skew limit of the mean (31.25 ps at 625 ps), so it removes only part of the
hold buffers (run H8 in ``runs/grade_1600.rst``). The bus inputs' setup slack
(+93 ps at placement in run H0) pays for it. Release 3.1 clocks the first
stage 16 ps early (section First bus stage).

Clock tree
~~~~~~~~~~

The tree of 2.0 has an insertion delay of 281 to 306 ps at SS in run H0, and
its skew is bounded at 30 ps. The 5% derate acts on the part of the tree
that launch and capture do not share, so a shorter tree gives back a few ps
on every path. The tree keeps its root at the clock pin on the west edge,
LVT buffers of x4 to x16, and one gate level (the ICGs of the register file,
the units and the SRAM read registers).

Power
~~~~~

The power goals are 152.9 mW at 1.6 GHz and 131.4 mW at 1.375 GHz, both on
the sustained workload at TT: 2.0's bound and the same energy a cycle. Of
2.0's 131.3 mW, 106 mW were the SRAMs, because the kit's SRAM models charge
their clock pin's energy (1.345 pJ at each edge of the 256 x 64 macro)
whether or not the macro is enabled. Each macro's clock is therefore gated
by its own ICG in the cycles in which it is not accessed. The saving rests
on that behaviour of the models, and a real macro's idle clock costs less
than the model says, so on silicon the saving is smaller. Every figure of
power is an estimate on typical-only SRAM views.

Outline
~~~~~~~

The grade keeps the 2.0 outline and pins (257.04 x 172.80 um die, 252.72 x
168.48 um core), so both grades share one footprint. The 625 ps netlist is
larger than 2.0's, and the placed layout is trial-routed before the outline
is kept: global routing must end with no overflow and no area tighter than
105%. If the outline cannot hold the netlist, the next core on the 2.16 um
step is tried, within 45,150 um2 of die.

Spare cells and port registers
------------------------------

Release 3.1 is the engine of release 3.0 laid out again with spare cells,
so that a change made after the base layers are frozen can go in by the
metal and via masks alone, and with the registers of the box input and the
object output placed at their pins. The function, the RTL, the testbench,
the ports and pins, the outline, both grades and every limit and goal of
both sign-off levels are those of 3.0.

Metal-only changes
~~~~~~~~~~~~~~~~~~

The late changes that a block like this one usually needs are small:

* a condition added or inverted in a control unit (ingest, control, merge
  issue, assignment, track update or egress),
* a status or configuration bit added or decoded differently,
* a counter or a compare widened by one bit,
* a wire that needs a buffer.

You build each of them from the spare gates, a spare flop and the tie
cells of one cluster, wired in metal and vias. A metal-only change may not
add, move, resize or remove any cell, fill cells included. The sign-off's
frozen check with ``base_layers`` in its ``keep`` list is the judge of that,
because it passes only when the changed layout holds the same cells in the
same places as its start.

Spare cluster
~~~~~~~~~~~~~

The spares come in clusters of 15 cells, every one LVT
(``_ASAP7_75t_L``), the design's main flavour. Widths are from the kit's LEF,
and every cell is one row (0.27 um) high.

=======  ===========  =====  ==========  ==================================================
Type     Cell         Count  Width (um)  Use
=======  ===========  =====  ==========  ==================================================
inv      INVx1        2      0.162       an added or inverted condition
nand2    NAND2x1      2      0.324       an added condition, or an inverter
nor2     NOR2x1       2      0.324       an added condition, or an inverter
aoi22    AOI22x1      1      0.540       a two-term condition, a 2:1 select
oai22    OAI22x1      1      0.540       a two-term condition
xor2     XOR2x1       1      0.648       a compare or a counter bit one wider
buf      BUFx2        1      0.270       a long wire
delay    HB1xp67      1      0.216       hold around a spare flop
flop     SDFHx1       2      1.350       an added status, configuration or counter bit
tiehi    TIEHIx1      1      0.162       the cluster's high inputs
tielo    TIELOx1      1      0.162       the cluster's low inputs
=======  ===========  =====  ==========  ==================================================

The widths add up to 6.858 um, 1.852 um2 a cluster, of which the two flops
take 0.729 um2. The gates are of drive 1 or more, not the kit's smallest,
because a spare drives 10 to 20 um of wire back into the path that it
joins, and a minimum-size NAND would take 49 to 75 ps at SS for that alone.
The delay cell is there for hold at FF around a spare flop (see Spare
flops), so that the buffer stays free for a long wire. The flops are the
chains' own scan flop.

A cluster is four rows high (1.08 um) and 1.782 um wide (33 sites), so that
it fits the narrow strips and the sorter channels beside the macros. Its
cells abut in each row, from west to east in the order below:

=============  =============================================  ==========
Row            Cells                                          Width (um)
=============  =============================================  ==========
0 (bottom)     flop 0, tiehi, tielo                           1.674
1              flop 1, inv 0, inv 1                           1.674
2              nand2 0 and 1, nor2 0 and 1, buf, delay        1.782
3 (top)        aoi22, oai22, xor2                             1.728
=============  =============================================  ==========

Every spare input is tied. The tie-high drives every input of the NAND2s
and the AOI22, and the tie-low every input of the inverters, the buffer,
the delay cell, the NOR2s, the XOR2, the OAI22 and the D pins of both
flops, so the inputs of the NAND2s, NOR2s, AOI22 and OAI22 sit at the
level that does not control their first stage. A tie serves only its own
cluster, so an input that a change frees can be tied again from the
cluster without a new cell. Every gate output is left open, with no net.
The tie nets are ``spare_<cluster>_high`` and ``spare_<cluster>_low``.

Placement and names
~~~~~~~~~~~~~~~~~~~

The clusters are placed right after global placement, so that the clock
tree and every repair see them. ``flow/global_place_post.tcl`` first
releases the port registers (section Port registers at the pins), then
places the spares with ``flow/spares.tcl``, then stitches the scan chains.
The control units are ``u_ingest``, ``u_control``, ``u_merge``,
``u_assign``, ``u_track_update`` and ``u_egress``. The clusters are aimed
from the registers as global placement left them:

=============  =========  ========================================  ==========================
Registers      Grid (um)  Cluster aimed at                          Nearest spare of each type
=============  =========  ========================================  ==========================
control units  12         the centre of every grid cell that holds  within about 10 um
                          one of their registers
the rest       30         the mean of the registers in every grid   within about 25 um
                          cell
=============  =========  ========================================  ==========================

A 12 um cell whose register-file registers (``u_kept_rf``) outnumber its
control-unit registers gets no cluster. Global routing is tightest there,
where the file's read wiring meets the bus, and in runs K2 to K4 the fixed
clusters and their tie nets took the last tracks. The control-unit
registers of such a cell are served by the clusters of the neighbouring
cells and by the further passes below. Run A3, with this rule, routes
globally with no overflow and its tightest area at 101%. Its register file
is placed in a box of 101.84 x 65.07 um (6,627 um2), and at 625 ps in the
flow's timing its reads have +22.4 ps of slack from the select register and
+63.5 ps from an entry to the operand register.

A 30 um cell gets no cluster of its own where a cluster is already aimed
within 10 um of its mean. No register of a 12 um cell is further from its
centre than half the diagonal, 8.5 um, which leaves a little for the
clusters that the macros and blockages push aside. Up to three further
passes then find the registers left more than 20 um from every cluster,
group them by 30 um cell and aim one cluster at the mean of each group. An
aim within 10 um of an earlier one is dropped, because a blockage can keep
every cluster away from some registers, and aiming there again would only
add clusters.

Each cluster goes to the nearest four free rows on the site grid, searched
within 15 um of its aim, then 30 um, then 45 um, with status FIXED. A
cluster may not overlap a macro with its halo, any placement blockage, hard
or soft, or any fixed cell (taps, end caps, the clusters placed before it).
A cluster with no room within 45 um stops the flow.

The count follows from where the registers lie. In the layout of 3.2
(run A3) the control units' 7,823 registers lie at global placement in 147
cells of the 12 um grid, far more of the die than the plan's count assumed,
and 17 of these cells are left to the register file. Of its 151 clusters,
130 are aimed on the 12 um grid, 19 on the 30 um grid and 2 by the first
further pass, which gives 2,265 cells, of which 302 are flops, against about
100 clusters in the plan.

The spare report (``scripts/spare_report.py``) measures on the final layout
the distance from each unit's registers to the nearest spare of each type.
The limit is 10 um for the control units and 25 um for every other unit,
and the report lists a miss without failing. In run A3 every unit is within
its limit except these five:

==================  ======================  =============
Unit                Registers beyond 10 um  Farthest (um)
==================  ======================  =============
``u_ingest``        66 of 705               20.0
``u_merge``         13 of 1,397             13.3
``u_control``       8 of 510                15.1
``u_track_update``  12 of 412               13.4
``u_egress``        43 of 85                28.9
==================  ======================  =============

The 95th percentile of control stays at 8.1 to 8.8 um over the spare
types. The egress registers beyond the limit are the
object output's registers in the soft blockage north of the cost matrix
(section Port registers at the pins).

Every spare is named ``spare_<cluster>_<type>_<n>``, with the cluster a
three-digit number from 000, the type as in the table above and n from 0
(for example ``spare_017_nand2_1`` or ``spare_017_tielo_0``). Scripts, the
sign-off's except lists and a later change find the spares by that name.
The gates and ties are dont_touch, so timing repair never uses, resizes or
removes them.

Spare flops
~~~~~~~~~~~

Each spare flop takes D from its cluster's tie-low, SE from ``scan_en``
and CLK from the ungated ``core_clk``, the same net as the ungated
registers before the tree is built. Its SI and QN are stitched into the
nearest scan chain like every other flop, so a register that a change adds
is scanned from the start, and the 16 chains stay within 5% of their mean.
``build/scan_chains.tsv`` lists the spare flops with the rest, and a hold
buffer may sit on a chain link. The flops are not dont_touch, because the
clock tree builder stops at a dont_touch flop.

A spare flop sits on the ungated tree while most registers beside it sit
behind clock gates, so a change that uses it must hold against the skew
between the two. Take a flag that a change adds through a spare flop, one
gate before a gated register. At FF its path has 29 to 37 ps of clock to
output and about 5 ps of gate, against 8 ps of hold uncertainty, up to 7 ps
of hold time and up to 29.1 ps of skew (over all registers at FF in 3.0,
run V5). That is about -9 ps at worst, which the cluster's delay cell
covers. The clock report (``make clock-report``) prints, for each spare
flop, its clock arrival and the range of arrivals of the gated registers
within 20 um, and the largest gap over all spare flops. In run A3 the
largest gap over the 302 spare flops is 25.9 ps at SS, with the spare flop
earlier than its gated neighbour, and 13.7 ps at FF, with the spare flop
later. The release record of
3.1 gives the table at FF.

First bus stage
~~~~~~~~~~~~~~~

With the spare flops on the ungated tree and the first bus stage still
clocked 20 ps before the mean register arrival, as in 3.0, the earliest
first-stage flops stood 31.6 ps from the mean at SS (run K2), over the
port-register skew limit of 31.25 ps at 625 ps. In 3.1 the first stage is
therefore clocked 16 ps before the mean (``bus_lead`` in
``flow/cts_post.tcl``). In run A3 the port-register skew at 625 ps is
20.7 ps at SS and 11.0 ps at FF. The smaller lead costs hold buffers on the
bus inputs, and run A3 has 1,171 of them beside 543 port buffers, against
732 in 3.0 (run H9).

Port registers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the 3.0 layout the object output's registers lie 91 to 124 um from their
east pins, and the box input's a median of 105 um from the west pins, so
every port path carries 35 to 45 ps of wire, and the data part of the
timing models' port arcs depends on where the placer put ingest and egress.
In 3.1 every register that drives a ``box_in_`` or ``obj_out_`` pin, or
first receives one, is placed at its pin by ``flow/port_registers.tcl``,
the hook before global placement. It follows each of these ports through
at most five levels of gates to its registers. Macros and clock gates end
the search, and the reset synchronizer is left out (see below). 134
registers serve the 134 ports:

=====  ==============================================================  ==============================
Edge   Registers                                                       Ports
=====  ==============================================================  ==============================
west   ``u_ingest.word_data[63:0]``, ``word_cmd``, ``word_valid``,     ``box_in_data``,
       ``ready_q``                                                     ``box_in_cmd``,
                                                                       ``box_in_valid``,
                                                                       ``box_in_ready``
east   ``u_egress.obj_out_data[63:0]``, ``obj_out_status``,            ``obj_out_data``,
       ``word_valid``, and ``u_ingest.frame_done_q``                   ``obj_out_status``,
                                                                       ``obj_out_valid``,
                                                                       ``obj_out_ready``
=====  ==============================================================  ==============================

``u_ingest.frame_done_q`` first receives ``obj_out_ready``, through the
``status_taken`` gates of egress, so it stands at the east edge with the
object output's registers, and its output crosses the die to ingest with a
whole period. The path into it from ``obj_out_ready`` has the object
output's share of the period, and it was the worst path of the first 3.1
layout at sign-off (+7.6 ps at 625 ps, layout run K1).

The script lays a lattice of slots over the core near the pins, each
1.62 x 0.54 um (a register's width by two rows), and keeps the slots that
lie outside every macro halo and hard blockage. In order of height, each
register is fixed for global placement in the free slot nearest the mean
of its pins. After global placement it is released, and detailed placement
legalizes it where it stands.

On the west edge the box input's registers stand within a few um of their
pins. The east edge does not leave that room. The cost matrix
(``u_assign.u_costs.u_mem``, 33.25 x 46.8 um at x = 221.63 to 254.88 um
and y = 63.0 to 109.8 um) stands flush with the east edge against the whole
``obj_out_`` pin window (y = 62.8 to 110.0 um), so the object output's
registers stand at the cost matrix's north and south corners. In run A3
the slots lie at most 27.4 um from the mean of their pins, the farthest at
those corners, and a median of 9.6 um. That is a constraint of the layout,
and those port paths keep that much wire.

The north corner lies in the soft blockage above the cost matrix, the
pocket that keeps global placement's logic out (section Release 2.0
outline). A soft blockage binds only the global placer, so the port
registers, which are fixed during global placement, may stand there. The
spare clusters avoid every blockage and cannot, so the egress registers in
the pocket lie more than 10 um from a spare, and a change there takes a
longer wire.

The second stage of the reset synchronizer closes both handshake outputs
through one gate each (``box_in_ready = ready_q & ~reset``,
``obj_out_valid = word_valid & ~reset``), but it is not moved. It drives
pins on both edges, about 250 um apart, and the whole reset tree, so no
place at one edge serves it. The registers before those gates,
``u_ingest.ready_q`` and ``u_egress.word_valid``, stand at their pins like
the rest.

With their registers at the pins, the box inputs and ``obj_out_ready`` lose
the wire that covered their hold. An input may change from the mean clock
arrival on (its minimum input delay is 0), so a register at the pin that is
clocked at the mean or later needs its hold time, the 8 ps uncertainty and
its lateness from the path. These inputs therefore take hold buffers, as
the bus inputs do. The bus inputs took 1,216 on 544 inputs before the first
bus stage was clocked early (run H0), 2.2 an input, which gives about 150
on the 67 inputs here (``box_in_valid``, ``box_in_cmd``, the 64 data bits
and ``obj_out_ready``). The plan is about 90 to 150 buffers, counted in
the area and power (section Cost in area and power), with room left for
them beside the pins. The registers are not clocked early instead. In
3.0 the port-register skew was 27.7 ps of the 31.25 ps limit at 625 ps (run
V5), set by the early first bus stage, which left 3.55 ps. In 3.1 it is
19.6 ps (run V6), and clocking the box registers early was not tried.

Run A3 has 212 hold buffers on these 67 inputs, beside 67 port buffers
(``scripts/port_hold_buffers.py``). The 3.0 layout already had 137 there
(run H9), so A3 adds 75, which the 90 to 150 of the area and power cover.

Port budgets
~~~~~~~~~~~~

The outside budget of each port class is the input or output delay of both
grades' ``func`` constraints, counted from the mean clock arrival at the
registers. The rest of the period, less the 25 ps setup uncertainty, is
the macro's path between the pin and its port register. The path between
the port register and its unit has a whole period, less the same
uncertainty as any path between registers, and takes the wire that the
port paths lose.

==============  ================================  =============  ===============  ===============
Class           Ports                             Outside (ps)   Pin to register  Register to
                                                                 or register to   unit, period
                                                                 pin, 625 / 727   625 / 727 (ps)
                                                                 (ps)
==============  ================================  =============  ===============  ===============
box input       ``box_in_valid``,                 290 in         310 / 412        625 / 727
                ``box_in_data``, ``box_in_cmd``
box_in_ready    ``box_in_ready``                  290 out        310 / 412        625 / 727
object output   ``obj_out_valid``,                365 out        235 / 337        625 / 727
                ``obj_out_data``,
                ``obj_out_status``
obj_out_ready   ``obj_out_ready``                 365 in         235 / 337        625 / 727
bus input       ``fbus_in_data``,                 330 in         270 / 372        625 / 727
                ``fbus_in_side``
bus output      ``fbus_out_data``,                330 out        270 / 372        625 / 727
                ``fbus_out_side``
scan            ``scan_en``, ``scan_in``,         290 in and     310 / 412        625 / 727
                ``scan_out``                      out
==============  ================================  =============  ===============  ===============

The bus rows are those of 3.0, since the bus stages stay where 3.0 put
them. In ``shift`` every budget is 1,000 ps of the 5 ns period.

Reset bound at 625 ps
~~~~~~~~~~~~~~~~~~~~~

The wire from ``core_rst_n`` to the synchronizer's first flop is bounded
to just under half a period in each grade, at 360 ps in the 727 ps grade
(half is 363.5 ps) and at 310 ps in the 625 ps grade (half is 312.5 ps).
The 625 ps constraints of 3.0 kept the 727 ps figure of 360 ps, and those
of 3.1 restate it.

Cost in area and power
~~~~~~~~~~~~~~~~~~~~~~

The planned figures below are derived from the 3.0 record (run V5) for the
149 clusters of run K7, the 3.1 layout, with their 298 spare flops, and 90
to 150 hold buffers. The last column gives the figures of run A3, the 3.2
layout, that its build and its own checks measure, and the release record
of 3.2 gives the rest.

=======================================  ============================  ============================  ============================
Figure                                   3.0 (run V5)                  3.1, derived                  3.2, run A3
=======================================  ============================  ============================  ============================
standard-cell area                       18,017.5 um2                  about 18,300 um2              in the release record
design area and utilization, routed      31,512 um2, 74.0%             about 31,800 um2, 74.7%       32,184 um2, 75.6%
final cells                              106,947                       109,272 to 109,332            110,878
gated share                              95.10% (20,954 of 22,033)     93.83% (20,954 of 22,331)     93.81% (20,954 of 22,336)
scan chains                              15 of 1,445, 1 of 1,446       16 of 1,463 to 1,464          16 of 1,464
SLVT share, final netlist                17.76%                        about 17.38%                  15.69% (17,396 cells)
power at TT, 1.6 GHz                     73.30 mW                      about 0.41 mW more            in the release record
power at TT, 1.375 GHz                   68.58 mW                      about 0.36 mW more            in the release record
=======================================  ============================  ============================  ============================

Area. 149 clusters take 149 x 1.852 = 275.9 um2, 1.53% of 3.0's
18,017.5 um2 of standard cells, and 150 hold buffers at most 10.9 um2 more
as BUFx2 (0.0729 um2 each), 1.6% in all.

Utilization. The core is 252.72 x 168.48 = 42,578.3 um2 and the macros
take 13,494.2 um2, so 3.0 routed at (18,017.5 + 13,494.2) / 42,578.3 =
74.0%. The spares add 275.9 / 42,578.3 = 0.65 points and the hold buffers
at most 0.03, which gives about 74.7%, within the floorplan check's 67% to
76%. Run A3's design area after routing is 32,184 um2 in the flow's report
(75.6%), 672 um2 more than 3.0's, of which its 151 clusters take 279.7 um2.
The derivation leaves out the bus inputs' hold buffers, which rise with the
smaller lead of the first bus stage from 732 in 3.0 (run H9) to 1,171 in
run A3 (section First bus stage).

Final cells. 106,947 + 2,235 spares + 90 to 150 hold buffers gives 109,272
to 109,332. Run A3's final netlist holds 110,878 cells, 3,931 more than
3.0's. Of these, 2,265 are spares and 514 are the hold buffers on the bus
and box inputs beyond those of 3.0 (439 and 75).

Gated share. The project's gated-share script counts every flop except the
two bus stages (1,088 flops) and the two synchronizer flops. 3.0 has
23,121 flops on the chains (15 x 1,445 + 1,446), so 22,033 are counted, of
which 20,954 are gated. The 298 spare flops are ungated, which gives
20,954 of 22,331, 93.83%, against the limit of 90%. Run A3's check, with
its 302 spare flops, gives 20,954 of 22,336, 93.81%.

Scan chains. 23,121 + 298 = 23,419 flops in 16 chains is 1,463.7 a chain,
18 or 19 more than in 3.0. The 5% limit is then 73 flops. Run A3 has 16
chains of 1,464 flops, and its scan flush passes.

SLVT share. The spares and hold buffers are LVT, so 3.0's 18,994 SLVT
cells (17.76% of 106,947) become 17.37% to 17.38% of 109,272 to 109,332.
Run A3's final netlist has 17,396 SLVT cells of 110,878, 15.69%.

Power. The spare flops hold their state, D low, SE low and QN high, and
only their clock switches. The kit's Liberty at TT (0.7 V) gives the
SDFHx1 clock pin an internal energy of about 0.63 fJ a cycle from VDD in
that state at 20 ps of slew, and a pin capacitance of 0.49 fF. At 1.6 GHz
298 flops then take 298 x 0.63 fJ x 1.6 GHz = 0.30 mW inside the flops and
298 x 0.49 fF x (0.7 V)^2 x 1.6 GHz = 0.11 mW on the clock net, and at
1.375 GHz 0.26 and 0.10 mW. The leakage of a cluster is 17 nW at TT,
2.5 uW for 149. The buffers that the tree adds for the 146 fF and the hold
buffers on the box inputs are not in these figures. The whole is about
0.57% of 3.0's power at 1.6 GHz and 0.52% at 1.375 GHz.

Cost of a spare hop
~~~~~~~~~~~~~~~~~~~

One spare gate in a path costs its own delay, the wire to it and back, and
the load that it adds to the net that it taps. For an inversion through a
spare INVx1 20 um away that is about 35 to 55 ps at SS. The tapped driver
takes about 3.5 fF more (10 to 25 ps), and the spare drives its 20 um of
wire back into the path. The trial change below measures the cost, and the
release record gives it.

A change on an endpoint whose slack at 625 ps is below the cost of one
spare hop cannot go in by metal alone in the 1.6 GHz grade. It needs new
base layers, or it holds at 727 ps only. The worst routed paths of the
control units at 625 ps all have less slack than the planned cost's upper
end (55 ps), and three of them less than its lower end (35 ps), while at
727 ps every one has more than twice that cost to spare:

======================  ========================  ========================
Unit                    Worst setup at 625 ps     Worst setup at 727 ps
======================  ========================  ========================
``u_ingest``            +28.6 ps                  +130.6 ps
``u_control``           +14.3 ps                  +116.3 ps
``u_merge``             +47.9 ps                  +149.9 ps
``u_assign``            +14.0 ps                  +116.0 ps
``u_track_update``      +53.7 ps                  +155.7 ps
``u_egress``            +48.7 ps                  +150.7 ps
======================  ========================  ========================

These are the routed figures of 3.0 (run V5, ``make triage``). The release
record lists, for each unit, its endpoints at 625 ps whose slack is below
the measured cost.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change starts from the release's routed database, which make rebuilds from the
release's RTL and scripts, and these stay as they are. The change is a
script on that database, run by its own stage of the flow,
``make metal-eco``, outside CI, which takes the script from ``ECO_CHANGE``
(``eco/metal_trial.tcl`` by default). An RTL or test change that goes with
it is a patch in ``eco/`` that make applies to a copy. The script wires the
spares by their names, ties every input that it frees to the cluster's ties
again, and routes the nets that it changes with every other net held in its
wiring, because the router otherwise moves neighbours and clock trunks, and
no cell can be added to repair what that breaks.

``make metal-eco-signoff`` signs the change off under configurations of its
own. ``signoff/carpinus_nms_metal_eco.toml`` has the limits of the 625 ps
level and a ``[frozen]`` table that starts from the release's final DEF
and keeps ``base_layers``, ``pins`` and ``outline``, and the change must
pass the whole sign-off under it. ``signoff/carpinus_nms_metal_eco_1375.toml``
runs the timing checks at 727 ps. The frozen check shows only that no cell
moved, so the change's record also compares the clock nets' wiring, the
port-register skew and both grades' port arcs before and after.

Before release, a trial change is made this way on a scratch copy of the
3.1 database, with a spare flop in it, on a path in control or egress whose
slack at 625 ps is near the cost of one spare hop. The trial is not
released. Its script is the start of the next real change.

Vt plan
-------

LVT is the main flavour, for flops and clock buffers. SLVT is used on critical
paths up to 25% of cells, and RVT where slack allows. A project script
measures the SLVT share on the final netlist.

Lane count
----------

The lane count L is the parameter ``LANES`` of ``carpinus_nms``, from 2 to 7.
It was set once, after the first full synthesis, to the value whose cell
count came nearest 85,000. That synthesis (run K1 of the runs table) gave
79,627 cells at five lanes, 86,471 at six and 91,863 at seven, so ``LANES``
is 6. A lane with its divider and read port came to about 5,300 cells, not
the 9,000 planned, and the assignment and the band sorters came out larger
than planned. The per-unit counts for every L are in runs/.
