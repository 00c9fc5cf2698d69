.. ===========================================================================
.. top_place_timing.rst  First top placement and its RTL timing fixes
.. ===========================================================================

##################################
Top placement timing, runs 1 and 2
##################################

1 Failing paths
===============

The first placement of the top (top-place-1) missed 0.980 ns by far, with
ideal clocks, scan flops, clock gates, 5% OCV and 3% uncertainty in. The
worst paths of its report were the following.

======  ==============================================  ==========================
Slack   Path                                            Stage delays
======  ==============================================  ==========================
-485    ``u_bank3`` scan out to ``scan_out[29]``        315 ps in the bank, 455 ps
        on the west edge                                of buffered wire
-219    ``u_sleep_ctrl.state`` to                       19 to 27 logic levels
        ``u_mshr.fill_cand_addr``
-185    ``u_sleep_ctrl.state`` to ``u_dab.cand_key``    as above
-85     ``u_core_if.head_addr`` to ``head_addr``        18 levels, 710 ps
-48     ``u_bank3`` idle to ``u_sleep_ctrl.standby``    516 ps, mostly wire
-37     core reset synchronizer to ``u_bank3/rst_n``    371 ps of wire, 309 ps of
                                                        reset fan-out in the bank
======  ==============================================  ==========================

2 Diagnosis and fixes
=====================

The scan ports are on the west edge, up to 850 um from bank 3, and the
specification's 50% budget on them holds in functional mode too. Every scan
input and output, of the banks' chains and of the top's own, now passes an
AND gate with ``scan_en``, so with ``scan_en`` at 0 these paths are constant
and need no exception. The top's flow times setup with ``scan_en`` at 0.

The issue path was deep RTL, not wire. The line matches of the input
register's head and skid entries are now registered a cycle ahead, only the
key arriving from the core is compared with every MSHR and buffer entry, and
the MSHR and buffer picks are one-hot. The issue-or-park decision stays in
one cycle, and the hit latency stays 9 cycles.

The bank registers its reset once before the fan-out and drives ``idle``
from a flip-flop, so both cross the top as register-to-register wires.

3 Result
========

The figures before and after are at SS with ideal clocks.

=================  =================  =================
Run                WNS at 0.980 ns    WNS at 0.943 ns
=================  =================  =================
bank-place-1       +72.4 ps           +36.5 ps
top-place-1        -485.4 ps          -502.8 ps
bank, after        +59.3 ps           +37.6 ps
top-place-2        +80.4 ps           +44.5 ps
=================  =================  =================

The next paths after the fixes were bank read data to the core response
register (+103 ps at 0.980 ns), the write-bus register to the banks
(+133 ps) and the fill-buffer read to the write-bus register (+532 ps).
Clock trees and hold were not part of these runs.
