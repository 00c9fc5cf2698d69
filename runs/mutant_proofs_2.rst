.. ===========================================================================
.. mutant_proofs_2.rst  Proofs of the bank's mutants 7, 11 and 15
.. ===========================================================================

==========================================================
mutant-proofs-2: proofs of the bank's mutants 7, 11 and 15
==========================================================

1 Run
=====

Mutants 7, 11 and 15 survive the bank's mutant check, and the testbench
document, Section 5.3, gives for each a formal proof that the change has
no effect at the bank's ports. Those proofs had run on copies of the
modules outside the repository, which no longer exist. They are now in
``tests/proofs`` beside the proofs of the top's mutants 90 and 108, and
``make mutant-proofs`` runs all five.

Each bank proof compares two copies of ``l2c_bank``. The changed copy is
made at run time from ``rtl/`` by exact edits that must match once. The
SRAM macros are removed by the proof script, and the read data of each
macro come from a register of the miter that both copies read. The register
takes a free value at every edge on which the original's macro acts (its
clock gate passes the edge and its chip select is set) and holds its value
otherwise. Every output of the bank is compared, and for each macro the
edges on which it acts, its write enable and address at those edges and
its write data at a write. The inputs keep the top's rules: ``rst_n`` low
from the start and for at least two edges at a time, requests at least two
cycles apart and only with ``init_done`` set, and ``standby`` only while
the bank is idle with no request. The edits and the lemmas are given in the
testbench document, Section 5.3.

mutant-proofs-2 is one call of ``make mutant-proofs``, with the build
folder outside the repository, at commit ``4b6dde2`` on the RTL of that
commit, with Yosys 0.69, SBY 0.68 and Yices 2.7.0 (one thread, seed 1).
The mutant cases are proven by k-induction of depth 8. The seeded cases of
mutants 90 and 108 run by bounded model checking to 12 cycles, as before.
Those of the bank run to 76 cycles, because the reset and the sweep of the
64 sets take 68 edges before a request or ``standby`` can reach the bank.
Their assertions are checked from step 60 on and assumed in the steps
before, so a trace that they find starts from the start state, and they
stop at the first failing step. Two cases run at a time. A proof takes
both solver slots (base case and induction) and a seeded case one, so at
most two solver processes ran at once. The whole target took 27 min 17 s
of wall-clock time.

2 Results
=========

The table gives each case with its verdict and time. A step is the state
after that many clock edges from the start, in which every register is at
zero.

==========  ==================  =============================================  ============  ======
Proof       Case                Change to the copy                             Result        Time
==========  ==================  =============================================  ============  ======
mutant_90   mutant              mutant 90, the kind compare of the stage 3     proven        7 s
                                write flag stuck at 1
mutant_90   whole_flag          the whole stage 3 write flag stuck at 1        fails at      10 s
                                                                               step 4
mutant_90   beat_1_source       beat 1 of a write taken from the fill buffer   fails at      8 s
                                                                               step 6
mutant_108  mutant              mutant 108, the replay condition stuck at 0    proven        64 s
                                for the clear of ``wait_any``
mutant_108  replay_clear        the replay clear of ``parked`` and             fails at      22 s
                                ``wait_any`` stuck at 0                        step 4
mutant_108  no_completion_rule  mutant 108, without the rule that a            fails at      29 s
                                completion names an entry not yet complete     step 5
mutant_7    mutant              mutant 7, the test enable of the tag clock     proven        85 s
                                gate stuck at 1
mutant_7    select_in_standby   mutant 7, with ``standby`` also raising the    fails at      300 s
                                tag chip selects                               step 68
mutant_7    standby_busy        mutant 7, with ``standby`` allowed after       fails at      353 s
                                ``init_done`` while a request is in the        step 69
                                pipeline
mutant_11   mutant              mutant 11, bit 5 of the input context's next   proven        60 s
                                value inverted
mutant_11   between_requests    bit 5 inverted at every edge without a         fails at      340 s
                                request, but not at the capture                step 69
mutant_11   back_to_back        mutant 11, with requests allowed in            fails at      421 s
                                consecutive cycles                             step 70
mutant_15   mutant              mutant 15, syndrome bit 6 stuck at 0 in the    proven        80 s
                                compare of check bit 5 of tag way 1
mutant_15   check_bit_6         the same change in the compare of check bit 6  fails at      527 s
                                                                               step 71
mutant_15   free_tag_data       mutant 15, with the tag macros' read data      fails at      406 s
                                free in every cycle                            step 71
==========  ==================  =============================================  ============  ======

The first failing assertions of the seeded cases, as the target printed
them, are below. Those of ``l2c_bank_miter.sv`` are the miter's own
comparisons, shared by the three bank proofs.

::

  mutant_90 whole_flag: PASS, caught at step 4 in 10 s, 2 concurrent assertion statements left out
      step  4  line 162  assert (original.fill_read_valid == mutant.fill_read_valid);
      step  4  line 163  assert (original.data_read_valid == mutant.data_read_valid);
      step  6  line 175  assert (original_wbus == mutant_wbus);
  mutant_90 beat_1_source: PASS, caught at step 6 in 8 s, 2 concurrent assertion statements left out
      step  6  line 175  assert (original_wbus == mutant_wbus);
  mutant_108 replay_clear: PASS, caught at step 4 in 22 s, 2 concurrent assertion statements left out
      step  4  line  99  assert (original.parked_for_bank    == mutant.parked_for_bank);
      step  4  line 107  assert (original.parked      == mutant.parked);
      step  5  line  95  assert (original.cand_valid         == mutant.cand_valid);
      step  5  line  96  assert (original.cand_entry         == mutant.cand_entry);
      step  5  line  97  assert (original.cand_op            == mutant.cand_op);
      step  5  line  98  assert (original.cand_key           == mutant.cand_key);
      step  5  line 114  assert (original.cand_onehot == mutant.cand_onehot);
      step  5  line 115  assert (original.upper       == mutant.upper);
  mutant_108 no_completion_rule: PASS, caught at step 5 in 29 s, 2 concurrent assertion statements left out
      step  5  line 126  assert (original.complete[i] && !original.parked[i]);
      step  6  line  92  assert (original.cand_valid         == mutant.cand_valid);
      step  6  line  93  assert (original.cand_entry         == mutant.cand_entry);
      step  6  line  94  assert (original.cand_op            == mutant.cand_op);
      step  6  line  95  assert (original.cand_key           == mutant.cand_key);
      step  6  line 111  assert (original.cand_onehot == mutant.cand_onehot);
      step  7  line  96  assert (original.parked_for_bank    == mutant.parked_for_bank);
      step  7  line 104  assert (original.parked      == mutant.parked);
  mutant_7 select_in_standby: PASS, caught at step 68 in 300 s, 2 concurrent assertion statements left out
      step 68  line 193  l2c_bank_miter.sv: assert (tag_acts[half]   == mutant_tag_acts[half]);
  mutant_7 standby_busy: PASS, caught at step 69 in 353 s, 2 concurrent assertion statements left out
      step 69  line  42  assert (miter.original.tag_chip_enable == 2'b00);
  mutant_11 between_requests: PASS, caught at step 69 in 340 s, 2 concurrent assertion statements left out
      step 69  line  51  assert (miter.mutant.input_ctx  == (miter.original.input_ctx  ^ (input_flip  ? BIT_5 : '0)));
  mutant_11 back_to_back: PASS, caught at step 70 in 421 s, 2 concurrent assertion statements left out
      step 70  line  60  assert (!input_flip);
  mutant_15 check_bit_6: PASS, caught at step 71 in 527 s, 2 concurrent assertion statements left out
      step 71  line 200  l2c_bank_miter.sv: assert (original.tag_write_data[half] == mutant.tag_write_data[half]);
  mutant_15 free_tag_data: PASS, caught at step 71 in 406 s, 2 concurrent assertion statements left out
      step 71  line 200  l2c_bank_miter.sv: assert (original.tag_write_data[half] == mutant.tag_write_data[half]);
  15 passed, 0 failed

The verdicts of mutants 90 and 108 and the first failing steps of their
seeded cases are those of mutant-proofs-1. The seeded cases of mutant 108
now list more assertions at those steps (``parked`` and the other pick
outputs). Why the solver's traces differ from those of mutant-proofs-1 was
not traced. The bank's verdicts agree with those that the testbench
document gave for the earlier copies, as compared below.

===================================  ======================  ======================================
Case                                 Earlier copies          mutant-proofs-2
===================================  ======================  ======================================
Mutant 7                             proven                  proven
Mutant 11                            proven                  proven
Mutant 11, consecutive requests      differs after 5 cycles  lemma of reads in step fails at step
                                                             70, ports not listed
Mutant 15                            proven, with macros     proven, with macros holding their data
                                     holding their data
Mutant 15, tag data free in every    not given               tag write data differ at step 71
cycle
===================================  ======================  ======================================

The earlier copies cannot be compared line by line, so it is not known from
which cycle their figure of 5 cycles counted.

A first call at commit ``5617e6f`` ran the bank's seeded cases with
``--keep-going`` to 76 cycles, so that they would list every failing
assertion. It was stopped after mutant 7, because each of its two seeded
cases took about 18 minutes (1,102 s and 1,080 s). The solver took minutes
a step after the first failure, and found no further assertion:
select_in_standby failed only the tag macros' acting edges at step 68, and
standby_busy the lemma and the acting edges at step 69. Commit ``4b6dde2``
stops the bank's seeded cases at the first failing step, where the solver
may name only some of the failing assertions (standby_busy above names
the lemma alone), and a port that differs after a lemma has failed is not
listed.

3 Checks of the target
======================

The target was seen to fail on bad inputs at commit ``5617e6f``. A copy of
``rtl/`` outside the repository, with one space added in the line of
``input_ctx`` that mutant 11 edits, made the edit match 0 times, and all
three cases of mutant 11 failed with exit code 1. A limit of 5 s per case,
at commit ``4b6dde2``, failed all three cases of mutant 7 as time-outs, also
with exit code 1. In a scratch copy of the proof files of ``4b6dde2``,
outside the repository, a seeded case of mutant 90 that makes the mutant's
own change found no failure and failed the target with exit code 1.

The same scratch copy showed that mutant 11 is also proven at depth 8
without its lemma of the contexts apart by the phase, in 41 s, so no proof
was seen to end undecided in this run. The lemma stays in, as a proven
fact.

While the seeded cases were written, a case of mutant 11 with bit 5
inverted at the capture alone (capture_only) ended with its assumptions
unsatisfiable, and the target failed it. Its lemma on the context fails at
step 1, which contradicts the assertions assumed before step 60. It was
replaced by between_requests, which differs only after the first request.
A seeded change that breaks a lemma before step 60 cannot be run with the
bank's skip.

4 Not checked
=============

- The rules of the bank's inputs are those of the top, as the testbench
  document states them, and no proof shows that the top keeps them.
- The macros are modelled, not read. Their read data may take any value at
  an edge on which they act, which covers every real macro, but the model
  is only sound while the compared pins agree. The kit's clock gate is a
  cycle model of its enable, and the scan chains, tied off in the RTL, are
  not modelled.
- The changes were made from the table of the testbench document,
  Section 5.3. The sign-off's own mutant list was not read, and mutants 7
  and 15, which the check makes at one instance, are made here through a
  changed copy of the module used at that instance.
- The bank's seeded cases do not look for failures before step 60.
- The tag chip selects are not gated by ``standby``, as the data chip
  selects are, so the proof of mutant 7 rests on the top's rule for
  ``standby``, and standby_busy shows that the copies differ without it.
  Mutant 11 rests in the same way on the request spacing (back_to_back),
  and mutant 15 on the tag macros holding their read data (free_tag_data).
- The base case starts with every register at zero and the macro contents
  free. The RTL's concurrent assertions are left out of both copies.
- The proof of mutant 28, which the testbench document also names, ran
  outside the repository and is not in it.
- The flow's equivalence checker was not tried on the bank's mutants,
  whose proofs need rules on the inputs and shared macro data, while the
  checker's only rule on an input is a constant (mutant-proofs-1,
  Section 5).
- The sign-off's mutant check was not run again.
