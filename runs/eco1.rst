ECO 1: track expiry
===================

Release 1.1 adds the track expiry command (opcode 0x7, limit in bits 1:0) as
a functional ECO on the routed layout of release 1.0. The RTL and scripts of
1.0 stay as released, so ``make`` rebuilds the 1.0 database first. The RTL,
model, case and testbench changes are the patch ``eco/eco1.patch``, applied
to a copy under ``build/eco1``, and the layout change is the script
``eco/eco1.tcl``, run on the routed 1.0 database.

Plan at gate level
------------------

The plan was made on the routed 1.0 netlist before the first ECO run, and
the goals of ``signoff/carpinus_nms_eco1.toml`` were set from it.

In the RTL the change is small. ``nms_ingest`` decodes opcode 0x7, holds the
two-bit register ``expiry_limit`` (reset value 3, loaded by an accepted
command) and no longer counts the command as rejected. ``nms_track_update``
frees an aged track when ``age_count > {1'b0, expiry_limit}`` in place of
``age_count[2]``. With the limit at 3 both conditions are the same function of
the three stored count bits, so every 1.0 result is kept.

In the 1.0 netlist the two cones that change are these.

* The rejected-word counter ``u_ingest.rejected_count`` is loaded through a
  clock gate whose enable is one AO32 cell holding the reject decode,
  reset and ``frame_done_q``. The ECO masks that enable with
  ``~(accept_expiry & ~reset & ~frame_done_q)``, where the second term is an
  existing AND2 net of the counter's data cone. This leaves the enable exact
  in every case, including a reset in the same cycle.
* The free decision of an aged track is one AO332 cell on the stored count
  (``u_track_update.u_tracks.rdata[2:0]``) whose output is
  ``~(count + 1)[2]``, with two loads. The ECO ANDs it with
  ``~((count + 1)[1:0] > limit)``, made from the existing XOR2 of count bits
  0 and 1, count bit 0 and the inverted limit bits. Nothing else in the
  write-word cone changes, because bits 2:0 of an aged track word already
  come from ``(count + 1)`` and are zeroed by the same decision.

Cells, 16 in all, LVT:

==========================  ===========================================  ===========================
Cell                        Function                                     Placed beside
==========================  ===========================================  ===========================
OR5x1, NAND2x1, NOR2x1      ``accept_expiry`` from ``word_valid``,       ``word_data[62]`` and
                            ``word_cmd``, ``in_frame``, opcode bits      ``in_frame`` registers
NAND2x1, AND2x2             rejected-count enable mask                   the counter's clock gate
OR2x2, ICGx1                limit register clock gate, enabled on an     the clock gate of
                            accepted command or reset                    ``assign_gate``
NAND2x1 (2)                 limit data, ``reset | word_data[k]``         ``assign_gate[0]``
SDFHx1 (2)                  ``u_ingest.expiry_limit[1:0]``               ``assign_gate[0]``
BUFx4f (2)                  drive the inverted limit to the track        ``assign_gate[0]``
                            update, about 60 um east and 50 um south
OA211x2, AOI21x1, AND2x2    ``~(count + 1 > limit)`` into the AO332's    the AO332 cell
                            two loads
==========================  ===========================================  ===========================

The two flops take the RTL's register names, so that equivalence pairs them
with the patched RTL's synthesis. Their clock gate hangs on the leaf of the
clock tree that feeds the clock gate of ``assign_gate``, the neighbouring
configuration register, with its test enable on the same ``scan_en`` net as
that register. Each flop joins one of the shortest chains (1,431 flops)
after the chain's nearest flop, so two chains reach 1,432 and the 16 chains
stay within one flop of each other. The chain file is rewritten with the
inversion of every later bit flipped, and the scan flush runs on it.

Nets: 20 existing nets gain or lose a pin and are rerouted (the opcode,
``word_valid``, ``word_cmd``, ``in_frame``, ``word_data[1:0]`` outputs, the
counter's enable and clear term, two reset nets, the clock leaf, the
``scan_en`` net, count bit 0, the count XOR2, the AO332's output net and one
net in each of the two chains). 16 nets are new. Every other cell is locked
while the new ones are legalized, and only these nets lose their wires before
incremental global and detailed routing.

Goals set from this plan: at most 20 cells added (16, and up to four
buffers for any timing miss on the new paths), none removed, resized or
moved, and at most 40 nets rerouted (the 36 above and the nets of those
buffers). A trial before the ECO rerouted 18 existing nets of the
unchanged layout in place, and the frozen check then counted 13 changed
nets and no other, so the router is not expected to move neighbours.
