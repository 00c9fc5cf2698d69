.. ===========================================================================
.. spares_trial_1.rst  Spare groups tried on the ECO revision's levels
.. ===========================================================================

=====================================================
wake-spares-1: spare groups on both routed levels
=====================================================

1 Run
=====

The spare round was tried on copies of the last round databases of eco-1,
``02_hold`` of the bank and ``03_slew`` of the top, before the early-wake
levels had a place in ``eco/eco.mk``. Each round ran at four threads with
the environment that ``eco/eco.mk`` gives a round, the period at 943 ps, and
at the top the bank's ECO views. The bank ran
``eco/l2c_bank_wake/01_spares.tcl`` with a 35 um pitch. The top ran a round
written as in ``eco/README.rst``, Section 5.2, with a 50 um pitch, directly
on ``03_slew`` and not after a functional patch. Each output DEF was then
checked by ``flow/scripts/check_spares.py`` at a distance of one pitch, and
counted by ``eco/count_changes.py`` and ``flow/scripts/check_vt_share.py``.

The results of the two rounds are given below. Time and memory are the wall
time and peak of the whole round.

=====  ======  ======  =========================  ============  =========  ===========
Level  Groups  Cells   Instances touched          Farthest      Route DRC  Time,
                                                  logic cell                memory
=====  ======  ======  =========================  ============  =========  ===========
bank   21      252     252 of 11,724 (2.15%),     25.6 um       0          10 s, 0.8 GB
                       none moved                 (limit 35)
top    36      432     432 of 54,707 (0.79%),     35.7 um       0          35 s, 2.0 GB
                       none moved                 (limit 50)
=====  ======  ======  =========================  ============  =========  ===========

Every square of the grid that holds logic got its group, 21 at the bank and
36 at the top, and both layouts passed the check with no miss. The SLVT
share stayed at 0.1% (bank) and 0.4% (top). At the top the detailed route
began with 217 markers, mostly M2 spacing and shorts at the new cells, and
ended with none after five iterations. It also wrote 32.2 um of five nets'
wire as taper, where their non-default rule could not be kept near pins
(DRT-9919), which the top's ``03_slew`` round had not. Which nets these are
was not traced.

2 Timing
========

The round's own extraction before and after the spares gives the slacks
below (``eco:`` lines of the round log, ps).

=====  ==========================  ===========  ===========  ===========  ===========
Level  State                       Setup SS     Hold SS      Setup FF     Hold FF
=====  ==========================  ===========  ===========  ===========  ===========
bank   before                      +41.7        +47.9        +214.1       +19.6
bank   after                       +41.5        +47.9        +214.1       +19.6
top    before                      +14.7        +48.3        +228.2       +19.2
top    after                       +14.7        +48.3        +228.2       +19.2
=====  ==========================  ===========  ===========  ===========  ===========

Every total negative slack stayed at 0. The spares load no logic net. The
0.2 ps lost at the bank was not traced to a path.

3 Check seen to fail
====================

Bad copies of both output DEFs were made outside the repository. The first
version of the check held only the distance rule, and a bank copy without
group ``spare_1_2`` passed it, because the farthest logic cell then lay
34.4 um from a group, inside the 35 um. The check was given the grid rule
as well, after which that copy fails:

.. code-block:: text

   grid: 21 squares of 35 um hold logic cells
   distance: 11593 logic cells, the farthest input558 at 34.4 um from a group's centre, against 35 um
   MISS grid: square 1_2 holds 299 logic cells and no group spare_1_2
   check_spares: 1 misses

Every bad copy exits 1, with the misses below.

=====  ===========================================  ===================================
Level  Change                                       Misses
=====  ===========================================  ===================================
bank   group ``spare_1_2`` deleted                  grid
bank   ``spare_1_2_nand2`` Y joined to net          open
       ``_03175_``
top    group ``spare_0_9`` deleted                  grid, distance (234 logic cells
                                                    over 50 um, the farthest at 54.0)
top    ``spare_0_9_nand2`` Y joined to net          open
       ``_07594_``
=====  ===========================================  ===================================

4 A metal-only change
=====================

A trial change was made on the bank's output in one more round: the spare
inverter of group ``spare_1_2`` lost its dont_touch mark, its input was
moved from the tie net to ``net558`` (the output of ``input558``, 0.2 um
away), the wires of both nets were removed, and the cell was renamed
``used_1_2_inv``. The change is not a fix of the design, only a test of the
rounds. ``round_end.tcl`` took the renamed cell for a new one and left it
where it was, since its site was legal, and routed both nets again without
a marker, in 9 s.

Every component of the DEF, fill and decap cells included, kept its master
and place, so only the wiring changed. ``eco/count_changes.py`` counted
one cell added and one removed (the rename) and none moved, and the check
passed with one cell in use. The bank round was also run a second time with
the committed scripts, and wrote a byte-identical DEF.

5 Sign-off
==========

The router's own ``check_setup`` on the bank's output lists the 42 spare
flip-flops' clock pins as unclocked. Sign-off's ``constrained`` check was
run on the same DEF (``signoff run signoff/l2c_bank_eco.toml --only
constrained`` with ``-D eco_build`` at a scratch folder that held it), and
passed all 19 items in 226 s, among them "0 register clock pins have no
clock" and "0 registers are clocked in no mode" in both modes.

Nothing else was run. The finish (fill, GDS merge, views), every other
sign-off check, the equivalence proof and the ``frozen`` check of an
early-wake configuration are open, and the top's round has still to run
after the functional patch that it follows.
