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

Runs E1 and E2
--------------

E1 ran the script on the routed 1.0 database of a rebuild of commit
40f03b8 (the layout of ``v1.0``, 1,431 or 1,432 flops a chain). It added the
16 planned cells, rewired the 20 planned nets and rerouted 36 nets in all,
and the router ended with no violation in 12 s. Its sign-off stopped in
yosys, which read the new cell ``u_ingest.eco_count_enable`` and the new net
of the same name as one object::

    ERROR equiv  ... Cannot add cell `\u_ingest.eco_count_enable' because a
    signal with the same name was already created

E2 (commit 6171b59) gives every new net a name of its own and checks that
no new name is taken. The layout is otherwise that of E1: the same cells in
the same places and the same chains.

===============================  ==================  ==================
Figure                           1.0 (rebuild)       E2
===============================  ==================  ==================
Flow setup at SS                 +13.3 ps            +13.3 ps
Flow hold at SS / FF             +26.8 / +6.5 ps     +20.3 / +5.8 ps
Flow setup at FF                 +184.9 ps           +184.8 ps
Cells added, by the script       0                   16
Nets rewired / rerouted          0                   20 / 36
Global-route overflow            0                   0
Router violations                0                   0
Scan chain lengths               1,431 to 1,432      1,431 to 1,432
===============================  ==================  ==================

The new paths have room. The limit register reaches the write word of the
track update with +56.7 ps of setup slack, and the limit data reaches the
register with +34.4 and +33.6 ps of hold slack, on the script's estimate
after routing.

Checks of E2, each run once on the ECO layout or the patched copy:

* equivalence of the routed ECO netlist with the patched RTL: equivalent,
  18 macros compared at their pins, scan shift held off, in 41 s;
* router and flow checks (``make eco1-check-flow``): 16 items, none failed;
* scan flush through every chain with the rewritten chain file: 16 of 16
  chains traced as the file gives them, PASS;
* floorplan and scan check on the ECO layout: PASS;
* four-state reset bench on the patched RTL: XCHECK PASS;
* model self-test and the patched cases against their generator, and the
  four unit benches on the patched RTL: PASS.

A whole sign-off of E2 with ``signoff/carpinus_nms_eco1.toml`` was stopped
by a kill signal after 1,050 s, while a second whole run had been started
beside it by mistake, so E2 has no verdict. By
then these checks had passed: lock, design (14 items), bench (15 items,
the 12 runs), equiv (6 items), structure, crossings, placement, size, grid,
macros, parasitics, electrical, slack (36 items) and corners. Two failed:

* frozen, clock_tree: the limit register's clock gate and its two flops
  were added to the tree, as planned. They are now listed under
  ``except`` with their reason. Its figures were not printed before the
  stop, so the frozen figures of the ECO are still to be measured.
* rebuilt: the Liberty views of the ECO layout differ from the committed
  ones of 1.0 in table indices (for example an index of 298.503 fF against
  296.212 fF), which the check counts as a change of groups. The LEF and
  both SDC views are equal.

Not yet run on the ECO layout: coverage and mutants through the ECO
configuration (the testbench writer's run of the same runs through the base
configuration gave 99.84% of lines, 99.49% of branches, 29 of 30 and 20 of
20 mutants), gate-level simulation, rtl, routing, antennas, power, IR drop,
DRC, LVS, clocks, SDC checks, goals and record, and the own clock,
register-file, triage and picture reports.
