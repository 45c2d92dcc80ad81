Release 2.0
===========

Release 2.0 is commit 3ff4c9e, tagged ``v2.0``. It is release 1.1's
function, unchanged, in a 257.04 x 172.80 um die (44,416.5 um2), a new
layout from RTL (``layout_2.0.rst``). Its views and sign-off come from one
run, V4, of a fresh clone of that commit, started as the README says, with
``make signoff RELEASE=1 NUM_THREADS=8`` and nothing else. The clone sat
beside the locked files, so the lock was compared.

The run synthesized the RTL, built the layout through the timing ECO to
GDS, built the views, ran the whole sign-off with the release bars
(``--release``, where nothing may be open), and then every own check of the
layout. It started at 10:30:59 and ended at 11:23:51 UTC, 52 min 52 s in all, and
exited 0::

    signoff: PASS, every own check and view passes
    signoff: SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults

The pending list is empty. With the release bars the record check ran:
16 of 16 recorded figures lay within 2% of ``runs/signoff.csv``, against the rows that W6 wrote.

Figures
-------

============================================  ====================
Figure                                        V4
============================================  ====================
Verdict                                       PASS, 30 checks passed
Die area                                      44,416.5 um2 (goal 45,150)
Setup at SS / FF, ``func``                    +23.1 / +216.5 ps
Hold at SS / FF                               +26.3 / +7.9 ps
Static IR drop, VDD / VSS                     1.98% / 2.10%
Power at TT, sustained workload               131.29 mW (goal 131.4)
Wire length                                   853,028 um
Cells, synthesized / placed                   91,097 / 103,847
Frame cycles                                  23,354
Mutants, all / control                        96.7% / 100%
Coverage, lines / branches                    99.84% / 99.49%
============================================  ====================

The figures equal those of W6 (commit 42a4314, whose layout files the
release commit does not change), and the rebuilt check found the five
committed views equal to the ones the run built, so the layout is the same.

Not run
-------

CI had not run on the release commit when this record was written; its last
local run then was C10, on commit a4d107c. Afterwards, run C11 of ``.ci/run``
on a clean clone of e633c50, the release commit with this record added,
exited 0 in 18 min 46 s (``layout_2.0.rst``). DRC ran on the windows that
the sign-off draws, not on the whole die. Power, IR drop and every path
through an SRAM rest on the kit's typical-only SRAM views and are
estimates.
