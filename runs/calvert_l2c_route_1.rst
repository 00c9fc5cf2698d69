.. ===========================================================================
.. calvert_l2c_route_1.rst  Top from placement to GDS: strip, clocks, repair
.. ===========================================================================

=======================================
top-route-2: first routed top with GDS
=======================================

1 Layout
========

The top ``calvert_l2c`` was built by ``make -f flow/calvert_l2c.mk finish``
on the committed RTL, with copies of the routed bank views of bank-route-2
(``make -f flow/calvert_l2c.mk bank-views``, ``BANK_STAGE = routed``). The
bank's GDS of bank-route-2 is merged into the top's GDS. Both corners are
loaded from synthesis on, with the bank's SS view in the slow corner and
its FF view in the fast one.

The clock tree is built from the west-edge ``clk`` pin. The tree builder
balances the top's registers against the banks' clock pins plus the
insertion delay in the bank views (220 ps at SS, 141 ps at FF). The ten
SRAMs leave the clock net while the tree is built, and each is then clocked
by a buffer of its own, two levels above its nearest leaf net of the same
clock. The SDC is read again after the tree, and setup and hold are
repaired with a hold margin of 15 ps, 35 ps at the SRAM inputs. Hold of the
shift paths is repaired with the shift SDC in the same step.

Four decisions shaped the run. Each is given below with the run that made
it.

2 Strip height
==============

At the planned 178 rows (48.06 um), global routing of top-grt-1 still had
80,990 tracks of overflow on 49,957 gcell edges after 10 of its 30 rounds,
and ended with an error. Every overflow lay between x = 300 and 600 um. The
router's own cut report named the cause: 2,016 nets had to cross the line
x = 412.1 um, over which it counted 1,188 tracks. The lines of the router's
log are kept in ``tools/logs/calvert_l2c_route_1.txt``.

The ten SRAMs stand in the stretch, and each column of them blocks M1 to M4
over 32 um of the strip's height. A cut through such a column has M2 and M4
only over the 15 um below the SRAM, and M6. The floorplan had sized the
strip for the 660 wires of a cut outside the stretch, while inside it
about 2,000 nets cross. A global route of the placed layout alone, with no
tree and no hold buffers, overflowed the same way (19,024 gcell edges short
of real tracks).

The strip was raised to 280 rows (75.6 um) through ``FLOORPLAN_STRIP_ROWS``
in ``flow/calvert_l2c/config.mk``. Placed layouts were routed globally at
240 and 280 rows before that choice (top-grt-2), as given below.

===========  ==================  ===========================================
Strip rows   Die (um)            Global route of the placed layout
===========  ==================  ===========================================
178          921.0 x 217.9       19,024 gcell edges short of real tracks
240          921.0 x 234.6       4,740 tracks over the derated capacity on
                                 4,091 edges, none over the real tracks
280          921.0 x 245.4       446 tracks over the derated capacity on
                                 441 edges, none over the real tracks
===========  ==================  ===========================================

The die is 12 % larger than planned. The stretch with SRAMs outside it, or
a strip of 240 rows, was not tried.

3 SRAM clocks
=============

The SRAM clock pins load 25 fF each, 50 fF a macro. In the three trials of
top-cts-1 (178 rows) the clock arrivals were measured with
``flow/scripts/clock_report.tcl`` on placement estimates at SS, as given
below. The hold buffers are those of the repair after the tree.

=================================  ============  ============  ============
SRAM clock pins                    SRAMs (ps)    Registers     Hold buffers
=================================  ============  ============  ============
on the nearest leaf net            699.3 mean    652.5 mean    5,116
own buffer, one level above leaf   691.3 mean    652.5 mean    4,600
own buffer, two levels above leaf  643.9 mean    651.9 mean    3,349
=================================  ============  ============  ============

The first version took the nearest leaf of any clock. In top-grt-2 that
clocked ``u_dab.g_data[0]`` from a ``reg_clk`` leaf, which showed as a path
from that SRAM to ``u_fill_buffer.wbus_data`` under the crossing bound. The
leaf is now taken from the SRAM's own clock, and the hook stops if none is
found. In top-route-2 the repair after the tree added 3,671 hold buffers.

4 Layer rule on late nets
=========================

At global route the long bus paths between the end banks and the stretch
missed setup. In top-route-1 a global-route hook gave the 6,928 nets of over
20 um whose driver had under 245 ps of setup slack the layers M4 to M7.
Global routing then met the real tracks with WNS -67.0 ps and TNS
-1,012 ps. Detailed routing did not converge, as the markers after each
round show.

=====  =======
Round  Markers
=====  =======
0      174,249
1      125,757
2      95,158
3      81,312
=====  =======

Shorts on M6 (41,890) and M4 (26,099) made most of them, in the band from
y = 64 to 80 um under the banks. Every restricted net had to reach its M1
cell pins through stacked vias from M4. The run was stopped after the
fourth round. Trial A, the same layout without the rule, started detailed
routing at 7,395 markers and ended at 0. The rule was dropped.

5 Repair after detailed routing
===============================

In trial A the global-route estimate read WNS -188.3 ps and TNS
-21,187 ps, while extraction of the routed layout read -77.6 ps and
-8,772 ps, with hold +13.1 ps. The repairs at global route therefore chase
paths that extraction does not confirm. top-route-2 adds the router's own
repair on extracted wires after detailed routing
(``tools/route_repair.tcl``). On the trial A layout it took setup from
-77.6 ps to +2.5 ps and hold from +13.1 ps to +16.5 ps in 149 s. In
top-route-2 its second round was kept at +4.3 ps of setup, 0 of TNS and
+18.3 ps of hold, with no marker and no wiring fault left.

6 Result
========

The figures of top-route-2 are listed below. Timing is that of the flow's
own extraction, read one corner a session with the functional SDC
(``scan_en`` at 0) and the bank view of that corner. It was run by hand with
``flow/scripts/report_routed.tcl``, in the way that the target
``func-timing`` of ``flow/calvert_l2c.mk``, added after the run, repeats.

=============================  ===============================================
Figure                         top-route-2
=============================  ===============================================
Setup WNS / TNS, SS            +4.7 ps / 0
Hold WNS, SS                   +46.2 ps
Setup WNS / TNS, FF            +207.3 ps / 0
Hold WNS, FF                   +18.3 ps
Global routing                 no overflow of the real tracks; 1,013 gcell
                               edges over the derated capacity by 1,124
Detailed routing               0 markers, 1,175,966 um, 757,428 vias
Cells (without fill and taps)  53,124, of which 25,969 repair buffers
Cell area                      6,586 um2 (without fill, taps and macros)
Design area                    152,849 um2 with the macros
Die                            921.0 x 245.4 um
Clock arrival, SS              registers 692.8 - 718.9 ps, SRAM pins
                               671.5 - 700.9 ps, bank registers (pin plus
                               view) 630.1 - 659.1 ps
Clock arrival, FF              registers 451.2 - 470.4 ps, SRAM pins
                               441.3 - 463.6 ps, bank registers
                               418.5 - 439.4 ps
Vectorless power, SS           104 mW (56.5 mW SRAMs, flow's final report)
Vectorless drop, SS            11.7 % on VDD, 16.4 % on VSS at the worst pin
=============================  ===============================================

The clock arrivals come from ``make -f flow/calvert_l2c.mk clock-report``
on the extraction of the routed layout. The report stops when the bank view
has no ``max_clock_tree_path`` table for ``clk``, as was seen once on a copy
of the view without it. After routing the banks' registers
are clocked 56 ps before the top's at SS and 29 ps before them at FF; the
tree was balanced on placement estimates.

The worst drops of the flow's report sit at the SRAM supply pins
(``u_dab.u_header0.u_macro`` at 0.556 V of 0.63 V), where the report takes
5.5 mW a macro from its Liberty at default activity. The average drop is
2.2 mV. The sign-off takes 0.6 and 0.4 mW a macro and feeds the grid only
where the chip's M8 straps cross the M7 straps, so neither figure is the
sign-off's.

7 Not done
==========

The flow's ``final-timing`` target sets ``SCAN_EN_FREE`` and reads no bank
view, so its figures for the top (SS setup -6,087 ps) time the scan ports
against functional budgets with the banks unlinked, and were not used.
The picture target of ``flow/flow.mk`` missed the bank's abstract, which
``flow/calvert_l2c.mk`` now adds; the picture in
``doc/images/calvert_l2c.png`` was drawn by the same script and LEFs by
hand, from the final DEF of top-route-2. Equivalence of the top's final netlist was not run outside the
sign-off.
