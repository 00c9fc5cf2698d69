.. ===========================================================================
.. calvert_l2c_signoff_7.rst  ECO of the SRAM clock gates, whole sign-off
.. ===========================================================================

===================================================
top-signoff-7: whole top sign-off after the gate ECO
===================================================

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
