Carpinus-NMS interface
======================

Carpinus-NMS has one clock, ``core_clk``, one reset, ``core_rst_n``, a box
input on the west edge, an object output on the east edge, the feature bus
that passes from north to south, and the scan ports. Every port is sampled
or driven on the rising edge of ``core_clk``. ``core_rst_n`` may change at
any time and is synchronized inside.

Changes in release 1.1
----------------------

Release 1.1 adds the track expiry command (opcode 0x7), which sets after how
many consecutive unmatched frames of its camera a live track is freed.
Release 1.0 rejected opcode 0x7 as unknown and counted it. After reset the
limit frees a track after 4 unmatched frames, as release 1.0 always did, so
a stream that never sends the command gets exactly the results of release
1.0. Nothing else at the ports changes.

Ports
-----

==================  ===  =====  =====  ============================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ============================================
``core_clk``        in   1      west   clock, 727 ps
``core_rst_n``      in   1      west   reset, active low, synchronized inside
``box_in_valid``    in   1      west   a word is offered
``box_in_ready``    out  1      west   the engine takes the offered word
``box_in_data``     in   64     west   box word or command word
``box_in_cmd``      in   1      west   1 marks a command word
``obj_out_valid``   out  1      east   a word is offered
``obj_out_ready``   in   1      east   the receiver takes the offered word
``obj_out_data``    out  64     east   object word or status word
``obj_out_status``  out  1      east   1 marks the status word that closes a frame
``fbus_in_data``    in   512    north  feature bus data from the ISP
``fbus_in_side``    in   32     north  feature bus sideband from the ISP
``fbus_out_data``   out  512    south  feature bus data to the NPU
``fbus_out_side``   out  32     south  feature bus sideband to the NPU
``scan_en``         in   1      west   scan enable, 0 in functional mode
``scan_in``         in   16     west   scan chain inputs
``scan_out``        out  16     east   scan chain outputs
==================  ===  =====  =====  ============================================

Handshakes
----------

A transfer takes place in a cycle in which valid and ready are both high at
the rising edge. A sender never waits for ready before raising valid, and a
word that is offered stays unchanged, with valid high, until it is taken.
The engine keeps this rule on ``obj_out_*`` and expects it on ``box_in_*``.
``box_in_data`` and ``box_in_cmd`` are ignored while ``box_in_valid`` is low.
The one exception is reset (section Reset): the engine then withdraws a word
on offer, and the sender may change or withdraw ``box_in_*``.

Box word
--------

A box word (``box_in_cmd`` = 0) describes one detection.

=======  =====  ==========  ==================================================
Bits     Field  Range       Meaning
=======  =====  ==========  ==================================================
63:52    x0     0 to 4095   left edge, pixels
51:40    y0     0 to 4095   top edge, pixels
39:28    x1     0 to 4095   right edge, pixels (exclusive)
27:16    y1     0 to 4095   bottom edge, pixels (exclusive)
15:8     score  0 to 255    detector confidence, higher is better
7:4      class  0 to 15     object class
3:0      scale  0 to 15     decode head that produced the box, not used
=======  =====  ==========  ==================================================

A box covers the pixel columns [x0, x1) and rows [y0, y1). Its width is
x1 - x0 when x1 > x0 and 0 otherwise, and its height likewise, so a box with
x1 <= x0 or y1 <= y0 has zero area. Every field value is legal.

Command word
------------

A command word (``box_in_cmd`` = 1) carries an opcode in bits 63:60. Bits
that the table does not name are ignored.

======  ===============  ==================================  ===============
Opcode  Command          Fields                              Taken
======  ===============  ==================================  ===============
0x1     frame start      camera = 2:0, frame number = 27:16  between frames
0x2     frame end        none                                inside a frame
0x3     class threshold  class = 11:8, threshold = 7:0       between frames
0x4     band row         boundary = 14:12, row = 11:0        between frames
0x5     assignment gate  gate = 7:0                          between frames
0x6     camera clear     camera = 2:0                        between frames
0x7     track expiry     limit = 1:0                         between frames
======  ===============  ==================================  ===============

Opcodes 0x0 and 0x8 to 0xF are unknown. The configuration after reset is:

=================  ===========================================================
Setting            Value after reset
=================  ===========================================================
class threshold    128 for every class
band row k         135 x k, for boundary k = 1 to 7 (135, 270, ... 945)
assignment gate    64
expiry limit       3, so a track is freed after 4 unmatched frames
tracks             every track of every camera free
=================  ===========================================================

A band row command with boundary 0 is treated as unknown.

Out-of-place words
------------------

A word that is not taken where the table above allows it is rejected. A
rejected word is consumed (the handshake completes) and has no other effect
than to increment the rejected-word count of the next status word. This
covers a box word outside a frame, a frame start inside a frame, a frame end
outside a frame, any configuration command (class threshold, band row,
assignment gate, track expiry) or camera clear inside a frame, and every
unknown opcode, wherever it stands. A camera clear inside a frame
is therefore rejected and clears nothing.

Frames
------

A frame opens with a frame start and closes with a frame end. The engine
processes one frame at a time. ``box_in_ready`` is low at every edge from
E + 1, where E takes the frame end, to X + 1, where X takes the frame's
status word, and high again at X + 2, so every command between two frames
applies to the later frame. ``box_in_ready`` is also low in the cycle after
each command word is taken.

Each box of a frame is binned by its centre row c = floor((y0 + y1) / 2)
into band b, the number of boundaries k (1 to 7) whose row is at most c.
The boundary rows need not be in order. A band holds 256 boxes. A box that
finds its band full is dropped and counted.

Non-maximum suppression
-----------------------

The boxes of a frame are taken as candidates in this order: score from
highest to lowest, then band from 0 to 7, then arrival within the band.
A candidate is compared with every box kept so far that has the same class
and whose band differs from the candidate's by at most one. For each such
pair

* I is the intersection area and A, B the two areas, with widths and heights
  clamped at zero as above,
* U = A + B - I,
* IoU = 0 when U = 0, else min(255, floor(256 x I / U)).

The candidate is suppressed when any such IoU is greater than its class
threshold, and kept otherwise. Kept candidates become survivors 0, 1, 2 and
so on in the order in which they are kept. Once 32 survivors are kept the
remaining candidates of the frame are discarded without being counted.
A threshold of 255 keeps every candidate.

Tracks
------

Each camera owns 32 tracks, numbered 0 to 31. A track is free or live. A
live track holds a box (x0, y0, x1, y1), a confidence from 0 to 255, a
class and the number of consecutive frames of its camera in which it went
unmatched.

Assignment
^^^^^^^^^^

For the frame's camera, the cost of survivor s against track t is

* 255 when track t is free, or has a different class from survivor s, or
  when IoU(s, t) is below the assignment gate,
* 255 - IoU(s, t) otherwise,

where IoU(s, t) is computed as above from the survivor's box and the
track's box. With n survivors (0 to 32), an assignment gives each survivor
a different track. Its total is the sum of the n costs. The engine uses the
assignment that has the least total and, among all assignments with that
total, the least track of survivor 0, then the least track of survivor 1,
and so on. A survivor whose assigned cost is below 255 is matched to that
track. A survivor assigned at cost 255 is unmatched, whatever track it was
given.

Update
^^^^^^

For each matched survivor with score s and track confidence c, the track
becomes

* confidence c' = min(255, c - floor(c / 4) + floor(s / 2)),
* each coordinate t' = t + floor((d - t) / 4), where d is the survivor's
  coordinate and the division rounds towards minus infinity,
* unmatched count 0, class unchanged.

Unmatched survivors, in survivor order, start the lowest-numbered tracks
that were free when the frame's assignment began and that no earlier
survivor of the frame has started. A new track takes the survivor's box and
class, confidence floor(s / 2) and unmatched count 0, and is live even with
confidence 0. A survivor that finds no such free track is not tracked.

Every live track that was not matched in the frame increments its
unmatched count, and is freed when the incremented count is at least the
expiry limit + 1. With a limit of n (0 to 3) a track is therefore freed in
the (n + 1)th consecutive frame of its camera in which it goes unmatched,
and a stored count never exceeds 3. A track freed in a frame can be started
again from the next frame of its camera.

One expiry limit serves every camera, and a track expiry command changes no
stored count. A lowered limit frees nothing by itself. A live track whose
count already reaches the new limit stays live until the next frame of its
camera, where it is freed if it goes unmatched, and its count returns to 0
if it is matched. After a raised limit, counting continues from the stored
count.

A camera clear frees all 32 tracks of its camera.

Object output
-------------

After the update, the engine sends one object word for each track that the
frame matched or started, in increasing track number, and then the status
word. No word is sent for a freed track.

=======  ==========  ===========================================
Bits     Field       Meaning
=======  ==========  ===========================================
63:16    box         x0, y0, x1, y1 as in the box word
15:8     confidence  0 to 255
7:3      track       0 to 31
2:0      camera      0 to 7
=======  ==========  ===========================================

The status word (``obj_out_status`` = 1) closes the frame.

=======  ==========  ===============================================================
Bits     Field       Meaning
=======  ==========  ===============================================================
63:52    frame       frame number from the frame start
51:49    camera      camera from the frame start
48:43    survivors   0 to 32
42:37    matches     survivors matched to a track, 0 to 32
36:31    new         tracks started, 0 to 32
30:21    dropped     boxes dropped at full bands, saturating at 1023
20:17    rejected    words rejected since the previous status word, saturating at 15
16:0     cycles      cycles from the frame start to this word, saturating at 131071
=======  ==========  ===============================================================

The cycle count is the number of rising edges from the one at which the
frame start is taken to the one that first presents the status word on
``obj_out_data``. The rejected count covers the words taken after the
previous status word was taken (or after reset) up to this frame's end.
``obj_out_status`` is 0 with every object word, and both are undefined while
``obj_out_valid`` is low.

The cycle count is exact. Call S the edge that takes the frame start and E
the edge that takes the frame end. The count is then
min(131071, (E - S) + F + W), with F and W as follows.

F is the frame's processing time with the east port taking every word at
once. It depends only on the frame's boxes, the settings and the tracks of
the frame's camera, and it is the sum of these phases, which *Carpinus-NMS
specification*, section Frame cycles, and the sections that it names define
cycle by cycle:

=============================  =====================================================
Phase                          Cycles
=============================  =====================================================
frame end to sort start        4
sort                           1 + the largest of the eight bands' sort times,
                               which depend on each band's scores in arrival order
candidate loop                 3 for a candidate without a kept box to compare
                               with, 14 + k for one whose comparisons ran in k
                               issue groups of L (up to the first group that
                               suppresses it), plus the loop's start, its end
                               and the cycles in which it waits for the merge
                               or, after the 32nd keep, for the last issued
                               group's result
cost build                     32n + 15 for n survivors, 1 without survivors
assignment                     1 + the sum over the survivor rows i of
                               (2 + 6 k_i + p_i), then n + 3, then the sum over
                               the survivors s of (4 + g_s + m_s)
update and output              104
=============================  =====================================================

In the assignment, k_i is the number of search steps of row i and p_i the
number of columns on its augmenting path, and g_s and m_s are the growth
rounds and moves of survivor s in the tie pass. A frame without survivors
takes 1 cycle of assignment.

W counts the cycles by which object words that wait for ``obj_out_ready``
delay the status word. Number the frame's m object words 1 to m in the
order sent, let t_j be the track of word j, and let w_j be the number of
rising edges at which word j is offered (``obj_out_valid`` high) while
``obj_out_ready`` is low. Then W is the sum of max(0, w_j - 2(t_(j+1) - t_j - 1))
over j = 1 to m - 1, plus max(0, w_m - 1 - 2(31 - t_m)), and 0 without
object words. A wait is free while the track walk, which takes two cycles a
track, is still on its way to the next word's track.

Throughput
----------

A frame of 1,024 candidates, 32 survivors and 32 tracks, with the output
always ready, takes at most 36,000 cycles from the frame start being taken
to its status word being taken, at five IoU lanes.

Meeting requests
----------------

* A keep decided for one candidate is seen by the next candidate, so the
  outcome does not depend on pipeline timing.
* A camera clear is taken only between frames, so it always follows the
  earlier frame's last track write and precedes the next frame's
  assignment. ``box_in_ready`` may stay low for up to 40 cycles while the
  clear runs.
* Two configuration commands for the same setting between two frames: the
  later one wins.
* The engine never offers an object word and a status word at once. The
  order of words on the east port is fixed as above.

Feature bus
-----------

``fbus_out_data`` and ``fbus_out_side`` repeat ``fbus_in_data`` and
``fbus_in_side`` exactly two rising edges later, in every cycle, in
functional mode. The two bus stages have no reset and no enable, so the bus
passes unchanged while ``core_rst_n`` is low.

Reset
-----

``core_rst_n`` is synchronized to ``core_clk`` on both edges, so
``box_in_ready`` and ``obj_out_valid`` change only after rising edges of
``core_clk``, in reset as well, and never in the middle of a cycle. Call
edge 1 the first rising edge at which ``core_rst_n`` is low (when the fall
comes within the synchronizer's setup time of an edge, that edge or the
next one). The engine enters reset after edge 2: ``box_in_ready`` and
``obj_out_valid`` are low after edge 2 and stay low until the reset ends,
so no transfer completes on either port from edge 3 on.

A transfer can still complete at edges 1 and 2. Every word taken on the
west port at those edges is lost: a box or command of a frame in progress
goes with the frame, and the effect of a command or frame start taken
between frames is undone by the reset. Words taken on the
east port at those edges are the next words of the frame's output, in
order, and the rest of that output is lost. Hold ``core_rst_n`` low for at least 4
rising edges of a running ``core_clk``. The engine then sees reset at 4
edges (edge 3 to the second edge after the release), which covers the
clock-gate latches, which are enabled while reset is active, and every
synchronously reset register.

After ``core_rst_n`` rises, the engine frees every track of every camera
(256 writes) and restores the default configuration. ``box_in_ready`` stays
low while the tracks are freed and rises within 300 cycles of the release, and a word offered in the first cycle
after the release waits for it. The contents of the band banks and the cost
matrix are not reset and never reach an output before they are written.

Scan
----

In functional mode hold ``scan_en`` at 0. The chains exist only in the
netlist of the layout, where ``scan_in[i]`` feeds chain i and ``scan_out[i]``
shows its last flop. In the RTL ``scan_in`` is unused and ``scan_out`` is 0.
