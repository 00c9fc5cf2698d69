.. ===========================================================================
.. l2c_bank_cts_1.rst  Bank clock tree: where the SRAM clocks hang
.. ===========================================================================

###################################
bank-cts-1: SRAM clocks on the tree
###################################

1 Setting
=========

The bank's fourteen SRAMs are clocked through three clock gates, not
straight from the clock port. ``u_beat0_clock_gate`` and
``u_beat1_clock_gate`` each drive six data and check SRAMs spread over the
whole 215 um macro row, and ``u_tag_clock_gate`` drives both tag SRAMs. The
gates sit near the middle of the core, about 85 um north of the macro row.

The plan was to take the SRAM clock pins off before the tree is built and to
put them back on the register tree afterwards, so that no separate macro
tree clocks them apart from the registers. Two trials were run by hand on
the placed database (slow and fast corners in one session, placement
parasitics, the functional SDC read again with the tree built) before the
clock-tree stage was written.

2 Trials
========

In trial A the SRAM clock pins were taken off, the register tree was built,
the pins were put back on their gates' outputs, and each gated net got a
tree of its own. In trial B the SRAMs stayed on their gates and the tree
builder balanced the gated branches against the register tree itself, with
the flow's barred cells (the gates cannot be resized).

The arrivals at the slow corner, early to late, and the state before any
repair were as follows.

======================  =================  =================
Figure                  Trial A            Trial B
======================  =================  =================
Register clock pins     138.5 - 164.7 ps   204.8 - 239.3 ps
Clock gate inputs       140.5 - 164.7 ps   74.4 - 86.7 ps
SRAM clock pins         256.8 - 340.8 ps   194.8 - 241.3 ps
SRAM clock pins, fast   151.5 - 199.5 ps   120.3 - 147.0 ps
Setup WNS               -68.2 ps           +10.4 ps
Hold WNS                -87.2 ps           -27.9 ps
======================  =================  =================

Without trees on the gated nets, trial A clocked the SRAMs at 1.36 to
1.66 ns, because one ICGx1 drove six SRAMs across the row.

3 Diagnosis
===========

In trial A the clock gates become leaves of the register tree, so everything
behind them (the gate itself and a four-level tree across the row) comes on
top of the register latency. The SRAMs were clocked about 150 ps after the
registers. The tag-read paths into the hit and victim registers then missed
setup (``hit_read_line``, -68.2 ps), and every SRAM input missed hold
(``u_data4.u_macro/we_in``, -87.2 ps).

In trial B the builder puts the gates early in the tree (74 to 87 ps) and
balances the gated branches, so the SRAM clock pins fall inside the
registers' spread at both corners. The remaining hold misses are the
ordinary scan paths from one flop to the next.

4 Decision
==========

The SRAMs stay on their clock gates through the tree, and the tree builder
balances the gated branches. The clock-tree hook only sets the clock wire
values to M5 before the tree is built. The SRAM latency against the
registers is checked again after routing (see bank-route-1).

Not run: trial A with the gates moved to an earlier tap of the register
tree, which could have matched trial B by hand.
