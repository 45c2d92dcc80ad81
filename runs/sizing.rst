Lane count from the first full synthesis
========================================

The lane count L was set from full synthesis of the RTL of commit cb444c4,
run once for each L from 2 to 7 with ``make synth LANES=L`` (slow-corner
libraries, scan-capable flops, inferred clock gates, registers kept by name).
The counts per unit are in ``sizing.csv`` beside this file. Cells are
standard cells only, and the 18 SRAMs are not counted.

===  ======  ==================  ==========
L    Cells   Lanes and dividers  Difference
===  ======  ==================  ==========
2    63,641  10,054              -21,359
3    70,040  15,265              -14,960
4    75,376  20,188              -9,624
5    79,627  24,951              -5,373
6    86,471  30,516              +1,471
7    91,863  35,459              +6,863
===  ======  ==================  ==========

Six lanes come nearest 85,000 cells, so ``LANES`` is 6 from commit cb444c4 on.

What the plan's estimate missed
-------------------------------

The plan counted about 9,000 cells for each lane with its register-file
read port, and 86,000 in total at five lanes. A lane with its divider and
read port synthesized to about 5,300 cells, so each lane adds less than
planned, and two lanes take about a fifth off the five-lane count, not a
third. The other units came out larger than planned:

==================  ========  ========
Unit                Plan      L = 6
==================  ========  ========
``nms_assign``      15,000    19,915
eight band sorters  9,000     14,802
``nms_merge8``      3,000     4,070
``nms_kept_rf``     4,000     4,064
``nms_ingest``      2,500     1,981
==================  ========  ========

The assignment holds its potentials, slacks and the 32 x 32 tight-edge
matrix of the tie pass in flops (about 4,400), and each sorter keeps a
prefetch queue per run. The design was neither padded nor cut to reach the
figure.
