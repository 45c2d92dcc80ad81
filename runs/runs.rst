Runs
====

Each row is one run of the full-size design at 727 ps. Slack is in ps,
setup at SS and hold at SS and FF, with 5% OCV and the specification's
uncertainty. Placement rows are on an ideal clock with placement
parasitics; routed rows are timed by the flow checks with the extracted
SPEF read for each corner. Overflow counts global-route edges over
capacity. Area is the area of every instance, the 18 SRAMs (13,494 um2) included, in
um2, and the utilization is that area over the core area, as the
specification defines it. W1 to W3 and V1 are whole sign-offs, timed by their own
extraction at SS, TT and FF. Runs P1 to F4 placed working trees between the
commits named, and the records of the runs that decided something are in
the files named in the last column.

====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
Run   RTL and flow             Lanes   Stage      WNS       TNS        Hold SS / FF     Overflow  DRC  Area (util)     Record
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
S1    cb444c4                  2 to 7  synthesis  n/a       n/a        n/a              n/a       n/a  n/a             sizing.rst
P1    2783dea and edits        5       place      -67.5     -5,807     not timed        n/a       n/a  not recorded    placement_timing.rst
P2    852c811                  6       place      -25.5     -945.5     not timed        n/a       n/a  not recorded    placement_timing.rst
P3    c22c19c                  6       place      -7.7      -7.7       not timed        n/a       n/a  not recorded    placement_timing.rst
F1    662379e and edits        6       route      +21.1     0          +33.5 / +8.5     20        0    32,900 (68%)    flow_closure.rst
F2    F1 with chains in        6       route      +27.0     0          +30.8 / +12.2    28        0    32,300          flow_closure.rst
      tree order
F3    F2 with hold margin 10   6       route      +15.4     0          +29.1 / +7.1     24        0    32,200          flow_closure.rst
F4    09c78c4                  6       route      +11.6     0          +25.0 / +9.5     6         0    32,100 (68%)    flow_closure.rst
C1    fcf3c0e, clean clone     6       route      +11.6     0          +25.0 / +9.5     6         0    31,499 (65%)    ci_runs.rst
F5    F4 with channel          6       route      +27.9     0          +22.2 / +4.9     0         0    31,441          flow_closure.rst
      blockage, 2-row stacks
C2    6811c82, clean clone     6       route      +27.9     0          +22.2 / +4.9     0         0    31,441 (65%)    ci_runs.rst
C3    c673a3c, clean clone     6       route      +27.9     0          +22.2 / +4.9     0         0    31,441 (65%)    ci_runs.rst
C4    53512fe, clean clone     6       route      +25.5     0          +27.1 / +9.9     1         0    not recorded    ci_runs.rst
C5    ec34f90, clean clone     6       route      +25.5     0          +27.1 / +9.9     1         0    not recorded    ci_runs.rst
W1    6811c82, whole run       6       final      +34.3     0          +23.6 / +6.6     0         0    31,203 (65.2%)  signoff_w1.rst
R1    3fcd1e7, reset sync      6       route      +19.3     0          +22.2 / +2.0     6         0    not recorded    route_overflow.rst
I1    3fcd1e7 with new grid    6       final      +13.0     0          +22.9 / +4.5     8         0    not recorded    ir_grid.rst
G1    00083e6 with layer       6       route      +13.3     0          +27.3 / +6.9     0         0    not recorded    route_overflow.rst
      reserve by layer
R2    706fe15, clean clone     6       final      +13.3     0          +27.3 / +6.9     0         0    31,352 (65%)    signoff_w2.rst
W2    706fe15, whole run       6       final      +18.7     0          +28.0 / +9.3     0         0    31,114 (65.0%)  signoff_w2.rst
C6    c0a1af4, clean clone     6       route      +13.3     0          +27.3 / +6.9     0         0    not recorded    ci_runs.rst
C7    10699aa, clean clone     6       route      +13.3     0          +27.3 / +6.9     0         0    not recorded    ci_runs.rst
L1    f0494b0 with the bus     6       final      +34.7     0          +29.1 / +5.2     0         0    31,583 (66%)    fbus_placement.rst
      stages fenced, not kept
W3    c75ced7, make signoff    6       final      +18.7     0          +28.0 / +9.3     0         0    31,114 (65.0%)  signoff_w3.rst
      on a clean clone
V1    6412493 (v1.0),          6       final      +18.7     0          +28.0 / +9.3     0         0    31,114 (65.0%)  release_1.0.rst
      release run
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================

The testbench runs B1 to B4 are recorded in ``status_cycles.rst`` (B1, B2) and
``bench_time.rst`` (B3, B4).

Runs of release 1.1:

====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
Run   RTL and flow             Lanes   Stage      WNS       TNS        Hold SS / FF     Overflow  DRC  Area (util)     Record
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
W4    40f03b8, make signoff    6       final      +18.7     0          +28.0 / +9.3     0         0    31,114 (65.0%)  port_skew.rst
      on a clean clone
E1    ECO on the W4 layout     6       final      +13.3     0          +20.3 / +5.8     0         0    not recorded    eco1.rst
E2    6171b59, ECO             6       final      +13.3     0          +20.3 / +5.8     0         0    not recorded    eco1.rst
E3    891124b, sign-off of     6       final      +18.7     0          +19.7 / +5.5     0         0    31,116 (65.0%)  eco1.rst
      the E2 layout
V2    8b95080, release run,    6       final      +18.7     0          +28.0 / +9.3     0         0    31,114 (65.0%)  eco1.rst
      ECO sign-off not run
V3    5f49150 (v1.1),          6       final      +18.7     0          +19.7 / +5.5     0         0    31,116 (65.0%)  release_1.1.rst
      release run
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================

W4, E3, V2 and V3 are timed by the sign-off, E1 and E2 by the flow's final report. The V2 row gives its sign-off of the 1.0 layout, the V3 row its sign-off of the ECO layout (its 1.0 layout gave W3's figures).

Runs of release 2.0:

====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
Run   RTL and flow             Lanes   Stage      WNS       TNS        Hold SS / FF     Overflow  DRC  Area (util)     Record
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
N0    051e3eb, folded, in      6       final      +18.1     0          +28.4 / +9.6     0         0    31,226 (64.8%)  layout_2.0.rst
      the 1.x outline
T1    2.0 outline, density     6       global     +8.2      0          +10.0 / n/a      3         n/a  not recorded    outline_2.0.rst
      0.70                             route
T2    T1, M4-M5 reserve 0.15   6       global     +11.8     0          +10.0 / n/a      1         n/a  not recorded    outline_2.0.rst
                                       route
T3    255.96 x 170.64 core,    6       global     +12.4     0          +10.0 / n/a      0         n/a  not recorded    outline_2.0.rst
      1.62 um margin                   route
T4    T1, M5 pairs 7.41 um     6       global     +13.6     0          +10.0 / n/a      0         n/a  not recorded    outline_2.0.rst
                                       route
T5    T1, cells swell above    6       global     +3.2      0          +10.0 / n/a      0         n/a  not recorded    outline_2.0.rst
      90%                              route
T6    894ebe0 (T4 and T5)      6       final      +23.2     0          +10.9 / +9.9     0         0    not recorded    outline_2.0.rst
N1    a4d107c, with the        6       final      +23.2     0          +10.9 / +10.1    0         0    31,218 (73.3%)  layout_2.0.rst
      timing ECO
W5    a4d107c, make signoff,   6       final      +28.2     0          +15.1 / +9.6     0         0    31,218 (73.3%)  layout_2.0.rst
      failed IR and power
T7    W5, clock slew 55 ps     6       final      +12.8     0          +26.7 / +10.1    0         0    not recorded    layout_2.0.rst
T8    W5, M5 offset 1.96 um    6       final      +12.7     0          +30.2 / +10.2    0         0    not recorded    layout_2.0.rst
T9    T8, delay cells freed    6       final      +26.7     0          +28.1 / +10.5    0         0    not recorded    layout_2.0.rst
T10   T8, stock power          6       global     n/a       n/a        n/a              0         n/a  not recorded    layout_2.0.rst
      recovery, stopped                route
T11   T8, power recovery,      6       final      +12.6     0          n/a / +10.2      0         0    not recorded    layout_2.0.rst
      15 ps margin
N2    42a4314                  6       final      +12.7     0          +30.2 / +10.2    0         0    31,093 (73.0%)  layout_2.0.rst
W6    42a4314, make signoff    6       final      +23.1     0          +26.3 / +7.9     0         0    31,093 (73.0%)  layout_2.0.rst
V4    3ff4c9e (v2.0),          6       final      +23.1     0          +26.3 / +7.9     0         0    31,093 (73.0%)  release_2.0.rst
      release run
R3    6412493 (1.0),           6       final      n/a       n/a        n/a              0         n/a  not recorded    layout_2.0.rst
      rebuilt for its SLVT
C10   a4d107c, clean clone     6       route      +23.2     0          +10.9 / +10.1    0         0    not recorded    layout_2.0.rst
C11   e633c50, clean clone     6       route      +12.7     0          +30.2 / +10.2    0         0    not recorded    layout_2.0.rst
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================

N0, W5 and W6 are timed by the sign-off. T1 to T5 give the flow's slack
after the clock tree on placement parasitics, with a hold margin of 10 ps,
and T6 to T11, N1 and N2 the flow's checks on the routed layout.

Runs of release 3.0, timed at 625 ps:

====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
Run   RTL and flow             Lanes   Stage      WNS       TNS        Hold SS / FF     Overflow  DRC  Area (util)     Record
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================
H0    bde7a43, the 2.0 RTL     6       place      -67.4     -1,879.7   +7.4 / -11.2     n/a       n/a  30,720 (72.1%)  grade_1600.rst
H0    same, after the tree     6       cts        +6.9      0          +25.0 / +8.6     n/a       n/a  not recorded    grade_1600.rst
H0    same, routed             6       final      +10.7     0          +29.4 / +10.3    2         0    31,699 (74.4%)  grade_1600.rst
H1    H0 with port registers   6       cts        +7.7      0          not recorded     n/a       n/a  not recorded    grade_1600.rst
      at the reset-gated
      ports, dropped
H7    64dc26d, assignment      6       place      -11.1     n/a        not recorded     n/a       n/a  not recorded    grade_1600.rst
      re-timed (H2 to H6
      were its steps)
X2    2.0 RTL with SRAM        6       final      +12.0     0          +23.4 / +3.6     0         0    not recorded    grade_1600.rst
      clock gates
H8    02ff045                  6       final      +13.8     0          +28.1 / +4.4     0         0    not recorded    grade_1600.rst
X1    H8, swell above 85%      6       final      +9.5      0          +28.5 / +9.4     0         0    not recorded    grade_1600.rst
H9    75ed920                  6       final      +9.5      0          +28.5 / +9.4     0         0    31,512 (74.0%)  grade_1600.rst
W7    75ed920, make signoff,   6       final      +11.8     0          +27.3 / +7.5     0         0    31,512 (74.0%)  grade_1600.rst
      at 625 ps
W8    75ed920, make signoff,   6       final      +113.8    0          +27.3 / +7.5     0         0    31,512 (74.0%)  grade_1600.rst
      at 727 ps
C12   b6f24ff, clean clone     6       route      +9.5      0          +28.5 / +9.4     0         0    not recorded    grade_1600.rst
V5    d0531c2 (v3.0),          6       final      +11.8     0          +27.3 / +7.5     0         0    31,512 (74.0%)  release_3.0.rst
      release run, 625 ps
V5    same, at 727 ps          6       final      +113.8    0          +27.3 / +7.5     0         0    31,512 (74.0%)  release_3.0.rst
C13   02f9b33, clean clone     6       route      +9.5      0          +28.5 / +9.4     0         0    not recorded    release_3.0.rst
K1    4528509                  6       final      +11.3     0          +26.8 / +4.0     1         0    not recorded    spares_3.1.rst
K2    K1, chain heads from     6       final      +12.3     0          +27.0 / +10.0    1         0    32,090 (75%)    spares_3.1.rst
      the scan_in pins
K3    K2, bus lead 16 ps,      6       final      +17.1     0          +29.9 / +10.1    0         0    not recorded    spares_3.1.rst
      M7 reserve 0.12
K4    K2, bus lead 16 ps       6       route      n/a       n/a        n/a              1         0    not recorded    spares_3.1.rst
K5    K4, routability 0.80     6       final      +0.6      0          +25.3 / +6.0     0         0    not recorded    spares_3.1.rst
K6    K3, routability 0.80     6       final      -0.0      -0.0       +29.5 / +10.1    0         0    not recorded    spares_3.1.rst
K7    c3e8188                  6       final      +14.1     0          +30.2 / +10.1    0         0    32,112 (75.4%)  spares_3.1.rst
K8    K7, M7 reserve 0.12      6       final      +5.7      0          +26.4 / +10.1    0         0    not recorded    spares_3.1.rst
Y1    K7, sign-off checks      6       final      +12.3     0          +29.4 / +8.2     0         0    32,112 (75.4%)  spares_3.1.rst
      at 625 ps, recorded
Y2    K7, sign-off checks      6       final      +114.3    0          +29.4 / +8.2     0         0    32,112 (75.4%)  spares_3.1.rst
      at 727 ps, recorded
V6    0f0df74 (v3.1),          6       final      +12.3     0          +29.4 / +8.2     0         0    32,112 (75.4%)  release_3.1.rst
      release run, 625 ps
V6    same, at 727 ps          6       final      +114.3    0          +29.4 / +8.2     0         0    32,112 (75.4%)  release_3.1.rst
C14   0a93b5f, clean clone     6       route      +14.1     0          +30.2 / +10.1    0         0    not recorded    release_3.1.rst
M1    K7 with the metal-only   6       final      +14.4     0          +23.6 / +8.6     n/a       0    not recorded    metal_trial_3.1.rst
      trial change
C15   0f0df74 with the stage   6       route      +14.1     0          +30.2 / +10.1    0         0    not recorded    metal_trial_3.1.rst
      merged, clean clone
Y3    M1, whole sign-off at    6       final      stopped   n/a        n/a              0         0    not recorded    metal_trial_3.1.rst
      625 ps, stopped
C16   9f3d585, clean clone     6       route      +14.1     0          +30.2 / +10.1    0         0    not recorded    metal_trial_3.1.rst
A1    3.1, cost build takes    6       final      +11.2     0          +22.9 / +10.1    1         0    not recorded    release_3.2.rst
      its own pairs' results
A2    A1, M4 reserve 0.15      6       final      +4.3      0          +24.5 / +10.2    1         0    not recorded    release_3.2.rst
A3    c6a2ca6                  6       final      +6.2      0          +28.0 / +10.1    0         0    32,184 (75.6%)  release_3.2.rst
Y4    A3, sign-off checks      6       final      +9.8      0          +27.2 / +8.3     0         0    32,184 (75.6%)  release_3.2.rst
      at 625 ps, recorded
Y5    A3, sign-off checks      6       final      +111.8    0          +27.2 / +8.3     0         0    32,184 (75.6%)  release_3.2.rst
      at 727 ps, recorded
C17   557ed3d, clean clone     6       route      +6.2      0          +28.0 / +10.1    0         0    not recorded    release_3.2.rst
V7    ce95335 (v3.2),          6       final      +9.8      0          +27.2 / +8.3     0         0    32,184 (75.6%)  release_3.2.rst
      release run, 625 ps
V7    same, at 727 ps          6       final      +111.8    0          +27.2 / +8.3     0         0    32,184 (75.6%)  release_3.2.rst
====  =======================  ======  =========  ========  =========  ===============  ========  ===  ==============  ========================

W7, W8, V5, Y1, Y2 and V6 are timed by the sign-off, W8, Y2 and the second rows of V5 and V6 at 727 ps. K1 to K8 are the 3.1 layouts, timed by the flow after the routed timing ECO at 625 ps, and M1 the trial's stage timing of the changed layout at 625 ps. A1 to A3 are the 3.2 layouts, timed in the same way, and Y4, Y5 and V7 are timed by the sign-off, Y5 and V7's second row at 727 ps. H0's placed and clock-tree rows are the triage's (``triage_3.0_place.rst``,
``triage_3.0_cts.rst``), with placement parasitics, and its routed row the
timing ECO's report on the extracted layout.
