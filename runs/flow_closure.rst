Clock tree, hold and routing
============================

These runs took the placed design through the clock tree, timing repair,
global and detailed routing, and timed it with the flow checks at SS and FF.
They decided how the scan chains are ordered, where the SRAM clocks join the
tree, the hold margin, and the via stacks of the power grid.

Hold figures taken without wires
--------------------------------

The first routed runs reported hold misses at the SRAM write-data pins (SS
-19.9 ps, FF -38.4 ps). The flow checks had extracted the parasitics but
timed without them, because the extraction reaches the timer only once the
SPEF is written and read back::

    Timing and power see no wires until write_spef and read_spef bring them this extraction

The flow checks and the final report now write the SPEF and read it for each
corner. With real wires the same layout met hold (SS +33.5 ps, FF +8.5 ps,
run F1).

Hold buffers
------------

Run F1 still inserted about 19,300 hold buffers at the tree and global-route
stages, about a fifth of the cells. Of the 10,871 hold checks under the
15 ps margin at FF before repair, only 1,995 were negative, and 8,732 were
scan inputs. A scan path is a flop output wired straight to the next scan
input (about 31 ps), while the 5% derates on the unshared branches of a
310 ps tree cost 29 ps at FF and 53 ps at SS. Chain neighbours on one leaf
had a mean hold slack of +14.8 ps, and pairs that split seven to nine levels
up had +1.7 to +5.7 ps, with 381 negative. Gated and free branches were
within 3 ps of each other, so the clock gates were not the cause.

From run F2 on, the chains are cut again after the tree, in depth-first tree
order through buffers and clock gates, so chain neighbours share a leaf.
Each SRAM clock pin was also hung one level above the leaves through a
buffer up to 80 um away and arrived 50 ps after the flops that feed it
(worst before repair at FF, ``u_cost_build.cost_wdata[95]`` into
``u_assign.u_costs.u_mem/wd_in[95]`` at -46.9 ps). Each SRAM clock is now
tapped by timed arrival, 35 ps ahead of the mean arrival of its feeding
registers. Run F3 lowered the hold margin from 15 to 10 ps, because the
placement estimate was 3 ps pessimistic against extraction at FF.

=====  ===========  ======  =============  ===========
Run    Hold cells   Setup   Hold SS / FF   Overflow
=====  ===========  ======  =============  ===========
F1     19,337       +21.1   +33.5 / +8.5   20
F2     4,616        +27.0   +30.8 / +12.2  28
F3     3,777        +15.4   +29.1 / +7.1   24
F4     3,247        +11.6   +25.0 / +9.5   6
=====  ===========  ======  =============  ===========

Overflow
--------

Every overflowing edge of F3 lay under a pair of M8 straps, at x positions
10.83 um apart, the pitch of the M5 straps. The M5-to-M8 via stacks filled
the whole 1.6 um width of an M8 strap (about 20 rows of cuts), and each took
about 25 M6 tracks. 19 of the 20 overflows were on M6. The stacks were then
held to four rows of cuts, which left 6 edges (F4), in the channel between
the cost matrix and the north-east band bank, on ``u_assign`` nets, and a
few in the lane area.

That channel is a dead end: the band bank closes it to the north, the cost
matrix to the south, and the east edge has no pins there. Placement still
filled it with 2,445 cells at 62% density (2,084 of them ``u_assign``), whose
809 nets all left westward through the 20 um gap beside the band bank's pin
face. None of them reaches the cost matrix. A soft placement blockage now
covers the channel, found from the placed macros (a hard one stopped the
detailed placer on the end caps under it), and the cell density there fell
to 2%. The via stacks are held to two rows of cuts, which cleared the last
edges on the M5 strap columns. Three rows left one edge. Run F5 and the CI
run C2 route with no overflow.

Not checked
-----------

The static IR drop with the smaller via stacks was not run with the
sign-off's settings. A rough grid analysis in the flow, with the supply fed
differently from the sign-off, rose by 15 to 40% from F4 to F5 (VDD worst
168 to 195 mV), so the IR check is the first thing to read in the whole
sign-off. Hold at FF fell to +4.9 ps, below the 10 ps margin the flow aims
for. The feature-bus
inputs have about 470 hold paths at SS that repair closed with buffers,
because ``u_fbus_north`` clocks about 13 ps after the mean arrival that the
port budget counts from.
