Spare cells and port registers, release 3.1
===========================================

Release 3.1 lays out the 3.0 engine again with spare cells for metal-only
changes and with the box and object port registers at their pins. The RTL,
the testbench, the ports, the pins, the outline and both grades' limits are
those of 3.0, and the 727 ps constraints are unchanged. The 625 ps
constraints now bound ``core_rst_n`` at 310 ps, just under half their period,
in place of the 360 ps that they had kept from the 727 ps grade. Every run
below is ``make final NUM_THREADS=8`` from synthesis on, on this machine,
timed by the flow's own checks at 625 ps after the routed timing ECO unless
it says otherwise.

K1 and K2: the first layouts
----------------------------

K1 built the layout with ``flow/port_registers.tcl`` and ``flow/spares.tcl``
in place. The port script found 134 registers for the 134 ``box_in_`` and
``obj_out_`` ports and fixed each, for global placement, in the free slot
nearest the mean of its pins (27.4 um at most, 9.6 um median). The spare
script placed 159 clusters of 15 cells, 2,385 cells, with 141 on the 12 um
grid. The tree stage stopped at first, because the chain reorder removed
every BUF and INV that drove nothing, spares included
(``ODB-0362 Attempt to destroy dont_touch instance spare_000_inv_0``). The
reorder now leaves dont_touch cells alone.

The rerun of the tree stage then read the chain file that the stopped run
had already rewritten in tree order, took the wrong first flops as chain
heads, and left the 16 ``scan_in`` buffers without loads. The views check
caught it (``scan_in[0] has no setup_rising or hold_rising arc``, 16 ports).
The reorder now finds each chain's head from its ``scan_in`` pin, not from
the file. A sign-off of K1 with ``--only slack,electrical`` gave +7.6 ps of
setup at 625 ps (``obj_out_ready`` to ``u_ingest.frame_done_q``, which now
stands at the east edge) and +9.6 ps of hold.

K2 is K1 with that fix. Its flow gave +12.3 ps of setup at SS and +10.0 ps
of hold at FF, but it failed two targets:

* The port-register skew at SS was 31.6 ps against the limit of 31.25 ps,
  at two first-stage bus flops. The spare flops on the ungated tree moved
  the mean arrival, and the first bus stage was still clocked 20 ps before
  it.
* Global routing left one M7 gcell edge a track over, with its tightest area
  at 103%, over the register file's west side where the bus crosses it.

K3 to K8: closing the skew and the hot spot
-------------------------------------------

The first bus stage is now clocked 16 ps before the mean. The hot spot is
the register file's, as in every release before, and 33 spare clusters of
K2 stood inside the file's placed box, fixed before detailed placement,
each with a tie net of up to 16 pins in the horizontal layers that are
full there. The runs tried the lead alone, a smaller reserve on M7, a lower
routability target for the placer, and keeping the fine grid out of the
cells that the file's entries hold mostly:

====  ===========================================  ========  =========  =====  =======
Run   Change from K2                               Overflow  Tightest   Setup  Hold FF
====  ===========================================  ========  =========  =====  =======
K2    (none)                                       1         103%       +12.3  +10.0
K3    lead 16 ps, M7 reserve 0.12                  0         107%       +17.1  +10.1
K4    lead 16 ps                                   1         106%       n/a    n/a
K5    K4, routability target 0.80                  0         100%       +0.6   +6.0
K6    K3, routability target 0.80                  0         110%       -0.0   +10.1
K7    K4, no fine grid where entries dominate      0         105%       +14.1  +10.1
K8    K7, M7 reserve 0.12                          0         106%       +5.7   +10.1
====  ===========================================  ========  =========  =====  =======

K4's timing was not kept, because K5 was built in the same folder. The
smaller M7 reserve removed the overflow but raised the tightest area in each
pair (K3, K6, K8), and the lower routability target cleared the hot spot at
the cost of the bus inputs' setup (K5: ``u_fbus_north.q[71]`` at -1.4 ps
before the ECO). K7 takes the lead and the grid rule, keeps 3.0's router
and placer settings, and is the layout of the release. Thirteen grid cells
went to the register file, so 149 clusters remain, 128 on the 12 um grid.

K7's own checks
---------------

The project's checks on K7 (``make clock-report rf-report check-flow`` for
each grade, ``spare-report``, ``gated-share``, ``slvt-share``,
``check-floorplan``, ``scan-flush``, ``equiv``) all passed:

=====================================  ==========================  ==========================
Figure                                 3.0 (H9)                    3.1 (K7)
=====================================  ==========================  ==========================
spare clusters, cells, flops           none                        149, 2,235, 298
spare report                           n/a                         0 faults, 4 distance misses
design area after routing (util)       31,512 um2 (74.0%)          32,112 um2 (75.4%)
final standard cells                   106,947                     111,104
flow setup at SS / hold at FF, 625 ps  +9.5 / +9.4 ps              +14.1 / +10.1 ps
global-route overflow, tightest area   0, 104%                     0, 105%
port-register skew at SS, 625 ps       27.7 ps (W7)                19.8 ps
clock insertion at SS, mean            267.1 ps                    275.6 ps
clock skew, all registers, SS / FF     47.6 / 29.1 ps              35.1 / 26.1 ps
register-file box                      77.44 x 71.82 um            87.48 x 70.47 um
register-file read at SS, 625 ps       +39.9 ps                    +36.6 ps
hold buffers, box inputs and ready     137                         222
hold buffers, bus inputs               732                         1,156
scan chains                            15 x 1,445, 1 x 1,446       16 of 1,463 or 1,464
gated share                            95.10%                      93.83%
SLVT share, final netlist              17.76%                      13.56%
=====================================  ==========================  ==========================

The spare report measures every register to the nearest spare of each type.
Every unit lies within its aim (10 um for the control units, 25 um for the
rest) except four:

==============  ==========================  ========================
Unit            Registers beyond the aim    Largest distance
==============  ==========================  ========================
u_ingest        9 of 705                    11.5 um
u_control       22 of 509                   17.5 um
u_track_update  12 of 412                   15.2 um
u_egress        43 of 85                    29.0 um
==============  ==========================  ========================

The egress registers are the object output's port registers north of the
cost matrix, in the soft blockage that the clusters keep out of. The others
stand in the grid cells left to the register file or beside macro halos.
The 95th percentile of every control unit lies within 10 um but egress's
(26.2 to 27.6 um). The hold buffers on the box inputs are counted by
``scripts/port_hold_buffers.py`` (114 BUFx2 and 108 BUFx4 of RVT, beside the
67 port buffers), which gives the bus inputs' 1,156 as the bus count does.
With a count that its expression did not match (66 for the 67 inputs) it
failed, as it should. The lead of 16 ps in place of
20 ps costs the bus inputs 424 hold buffers over H9.

Each spare flop hangs on the ungated tree. Against the gated registers
within 20 um its clock arrives at most 22.8 ps later at SS and 16.3 ps later
at FF (``make clock-report``), so a change that feeds a spare flop from a
gated neighbour must hold against that much at FF, for which the cluster's
delay cell is there.

Y1 and Y2: the candidate's sign-off figures
-------------------------------------------

The record of the sign-off, ``signoff.csv``, holds the figures that the
release run's record check compares. Y1 and Y2 renewed them on K7's layout
with ``--record`` and the checks that measure them, at 625 ps and at 727 ps
(``signoff run signoff/carpinus_nms_1600.toml --only lock,design,bench,size,
slack,clocks,power,routing,sdc,constrained,exceptions,lvs,equiv,goals
--record``, then ``--only placement,structure,routing,goals``, and the same
without the layout checks for ``signoff/carpinus_nms.toml``). Every check
that ran passed, but for the goals check, which needs figures from checks
that each partial run left out. In the first try the two grades ran side by
side, and the routing check's rule tiles at 625 ps were killed for memory
(``openroad exited with -9``); it passed when run alone. Sign-offs run one
at a time from then on.

==================================  ========================  ========================
Figure                              Y1, 625 ps                Y2, 727 ps
==================================  ========================  ========================
setup at SS / FF, ``func``          +12.3 / +120.3 ps         +114.3 / +222.3 ps
hold at SS / FF                     +29.4 / +8.2 ps           +29.4 / +8.2 ps
port-register skew at SS / FF       19.6 / 14.1 ps (31.25)    19.6 / 14.1 ps (36.35)
power at TT, sustained workload     76.56 mW (goal 152.9)     71.37 mW (goal 131.4)
standard-cell area                  18,391 um2                the same
wire length                         881,314 um                the same
timed endpoints                     129,474                   129,474
==================================  ========================  ========================

Setup takes the worse of register and output paths. The worst at SS is a
bus input into the first stage (``fbus_in_data[142]`` to
``u_fbus_north.q[142]``), the worst at FF the reset synchronizer's path to
``obj_out_valid``, and the worst hold at FF a band sorter's write data into
its SRAM. Power is 3.26 mW over 3.0's
73.30 mW at 1.6 GHz: the clock tree takes 18.40 mW, the SRAMs 43.19 mW and
leakage 2.59 mW. The difference was not broken down by cause. Its
likely parts are the spares (planned at about 0.4 mW), the 424 bus and 85
box hold buffers more than 3.0, and the longer tree. These figures rest on the kit's
typical-only SRAM views and are estimates.

Checks seen to fail
-------------------

The spare report was tested on copies of the 3.0 final and placed layouts
with 250 clusters added by a generator outside the repository, and both
copies passed. Each bad copy was made from a good one by one edit.
Deleting ``spare_003_nand2_1`` and its tie pins printed ``spare_003_nand2_1
is missing``. Changing ``spare_007_inv_0`` to INVx2 printed
``spare_007_inv_0 is INVx2_ASAP7_75t_L, the mix has INVx1_ASAP7_75t_L
(resized or replaced)``. Moving input B of ``spare_011_nor2_0`` onto a
``u_control`` net printed ``spare_011_nor2_0/B is on _01105_, not
spare_011_low``. Changing ``spare_015_xor2_0`` from FIXED to UNPLACED
printed ``spare_015_xor2_0 is unplaced``. Moving ``spare_019_buf_0`` beside
a band bank printed that it ``lies in the halo of
g_band[1].u_sort.u_band_b.u_mem`` and in a hard placement blockage. Further
copies put a spare in the soft blockage, left a tie PLACED, wired one spare
inverter into another, put a spare flop's clock behind a clock gate,
swapped a spare flop with its neighbour in the chain file and put a design
pin on a tie net, and each printed the fault by cell. A broken parenthesis
printed ``cannot run: unparsed connections of net spare_051_high``, and a
layout without spares or a missing chain file failed as ``cannot run``.
Every one of these exited 1.
