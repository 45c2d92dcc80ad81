Carpinus-NMS design review
==========================

The plan of Carpinus-NMS was reviewed against its requirements by reviewers
who had no part in it, before any design work. The findings and their
failing cases are those of *Carpinus-NMS design review*. The plan was changed
for every finding, and the specification describes the result. The table
gives each finding with the test or run that covers it. The testbench runs
are named as in the testbench (``workload``, ``frames_mixed``, ``ties``,
``tracks``, ``limits``, ``reset_mid`` and ``random_1`` to ``random_3``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At five lanes the next frame, ingested during the earlier frame's
       loop, wrote keeps into the register file from about 2,125 cycles after
       that loop ended, while the earlier frame's update ran until 3,960, and
       the two frames met on the single-port cost matrix.
     - serious
     - One frame at a time. ``box_in_ready`` is low from a frame's end until
       its status word is taken.
     - ``frames_mixed``: back-to-back frames of different cameras and of one
       camera, word for word against the model.
   * - DR2
     - With overlapped frames, a frame's status word left 45,000 cycles after
       its start was taken, while the figure printed 26,570.
     - serious
     - The figure is the largest count over all frames from the frame start
       taken to its status word taken. The worst case is derived in the
       specification's frame budget, within the bound at five and at two
       lanes.
     - ``workload`` prints ``FIGURE frame_cycles`` and fails above the
       bound.
   * - DR3
     - Two survivors at cost 105 to track 0 and 55 to track 1 have two
       assignments of total 160, and the search and the survivor order gave
       different answers.
     - serious
     - The result is defined as the minimum-total assignment that is
       lexicographically least in the survivors' tracks. The Hungarian search
       is followed by a tie pass. The model computes the result from the
       definition.
     - ``ties``: both cases of the review as directed tests, and random
       matrices with many equal costs. ``random_1`` to ``random_3``.
   * - DR4
     - A camera clear after a frame end was decoded at ingest and ran before
       that frame's cost build, so the frame saw 32 free tracks.
     - serious
     - Commands are taken only between frames, so a clear follows the earlier
       frame's last track write. A clear inside a frame is rejected.
     - ``frames_mixed``: frame end, clear and frame start back to back for
       one camera. ``limits``: a clear inside a frame.
   * - DR5
     - A reset during the assignment left the idle cost build's registers
       stale behind its closed clock gate.
     - serious
     - Every clock gate is enabled while reset is active, and the minimum
       reset length counts the gate latch.
     - ``reset_mid``: reset at the minimum length in every phase of a
       frame, then a full frame against the model. The four-state
       testbench starts from an unknown state.
   * - DR6
     - Two restoring divider steps in series take about 872 ps at SS against
       about 570 ps of usable path.
     - serious
     - Radix-4 stages with three parallel subtractors (4R - U, 4R - 2U,
       4R - 3U), 3U formed once, and a 4:1 select.
     - Placed timing report at SS in runs/ (divider stages). The model's
       width check compares the radix-4 quotient with exact division.
   * - DR7
     - An assignment step is a loop through the SRAM, in which the slack
       update takes about 580 ps and the 32-input minimum tree about
       1,275 ps.
     - serious
     - Six cycles a step, with the minimum tree over three. The assignment
       budget is 3,700 cycles.
     - Placed timing report at SS in runs/ (assignment step). ``workload``.
       The cycle field of every status word in every run, against the
       model's count of search steps and tie-pass moves.
   * - DR8
     - A new track of score 1 has confidence 0 and read as free, and a new
       object was assigned to a live unmatched track instead of starting one.
     - minor
     - A live flag in the track word. Unmatched survivors start the lowest
       free tracks, and a live track unmatched for 4 frames of its camera is
       freed.
     - ``tracks``: a score-1 object over two frames, a new object while lower
       tracks are live and unmatched, and freeing after 4 unmatched frames.
   * - DR9
     - With ``box_in_valid`` high, the ports completed transfers for up to
       three edges after ``core_rst_n`` fell.
     - minor
     - The synchronizer's output forces ``box_in_ready`` and
       ``obj_out_valid`` low. The first fix, an asynchronous assertion, was
       replaced after case S1 of the second review below. The ports now
       close after the second edge at which ``core_rst_n`` is low, which is
       when the logic behind them enters reset.
     - ``reset_mid``: reset with valid high on both ports, and no transfer
       from the third edge at which ``core_rst_n`` is low. The four-state
       testbench checks both ports low from that edge.
   * - DR10
     - Forming and ranking the next candidate's match vector takes about
       770 ps, which the per-candidate count left out (2,048 cycles a frame).
     - minor
     - The match vector is ranked in two pipeline cycles, which the budget
       includes.
     - Placed timing report at SS in runs/ (``nms_control``). ``workload``.
       The cycle field of every status word in every run, against the
       model's count of cycles for each candidate.
   * - DR11
     - With the SRAM read registers, configuration registers and counters
       ungated, the gated share stops at about 85%.
     - minor
     - The read registers are gated by the read enable one cycle late, and
       the configuration registers and counters by their load strobes. The
       estimate is about 97%.
     - The gated-share script on the synthesized and final netlists.

Second review
-------------

A second reading of the plan against the requirements gave three more
cases, found by reasoning and not by a run. Each was turned into a test on
the design as it stood, and the design was changed where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With both handshakes of a port high, ``core_rst_n`` falls shortly
       before an edge. The asynchronously set synchronizer pulls
       ``obj_out_valid`` and ``box_in_ready`` low at once, inside the setup
       window of the neighbours' flops, where timing analysis cannot see
       it, so one of their flops may count the word as taken and another
       not.
     - serious
     - The synchronizer samples both edges of ``core_rst_n`` with two plain
       flops, so both outputs change only after clock edges. Transfers can
       complete at the first two edges at which ``core_rst_n`` is low, and
       the ports close when the logic behind them enters reset. The minimum
       reset stays at 4 edges.
     - Every testbench run: both outputs change only at rising edges, with
       the reset's fall and rise drawn inside the cycle. ``reset_mid`` with
       ``+reset_takes=1`` meets words being taken on both ports. The check
       failed on the old synchronizer (``tb/README.rst``).
   * - S2
     - Two survivors each cost 100 to live track 5 and 255 elsewhere. The
       search leaves both rows' potentials at 255 and track 5's at -155, so
       every edge is tight, and a walk over tight edges alone gives S0
       track 0 and S1 track 1 (total 510 against 355), leaving track 5
       unmatched.
     - serious
     - None needed. The tie pass already works on a complete 32 by 32
       problem: each free column gets an idle row that may sit only on a
       column of potential 0, so every track of negative potential stays
       matched to a survivor. The model computes the result from the
       definition.
     - ``ties``: the review case, its variations (shared track at 0, 5, 17
       and 31, three survivors, two shared tracks) and 24 random frames
       that a plain tight walk gets wrong, checked against the model, whose
       test proves them by brute force.
   * - S3
     - A new track could start at confidence s or floor(s/2), and a track
       that expires in a frame could be started again in the same frame or
       not.
     - minor
     - None needed. The interface already gives a new track confidence
       floor(s/2) and starts new tracks only on tracks that were free when
       the frame's assignment began.
     - ``tracks``: all 32 tracks of a camera live while track 7 expires
       with one survivor unmatched (not tracked, no new track), then track 7
       started in the camera's next frame at floor(201/2) = 100.

Release 2.0
-----------

The plan of release 2.0, the same function in a die 10% smaller, was
reviewed in one round by one reviewer who read the requirements, the
plan's section on release 2.0 and the records of 1.x, and recomputed its
budgets. The runs named below are in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - The folded netlist's cells with scan flops (16,351 um2) and the SRAMs
       (13,494 um2) fill 68.9% of the 43,290 um2 core first planned, and
       the floorplan check accepted 59% to 68%, so the first 2.0 layout
       would fail it. At 62% the same netlist needs the 1.x outline.
     - serious
     - The specification states that the requirements' 62% set the 1.x
       outline, and that 2.0, an area recovery from that layout, starts at
       70%. The floorplan check holds 67% to 76%. No unit or lane is cut.
     - The floorplan check passes the 2.0 layout (run T6 and every later
       run) and fails the folded layout in the 1.x outline (run N0, 62.9%).
   * - DR13
     - A 260.2 x 173.5 um die gives a 255.9 x 169.2 um core, 1.512:1 and
       78.33 steps of the 2.16 um step that keeps the north-row SRAM pins
       on M4 tracks. The next whole step gives a 45,539 um2 die, over the
       goal.
     - serious
     - The core is 78 steps of 2.16 um high and 1.5 times that wide,
       252.72 x 168.48 um in a 257.04 x 172.80 um die (44,417 um2), with
       the 1.x margin of 2.16 um.
     - The sign-off's die area against the goal of 45,150 um2, and the
       floorplan check's aspect ratio (1.500).
   * - DR14
     - Net of the SRAM halos, 1.1's placed cells fill 67.5% to 69% of the
       rows against 56.8% in 1.x, and its synthesized cells 63% to 64%,
       above the global placement density of 0.60, so global placement
       cannot start.
     - serious
     - The specification gives the density over the rows left beside the
       halos, and the placement density is set from it at 0.70.
     - Trial T1, the first 2.0 placement, with its density figures in
       ``runs/outline_2.0.rst``.
   * - DR15
     - 1.x's tightest global-route cells, over the register file, were at
       105% to 109% of capacity with the per-layer reserve. The same wire
       in 10% less area scales them to about 115% to 130%, and the plan
       fixed the outline before any route.
     - serious
     - The folded netlist was placed and globally routed in the candidate
       outline before it was fixed, and the outline was fixed only with
       zero overflow and no hot spot worse than 1.x's.
     - Trials T1 to T6, with their congestion reports and maps, in
       ``runs/outline_2.0.rst``.

Release 3.0
-----------

The plan of release 3.0, a 1.6 GHz grade of 2.0 signed off at 625 ps and at
727 ps on one layout, was reviewed in one round by one reviewer who read the
requirements, the whole plan with its section on release 3.0, the locked
limits and constraints, and the 2.0 records, and looked for faults against
the budgets and at mode changes. The specification's section 1.6 GHz grade
holds the result.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR16
     - The plan weighed added cycles against the testbench's 23,354. The
       worst case is 29,820 at six lanes and 30,845 at five, and each cycle
       between issue and keep costs 1,024 a frame. A radix-2 divider (+4), a
       split overlap stage (+1) and a split ranking (+1) give 35,964 at six
       lanes, and exceed 36,000 at five.
     - serious
     - The budget is the specification's worst case. The grade adds no
       cycle at all, because the status word's cycle field is part of the
       function and the testbench's cases hold the model's count of every
       frame. Paths close inside their stages.
     - The locked testbench's 12 runs, which compare every status word with
       its cycle field, and ``workload``'s frame bound.
   * - DR17
     - With the port budgets kept in ps, the status register to
       ``obj_out_status`` (+63 ps at 727 ps) becomes -39 ps, and
       ``box_in_valid`` to the ingest ready register (+80 ps) becomes
       -22 ps. Neither path can be pipelined.
     - serious
     - Every output is a register, except ``box_in_ready`` and
       ``obj_out_valid``, which keep the one gate by which the reset closes
       them: a register of their own would need the synchronizer's first
       stage, which must feed the second stage alone (run H1 failed the
       crossing check). Inputs meet little logic before their first
       register, and the port registers' clock is held within the
       port-register skew limit. A skid buffer is not used, because it
       would take a word where the interface holds ready low. Both paths
       close by placement and sizing.
     - Sign-off timing of the port groups at 625 ps in ``func``, the
       port-register skew report (``make clock-report``), the sign-off's
       crossing check, and the testbench's reset runs for the port
       behaviour.
   * - DR18
     - The plan moved the bus stages into strips inside the macro rows, as
       run L1 tried, which cost the register file's read 3 to 15 ps, while
       the bus outputs lose only about 3 ps at 625 ps.
     - minor
     - The stages stay where the placer puts them, the outputs close with
       buffering, and the first stage's clock is planned early against the
       bus-input hold buffers.
     - The bus output rows of the 625 ps triage, and the hold-buffer count
       on the bus inputs (``scripts/bus_hold_buffers.py``) before and after.
   * - DR19
     - The select is already one-hot in 2.0, so the plan's first remedy for
       the register file gains nothing. The next-cycle visibility path
       (``entry_band`` to ``byte_total``, 13 deep, +24 ps at 727 ps) becomes
       about -78 ps, worse than the read (-63 ps), and the plan did not size
       it.
     - serious
     - The specification sizes both paths of requirement 6 and closes them
       by placement, sizing and Vt, with no split of the ranking.
     - The register file's read report (``make rf-report``) and the placed
       triage's register-file classes at 625 ps, with the testbench runs at
       the frame bound.
   * - DR20
     - 2.0's worst paths carry 630 to 662 ps of cell, wire and slack at
       727 ps, so at 625 ps they have 528 to 560 ps, not the 565 ps that
       the plan gave. A unit re-timed to 565 ps misses by up to 37 ps.
     - serious
     - The specification sets 550 ps for a unit's own paths and 530 ps for
       paths between units, from the 2.0 triage less 102 ps.
     - The placed 625 ps triage of run H0 (``runs/triage_3.0_place.rst``)
       against those figures, and the placed triage of each re-timed unit.

Release 3.1
-----------

The plan of release 3.1, the 3.0 engine laid out again with spare cells for
metal-only changes and with the box input's and object output's registers
at their pins, was reviewed in one round by one reviewer who read the
requirements, the whole plan with its section on release 3.1, the 3.0
records and the scan and flow scripts, and looked for faults in ordinary
operation, at limits and mode changes, and against the budgets. The
specification's section Spare cells and port registers holds the result.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR21
     - A condition is added on the worst path of ``u_control``
       (``survivor_count`` to ``loop_done_q``, +14.3 ps routed at 625 ps)
       through a spare 20 um away. The tapped driver takes about 3.5 fF
       more (10 to 25 ps at SS), a minimum-size spare NAND driving 20 um
       back takes 49 to 75 ps, and even an inversion through INVx1 costs
       35 to 55 ps in all, so the slack ends at about -25 to -85 ps.
       ``u_assign`` (+14.0 ps) and ``u_ingest`` (+28.6 ps) fail the same
       way. The plan's 5 ps for 20 um was the bare wire.
     - serious
     - Spare gates of drive 1 or more, clusters about 12 um apart over the
       control units, and the cost of one spare hop measured in a trial
       change. A change on an endpoint whose slack at 625 ps is below that
       cost needs base layers, or holds at 727 ps only. The trial is made
       on such a path, not on a status bit with slack to spare.
     - The trial change's sign-off at 625 ps, and the 3.1 record's list of
       each unit's endpoints at 625 ps whose slack is below the cost of one
       spare hop.
   * - DR22
     - A status bit is inverted in egress and the database is
       detailed-routed again. The router also moves neighbours and clock
       trunks, so the port registers' clock arrivals shift, while 3.0
       leaves 3.55 ps of port-register skew (27.7 of 31.25 ps), +7.5 ps of
       hold at FF and +11.8 ps of setup. The frozen check with
       ``base_layers`` compares cells and fill only and passes all the
       same, and no cell can be added to repair what moved.
     - serious
     - The trial is routed with every net that it does not touch held, and
       has its own sign-off configuration with a ``[frozen]`` table that
       keeps ``base_layers``, ``pins`` and ``outline``. It passes the whole
       sign-off at 625 ps and the timing checks at 727 ps.
     - The trial's own configuration,
       ``signoff/carpinus_nms_metal_eco.toml``, with its ``[frozen]``
       table, its whole sign-off at 625 ps and its timing at 727 ps, and
       the 3.1 record's before-and-after comparison of the clock nets'
       wiring, the port-register skew and both grades' port arcs.
   * - DR23
     - A flag is added through a spare SDFHx1 one gate away from a gated
       register. At FF the path has 29 to 37 ps of clock to output and
       about 5 ps of gate, against 8 ps of uncertainty, up to 7 ps of hold
       time and the skew between the ungated spare and its gated neighbour
       (29.1 ps over all registers at FF in 3.0), about -9 ps. The cluster
       had no delay cell, only its one buffer.
     - serious
     - A hold delay cell (HB1xp67) in every cluster, which leaves the
       buffer free for a long wire. The record gives each spare flop's
       clock arrival at FF against the gated registers within 20 um.
     - The hold delay cell in every cluster, the 3.1 record's table of
       spare-flop clock arrivals at FF against the gated registers within
       20 um, and the trial's hold at FF.
   * - DR24
     - In 3.0 the box inputs carried 35 to 45 ps of wire, which covered
       their hold. With their registers within 10 um of the pins they
       behave as the bus inputs did (1,216 hold buffers on 544 inputs
       before the first stage was clocked early), about 90 to 150 buffers
       on the 66 box inputs and ``obj_out_ready``, which the plan had not
       counted. Clocking these registers early is not open, since only
       3.55 ps of port-register skew is left.
     - minor
     - The buffers are counted in the area and power, and room is left for
       them beside the pins.
     - The hold-buffer count on the box inputs in the 3.1 record, and hold
       at FF of the box input group.
