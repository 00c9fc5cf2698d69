.. ===========================================================================
.. mutant_proofs_1.rst  Proofs of mutants 90 and 108 from the repository
.. ===========================================================================

=======================================================
mutant-proofs-1: proofs of the top's mutants 90 and 108
=======================================================

1 Run
=====

Mutants 90 (``l2c_arbiter``) and 108 (``l2c_dab``) survive the top's
mutant check, and the testbench document, Section 5.2, gives a formal proof
that neither has an effect at the ports. Those proofs had run on copies of
the modules outside the repository, which no longer exist. They are now in
``tests/proofs``, and the mutated copies are made at run time from
``rtl/`` by exact edits that must match once.

mutant-proofs-1 is one call of ``make mutant-proofs`` at commit
``d17700c``, on the RTL of that commit, with Yosys 0.69, SBY 0.68 and
Yices 2.7.0. The mutant cases are proven by k-induction of depth 8, and the
seeded cases are run by bounded model checking to 12 cycles. Each case
runs alone, so at most two solver processes (base case and induction) run
at a time. The whole target took 2 min 37 s of wall-clock time.

2 Results
=========

The table gives each case with its verdict and time. A step is the state
after that many clock edges from the start, in which every register is at
zero.

==========  ==================  =============================================  ============  ======
Proof       Case                Change to the copy                             Result        Time
==========  ==================  =============================================  ============  ======
mutant_90   mutant              mutant 90, the kind compare of the stage 3     proven        8 s
                                write flag stuck at 1
mutant_90   whole_flag          the whole stage 3 write flag stuck at 1        fails at      11 s
                                                                               step 4
mutant_90   beat_1_source       beat 1 of a write taken from the fill buffer   fails at      9 s
                                                                               step 6
mutant_108  mutant              mutant 108, the replay condition stuck at 0    proven        74 s
                                for the clear of ``wait_any``
mutant_108  replay_clear        the replay clear of ``parked`` and             fails at      25 s
                                ``wait_any`` stuck at 0                        step 4
mutant_108  no_completion_rule  mutant 108, without the rule that a            fails at      29 s
                                completion names an entry not yet complete     step 5
==========  ==================  =============================================  ============  ======

The first failing assertions of the seeded cases, as the target printed
them, are below.

::

  mutant_90 whole_flag: PASS, caught at step 4 in 11 s, 2 concurrent assertion statements left out
      step  4  line 162  assert (original.fill_read_valid == mutant.fill_read_valid);
      step  4  line 163  assert (original.data_read_valid == mutant.data_read_valid);
      step  6  line 175  assert (original_wbus == mutant_wbus);
  mutant_90 beat_1_source: PASS, caught at step 6 in 9 s, 2 concurrent assertion statements left out
      step  6  line 175  assert (original_wbus == mutant_wbus);
  mutant_108 replay_clear: PASS, caught at step 4 in 25 s, 2 concurrent assertion statements left out
      step  4  line  99  assert (original.parked_for_bank    == mutant.parked_for_bank);
      step  5  line  95  assert (original.cand_valid         == mutant.cand_valid);
  mutant_108 no_completion_rule: PASS, caught at step 5 in 29 s, 2 concurrent assertion statements left out
      step  5  line 126  assert (original.complete[i] && !original.parked[i]);
      step  6  line  92  assert (original.cand_valid         == mutant.cand_valid);
      step  7  line  96  assert (original.parked_for_bank    == mutant.parked_for_bank);
  6 passed, 0 failed

The verdicts agree with those that the testbench document gave for the
earlier copies. The failing steps are compared below.

=====================================  ======================  ======================================
Case                                   Earlier copies          mutant-proofs-1
=====================================  ======================  ======================================
Mutant 90                              proven                  proven
Whole stage 3 write flag stuck at 1    differs after 4 cycles  read enables differ at step 4
Mutant 108                             proven                  proven
Mutant 108 without the first rule      differs after 7 cycles  lemma fails at step 5, ``cand_valid``
                                                               differs at step 6, ``parked_for_bank``
                                                               at step 7
=====================================  ======================  ======================================

The earlier copies cannot be compared line by line, so it is not known
which output their figure of 7 cycles counted.

The target was run again at commit ``08b446b``, after a change to its
messages only, and gave the same verdicts, failing steps and assertions.

3 Checks of the target
======================

The target was also seen to fail on bad inputs. At commit ``68d8123``, a
copy of ``rtl/`` with one space added in the line of mutant 90 made the
edit match 0 times, and both cases that need it failed. A limit of 5 s per
case failed every case of mutant 108 as a time-out, and a ``PATH`` without
the open tools failed every case as not run. In a scratch copy of the
proof files of ``d17700c``, a seeded case that made the mutant's own change
found no failure and failed the target, and mutant 108 without its lemma on
``wait_any`` ended undecided (induction failed) and failed the target.

The same scratch copy showed that mutant 90 is also proven at depth 8
without its two lemmas. They stay in, as proven facts.

4 Equivalence checker
=====================

In mutant-eq-trial-1 the flow's equivalence checker was tried on mutant 90,
with each copy wrapped in a view of every output that the proof compares
and the changed copy synthesized (``tools/README.rst``, Section 3). It
found the whole flag stuck at 1 not equal in 2 s, but gave no answer on
mutant 90 within its budget of 600 s, also with a looser start state. The
proofs therefore stay on the open tools. With only the read ports, the
write bus and ``credit_hold`` in the view, it proved mutant 90 equal.

5 Not checked
=============

- The proofs cover one module each, not the slice. The rules of mutant 108
  are read from ``l2c_arbiter`` and assumed, and no proof shows that the
  arbiter keeps them.
- The base case starts with every register at zero, and the proof of
  mutant 90 takes the macros' read data as free in every cycle.
- The header and data macros of ``l2c_dab`` are cut out, so
  ``data_read``, ``cand_addr`` and ``cand_id`` are not compared.
- The RTL's concurrent assertions are left out of both copies.
- The bank's proofs of the testbench document, Section 5.3, are not part
  of this target.
- The sign-off's mutant check was not run again.
- Mutant 108 was not tried in the equivalence checker, whose only rule on
  an input is a constant.
