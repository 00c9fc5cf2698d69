.. ===========================================================================
.. synthesis_trial.rst  First synthesis of both levels and the MSHR count
.. ===========================================================================

############################
Trial synthesis, both levels
############################

1 Runs
======

Both levels were synthesized at full size from the first run, at SS with
LVT and RVT cells, the functional SDC and a 943 ps clock for the estimate.
The bank was synthesized alone. The top's own logic was synthesized with the
bank taken from its timing view, once for each MSHR count.

The cell counts are compared below with the specification's estimates.

=================  ============  ============  =========  ==================
Run                Cells         Registers     Estimate   Worst slack
=================  ============  ============  =========  ==================
bank-synth-1       8,868         1,499         22,000     +3 ps (estimate)
top-synth-1, 32    26,615        6,016         17,000     +1 to +5 ps
top-synth-1, 24    24,325        5,464         17,000     +1 ps
=================  ============  ============  =========  ==================

2 Decision
==========

The specification accepts 24 to 32 MSHRs after trial synthesis and asks for
the count that comes nearest the top's estimate of 17,000 cells. With 24
MSHRs the top's own logic has 24,325 cells, the nearest of the counts
allowed, so ``MSHR_ENTRIES`` is 24. The MSHRs' stored addresses, ids and
ages are the largest single cost (10,656 cells of the 26,615 with 32
entries), followed by the delayed-access buffer (6,285).

The bank has about 40% of its estimated cells. Its core is therefore set by
its macro rows rather than by the logic, and it starts below the
specification's 53% utilization (pending row
``floorplan_l2c_bank_utilization``).

3 Not run
=========

No synthesis with fewer line-address bits in the MSHRs or the delayed-access
buffer's match keys was tried, and the top stays about 7,000 cells over its
estimate. The locked limit of 34,000 cells for the top is met.
