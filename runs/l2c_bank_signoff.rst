.. ===========================================================================
.. l2c_bank_signoff.rst  Second routed bank and its whole sign-off runs
.. ===========================================================================

########################################
bank-signoff-1 to 4: whole bank sign-off
########################################

1 Layout, bank-route-2
======================

bank-route-2 is the flow of bank-route-1 on the RTL as changed after it
(1,501 registers), with the report and view scripts mended as that record
describes. It was built with ``make -f flow/flow.mk DESIGN=l2c_bank views
final-timing picture``, which also draws ``doc/images/l2c_bank.png``. Two
later rebuilds, after the skew bound moved into ``tools/flow.mk`` and the
view and report recipes were rewritten, gave the same DEF, abstract and
Liberty files, byte for byte, and a GDS streamed again from that DEF.

The flow's own figures were as follows.

=============================  ==========================================
Figure                         bank-route-2
=============================  ==========================================
Clock tree, flow's estimate    217.7 - 229.3 ps, 66 buffers
Hold buffers                   829 after the tree, 404 endpoints
Global routing                 83 tracks over the derated capacity on
                               81 edges, none over the real tracks
Detailed routing               0 violations, 248,899 um, 136,641 vias
Design area                    17,563 um2 with the SRAMs, 50% of the core
Vectorless power and drop, SS  23.4 mW, 0.92% on VDD, 1.11% on VSS
=============================  ==========================================

Extracted timing by ``make ... final-timing``, one corner a session with
``scan_en`` free, is given below.

======  ==========  ====  ==========  ====
Corner  Setup WNS   TNS   Hold WNS    TNS
======  ==========  ====  ==========  ====
SS      +35.4 ps    0     +49.3 ps    0
TT      +169.8 ps   0     +31.3 ps    0
FF      +225.9 ps   0     +17.0 ps    0
======  ==========  ====  ==========  ====

2 Runs
======

Each run was ``signoff run signoff/l2c_bank.toml -j 4``, whole, in the
background, into ``build/signoff/l2c_bank``, and took about 25 minutes. The
layout was the same in all four. The testbench was being written at the same
time, so its state differed from run to run.

================  ===========  ==============================================
Run               Verdict      What failed
================  ===========  ==============================================
bank-signoff-1    FAIL         bench, coverage, mutants, gatesim, power, ir,
                               record
bank-signoff-2    FAIL         the same; run with ``--record``
bank-signoff-3    FAIL         pending rows with nothing under them, record;
                               open: mutants, gatesim
bank-signoff-4    OPEN         open: mutants (all logic), gatesim; run with
                               ``--record``
================  ===========  ==============================================

In bank-signoff-1 the testbench built but failed on the RTL, and every
check that needs a passing workload run failed with it:

.. code-block:: text

   FAIL  bench   fail run/test=workload: BENCH FAIL core: data mismatch on
                 id 8 beat 0 line 000001001d ... (t=613000)
                 fail run/test=latency: BENCH FAIL watchdog: run latency
                 still going after 8000 cycles (t=7840000)
   ERROR record  runs/signoff.csv has no row for l2c_bank: run once with
                 --record, and commit it

In bank-signoff-2 it did not build: the simulator's C++ for the function
``first_clear`` of ``calvert_l2c_tb.core`` did not compile. In
bank-signoff-3 it built and passed, so the rows written for bench,
coverage, power and ir failed with ``nothing fails under the pending row``
and were removed. The record check then missed three new figures
(``bench_hit_cycles_per_line``, ``bench_hit_latency_cycles``, ``power_mw``),
which bank-signoff-4 wrote to ``runs/signoff.csv``. bank-signoff-4 ended
``SIGNOFF OPEN``: 25 checks passed, and the two that failed stand in
``signoff/pending``. Lines of its report are in ``l2c_bank_signoff.txt``.

3 Figures
=========

The timing, layout and power figures that sign-off measured on this layout
are listed below, from bank-signoff-4. Timing and layout figures were the
same in every run.

=============================  ==============================================
Figure                         Sign-off
=============================  ==============================================
Setup slack                    +42.2 ps (func, SS), +233.0 ps (func, FF)
Hold slack                     +14.2 ps (func, FF), +48.5 ps (func, SS)
Clock latency, mean            212.7 ps (SS), 161.5 ps (TT), 132.7 ps (FF)
Clock skew                     16.6 ps
Port registers from the mean   9.0 ps at most, limit 49 ps, 630 registers
Clock pin slew, TT             30.7 ps, limit 60 ps
Utilisation                    49.9%
Wire                           248,900 um, 136,641 vias
Router and deck markers        0 and 0 (75 of 374 windows)
Equivalence, RTL to final      passed, scan_en = 0, scan outputs left out
Power, TT, workload            33.5 mW, of which 29.8 mW in the SRAMs
Static drop                    0.31% on VDD, 0.32% on VSS, limit 1.5%
Mutants caught                 14 of 30 in all logic, 15 of 20 in control
Hit cycles a line, latency     2 and 9 cycles
Coverage                       180 of 180 lines, 54 of 54 branches
=============================  ==============================================

The drop is the bank's own, fed over its 31 supply pin shapes a net on M6.
The worst point on both nets is at a clock buffer near (90.3, 70.5) um.

4 Misses
========

Two checks stay open in ``signoff/pending``, and neither comes from a
layout step.

The mutation score of the bank's logic is low: 14 of 30 mutants are caught
(46.7%, at least 85% is wanted). The survivors include faults in the
SEC-DED encoders and decoders, the PLRU tree update and the scan enable of
a clock gate, which reach none of the testbench's checks. The control
mutants pass (15 of 20, at least 70%).

Gate simulation fails on the synthesised and on the final netlist alike,
while the RTL passes. From seed 2 and from all ones every run stops at
time 0:

.. code-block:: text

   OPEN  gatesim  fail final/test=workload: fails from seed2, ones:
                  %Error: l2c_arbiter.sv:571: Assertion failed in
                  calvert_l2c_tb.dut.u_arbiter

The assertion (``result_in_step``) compares the bank's result valid with
the arbiter's own stage record, and is disabled only while the arbiter's
reset is low. Why it is live before the reset reaches the bank was not
traced. The run ``test=errors`` also fails from every start, because no
SRAM model of a netlist claims the injected fault (``no macro took the
fault for u_bank1.u_data0``). Why the models miss the flattened names was
not traced either.

5 Not checked
=============

The deck ran on a fifth of the die's windows, as sign-off chooses them. The
RTL check rests 150 of 6,637 compare points (SRAM write data, among them
``u_check3.u_macro/wd_in``) on 20,000 random cycles instead of a proof. Flat timing of the
bank inside the top was not run.

6 bank-signoff-7
================

``signoff run signoff/l2c_bank.toml -j 14 --record`` ran again on the same
layout from a checkout of commit ``979b9b0``, because the top's SRAM
wrappers, which are among the bank's bench files, changed after
bank-signoff-6 (commit ``af8eac5``), and the top's ``levels`` check reads
the bank's report. The testbench of this run holds the six sequences of
the second review of the plan. It gave SIGNOFF PASS, with 27 checks passed,
setup +42.2 ps, hold +14.2 ps and 33.4 mW on the workload, as in
bank-signoff-6. Lines of its report are in ``l2c_bank_signoff_7.txt``.
