Run I1: static IR drop of the power grid
========================================

Sign-off run W1 failed static IR drop on both rails against the 3% limit.
In the figures below, the first number is the drop and the second is where it
is worst::

    fail drop/VDD: 11.568 % (at most 3), 81 mV at g_band[2].u_sort.u_band_a.u_mem (155.875, 160.608)
    fail drop/VSS: 8.5027 % (at most 3), 59.5 mV at g_band[2].u_sort.u_band_a.u_mem (155.875, 160.224)

This run found the cause with a fast estimate, changed ``flow/pdn.tcl``, and
measured the new grid with the sign-off's power and ir checks on a final
build of 3fcd1e7. The grid changed and nothing else did. The grid landed at commit 00083e6,
which also removed the two IR rows from ``signoff/pending``.

The estimate
------------

The estimate is an OpenROAD session that follows the method that the sign-off states. It
reads the final layout and sets the kit's resistances in ohms a square or a
cut. These are the values in the platform's ``setRC.tcl`` times the minimum
width. M8 and M9 take M7's 0.401 ohms a square, because the technology LEF
gives no resistance for any layer. Each instance is loaded with its power
from the sign-off's ``power/instances.tsv``, and each SRAM gets its added
figure from the limits on top. The net is fed over its M9 pin shapes, and
``analyze_power_grid`` solves it. When it reads W1's layout and power, the
estimate gives 11.57% and 8.50%, the same as W1, in about one minute per
rail. To try a grid candidate, the session removes the supply wiring, builds
the candidate with ``pdngen``, and solves again.

The session must not run ``set_layer_rc``. The solver uses that resistance in
place of the kit's value, and with the flow's M8 and M9 settings the same
grid read 11.02% instead of 11.57%.

Cause
-----

Each band bank draws 8.3 mA from VDD (5.83 mW), and the cost matrix draws
9.8 mA. The core M5 pitch of 10.8 um leaves a 16.72 um bank with one M5 pair
or none. On W1's grid, the M8 pairs lay 21.6 um apart, so the whole bank
current climbed to M8 through two M5-to-M8 stacks. Each stack had two rows
of cuts, about 14.1 ohms per stack through V5, V6 and V7. The stack over the
middle of bank g_band[2] A carried 4.34 mA, which is 61 mV of the 81 mV.
The VDD mesh had no M8 pair above y = 161.4 um, which is 20 um short of the
north core edge. The VSS mesh has a pair at 178.2 um, and so its drop was
lower.

To see which part of the path matters, one resistance at a time was set close
to zero, with the other resistances unchanged (VDD, W1's layout):

==========================================  ===============
Part of the path set near zero              Worst VDD drop
==========================================  ===============
none (W1)                                   81.0 mV, 11.57%
V5 to V7 (M5-to-M8 stacks)                  38.7 mV
M5                                          21.5 mV
stacks and M5 together                      10.4 mV
M4 (SRAM pins)                              72.7 mV
V4 (M4 to M5)                               76.6 mV
M8 and V8                                   77.1 mV
M1, M2, V1 to V3                            75.3 mV
M6, M7                                      81.0 mV
==========================================  ===============

The stacks and the thin M5 path to them cause the drop. The macro
connection, M8 and the rails each cause less than 9 mV.

Fix
---

Each change below was kept because the estimate showed that it lowered the
worst drop.

- **Macro grid.** Every SRAM gets its own M5 pairs (0.12 um) every 2.16 um.
  A band bank has eight pairs. Each pair is joined to every M4 supply pin and
  to every M8 pair above it. With this and the denser M8, the worst SRAM
  drop fell from 81 mV to 7 mV (1.0%). The stacks over the SRAMs keep two
  rows of cuts. A full stack lowers that drop
  further (0.32% against 0.85% on W1's layout), but its M6 landing is 1.5 um
  tall, and the deck's M6.W.2 allows at most 0.64 um. Full stacks also raised
  the first global-route overflow over the SRAMs (2,233 against 416 edges
  short of tracks).
- **M8 pitch from 21.6 um to 10.8 um.** There are twice as many stacks on
  every M5 strap. A pair now lies within 1 um of each of the north and south
  core edges, where the feature-bus stages sit. M8 carries no signals.
- **Core M5 pitch from 10.8 um to 7.2 um.** With the SRAMs fixed, the worst
  pins are the ends of rows beside an SRAM halo. Those rows are fed from one
  side only, and the clock buffers and read registers that face the SRAM pins
  sit at those ends. The M5 pitch sets how far a row end can be from its
  strap.
- The width of the core M5 (0.12 um), the two-row stacks in the core, the M9
  straps and the cut pitches are unchanged. Every via in the new grid is of a
  type that W1 passed.

Candidates on the same placement and power (the final layout of 3fcd1e7 and
its sign-off power). The M8 and M5 columns give the pitch in um:

==========  ==========  ==================  ==================  =============
M8          Core M5     VDD                 VSS                 Overflow,
                                                                first / final
==========  ==========  ==================  ==================  =============
21.6 (W1)   10.8        11.60%              not run             6 / 5
10.8        10.8        2.04%               1.96%               7 / 5
7.2         10.8        1.84% (sign-off)    1.71% (sign-off)    16 / 6
10.8        7.2         1.69%               1.92%               8 / 2
10.8        5.4         1.38%               not run             16 / 7
==========  ==========  ==================  ==================  =============

The overflow figures come from a full flow run with each grid, so each has
its own placement. The row with M8 at 10.8 um and core M5 at 7.2 um is the
committed grid.

Two other candidates were set aside. Core M5 straps of 0.216 um gave 1.58%
on W1's layout, but they need a V4 bar cut whose M4 enclosure is zero, so they
could break V4.M4.EN.1. An M8 pitch of 7.2 um doubled the first global-route
overflow. That overflow lay on the stacks of the M5 column at x = 89 um in
the register file.

Result
------

The final build of 3fcd1e7 with the new grid was checked with
``signoff run signoff/carpinus_nms.toml --only power,ir -j 4`` (about 16 minutes)::

    PASS  power        3 of 3 items passed, 777 s
    drop/VDD: 1.7697 % (at most 3), 12.4 mV at input3446 (145.179, 156.33)
    drop/VSS: 1.8224 % (at most 3), 12.8 mV at u_fbus_south._1048_ (144.801, 149.58)
    fail pending/drop/VDD: nothing fails under the pending row carpinus_nms:ir:drop/VDD: remove the row
    fail pending/drop/VSS: nothing fails under the pending row carpinus_nms:ir:drop/VSS: remove the row

==============================  ====================  ====================
Item                            W1 (6811c82)          I1 (3fcd1e7)
==============================  ====================  ====================
Power at TT                     133.0 mW              131.4 mW
VDD drop                        11.57% (81.0 mV)      1.77% (12.4 mV)
VSS drop                        8.50% (59.5 mV)       1.82% (12.8 mV)
VDD pins over 3% / over 2%      18,146 / 56,898       0 / 0
Worst SRAM (VDD)                81.0 mV               7.0 mV
==============================  ====================  ====================

The worst pins are now standard cells at row ends beside SRAMs. On W1's
layout and power, the same grid gives 2.03% and 1.97%. The ``grid`` and
``macros`` checks pass on the new build.

Routing
-------

The flow checks on the same build (4 threads) give setup +13.0 ps at SS,
hold +22.9 ps at SS and +4.5 ps at FF, no router DRC violation and no open
item outside the pending list. Global routing leaves 8 edges over capacity
after its first pass and 2 after repair. The old grid on the same commit and
thread count gives 6 and 5, with setup +19.3 ps and hold +2.0 ps at FF.

The overflow does not come from the grid. At 53512fe the one edge over
capacity was M3 (capacity 27, usage 28) at (97.5, 79.8) um. Its nets are
``fbus_out_data[69]`` to ``[71]`` and lane nets where the bus crosses the
register file. No supply shape lies in that gcell. The edges at 3fcd1e7 lie
in the same area (x = 84 to 100 um, y = 60 to 91 um), most of them beside
the M5 column at x = 89 um. Removing the whole grid from the placed design
still leaves 2 edges there and a tightest area of 103%. With the grid it is 4
edges. One more edge lies over band bank 7 A on an M8 row, with a capacity
of 3. The old grid had one in the same place. Detailed routing clears all of
them.

Not checked
-----------

DRC and LVS were not run on the new grid. Its via types are the ones that
W1 passed, but the M5 columns, the stacks over the SRAMs and the M8 pairs are
denser. The figures of this run come from 4 threads, and the CI runs use 8.
With the old grid, 3fcd1e7 gave 6 overflow edges at 4 threads, and C4 and C5
gave 1 at 8 threads. How much of that difference comes from the reset
synchronizer change and how much from the thread count was not separated.
Power and IR drop rest on the kit's SRAM model and the specification's SRAM
figures, so they are estimates.
