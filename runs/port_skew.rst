Run W4: port-register skew
==========================

Three figures were in use for the skew of the port registers of release
1.0: 19.0 ps from the sign-off's port-skew figure, 14.6 ps in the README and
the integration notes, and 13.5 ps from the clock report. Run W4 measured
them on one build to find what each one counts.

W4 is ``make signoff`` on a fresh clone of commit 40f03b8, whose design and
scripts are those of ``v1.0``. Its netlist and its five small views have the
same SHA-256 as those of the release run V1, so it is the release layout.
The whole sign-off gave ``SIGNOFF PASS`` with 28 checks passed, in 4,339 s
at 8 jobs, and the clock report passed at SS and FF. The lock check was not
applicable, because no locked copy of the limits was present on that
machine.

What each figure measures
-------------------------

The sign-off's clocks check and the clock report (``flow/clock_report.tcl``)
take a register's arrival in the same way, midway between its early and
late arrival under the 5% derates of the constraints. Both take the mean
over the same 22,903 registers, without the SRAM clock pins and the clock
gates. The port-register skew is the largest distance from that mean, on
either side, over the registers that launch or capture a path at a port.
They differ in the following:

===============  ====================================  ====================================
Item             Sign-off, clocks check                Clock report
===============  ====================================  ====================================
Modes            ``func`` and ``shift``                ``func`` only
Corners          SS, TT and FF                         SS and FF, one session each
Parasitics       its own extraction                    the flow's, written with the views
Port registers   1,252 in ``func``, 22,902 in          1,253, with the first synchronizer
                 ``shift``                             flop
Limit            5% of the period, 36.35 ps in         36.35 ps
                 ``func`` and 250 ps in ``shift``
Figure           the largest over modes and corners    one for each corner
===============  ====================================  ====================================

The sign-off leaves out ``u_reset_sync.u_first``, because the path from
``core_rst_n`` is bounded by a maximum delay that ignores the clock
latency. That flop lies 12.7 ps before the mean at SS, so it sets neither
figure.

The clocks check of W4 gave::

    port_skew/func/SS/core_clk   0.014578 ns (at most 0.03635), u_fbus_south.q[62]$_DFF_P_/CLK at 0.2655, mean 0.2801; 0 of 1252 port registers over
    port_skew/shift/SS/core_clk  0.019036 ns (at most 0.25), u_merge.g_band[7].entry[1][28]$_DFFE_PP_/CLK at 0.2992, mean 0.2801; 0 of 22902 port registers over
    port_skew_ns                 0.019036

and the clock report at SS, on the flow's extraction::

    clock report: insertion delay mean 277.5 ps, least 260.9 ps at g_lane[1].u_lane.area_valid$_SDFF_PP0_/CLK, most 298.1 ps at u_kept_rf.entry_word[477]$_DFF_P_/CLK
    clock report: port-register skew 13.5 ps at u_fbus_south.q[62]$_DFF_P_/CLK, limit 36.4 ps, 0 of 1253 port registers over

The clock report was then run once more on W4's final database at SS, with
the sign-off's own SS parasitics read in place of the flow's::

    clock report: insertion delay mean 280.1 ps, least 265.5 ps at u_fbus_south.q[62]$_DFF_P_/CLK, most 299.1 ps at u_merge.g_band[7].entry[1][28]$_DFFE_PP_/CLK
    clock report: skew 33.7 ps over all registers
    clock report: port-register skew 14.6 ps at u_fbus_south.q[62]$_DFF_P_/CLK, limit 36.4 ps, 0 of 1253 port registers over

Cause
-----

The 19.0 ps figure is set by scan shift. The sign-off's figure is the
largest over every mode and corner. In ``shift``, ``scan_en`` is not held by
case analysis and reaches the scan enable of every scan flop, so every
register but the first synchronizer flop is a port register. The latest
register of the whole tree, 19.0 ps after the mean at SS, then sets the
figure, against a limit of 250 ps. In ``func`` the port registers lie from
14.6 ps before the mean (``u_fbus_south.q[62]``) to 8.5 ps after it
(``u_egress.obj_out_status``). The 14.6 ps in the README and the
integration notes is therefore the sign-off's ``func`` item at SS, which W3
recorded, and not the clock report's figure.

The clock report's 13.5 ps differs from 14.6 ps only by its parasitics. It
finds the same register, and with the sign-off's parasitics it gives the
sign-off's mean, port-register skew and skew over all registers to within
0.2 ps. The two extractions of the same routed layout differ: the flow's
holds 156.6 pF of wire capacitance and the sign-off's 143.8 pF, of which the
clock nets hold 9.17 and 8.26 pF. The sign-off's clock arrivals come out
later, by 2.6 ps on the mean at SS and 1.5 ps at ``u_fbus_south.q[62]``.
Which difference between the two extraction set-ups causes this was not
traced.

Which figure bounds the ports
-----------------------------

The port budgets are timed by the sign-off, so its figures are the ones
that bound the ports. Give the integrator 14.6 ps at SS for the functional
ports and 19.0 ps for ``scan_en`` in scan shift. The single figure that
bounds every port in both modes is 19.0 ps. The clock report is a check of
the flow's own extraction and reads about 1 ps low at SS.

=========  ===========================  ======  ======  ======  ========
Mode       Registers                    SS      TT      FF      Limit
=========  ===========================  ======  ======  ======  ========
``func``   1,252 on functional ports    14.6    12.8    11.5    36.35
``shift``  22,902, through ``scan_en``  19.0    15.5    14.2    250
``func``   1,253, clock report          13.5    none    10.7    36.35
=========  ===========================  ======  ======  ======  ========

Figures in ps, W4. The ``func`` figures at SS equal W3's.

The integration notes now give both sign-off figures with what they count,
and describe the clock report as the same measure on the flow's extraction:

================================  ===========================  ==================================
Statement                         Before                       After
================================  ===========================  ==================================
Clock table, port-register skew   14.6 ps at SS, no mode       ``func`` 14.6 / 12.8 / 11.5 ps,
                                                               ``shift`` 19.0 / 15.5 / 14.2 ps
Clock report against sign-off     the sign-off takes the mean  the same measure on other
                                  its own way                  parasitics
Balancing your registers          every port register within   functional ports 14.6 ps,
                                  14.6 ps                      ``scan_en`` 19.0 ps, 19.0 ps
                                                               bounds every port
================================  ===========================  ==================================

Not checked
-----------

The clock report was rerun on the sign-off's parasitics at SS only, not at
FF. The figures are those of the 1.0 layout and do not cover the ECO layout
of release 1.1. The bench check of W4 passed but noted 56 s for the eleven
testbench runs, over their budget of 40 s, and that was not looked into
here.
