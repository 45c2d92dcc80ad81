Run B3: testbench run time
==========================

The sign-off's bench, gatesim and mutants checks run the testbench's eleven
runs, which together have a budget of 40 s. At commit f0494b0 the bench
check gave them 26.1 s and 44.1 s (its figure ``rtl_simulation_s``) in two
runs five minutes apart, on the same build at 3 jobs::

    PASS  bench        14 of 14 items passed, 44 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

The runs simulate 1,738,270 cycles in all, 594,413 of them in ``lanes``.

Cause
-----

The design's own evaluation takes nearly all of the time. A profile of
``frames_mixed`` (25,545 cycles, 2.27 G instructions) put 77% in the
region that updates the registers and 22% in the active region, of which
the testbench's own code (checks, stimulus and printing) was 2.4% and the
start-up with reading both case files 0.3%. A stripped testbench that only
drives the workload's words and prints nothing needed 8% fewer instructions
than the full one, which bounds what any change to the testbench can save.

More than half of that 8% had one cause. The clock's half periods come from
``+period_ns`` and the reset edges from the seed, so the testbench waited on
delays computed at run time. Such a delay may be zero, and the simulator
then computes the next value of every register of the design in the active
region and copies it in the update region, in every cycle. Built with both
kinds of delay constant, the design's registers are evaluated in the update
region alone.

The other candidates give little. The testbench prints one line a frame
(about 320 lines in the longest run), and one a word only at resets. The
next frame start is taken 2 cycles after a status word, except where
commands or a reset come between. The wait after power-on and after each reset is the
engine's own clear of its track table. The drain of 1,000 cycles at the end
of every run is 0.6% of all cycles, and the watchdog costs nothing in a run
that passes. The simulator keeps two states for ``logic`` and ``bit``
alike, so types were not changed.

Fix
---

The testbench waits in steps of constant length (``wait_ps``, steps of 1
to 4,096 ps), and the clock runs on two constant delays at the default
period of 727 ps. Other periods take ``wait_ps`` steps, so every event
keeps its time. No case, run, check, seed, stall
pattern or wait was changed. The log of every run is identical, line for
line, to the earlier testbench's apart from the simulator's timing lines,
and so is ``random_3`` at ``+period_ns=0.8`` and ``1.5``.

The instruction count falls by 4.7% (``frames_mixed`` 2.272 to 2.165 G,
``random_3`` 5.696 to 5.426 G, ``workload`` 10.013 to 9.541 G), and the
time falls by more, because the extra copy of every register each cycle is
memory traffic. Side by side, the testbench now runs ``workload`` in 1.40 s
at best against 1.35 s for the stripped testbench.

Results
-------

Both testbenches were built as the sign-off builds them and run side by
side, each pinned to its own core (cores 12 and 13, swapped each round),
three rounds from 07:01 to 07:03 UTC. The machine's load average was 1.3 to
1.9. Times are the shortest of the three, in seconds.

===============================================  ======  =====  ======
Run                                              Before  After  Change
===============================================  ======  =====  ======
``case=workload``                                1.73    1.51   -13%
``case=frames_mixed,seed=1``                     0.35    0.33   -6%
``case=ties``                                    3.70    3.40   -8%
``case=tracks``                                  0.90    0.81   -10%
``case=lanes``                                   8.89    7.39   -17%
``case=limits,stall=1``                          0.63    0.51   -19%
``case=reset_mid``                               2.97    2.30   -23%
``case=reset_mid,stall=1,seed=5,reset_takes=1``  3.13    2.57   -18%
``case=random_1,stall=1,seed=2``                 1.27    1.10   -13%
``case=random_2,seed=3``                         1.25    1.06   -15%
``case=random_3,stall=1,seed=4``                 1.07    0.77   -28%
Total                                            25.89   21.75  -16%
===============================================  ======  =====  ======

The bench check (``signoff run ... --only design,bench -j 3``) was then run
nine times with each testbench, alternately, from 06:54 to 07:11 UTC at load
averages of 0.9 to 7.7. Its figure ``rtl_simulation_s`` swings with the load
of the machine by more than the fix saves, so only the spread is meaningful.

==========  ===========  ======  =======
Testbench   Shortest     Median  Longest
==========  ===========  ======  =======
Before      25.8         31.4    37.8
After       22.5         27.0    36.0
==========  ===========  ======  =======

The sign-off run ``--only lock,design,bench,coverage,mutants -j 3`` with the
new testbench passed, with the same figures as run W2. The lock check was
not applicable, because no locked copy of the limits was present on that
machine, so nothing was compared::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        14 of 14 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 759 s

All 11 runs passed, with ``FIGURE frame_cycles 23354``. Coverage is 99.84%
of lines (1,277 of 1,279) and 99.49% of branches (587 of 590). The mutants
caught are 29 of 30 and 19 of 20 in control logic. The survivors are
``nms_assign.sv:684`` (a constant bit in the tie pass's state compare) and
``nms_assign.sv:430``, the one that run W2 names. The
runs of that bench check took 35.4 s together at a load average of about
8, while the coverage check ran beside them.

With the cycle-field check
--------------------------

Run B4 is the same sign-off run, at 4 jobs, on a clean clone of 4517a09,
which holds both this change and the cycle-field check of runs B1 and B2.
Its bench check gave the eleven runs 24.5 s together at a load average of
about 8, with 29 of 30 and 20 of 20 mutants caught and coverage unchanged.
In the closing sign-off W3, with every other check running beside it on 8
jobs, they took 25.4 s, and the gatesim check passed on both netlists.

Not checked
-----------

In B3 the gatesim check was not run, because that build folder held no
netlists; W3 ran it and it passed. Under heavy load the runs can
still approach the budget (36.0 s was seen), because the design's own
evaluation, fixed by the frozen RTL and the sign-off's simulator options,
is over 90% of the remaining time.
