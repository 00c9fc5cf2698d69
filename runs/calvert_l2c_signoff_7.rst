.. ===========================================================================
.. calvert_l2c_signoff_7.rst  ECO of the SRAM clock gates, whole sign-off
.. ===========================================================================

====================================================
top-signoff-7: whole top sign-off after the gate ECO
====================================================

1 Layout
========

top-route-5 was built by ``make -f flow/calvert_l2c.mk views
BUILD_ROOT=build/top_backend/r6`` at four threads, from commit
``f7c95b0``. Up to routing it repeats top-route-4 exactly: the same setup
(+20.4 ps) and hold (+15.7 ps) after the repair on extracted wires, and no
router marker. The new eco stage (``flow/calvert_l2c/eco.tcl``) then reads
the routed database and makes the 20 SRAM clock gates ICGx4. Every other
cell is locked, so only the gates move, into room that the removed filler
cells leave. Seven gates moved more than 12 rows, the farthest 16.9 um,
since no nearer place was free. The fillers are put back, only the gates' nets are routed again,
and the router ends with no marker. The flow's final report then counts no
slew violation, against 20 on top-route-4, with +20.8 ps of setup.

The ICGx4 cells could not be set before the tree. With them in the
clock-tree hook, the layouts built at four threads and at eight (with 60
global-route rounds) both missed at global routing, after the repair of
long wires had added about 15,000 buffers (top-grt-4 and top-grt-5).
top-route-4 had added as many and closed in 24 rounds, so the strip is near
the limit of its tracks there.

2 Run
=====

``signoff run signoff/calvert_l2c.toml -j 14 --record -D
top_build=build/top_backend/r6/calvert_l2c`` ran every check in both
modes, from a checkout of commit ``c8f7729``. top-signoff-6, the same run
on top-route-4, was stopped in its drc check once top-route-5 was built.
Every check that it had ended passed, apart from the 20 gate outputs over
the slew limit. Lines of the report of top-signoff-7 are in
``calvert_l2c_signoff_7.txt``.

3 Result
========

The verdict is SIGNOFF FAIL, on the check ``levels`` alone. All 28 other
checks that apply passed, drc among them (no marker of a rule that stock
blocks do not break in 465 windows). The figures are given below, next to
those of top-signoff-4.

=========================  ==========================  ==========================
Figure                     top-signoff-4               top-signoff-7
                           (top-route-3)               (top-route-5)
=========================  ==========================  ==========================
Setup slack, func SS       +4.9 ps                     +26.1 ps
Hold slack, func FF        +16.5 ps                    +13.4 ps
Static drop, VDD / VSS     9.75 % / 12.51 %            0.88 % / 0.92 %
Power on the workload, TT  213.2 mW                    165.5 mW
Macro power                195.5 mW                    147.0 mW
Slew over the limit        none                        none
Ports without buffer       7                           none
DRC markers counted        0                           0
Lines / branches covered   99.8 % / 98.8 %             100 % / 99.0 %
Mutants caught, control    86.7 %, 80 %                86.7 %, 80 %
=========================  ==========================  ==========================

The worst setup path now runs from ``core_req_addr[11]`` into the MSHR
match register ``u_mshr.head_eq[7]``, and the worst drop is 6.5 mV on VSS
at ``u_dab.u_header1.u_macro``. The power fell by 47.7 mW with the SRAM
port clocks gated.

``levels`` failed because the bank's own whole run, bank-signoff-6, read
the three SRAM wrappers of the top, which are among its bench files since
the bank is tested through the top-level testbench, and they changed after
it (commit ``af8eac5``). The bank's layout did not change. The bank's
whole sign-off was run again on the current files (bank-signoff-7), and the
top's after it (top-signoff-8, ``calvert_l2c_signoff_8.txt``).

4 Flat timing
=============

``make -f flow/calvert_l2c.mk flat-timing`` ran on the final netlists and
parasitics that top-signoff-7 and bank-signoff-7 wrote (with
``FLAT_TOP_DIR`` and ``FLAT_BANK_DIR`` pointing at copies of them), every
bank instance with the bank's SPEF under its own path, one corner a
session, in the functional mode.

======  ==========================  =================================
Corner  Setup WNS / TNS             Hold WNS
======  ==========================  =================================
SS      +41.3 ps / 0                +34.0 ps
FF      +237.8 ps / 0               +4.5 ps
======  ==========================  =================================

The worst hold at FF is the core address input into
``u_core_if.skid_addr[21]``, whose input delay counts from the mean clock
arrival over both levels' registers (400.5 ps) while the register is
clocked at 469.6 ps. Sign-off, which times the banks by their Liberty views,
read +13.4 ps of hold at the same corner.

5 Own checks on top-route-5
===========================

``make -f flow/calvert_l2c.mk func-timing clock-report`` on top-route-5
gave the clock arrivals below at SS, in ps from the clock pin. The SRAM
pins now sit behind their clock gates, 44 ps after the registers on
average, and their inputs keep the hold margin of the clock-tree hook.

======================  =====  =======  =======  =======  ======
Group                   Count  Min      Mean     Max      Spread
======================  =====  =======  =======  =======  ======
clk registers           5,608  677.2    687.5    699.9    22.7
reg_clk registers       61     196.9    200.5    201.1    4.2
clk SRAM pins           20     715.5    731.9    758.8    43.3
clk bank pins           4      422.1    431.0    440.9    18.7
clk bank registers      4      642.3    651.3    661.2    19.0
======================  =====  =======  =======  =======  ======

The scan shift simulation (``tests/scan/run.sh``) shifted through all 45
chains of the final netlists of top-route-5 and bank-route-2 in 1,000
cycles and passed. Its build had first stopped on two width warnings in
the testbench's SRAM model and fault package, which the sequences of the
second review had brought in; both were cast to 32 bits. The SLVT share is
0% of 56,828 cells (``flow/scripts/check_vt_share.py``).

6 top-signoff-8
===============

bank-signoff-7 gave SIGNOFF PASS on commit ``979b9b0``
(``l2c_bank_signoff.rst``, Section 6). ``signoff run
signoff/calvert_l2c.toml -j 14 --record -D
top_build=build/top_backend/r6/calvert_l2c`` then ran again on top-route-5
from the same commit and gave SIGNOFF PASS: 29 checks passed, and
frozen, antenna, rebuilt, faults and record had nothing to judge. Its
figures equal those of top-signoff-7 above, with 165.5 mW on the workload
and 26 of 30 mutants caught. It took 72 minutes at 14 at a time, 69 of
them in drc. Lines of its report are in ``calvert_l2c_signoff_8.txt``.

The last lines of that report are these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4114 s
           note: the deck ran on 465 of the die's 2325 windows; --seed draws others
           note: 194560 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS calvert_l2c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
