Run W2: whole sign-off of the frozen design
===========================================

This run is the whole sign-off of ``carpinus_nms`` at commit 706fe15, on a
clean clone, with the RTL frozen at 030c5c3, the power grid of run I1 and
the routing reserve of run G1. ``make final check-flow`` with 8 threads
built the layout (run R2, 163 s for the last stages), and then
``signoff run signoff/carpinus_nms.toml -j 8 --record`` ran every check in
both modes at SS, TT and FF with its own extraction. It took 68 min 25 s of
wall time, and its largest process held 15.5 GB. Memory in use on the
machine peaked at 35.3 GB (sampled every 15 s, a second flow run included).
The record run wrote ``runs/signoff.csv``.

The verdict is ``SIGNOFF PASS``, with the pending list empty::

    PASS  slack        36 of 36 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  power        3 of 3 items passed, 1654 s
    PASS  rtl          7 of 7 items passed, 2162 s
    PASS  ir           2 of 2 items passed, 2286 s
    PASS  routing      6 of 6 items passed, 2344 s
    PASS  drc          3 of 3 items passed, 3738 s
    PASS  gatesim      22 of 22 items passed, 3903 s
    PASS  mutants      2 of 2 items passed, 4087 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS carpinus_nms: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clone, which has no locked copy beside
it. ``signoff lock`` in the working checkout gives ``LOCK PASS``. The
``record`` check had nothing to compare, because this run wrote the record.
``antenna`` has no rules on this kit, and ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have nothing listed.

Figures
-------

==============================  ==============  ==============  ==============
Timing (slack, ps)              SS              TT              FF
==============================  ==============  ==============  ==============
Setup, ``func``                 +18.7           +159.7          +200.4
Hold, ``func``                  +28.0           +16.1           +9.3
Setup, ``shift``                +322.8          +334.6          +342.1
Hold, ``shift``                 +28.0           +16.1           +9.3
Clock arrival (mean)            280.1           210.2           171.2
==============================  ==============  ==============  ==============

The worst setup path at SS runs from ``g_lane[4].u_lane.operand_a[12]`` to
``extent_overlap_width[1]`` of the same lane. Port-register skew is 14.6 ps
at SS (limit 36.35 ps), clock skew 33.6 ps and the worst clock-pin slew
25.8 ps at TT (limit 60 ps).

==============================  ==============================================
Item                            Result
==============================  ==============================================
Cells                           90,739 synthesized, 104,272 placed with fill
                                and taps, 22,903 registers
Area                            17,620 um2 of cells, 13,494 um2 of macros,
                                65.0% of the 268.92 x 179.28 um core
Power at TT                     131.4 mW (an estimate): internal 79.8,
                                switching 12.0, leakage 2.5; macros 106.0 of
                                it, clock 13.3
IR drop                         VDD 1.75% (12.3 mV at input3446), VSS 1.79%
                                (12.6 mV at g_band[2].u_sort._3003_)
Routing                         0 router violations, 0 opens, 0 shorts,
                                921,458 um of wire, 1,124,192 vias
DRC                             0 markers beyond the stock rules, 45,596 in
                                14 stock rules, on 107 of 532 windows
LVS                             0 opens, 0 shorts, 0 unlabelled ports
Frame cycles                    23,354 (bound 36,000)
Coverage and mutants            99.84% lines, 99.49% branches; 29 of 30 and
                                19 of 20 mutants caught
Gate-level simulation           11 runs on each netlist from three random
                                starts and from all ones
RTL comparison                  7 of 7, with 52 of 70,622 compare points on
                                20,000 random cycles rather than a proof
==============================  ==============================================

Own checks
----------

``make scan-flush xcheck gated-share slvt-share check-floorplan check-flow
clock-report rf-report views equiv`` ran on the same build, as ``make
signoff`` runs them, and every one passed:

==============================  ==============================================
Check                           Result
==============================  ==============================================
Flow checks, both modes         16 items, setup +13.3 ps SS, hold +27.3 ps SS
                                and +6.9 ps FF, overflow 0, router DRC 0
Scan shift                      16 chains of 1,431 or 1,432 flops, every bit
Four-state reset                XCHECK PASS
Gated share                     95.09% (20,742 of 21,813 flops)
SLVT share                      7.57% synthesized, 10.19% placed
Utilization (placed)            0.629
Clock tree, SS / FF             mean insertion 277.5 / 169.0 ps, skew 37.2 /
                                25.0 ps, port-register skew 13.5 / 10.7 ps
Views                           all nine written and checked
Equivalence                     routed netlist equal to the RTL
==============================  ==============================================

Register file
-------------

``make rf-report`` on the final layout, with the SS parasitics, the
functional constraints, 5% OCV and a propagated clock, puts the 4,185 cells
named ``u_kept_rf.*`` (1,027 um2) within (57.02, 51.30) to (155.41, 112.32)
um, a box of 98.39 x 61.02 um. The selection gates named after the lanes are
not among them. The worst read, from a lane's read-select register through
the 32:1 selection into its operand register, has +66.5 ps, and the worst
path from an entry register into an operand register, which carries
next-cycle visibility, has +80.9 ps::

    rf report: read, read-select register to operand register, worst slack 66.5 ps
    rf report: read, entry register to operand register, worst slack 80.9 ps
    rf report: lane 4, worst read slack 66.5 ps, u_kept_rf.lane_select_q[4][10]$_SDFFE_PP0P_/QN to g_lane[4].u_lane.operand_a[29]$_DFFE_PP_/D

Before and after
----------------

=======================  ====================  ====================
Item                     W1 (6811c82)          W2 (706fe15)
=======================  ====================  ====================
Verdict                  FAIL (ir, rtl,        PASS
                         record)
Setup / hold, ps         +34.3 / +6.6          +18.7 / +9.3
IR drop VDD / VSS        11.57% / 8.50%        1.75% / 1.79%
Global-route overflow    0                     0
Power                    133.0 mW              131.4 mW
=======================  ====================  ====================

Weaknesses and what was not run
-------------------------------

* DRC ran on 107 of the die's 532 windows, as the sign-off draws them.
* Power, IR drop and every path through an SRAM rest on the kit's
  typical-only SRAM models and the specification's SRAM figures, so they
  are estimates.
* The surviving mutants change only the status word's cycle count
  (``nms_assign.sv:430``, which costs one extra search step of 6 cycles) or
  are equivalent. The testbench masks the cycle field of the status word
  against the model, because the specification gives the search time only
  as a bound. A check of that field against a step count that the
  specification defines is the planned better test.
* The testbench's runs now take 32 to 44 s together, against the budget of
  40 s, depending on the load of the machine.
* The two feature-bus stages are placed at y = 100 to 180 um, not the second
  one just inside the south macro row, as the plan places it (see
  ``route_overflow.rst``).
