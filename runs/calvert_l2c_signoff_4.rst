.. ===========================================================================
.. calvert_l2c_signoff_4.rst  Whole top sign-off and the grid rework
.. ===========================================================================

==============================================
top-signoff-4: whole top sign-off, grid rework
==============================================

1 Run
=====

``signoff run signoff/calvert_l2c.toml -j 10 --record -D
top_build=build/top_backend/r3/calvert_l2c`` ran on the layout of
top-route-3, from a checkout of commit ``d8f3a87``, with every time-out
tripled (``patience = 3``) for the deck's windows. It ran every check in
both modes and took 90 minutes, of which the drc check took 84 on 465
windows of 10 um at ten at a time. Lines of the report are in
``calvert_l2c_signoff_4.txt``.

2 Result
========

The verdict is SIGNOFF FAIL. Every check passed except the three below.

=============  ======  ====================================================
Check          Result  Figure or cause
=============  ======  ====================================================
drc            FAIL    no marker of a rule that stock blocks do not break;
                       it failed only on the pending row of an earlier
                       reading, which nothing fell under
ir             OPEN    9.75 % on VDD and 12.51 % on VSS, at the DAB header
                       SRAMs
electrical     OPEN    7 ``scan_out`` ports without a buffer
=============  ======  ====================================================

The other figures are setup +4.9 ps (func SS, ``u_bank0/rd_data[13]`` to
the core response register), hold +16.5 ps (func FF), 86.7 % of the
mutants caught (80 % of the control mutants), 99.8 % of lines and 98.8 % of
branches covered, and 213.2 mW on the workload, 195.5 mW of it in macros.

The drc row came from top-signoff-1, whose marker files were read before
that run ended. Those files also hold markers outside each window, where
the clip cuts a shape off from the gate or wire that it meets, and the
check counts only the markers that touch their own window. Read again with
the windows' own boxes, the first 12 windows of this run held 88 such
markers and none inside a window. The check itself found
none in any of its 465 windows, apart from 168,882 markers of rules that
stock blocks break too. The record of top-signoff-1 is corrected to match.

3 Grid and SRAM clocks: top-route-4
===================================

The drop sat under the ten register-file SRAMs. Their Liberty charges
1.345 pJ on each edge of each of their two clock pins, about 5.4 mW an
SRAM with free-running clocks, and the grid joined them to the M7 straps
only through M6 straps up to 10 um away. The flow's own drop analysis,
with the same source points on the routed top-route-3, was used to choose
the fix before the next run. Each trial took a minute. Its figures were a
fifth to a quarter above sign-off's.

====================================================  ===========  ===========
Grid over the strip (flow's analysis, top-route-3)    VDD          VSS
====================================================  ===========  ===========
As built: M6 every 10.8 um, M7 every 21.6 um          12.5 %       15.5 %
M6 5.4, M7 10.8                                       3.4 %        4.5 %
M6 5.4, M7 5.4, SRAM M5 1.08 and M6 1.35              1.7 %        2.3 %
As the last, a quarter of the SRAM clock power        0.9 %        1.2 %
====================================================  ===========  ===========

Three changes followed. The RTL gates each SRAM port's clock with the
kit's clock gate, enabled by that port's access (commit ``af8eac5``), since
the models hold their outputs and rows between accesses. The grid's M7
straps were set every 5.4 um, so that every SRAM has a VDD and a VSS strap
over it. And a buffer is put on every output port whose driver is not one.
The first layout with M6 every 5.4 um as well overflowed at global routing
by about 6,500 tracks in the SRAM columns (top-grt-3), where M6 is the only
free layer across the SRAMs. M6 went back to 10.8 um, and only the two
header SRAMs, which draw as much current on a third of the area, got M6
straps of their own every 5.4 um. With that grid (0.9 % and 1.2 % in the
flow's analysis, at the full clock power), top-route-4 routed with no
marker and +20.4 ps of setup in the flow's own extraction.

top-route-4 was judged by ``signoff run ... --only`` of every check but
drc, bench, coverage and mutants (top-signoff-5), as given below.

=====================  ============================  =========================
Item                   top-route-3 (top-signoff-4)   top-route-4 (top-signoff-5)
=====================  ============================  =========================
Static drop, VDD       9.75 %                        0.88 %
Static drop, VSS       12.51 %                       0.92 %
Ports without buffer   7                             none
Slew over the limit    none                          20 pins, 0.454 ns at worst
Setup slack            +4.9 ps                       passes
=====================  ============================  =========================

The 20 slew misses are the outputs of the new clock gates, each an ICGx1
that drives one SRAM clock pin of 25 fF. Made ICGx4 by the clock-tree hook,
ahead of routing, they gave layouts whose global routing missed after the
repair of long wires, at four threads and at eight with 60 congestion
rounds (top-grt-4, top-grt-5). The swap is therefore made by an ECO on the
routed database of top-route-4, which gives top-route-5
(``calvert_l2c_signoff_7.rst``).
