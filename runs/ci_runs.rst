Runs C1 to C3: the CI flow on clean clones
==========================================

These runs are the test command of the README (``make ci``) on a clean clone,
with an empty home folder and 8 threads: C1 at commit fcf3c0e (9 minutes),
C2 at commit 6811c82 (10 minutes) and C3 at commit c673a3c (13 minutes, with
a whole sign-off running beside it). Each ran the model self-test and width
proofs, the comparison of the committed cases with their generator, the
testbench runs and mutants, synthesis through detailed routing with the flow
checks in both modes, the early sign-off on the placed DEF, the floorplan and
scan check, the equivalence check with the RTL (C1 the placed netlist, C2 the
routed one), the gated and SLVT shares and the four-state reset testbench.
The lock was not compared, because the clones had no locked copy beside
them. C1 passed with 6 edges of global-route overflow on the pending list.
C2, after the blockage and via-stack changes of ``flow_closure.rst``,
passed with nothing pending. C3 added the scan shift simulation of the
routed netlist, which passed. C4, at commit 53512fe, after the register
file's entries became slices of one vector, routed with setup +25.5 ps and
hold +27.1 ps (SS) and +9.9 ps (FF), but global routing left one gcell edge
over capacity, which the flow check failed; it is now on the pending list.
C5, at commit ec34f90 with that row, passed every step in 17 minutes. C6, at
commit c0a1af4 (RTL frozen, the new grid and routing reserve, coverage in
the bench step), passed every step in 23 min 25 s with the pending list
empty: setup +13.3 ps (SS), hold +27.3 ps (SS) and +6.9 ps (FF), no
global-route overflow and no router violation, and the routed netlist
equal to the RTL. C7, at commit 10699aa (run records added to C6's tree), repeated
every figure of C6 in 19 min 42 s. C8, at commit 755756d (the status word's
cycle field checked), passed every step in 18 minutes with the same flow
figures as C6, and its mutant check caught 29 of 30 and 20 of 20. C9, at the release tag
v1.0 (6412493), passed every step in 16 minutes with the same figures. The figures
below are C2's, and C3 repeated every one of them.

Synthesis gave 92,702 cells (22,903 registers). The floorplan generator sized
the core at 268.92 x 179.28 um (48,212 um2) for 62.1% utilization, with the
die at 273.24 x 183.60 um. The 16 scan chains hold 1,431 or 1,432 flops each.

Flow checks on the routed database (extracted SPEF for each corner)::

    pass     flow_macros          illegal_macros 0
    pass     flow_supplies        unconnected_supplies 0
    pass     flow_unrouted        unrouted_nets 0
    pass     flow_unconstrained   unconstrained_func 0
    pass     flow_setup_slack     setup_func_slow 27.9 ps (tns 0.0)
    pass     flow_hold_slack      hold_func_slow 22.2 ps (tns 0.0)
    pass     flow_setup_slack     setup_func_fast 184.1 ps (tns 0.0)
    pass     flow_hold_slack      hold_func_fast 4.9 ps (tns 0.0)
    pass     flow_unconstrained   unconstrained_shift 0
    pass     flow_setup_slack     setup_shift_slow 201.5 ps (tns 0.0)
    pass     flow_hold_slack      hold_shift_slow 22.2 ps (tns 0.0)
    pass     flow_setup_slack     setup_shift_fast 277.5 ps (tns 0.0)
    pass     flow_hold_slack      hold_shift_fast 4.9 ps (tns 0.0)
    pass     flow_constraints     unmatched_constraints 0
    pass     flow_overflow        global_route_overflow 0
    pass     flow_router_drc      router_violations 0
    check flow: 16 items, 0 failed outside the pending list

Sign-off, testbench and mutants, then the early run on the placed DEF::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 177 s
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model; see build/signoff/bench/mutants/proofs/proof_model.log
            note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2
            note: survivor 0 (all): rtl/nms_kept_rf.sv:70: u_kept_rf.entry_band[94] inverted (Yosys's $memrd_v2, pin DATA, bit 1 of 3)
            note: survivor 7 (all): rtl/nms_iou_lane.sv:115: bit 16 of '(first & second) | (first & third) | (second & third)' stuck at 0 in 'first & third', in the logic of g_lane[5].u_lane.partial_overlap_sum (Yosys's $and, pin A, bit 17 of 18)
            note: survivor 22 (all): rtl/nms_assign.sv:531: bit 23 of '{TRACKS{tie_columns[j]}} & tight[j]' stuck at 0 in 'own_tight | ({TRACKS{tie_columns[j]}} & tight[j])', in the logic of u_assign.own_tight (Yosys's $or, pin B, bit 23 of 32)
            note: survivor 29 (all): rtl/nms_band_sort.sv:173: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_band[1].u_sort.tag1_valid
            note: survivor 99 (control): rtl/nms_iou_divider.sv:124: 'stage_valid[s]' stuck at 1, in the logic of g_lane[1].u_lane.u_divider.stage_quotient
            note: survivor 105 (control): rtl/nms_assign.sv:453: 'phase == 3'd3' stuck at 1 in 'state == STEP && phase == 3'd3', in the logic of u_assign.tree_first
    SIGNOFF PARTIAL carpinus_nms (not signed off): 3 passed; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    note: an early run on /var/cache/carpinus/ci/6811c82/build/flow/results/asap7/carpinus_nms/base/3_place.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
    PASS  placement    2 of 2 items passed, 15 s
            note: only taps were judged, by the rows and by the 99278 of 99278 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 215 s
    PASS  constrained  19 of 19 items passed, 216 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n
    PASS  sdc          20 of 20 items passed, 217 s
    SIGNOFF PARTIAL carpinus_nms (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Other checks of the run:

* equivalence of the routed netlist with the RTL: equivalent, 18 macros
  compared at their pins, scan shift held off, in 27 s;
* floorplan and scan check: utilization 0.632 placed, 22,901 of 22,903 flops
  are scan flops (the other two are the reset synchronizer);
* gated share 90.17% (19,669 of 21,813 flops) on the synthesized and placed
  netlists;
* SLVT share 7.07% synthesized, 9.69% placed;
* four-state reset testbench: no unknown control output over 7,779 cycles.

What was not run: the whole sign-off (timing with its own extraction,
power, IR drop, DRC, LVS, gate-level simulation, structure and crossings).
The scan shift simulation of C1 took the newest netlist, which was the
placed one, written after the chains were cut again at the clock tree, and
failed 6 of 16 chains by one flop. It now names the routed netlist and
traces every chain against the chain file first. In C3 all 16 chains (1,431
or 1,432 flops) matched their trace and passed all 2,880 pattern bits at
scan_out.
