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
beside it by mistake, so E2 has no verdict. By then two checks had failed:

* frozen, clock_tree: the limit register's clock gate and its two flops
  were added to the tree, as planned. They are now listed under
  ``except`` with their reason.
* rebuilt: the Liberty views of the ECO layout differ from the committed
  ones of 1.0 in table indices (for example an index of 298.503 fF against
  296.212 fF), which the check counts as a change of groups. The LEF and
  both SDC views are equal.

The views of the ECO layout are now committed in ``views/`` and compared by
the ECO's configuration, and those of the 1.0 layout moved to ``views/1.0``,
compared by the configuration of 1.0 (commit 891124b).

Run E3: whole sign-off of the ECO layout
----------------------------------------

E3 is ``signoff run signoff/carpinus_nms_eco1.toml -j 8 --record`` at commit
891124b, on the ECO layout of E2 and the views that ``make eco1-views``
wrote from it. It passed every check in 6,209 s::

    PASS  frozen       7 of 7 items passed, 1340 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS carpinus_nms-eco1: 30 passed; not applicable: antenna, levels, faults, record

The record check was not applicable because this run wrote the ECO's
figures into ``runs/signoff.csv`` for the first time. The frozen figures
against the routed 1.0 database, each within the goal set from the plan:

===============  =====  ====
Figure           E3     Goal
===============  =====  ====
cells_added      16     20
cells_removed    0      0
cells_resized    0      0
cells_moved      0      0
nets_rerouted    37     40
===============  =====  ====

Ports, pins, pin order, outline and placement show no change, and the clock
tree changes only in the three names under ``except``. The plan counted 36
nets (20 rewired and 16 new). The sign-off counts 37, one more than the
script's own count, and no extra cell.

Before and after
----------------

The 1.0 column is the sign-off of W3 (the layout of ``v1.0``), with the
register-file read from W3's report. The 1.1 column is E3, with the
register-file read from ``make eco1-rf-report`` on the ECO layout. Power and
IR drop rest on the kit's typical-only SRAM views and are estimates.

=========================================  ======================  ======================
Figure                                     1.0 (W3)                1.1 (E3)
=========================================  ======================  ======================
Setup at SS, ``func``                      +18.7 ps                +18.7 ps
Setup at FF, ``func``                      +227.0 ps               +226.8 ps
Setup at SS, ``shift``                     +322.8 ps               +322.8 ps
Hold at SS                                 +28.0 ps                +19.7 ps
Hold at FF                                 +9.3 ps                 +5.5 ps
Port-register skew, ``func`` / ``shift``   14.6 / 19.0 ps (W4)     14.2 / 19.0 ps
Static IR drop, VDD / VSS                  1.75% / 1.79%           1.75% / 1.79%
Power at TT, sustained workload            131.4 mW                131.4 mW
Cells synthesized                          90,739                  91,097
Cells in the layout                        104,272                 104,288
Wire length                                921,458 um              921,959 um
Register-file read at SS, worst lane       +66.5 ps                +67.0 ps
Frame cycles, sustained workload           23,354                  23,354
Mutants caught, all / control              29 of 30, 20 of 20      29 of 30, 20 of 20
Coverage, lines / branches                 99.84% / 99.49%         99.84% / 99.49%
=========================================  ======================  ======================

Synthesized cells count the whole patched RTL synthesized afresh, which is
the reference of the equivalence. The layout is not synthesized again and
holds 16 cells more than 1.0.

The hold margin fell at both corners, and in both modes the worst hold path
is now one that the ECO made::

    hold/func/FF | 0.005526 ns (at least 0), u_ingest.expiry_limit[0]$_SDFFE_PP1P_/QN to u_ingest.band_fill[5][5]$_SDFFE_PP0P_/SI

This is the scan link from the new flop to the flop after it on chain 11,
which stand about 2 um apart. The script times the new functional paths
after routing (+34.4 ps of hold on the limit data) but not this link, and
the 1.0 flow's hold repair never saw it. It passes with 5.5 ps at FF,
after the 8 ps hold uncertainty, so no buffer was added. The surviving
mutant is the one of 1.0 (``nms_assign.sv:684``), and the lines and branches
left uncovered are those of 1.0.

Own checks on the ECO layout
----------------------------

Each ran once on the ECO layout of E2 at commit 891124b:

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
gated share                 95.09% (20,744 of 21,815 flops), final netlist; 95.08% synthesized
SLVT share                  6.84% (7,135 of 104,288 cells), final netlist; 7.51% synthesized
clock report, SS            insertion 277.6 ps mean, skew 37.2 ps, port-register skew 13.3 ps
clock report, FF            insertion 169.0 ps mean, skew 24.9 ps, port-register skew 10.6 ps
register-file report, SS    box 98.39 x 61.02 um, read +67.0 ps (lane 4), entry +80.9 ps
timing triage               ``runs/triage_eco1.rst``, setup +13.3 ps SS, hold +5.8 ps FF
placement picture           ``runs/placement_eco1.png``
==========================  ===============================================================

The scan flush, the floorplan check, the four-state reset bench, equivalence
and the router checks are those of E2 above. The triage and the clock report
read the flow's extraction, so their figures differ from the sign-off's by a
few ps.

What failed on the way
----------------------

* E1's sign-off stopped in equivalence on a cell and a net of one name.
* E2's first sign-off was killed, and had failed the frozen clock tree (the
  planned flops, not yet listed) and the rebuilt views (1.0's views compared
  with the ECO layout's).
* The testbench's 12 runs took 67 s in E3 (64 s in a run of the runs alone beside the release run),
  over the 40 s that the sign-off advises for the bench. The 11 runs of 1.0
  took 43 s on this machine in the same session as E2 (25.4 s in W3), so most
  of the rise is the machine, and the new ``expiry`` run adds a few seconds.

Run V2: the first release run of 1.1
------------------------------------

V2 is ``make signoff RELEASE=1 NUM_THREADS=8`` on a fresh clone of commit
8b95080, beside the locked files, started as the README says. It ran from
20:54 to 22:43 UTC (6,545 s) and exited with an error::

    SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL carpinus_nms-eco1 (not signed off): 2 passed; failed: design, bench, ...
            error run: design: there is no file build/eco1/design.json
    signoff: FAIL: eco1-sign-off eco1-sign-off

The sign-off of the 1.0 layout passed under the release bars in 4,454 s,
with the record check (16 of 16 figures within 2% of ``runs/signoff.csv``)
and the rebuilt check of the views in ``views/1.0``. Every own check of
both layouts passed, and the ECO's views equal the committed ones byte for
byte. The ECO's sign-off failed at once. ``make signoff`` built the ECO
layout and its views but ran the sign-off before anything had made the
patched copy (``build/eco1``) and its synthesis, which the configuration
reads. The checks that followed made them, which is why the same folder
worked in E3. Commit 31ebb3a makes ``make signoff`` synthesize the patched
RTL ahead of the ECO's sign-off. No tag was made.

The clean clone rebuilt the ECO layout exactly: its routed netlist and SPEF
have the same SHA-256 as those of E3.

To test the rest of the candidate, the ECO's sign-off was then run by hand
in the same clone, once the checks had made the patched copy and its
synthesis, with ``signoff run signoff/carpinus_nms_eco1.toml -j 8 --release``.
It passed in 4,442 s, with its largest process at 16.9 GB::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 776 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS carpinus_nms-eco1: 31 passed; not applicable: antenna, levels, faults

Its frozen figures and its timing, power and IR drop equal E3's (16 cells
added, 37 nets rerouted, setup +18.7 ps, hold +5.5 ps at FF). This hand run
is not the release form, so it does not stand in for a release run of
31ebb3a, and ``v1.1`` is not tagged.
