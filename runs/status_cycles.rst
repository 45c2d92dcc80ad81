Runs B1 and B2: the status word's cycle field checked exactly
=============================================================

Until this change the testbench compared every status word with the model
without its cycle field, because the specification gave the assignment's
search time only as a bound. The field was checked only against the
testbench's own count of edges. A mutant at ``rtl/nms_assign.sv:430``, which
leaves the slack of a column that joins the search tree finite and so costs
one search step of 6 cycles, changed nothing else and survived the mutant
check of run W2.

Fix
---

The specification now defines the count cycle by cycle from the RTL, in
sections Sort timing, Merge timing, Candidate loop, Cost build, Assignment,
Track update and egress, and Frame cycles. The interface gives it at the
port as min(131071, (E - S) + F + W), with S and E the edges that take the
frame start and the frame end, F the frame's cycles from the frame end with
the output always ready, and W the delay from object words that waited for
``obj_out_ready``. The model computes F (the search steps and tie-pass moves
by a procedure of their own, the result still from the definition), the
generated ``.out.hex`` files hold F in the cycle field, and the testbench adds
E - S and W and compares the whole status word in all 11 runs. The RTL is
unchanged. Deriving the count showed that a candidate with k issue groups
takes 14 + k cycles, one more than the specification said, so the candidate
loop table, the lane's stage table and the frame budget were corrected.

Before the runs, a build of the testbench with a monitor of the internal
phase pulses ran the 11 runs, and the model's phases and totals equalled the
RTL's for all 505 frames that sent a status word, stalls and resets
included. With the new testbench, 40 more runs with stalls and other seeds
(``limits``, ``random_1`` to ``random_3``, ``tracks`` and ``frames_mixed``
at seeds 6 to 11, two of ``reset_mid``, one of ``ties`` and one of
``workload``) passed. A model that counts one search step too many in each
frame fails ``ties`` at its first status word, and a testbench without W
fails ``limits``, ``random_1`` and ``random_3``::

    cycle 579 (420.570 ns): east word 2: expected status 1 data 000010010000013e, received status 1 data 0000100100000138
    cycle 9695 (7047.902 ns): east word 36: expected status 1 data 00230010058021ef, received status 1 data 00230010058021f7

Results
-------

B1 and B2 are ``signoff run signoff/carpinus_nms.toml --only
lock,design,bench,coverage,mutants -j 3 -D build=build`` on the working tree
(RTL of 030c5c3), B2 with ``--seed 2``. Both gave ``SIGNOFF PARTIAL`` with
design, bench, coverage and mutants passing, and the lock not applicable in
the clone. B1 catches the mutant at line 430 in ``frames_mixed``::

    cycle 15745 (11446.252 ns): east word 118: expected status 1 data 009b001000001489, received status 1 data 009b00100000148f

=========================  ==================  ==================
Item                       W2                  B1 / B2
=========================  ==================  ==================
Mutants, first draw        29 of 30, 19 of 20  29 of 30, 20 of 20
Mutants, second draw       28 of 30, 18 of 20  28 of 30, 19 of 20
Line coverage              99.84%              99.84%
Branch coverage            99.49%              99.49%
Testbench runs together    32 to 44 s          31.9 s / 35.9 s
=========================  ==================  ==================

In B2 the control mutant ``'used[0] <= used[1]'`` stuck at 1 in the
sorter's read choice, which changes only the sort time, is caught by the
cycle field, and is probably the one that W2 missed. The runs took
(B1, CPU seconds): ``lanes`` 11.4, ``ties`` 4.6, ``reset_mid`` 3.7, the
same with stalls 3.6, ``workload`` 2.6, ``random_1`` 1.5, ``random_2``
1.5, ``tracks`` 1.0, ``random_3`` 1.0, ``limits`` 0.7 and ``frames_mixed``
0.4. Five alternate runs of the old and the new testbench, built alike, took
23 to 29 s and 26 to 30 s together on a loaded machine, which does not
separate them.

Survivors
---------

Each survivor changes no output, and each was left undecided by the
sign-off's proof within its time.

* B1, ``nms_assign.sv:684``, ``state == TIE_MOVE`` compared with TIE_HIT:
  at the tie pass's first move the target column takes a stale carried
  tight row instead of the survivor's own. The target is then fixed, no
  later growth or move reads a fixed column's row, and the next frame's
  build rewrites every row.
* B2, ``nms_merge8.sv:81``, band 0's ``fetch3`` not cleared by reset or
  start: ``fetch3`` follows ``fetch2``, which is cleared, within one edge of
  a reset of 4 edges, and a start never comes within three cycles of a
  merge read.
* B2, ``nms_clock_gate.sv:10``, the clock inverted at the gate of register
  file entry 20: the entry loads half a cycle early, in the same cycle, and
  no register samples the entries at the edge that ends a keep or a clear.
* B2, ``nms_track_update.sv:236``, the started survivor's bit cleared in the
  second cycle of a walk step instead of the first: the survivor index and
  the step's kind are registered from the unmatched set in the first cycle
  only, and the bit is cleared before the next step reads the set.

Not run: gate-level simulation and the rest of the sign-off, which the
change does not reach, and the unit testbenches.
