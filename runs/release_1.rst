.. ===========================================================================
.. release_1.rst  Release 1.0 from one clean checkout
.. ===========================================================================

=======================================================
release-1: both revisions signed off from a clean clone
=======================================================

1 What was run
==============

The repository was cloned into an empty folder at commit ``8dc7c6e`` and
built there with ``make layout`` and then ``make eco``, with an empty home
folder and four threads in every layout stage. That built the bank and the
top of the base revision to GDS and views, and the two ECO revisions from
their routed databases. The clone was then moved to commit ``db18543``,
which changes only the testbench and its document, and
``make signoff RELEASE=1 SIGNOFF_CORES=12`` was run in it. Every layout
stage found its inputs unchanged and was not run again. The target then ran
the four sign-off configurations with ``--release`` and the project's own
scripts, one after the other.

The final DEF and netlist of each level are byte-identical to those of
bank-route-4, top-route-7 and eco-1, which the runs of the earlier table
judged, so the layouts repeat exactly at four threads.

The clone stood outside the project's workspace, where the sign-off's lock
check finds no locked limits to compare, so that check reported N/A in all
four runs. In the working checkout at the same files, ``signoff lock``
passed with both locked files unchanged, and so did the lock check of each
of the four configurations, run alone (``--only lock``).

2 Verdicts
==========

The table gives each configuration's verdict with the release bars, and
the main figures of its report. Drop is the worse of the two supplies.

====================  =============  =====================  ========  =======  =====  ========  =========
Run                   Verdict        Checks                 Setup     Hold     Drop   Power     Mutants
                                                            (ps)      (ps)            (mW)      caught
====================  =============  =====================  ========  =======  =====  ========  =========
bank-release-1        SIGNOFF PASS   28 passed, 6 N/A       +72.7     +8.4     0.41%  33.5      26 of 30,
                                                                                                20 of 20
top-release-1         SIGNOFF PASS   29 passed, 5 N/A       +7.1      +19.0    0.98%  165.5     28 of 30,
                                                                                                18 of 20
bank-eco-release-1    SIGNOFF PASS   29 passed, 5 N/A       +48.0     +19.2    0.43%  33.7      26 of 30,
                                                                                                20 of 20
top-eco-release-1     SIGNOFF PASS   30 passed, 4 N/A       +13.1     +19.0    0.98%  167.4     28 of 30,
                                                                                                18 of 20
====================  =============  =====================  ========  =======  =====  ========  =========

The bank's mutant figure is that of the top's testbench alone, which is
all that a release counts. That testbench caught 25 before (bank-mutants-2,
testbench document, Section 5.3), and one more now because the data_double
sequence of test=errors now checks the data of a beat with
a double error, which the datasheet gives since commit ``25726e5``
(testbench document, Section 5.3). Every figure that the record check
compares lies within its 2% of ``runs/signoff.csv``.

3 Own scripts
=============

The following lines come from the same run.

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 440 cycles                 (bank)
   SCAN SHIFT PASS: 45 chains, 1000 cycles               (top with its banks)
   fourstate: PASS rtl, outputs known and no assertion fired, in 0 s
   ok slvt_share: 0.0% of 11710 cells against 35% (RVT 10288, LVT 1422, SLVT 0, SRAM 0)
   ok slvt_share: 0.0% of 54693 cells against 35% (RVT 37365, LVT 17328, SLVT 0, SRAM 0)
   check_floorplan: l2c_bank: 0 misses, 0 not pending, 7 passed
   check_floorplan: calvert_l2c: 0 misses, 0 not pending, 9 passed
   ok build/calvert_l2c/flat/func_SS.summary: setup +12.3 ps, hold +46.5 ps
   ok build/calvert_l2c/flat/func_FF.summary: setup +245.8 ps, hold +8.4 ps
   ok slvt_share: 0.1% of 11786 cells against 35% (RVT 10350, LVT 1420, SLVT 16, SRAM 0)
   ok slvt_share: 0.4% of 54693 cells against 35% (RVT 37308, LVT 17185, SLVT 200, SRAM 0)
   ok build/calvert_l2c_eco/timing_flat_943/calvert_l2c_SS.summary: setup +26.6 ps, hold +47.3 ps
   ok build/calvert_l2c_eco/timing_flat_943/calvert_l2c_FF.summary: setup +229.9 ps, hold +18.2 ps

The first two flat lines are the base revision at 980 ps and the last two
the ECO revision at 943 ps, both levels read as their own netlists and the
parasitics of their sign-off runs. ``make eco-equivalence`` proved each of
the five ECO rounds equal to its level's base netlist in the same run.
``make handoff`` then built the views of both revisions in the clone, with a
list of 42 sums.

4 Continuous integration
========================

``.ci/run`` passed on a fresh clone of commit ``db18543`` with an empty home
folder, as the landing test runs it.

5 Not run or unchecked
======================

The make targets ran in one clone, but in two calls with the move between
them, so ``make signoff`` itself did not build the layouts. It found them
built from files equal to those of its own commit. ``runs/release_1.txt``
holds the report lines of the four runs.
