.. ===========================================================================
.. mutant_proofs_3.rst  Proofs of no effect on the RTL of 52a3498
.. ===========================================================================

===============================================================
mutant-proofs-3: the proofs of no effect on the RTL of 52a3498
===============================================================

1 Run
=====

Commit 52a3498 gave ``l2c_arbiter`` the parameter ``MSHR_ENTRIES`` and the
ports ``cand_wait``, ``dab_waiting``, ``waiter_room`` and ``mshr_count``,
and gave ``l2c_dab`` the ports ``cand_wait``, ``waiting`` and
``waiter_room`` in place of ``mshr_any_free``. The miters of the top's
mutants 90 and 108 did not connect them, so at commit cd8af9d ``make
mutant-proofs`` ended ``12 passed, 6 failed``, with every case of the two
proofs ending in an error. The edits that make both mutants still matched
the RTL once.

The miter of mutant 90 now drives the new inputs freely, sets
``MSHR_ENTRIES`` to the top's 24, compares ``waiter_room`` and holds
``stage_waiter`` equal as a lemma. Its argument is unchanged.

For mutant 108 a miter of the buffer alone can no longer be proven, because
the stale ``wait_any`` of a replayed read reaches ``waiting``. The new
miter holds ``l2c_dab`` and ``l2c_arbiter`` together, wired as in the top,
and compares every output that leaves the pair and every pin of the
buffer's macros. ``waiting`` differs, but the arbiter reads it only for the
MSHR reservation, which the replayed read's own waiter bit holds in stages
0 to 3 and from which it is exempt at stage 4. The testbench document,
Section 5.2, gives the argument, the rule and the lemmas. The runner now
also takes a change made in both copies, which two new seeded cases use to
take away each half of that argument.

mutant-proofs-3 is one call of ``make mutant-proofs`` at commit ``a274c62``
on the RTL of that commit, with Yosys 0.69, SBY 0.68 and Yices 2.7.0 (one
thread, seed 1). The mutant cases are proven by k-induction of depth 8. The
seeded cases run by bounded model checking, to 12 cycles for mutants 90
and 28, to 16 for mutant 108 and to 76 for the bank's mutants, and those
of 108 and the bank stop at their first failing step. At most two solver
processes ran at once. The whole target took 26 min 13 s of wall-clock
time and returned 0.

2 Results
=========

The table gives each case with its verdict and time. A step is the state
after that many clock edges from the start, in which every register is at
zero.

=============  ===================  ============  ======
Proof          Case                 Result        Time
=============  ===================  ============  ======
mutant_90      mutant               proven        5 s
mutant_90      whole_flag           fails at      7 s
                                    step 4
mutant_90      beat_1_source        fails at      5 s
                                    step 6
mutant_108     mutant               proven        110 s
mutant_108     replay_clear         fails at      15 s
                                    step 4
mutant_108     no_completion_rule   fails at      208 s
                                    step 8
mutant_108     waiting_compared     fails at      44 s
                                    step 9
mutant_108     stage_4_not_exempt   fails at      154 s
                                    step 13
mutant_108     stages_not_reserved  fails at      36 s
                                    step 9
mutant_28_top  mutant               proven        333 s
mutant_28_top  entry_1              fails at      21 s
                                    step 3
mutant_28_top  every_entry          fails at      22 s
                                    step 3
mutant_7       mutant               proven        33 s
mutant_7       select_in_standby    fails at      167 s
                                    step 68
mutant_7       standby_busy         fails at      189 s
                                    step 69
mutant_11      mutant               proven        31 s
mutant_11      between_requests     fails at      215 s
                                    step 69
mutant_11      back_to_back         fails at      283 s
                                    step 70
mutant_15      mutant               proven        40 s
mutant_15      check_bit_6          fails at      277 s
                                    step 71
mutant_15      free_tag_data        fails at      193 s
                                    step 71
=============  ===================  ============  ======

The lines of the top's two changed proofs, as the target printed them, are
below.

::

  mutant_90 mutant: PASS, proven by k-induction in 5 s, 2 concurrent assertion statements left out
  mutant_90 whole_flag: PASS, caught at step 4 in 7 s, 2 concurrent assertion statements left out
      step  4  line 166  assert (original.fill_read_valid == mutant.fill_read_valid);
      step  4  line 167  assert (original.data_read_valid == mutant.data_read_valid);
      step  6  line 179  assert (original_wbus == mutant_wbus);
  mutant_90 beat_1_source: PASS, caught at step 6 in 5 s, 2 concurrent assertion statements left out
      step  6  line 179  assert (original_wbus == mutant_wbus);
  mutant_108 mutant: PASS, proven by k-induction in 110 s, 4 concurrent assertion statements left out
  mutant_108 replay_clear: PASS, caught at step 4 in 15 s, 4 concurrent assertion statements left out
      step  4  line 297  assert (original.parked_for_bank    == mutant.parked_for_bank);
      step  4  line 339  assert (original.g_dab.u_dab.parked      == mutant.g_dab.u_dab.parked);
  mutant_108 no_completion_rule: PASS, caught at step 8 in 208 s, 4 concurrent assertion statements left out
      step  8  line 272  assert (original.mshr_alloc_valid   == mutant.mshr_alloc_valid);
      step  8  line 296  assert (original.miss               == mutant.miss);
  mutant_108 waiting_compared: PASS, caught at step 9 in 44 s, 4 concurrent assertion statements left out
      step  9  line 275  assert (original.dab_waiting        == mutant.dab_waiting);
  mutant_108 stage_4_not_exempt: PASS, caught at step 13 in 154 s, 4 concurrent assertion statements left out
      step 13  line 276  assert (original.mshr_alloc_valid   == mutant.mshr_alloc_valid);
      step 13  line 300  assert (original.miss               == mutant.miss);
  mutant_108 stages_not_reserved: PASS, caught at step 9 in 36 s, 4 concurrent assertion statements left out
      step  9  line 276  assert (original.mshr_alloc_valid   == mutant.mshr_alloc_valid);
      step  9  line 300  assert (original.miss               == mutant.miss);
  21 passed, 0 failed

The results before and after the change are compared below.

=====================  ==========================  ==========================
Proof                  cd8af9d                     mutant-proofs-3, a274c62
=====================  ==========================  ==========================
mutant_90              3 cases fail, not built     proven in 5 s, 2 seeded
                                                   cases fail
mutant_108             3 cases fail, not built     proven in 110 s, 5 seeded
                                                   cases fail
mutant_28_top          proven in 358 s             proven in 333 s
mutant_7, 11 and 15    proven                      proven, same first
                                                   failures as in
                                                   mutant-proofs-2
Whole target           12 passed, 6 failed,        21 passed, 0 failed,
                       21 min 22 s                 26 min 13 s
=====================  ==========================  ==========================

The proof of mutant 108 took 64 s in mutant-proofs-2 for the buffer alone,
and 110 s here for the buffer and arbiter together.

3 Checks of the target
======================

Each new seeded case fails, as listed above. The change in both copies was
seen to fail on bad inputs through the runner's own case function: a copy
of ``rtl/`` outside the repository with one space added in the arbiter's
line of ``mshr_take`` failed stage_4_not_exempt with ``change matches 0
times, not once``, and a change in both copies aimed at ``l2c_mshr.sv``,
which the proof does not read, failed with ``not a file of the proof``.

While the miter was written, a first version, whose completion rule did
not yet require a valid entry and which had no lemma of the entries in the
stages, was run by SymbiYosys alone and ended undecided, its induction
failing at the lemma of the candidate. A run of no_completion_rule with its
lemmas kept failed at step 1 on the lemma of the entries in the stages,
before any output could differ, so the case leaves the lemmas out and fails
at the outputs at step 8.

The first seeded runs of mutant 108 kept going after the first failure, as
those of mutants 90 and 28 still do, and took 392 s, 582 s and 1,024 s for
waiting_compared, stages_not_reserved and stage_4_not_exempt. They now stop
at the first failing step, and name only the assertions that fail there.

4 Not checked
=============

- The rule of mutant 108, that a completion names a valid entry that is not
  complete yet, is the input slots' and the core's (interface datasheet,
  Section 2.2), and no proof shows that the input slots keep it. Without
  it the mutant shows at the pair's outputs (no_completion_rule).
- The pair's other inputs are free, so the proof holds for any MSHRs, fill
  buffer, banks and input slots, but says nothing of them.
- The buffer's macros are cut out. The header data are shared by both
  pairs, and ``data_read`` is not compared, in both cases on the ground that
  every pin of the macros agrees.
- The base case starts with every register at zero. The RTL's concurrent
  assertions are left out of both copies.
- The sign-off's mutant check was not run, and its report was not read, so
  the changes are those of the testbench document, Section 5.1, and the
  lines of the report on the new RTL are not known.
- The flow's equivalence checker was not tried on the new miters.
