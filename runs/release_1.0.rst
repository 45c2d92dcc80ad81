Release 1.0
===========

Release 1.0 is commit 6412493, tagged ``v1.0``. Its views and its sign-off
come from one run of a fresh clone of that commit, started as the README
says, with ``make signoff RELEASE=1 NUM_THREADS=8`` and nothing else. The
run rebuilt the frozen RTL (030c5c3) to GDS, built and checked the hand-off
views, ran the whole sign-off with the release bars (``--release``, where
nothing may be open), and then every own check and the timing triage. The
clone sat beside the locked limits, so the lock was compared. It started at
08:28 and ended at 09:10 UTC, 41 min 20 s in all, and exited 0::

    SIGNOFF PASS carpinus_nms: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: PASS, every own check and view passes, and the sign-off gave SIGNOFF PASS

The pending list is empty. With the release bars the record check ran too,
and the run's 16 recorded figures lay within 2% of ``runs/signoff.csv``,
which W3 wrote. ``runs/triage.rst`` was written by this run, and differs
from W3's only in the commit that it names.

Checks
------

Times are seconds from the start of the sign-off (8 jobs). The sign-off took
2,115 s, its largest process peaked at 15.8 GB, and the machine's memory in
use peaked at 31.7 GB.

==============  =======  ====================================================
Check           Time     Result
==============  =======  ====================================================
lock            0        the limits equal the locked copy
rebuilt         2        5 of 5, every committed view equals the built one
placement       40       4 of 4
size            42       90,518 cells (limit 169,500)
structure       50       6 of 6
design          62       14 of 14
grid            63       7 of 7
crossings       173      6 of 6
coverage        195      99.84% lines, 99.49% branches
equiv           239      611 outputs and 22,903 registers proved
macros          251      11 of 11
bench           280      11 runs pass, 24.1 s of simulation
parasitics      307      3 of 3
electrical      308      13 of 13
slack           318      36 of 36
corners         320      11 of 11
lvs             393      7 of 7
power           1,178    131.4 mW at TT (an estimate)
exceptions      1,512    3 of 3
constrained     1,512    19 of 19
clocks          1,513    10 of 10
sdc             1,514    20 of 20
routing         1,773    0 violations
ir              1,775    1.75% VDD, 1.79% VSS
rtl             1,827    7 of 7, 52 of 70,622 points on 20,000 random cycles
gatesim         1,831    22 of 22
drc             1,960    0 beyond stock rules, 107 of 532 windows
mutants         2,099    29 of 30, 20 of 20
goals           0        frame cycles 23,354, die 50,167 um2
record          0        16 of 16 figures within 2% of the record
==============  =======  ====================================================

Figures against W3
------------------

Every figure equals W3's, because the layout is the same.

====================================  ====================  ====================
Figure                                W3 (c75ced7)          Release (6412493)
====================================  ====================  ====================
Setup at SS, ``func`` / ``shift``     +18.7 / +322.8 ps     +18.7 / +322.8 ps
Hold at SS / FF                       +28.0 / +9.3 ps       +28.0 / +9.3 ps
Clock arrival SS / FF                 280.1 / 171.2 ps      280.1 / 171.2 ps
Port-register skew at SS              14.6 ps               14.6 ps
Power at TT, of which macros          131.4 mW, 106.0 mW    131.4 mW, 106.0 mW
IR drop VDD / VSS                     1.75% / 1.79%         1.75% / 1.79%
Wire length, vias                     921,458 um,           921,458 um,
                                      1,124,192             1,124,192
Cells synthesized / placed            90,739 / 104,272      90,739 / 104,272
Die area                              50,166.9 um2          50,166.9 um2
Frame cycles                          23,354                23,354
Mutants, all / control                29 of 30, 20 of 20    29 of 30, 20 of 20
Coverage, lines / branches            99.84% / 99.49%       99.84% / 99.49%
Bench simulation                      25.4 s                24.1 s
Flow setup SS, hold SS / FF           +13.3, +27.3 / +6.9   +13.3, +27.3 / +6.9
Scan flush                            16 of 16 chains       16 of 16 chains
Gated share, SLVT share placed        95.09%, 10.19%        95.09%, 10.19%
Sign-off time, whole run              37 min, 43 min        35 min, 41 min
====================================  ====================  ====================

The register file's 4,185 cells lie in a box of 98.39 x 61.02 um, from
(57.02, 51.30) to (155.41, 112.32) um. At SS with OCV its worst read, from
the read-select register (the lane's registered entry index) to the operand
register, has +66.5 ps (lane 4), and an entry register to an operand
register +80.9 ps.

Views
-----

The views are those of this run's ``build/views``. The five small ones equal
the committed files in ``views/`` (the rebuilt check). The four large ones
are not committed.

==========================  ===========  ================================================================
File                        Bytes        SHA-256
==========================  ===========  ================================================================
``carpinus_nms.gds``        158,187,064  b0f1e9718b7bda3ef45537dc5b4b33a339904d2709fc87cb63c193e315665b83
``carpinus_nms.v``          21,382,235   dffeadb4fe3ad7428ec80074c3e92279a991cdce8e81419bb44620e1feea8e5b
``carpinus_nms_SS.spef``    145,629,948  3646d50bada88fd7c51f1f5ea07b18e217e8f90e791167d0a1cf8a088c51ad41
``carpinus_nms_FF.spef``    145,630,232  a9bead56d92fe9effaed3c510a032a842940c6c59bdee64bf083b4312fc7117e
``carpinus_nms.lef``        207,859      4141465693f156a3491c201ec83dac7b38f6cd034da3e08afeb2dd5a17a82ca4
``carpinus_nms_SS.lib``     3,213,478    a347a93795c422bcc5a53713b2aa39f647b8091d9e65cd650c2b6bd54373c04d
``carpinus_nms_FF.lib``     3,235,349    d65c5bad27fc58434e47604bef58d801596c26e3ffab0f75ac123be9f3c42800
``carpinus_nms_func.sdc``   581,490      da5c481de2fcc218bcb3d01bd29b4a58118f00d3cc6a6dc8093ca62078ab3f17
``carpinus_nms_shift.sdc``  582,704      1d9b7a1e5ffe4bcbed8f2cee3d5aa68eea875077d309fb000f3826ec9630bf09
==========================  ===========  ================================================================

The netlist and both SPEF files have the same SHA-256 as W3's. The GDS has
the same size but not the same SHA-256, because it carries the time at
which it was written, so a rebuild gives a GDS that differs only there.

What the README did not say
---------------------------

* The run writes ``runs/triage.rst`` into the checkout (the README names it
  among the outputs), so the clone's working tree is not clean afterwards.
* The README gave about 28 GB of memory in use at the peak, from W3. This
  run reached 31.7 GB, and the README now says about 32 GB.
* The release bars also compare the figures with ``runs/signoff.csv``, so a
  release run must follow a recording run of the same layout.

Open
----

Nothing of the sign-off is open. The weaknesses that remain are listed in
the README and in *Carpinus-NMS integration notes*: the surviving mutant at
``nms_assign.sv:684``, which run B1 reasons to be equivalent; the feature-bus
stages in the north half (run L1); DRC on 107 of 532 windows; and power, IR
drop and SRAM paths as estimates on typical-only SRAM views.
