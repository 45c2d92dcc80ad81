Run W1: the first whole sign-off
================================

This run is the whole sign-off of ``carpinus_nms`` on the routed and filled
layout of commit 6811c82, built from a clean folder with ``make final`` and
8 threads (2 min 42 s). The sign-off read the flow's final DEF and merged
GDS and the synthesized netlist, in both modes (``func`` at 727 ps,
``shift`` at 5 ns) and at SS, TT and FF with its own extraction. It ran
with ``-j 8`` and took 51 min 32 s of wall time. Memory in use on the
machine peaked at 29.9 GB (sampled every 10 s, other work included), and
the largest single process held 10.8 GB.

The verdict is ``SIGNOFF FAIL``: 26 checks passed, static IR drop failed on
both rails, and two checks could not run (``rtl`` and ``record``)::

    FAIL  ir           0 of 2 items passed, 2095 s
            fail drop/VDD: 11.568 % (at most 3), 81 mV at g_band[2].u_sort.u_band_a.u_mem (155.875, 160.608)
            fail drop/VSS: 8.5027 % (at most 3), 59.5 mV at g_band[2].u_sort.u_band_a.u_mem (155.875, 160.224)
            note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
    ERROR rtl          0 of 1 items passed, 420 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/nms_iou_lane.sv:116: ERROR: syntax error, unexpected '{'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for carpinus_nms: run once with --record, and commit it
    SIGNOFF FAIL carpinus_nms (not signed off): 26 passed; failed: rtl, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

With the rows of ``signoff/pending`` the same results give ``SIGNOFF OPEN``.

Static IR drop
--------------

The drop is a miss of the design. Both rails are fed over their 13 M9 straps
at 133.0 mW (TT, from the sustained workload), and the worst points are the
supply pins of the north band banks, with the track table and the south band
banks next. 18,146 of 232,247 VDD pins lie more than 3% below the supply, so
the standard cells around the macros miss as well. The grid has carried this
drop since the M5-to-M8 via stacks were held to two rows of cuts to clear the
global-route overflow, and its drop had not been checked after that change.
The macro figure in the power includes, for each SRAM, the kit model's clock
energy (3.83 mW at 1.375 GHz) and the specification's 2.0 mW or 3.0 mW on top
of it, because the sign-off adds ``macro_mw`` to what Liberty gives. That
raises the current at the macro pins well above the specification's figures.
A grid fix needs more cuts between M5 and M8 where the SRAM pins are fed, or
straps closer to the band banks, without bringing back the overflow.

RTL comparison and record
-------------------------

The ``rtl`` check could not read the RTL. Its Yosys pass left
``u_kept_rf.entry_word`` and ``u_kept_rf.entry_band_q`` as ``$mem_v2``
cells, because each of the 32 entries was written on its own gated clock
into one array, and ``memory_map`` does not lower a memory with 32 write
clocks. Its second reader stopped at ``rtl/nms_iou_lane.sv:116``, a
``return`` of a concatenation. The mutants check notes the same cell. This
was the RTL's form, not a fault of the command: commit eb40d6d keeps each
entry in a slice of one flat vector and assigns the lane functions' results
by name. Run alone on a fresh final build of commit 53512fe, which has that
change, the ``rtl`` check passed all 7 items, with 52 of 70,664 compare
points resting on 20,000 random cycles (``u_control.byte_rank_q`` and
others) rather than a proof.

The ``record`` check has no ``runs/signoff.csv`` to compare with. The figures
are written by a run with ``--record`` once a whole run is accepted.

Figures
-------

==============================  ==============  ==============  ==============
Timing (slack, ps)              SS              TT              FF
==============================  ==============  ==============  ==============
Setup, ``func``                 +34.3           +165.5          +204.2
Hold, ``func``                  +23.6           +13.4           +6.6
Setup, ``shift``                +200.3          +248.5          +276.6
Hold, ``shift``                 +23.6           +13.4           +6.6
Clock insertion (mean)          279.4           208.6           168.8
==============================  ==============  ==============  ==============

No endpoint has negative slack in either mode at any corner, so the total
negative slack is 0 everywhere. The worst setup path at SS is
``g_lane[0].u_lane.extent_b_width[6]`` to ``partial_b_sum[13]``, and the
worst hold at FF is ``fbus_in_data[148]`` into ``u_fbus_north``. Clock skew
is 44.8 ps, port-register skew 22.9 ps (limit 36.4 ps in ``func``), and the
worst clock-pin slew 27.3 ps at TT (limit 60 ps). Paths through the SRAMs
are estimates, because the macros have typical views only.

==============================  ==============================================
Item                            Result
==============================  ==============================================
Cells                           92,684 synthesized (92,512 logic), 105,911
                                placed with fill and taps, 22,903 registers
Area                            17,709 um2 of cells, 13,494 um2 of macros,
                                65.2% of the 268.92 x 179.28 um core
Power at TT                     133.0 mW (an estimate): internal 81.5,
                                switching 12.0, leakage 2.5, and 37.0 of
                                SRAM figures added; macros 106.0 of it,
                                clock 13.3; 10,833 nJ over 81,448 ns
IR drop                         VDD 11.57% (81.0 mV), VSS 8.50% (59.5 mV)
Routing                         0 router violations, 0 opens, 0 shorts,
                                917,564 um of wire, 1,131,726 vias
DRC                             0 markers beyond the stock rules, 38,283 in
                                13 stock rules, on 107 of 532 windows
LVS                             0 opens, 0 shorts, 0 unlabelled ports
Frame cycles                    23,354 (bound 36,000)
Coverage and mutants            99.84% lines, 99.49% branches; 26 of 30 and
                                18 of 20 mutants caught
==============================  ==============================================

Register file
-------------

The placed bounding box and the worst read were measured with an OpenROAD
script of the run's own on the final DEF, with the sign-off's SS parasitics,
the functional constraints and a propagated clock. The 4,176 cells named
``u_kept_rf.*`` (1,027 um2) lie within (58.00, 49.68) to (159.41, 109.62) um,
a box of 101.41 x 59.94 um (6,079 um2) in the centre band. The AND-OR
selection was named after the lanes by synthesis, so its gates are not among
those cells.

The worst read from a lane read-select register through the 32:1 selection
into a lane operand register meets the cycle at SS with OCV::

    Startpoint: u_kept_rf.lane_select_q[5][15]$_SDFFE_PP0P_
    Endpoint: g_lane[5].u_lane.operand_a[42]$_DFFE_PP_
     299.7 ^ u_kept_rf.lane_select_q[5][15]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_L)
     370.8 ^ u_kept_rf.lane_select_q[5][15]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
     580.8 ^ rebuffer10355/Y (BUFx5_ASAP7_75t_SL)
     891.8 v g_lane[5].u_lane._5899_/Y (OR4x1_ASAP7_75t_R)
     892.3 v g_lane[5].u_lane.operand_a[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     947.1   data required time
      54.9   slack (MET)

The data path takes 592.6 ps. By lane, the worst slack is +93.1, +88.0,
+71.2, +69.2, +80.3 and +54.9 ps (lanes 0 to 5). The worst read from an
entry register into an operand register, which carries next-cycle
visibility, has +101.7 ps.

Not run
-------

DRC ran on 107 of the die's 532 windows. ``rtl`` could not run on this build (it passed later on a build of
53512fe), and ``record`` compared nothing. ``antenna`` has no rules on this kit, and
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed. Power
and IR drop rest on the kit's SRAM model and the specification's SRAM
figures, and are estimates. The project's own checks (scan shift, four-state
reset, shares, floorplan) were not run on this build.
