.. ===========================================================================
.. wake_revision_1.rst  Functional ECO and spares of the early-wake revision
.. ===========================================================================

=============================================================
wake-1: the early-wake revision on the 1.06 GHz layouts
=============================================================

1 Build
=======

The early-wake revision (interface datasheet, Section 1.3) was built in the
release-1.0.1 clone by ``make layout``, ``make eco`` and ``make wake``. The
base and ECO layouts were built again first, because the RTL and the
synthesis script changed (the top's ``REVISION`` parameter and the macros of
a revision). Every DEF, netlist, Liberty view, abstract and SPEF of
bank-route-4, top-route-7 and eco-1 came out byte-identical to those of
release-1.0.1 (SHA-256 sums of 114 files taken before the run). The four GDS
files differ only in the writer's time stamps, which
``flow/scripts/gds_same.py`` leaves out; it reads every other record equal,
and it was seen to fail on the base and ECO bank GDS files against each
other. The synthesis hint ``read.v``, which holds the elaborated RTL, is the
only other file that changed. The layouts of this record were built at
commit ``4981a7f`` (the top's rounds) and ``478d9b4`` (the bank's round),
which build the same layouts as the later commits.

2 Functional patch
==================

``make wake-patch`` synthesized the early-wake RTL at 943 ps and derived the
patch against the ECO revision's final netlist
(``flow/scripts/eco_patch.py``, ``eco/README.rst``, Section 6.1). Its log
reads:

.. code-block:: text

   eco_patch: 14594 end points, 129 not proved equal (1 of them differ in simulation)
   eco_patch: 15877 nets in the changed cones, 13754 candidate cut points, 12932 proved
   eco_patch: 129 end points changed, 569 cells added, 379 removed

The 129 changed end points are the data inputs of every register of
``u_sleep_ctrl`` (``state``, ``bank_awake``, ``standby``, ``delay``,
``window`` and ``quiet``) and of ``u_reg_port.read_data[8]``, the ID
register's REVISION bit. Random simulation separated only the last of them.
The other 128 differ only while a bank is in STANDBY in mode 2 with an aged
miss to it and no other wake, which the miter's proof found. Before the
patch, the equivalence checker read the ECO revision's netlist against the
synthesized early-wake RTL as not equivalent, at ``reg_rdata[8]``, which is
the check seen to fail on the old function.

3 Rounds
========

The table gives the flow's own extraction before the first round and after
each round, in both modes, setup at SS and hold at FF
(``make wake-mode-timing``), with the cells added, removed and resized and
the nets routed again as the round logs and ``eco/count_changes.py`` give
them. Resized cells include threshold swaps.

=====  ================  ==============  ==============  ==============  ==============  =====  =======  =======  ======
Level  Round             func setup SS   func hold FF    shift setup SS  shift hold FF   Added  Removed  Resized  Nets
                         WNS, TNS (ps)   WNS, TNS (ps)   WNS, TNS (ps)   WNS, TNS (ps)                            routed
=====  ================  ==============  ==============  ==============  ==============  =====  =======  =======  ======
bank   start             +41.7, 0        +19.6, 0        +4312.0, 0      +19.6, 0        -      -        -        -
bank   ``01_spares``     +41.5, 0        +19.6, 0        +4312.0, 0      +19.6, 0        252    0        0        21
top    start             +14.7, 0        +19.2, 0        +433.8, 0       +19.2, 0        -      -        -        -
top    ``01_function``   -274.0,         +19.2, 0        +433.1, 0       +19.2, 0        569    379      0        1,306
                         -27,175.7
top    ``02_setup``      +11.6, 0        +19.2, 0        +432.6, 0       +19.2, 0        813    0        258      2,056
top    ``03_spares``     +11.6, 0        +19.2, 0        +432.6, 0       +19.2, 0        432    0        0        36
=====  ================  ==============  ==============  ==============  ==============  =====  =======  =======  ======

No start cell was moved in any round. Round 2 checks this itself and put
back one AO32 that the repair had shifted by one site. Of its 258 resized
cells, 247 are the patch's own and the rest start cells that took a faster
threshold. Its 813 added cells are buffers. The SLVT share of the top rose
from 0.4% to 1.6% (limit 35%), and the bank's stayed at 0.1%.

4 Cause and fix of the patched paths
====================================

The patch alone missed setup by 274 ps at SS. Every failing path runs from
an MSHR age register (``u_mshr.age``) through the start's age compare, which
is a chain of about ten gates, into the copied cones and on to the sleep
states (``u_sleep_ctrl.quiet``, ``delay``, ``window`` and ``state``). The
registers of both ends lie between x = 345 and 380 um, but the copied cells
that decode each MSHR's bank from its address sit nearer the address
registers, at up to 440 um, so the first placement strung the chain 90 um
east and back. The capture registers are also clocked 80 to 90 ps before the
age registers.

The picture shows the strip from x = 300 to 500 um of the final top
(``flow/scripts/patch_picture.py``): the sleep states in violet, the MSHR
age registers in green, the patch's cells in red, the setup round's buffers
in orange and the spares in blue, over the start's cells in grey. The
patch's cells and buffers reach east from the ages to the MSHRs' address
registers near 440 um and back.

.. image:: ../doc/images/calvert_l2c_wake_patch.png
   :width: 640

The runs below were made on the way, each at global and detailed routing of
the round. Only the last one was kept.

===================================================  ==============  =============
Change                                               Round 1 (ps)    Round 2 (ps)
===================================================  ==============  =============
New cells at the centre of their placed neighbours   -356.3          not run
The same, then settled at the centre of all their    -305.6          +1.5
connections
Connections between new cells weighted four times    -274.0          -42.3
The repair's area priced low, at high effort         -274.0          +9.1, one
(``tools/eco_repair.tcl``)                                           start cell
                                                                     shifted
Start cells put back after the repair                -274.0          +11.6
===================================================  ==============  =============

With the default price of area, the repair stopped on rows that it took back
for area, once at +1.5 ps and once at -42.3 ps. A variant of the patch script that refused cut
points lying more gate levels deep than the new netlist's nets was tried
once. It was still in its candidate search after 15 minutes, was stopped
and was dropped.

5 Checks of the layouts
=======================

The own checks of the revision ran on these layouts with the following
results (``runs/wake_revision_1.txt`` gives their lines).

==========================  ==================================================
Check                       Result
==========================  ==================================================
``wake-except-check``       PASS, 379 removed cells, all excepted
``wake-spares-check``       bank 21 groups, 252 cells, farthest logic cell
                            25.6 um (limit 35); top 36 groups, 432 cells,
                            35.7 um (limit 50); 0 misses
``wake-vt-check``           bank 0.1%, top 1.6% SLVT
``wake-fourstate``          PASS with ``L2C_REVISION=1``
``wake-floorplan-check``    bank 8 passed, top 10 passed, 0 misses
``wake-scan-check``         PASS, 45 chains, 1,000 cycles
``wake-equivalence``        every round of both levels EQUIVALENT
==========================  ==================================================

The floorplan check counted fill and decap cells in the bank's utilization
at first (93.7% on the final DEF), and the scan build stopped on the spares'
open outputs. Both scripts were mended and run again.

6 Sign-off
==========

=========================  ========================  ==========================
Run                        Configuration             Verdict
=========================  ========================  ==========================
bank-wake-signoff-1        ``l2c_bank_wake``,        FAIL on frozen (the spare
                           ``--release``             flip-flops as added
                                                     registers) and record
bank-wake-signoff-2        ``l2c_bank_wake``,        SIGNOFF PASS, 29 checks
                           ``--record``
bank-wake-release-1        ``l2c_bank_wake``,        SIGNOFF PASS, 30 checks
                           ``--release``
top-wake-signoff-1         ``calvert_l2c_wake``,     SIGNOFF PASS, 30 checks
                           ``--record``
=========================  ========================  ==========================

bank-wake-release-1 reads setup +48.0 ps and hold +19.2 ps, a drop of
0.43%, 33.7 mW, 26 of 30 mutants and 20 of 20 in control logic, 252 cells
added and none moved. top-wake-signoff-1 reads setup +12.6 ps at SS and
hold +19.0 ps at FF, a drop of 0.98%, 167.5 mW, 28 of 30 mutants and 18 of
20 in control logic, the four survivors being those of the released top,
and 1,814 cells added, 379 removed and none moved, with the 379 named under
``except``. Its equivalence check proved the final netlist equal to the
synthesized early-wake RTL, and its rtl check to the RTL with
``L2C_REVISION=1``. The bench figure ``standby_fill_response_cycles`` is 9,
against 15 in every other configuration.

Each configuration's record in ``runs/signoff.csv`` comes from its whole run
with ``--record``, since that option is refused together with
``--release``. The bench's new figure in the records of the four released
configurations comes from bench-only runs with ``--record``, because the
record check failed on a figure it did not hold.

The top's run with ``--release`` was not made on these layouts. Both
early-wake configurations gave SIGNOFF PASS with the release bars in
release-1.1, on layouts that the release call built again from the
repository with the same figures (``release_1_1.rst``).

7 Flat timing and hand-off
==========================

``make flat-timing-wake`` read both levels flat at 943 ps from the netlists
and parasitics of top-wake-signoff-1 and bank-wake-release-1, one corner a
session. Every end point met 0.943 ns at both corners (``timing_met.py``).

======================  ==============  ==============
Level read              Setup SS (ps)   Hold FF (ps)
======================  ==============  ==============
bank alone              +48.0           +19.2
top with banks flat     +26.2           +18.2
======================  ==============  ==============

The flat read gives the top 13.6 ps more setup than its own sign-off does,
as in the ECO revision (+26.6 against +13.1). Its worst paths were not
compared with those of the sign-off run.

``make handoff`` wrote the third folder ``wake_1p06ghz`` with ``id.txt``
(ID 0x4C320118, REVISION 1), and every file of the two released folders
equals release-1.0.1's, the GDS files but for their time stamps.
``make handoff-timing`` read the three folders alone and passed. In the
flow's engine the early-wake folder's worst setup is +10.1 ps at SS, on
``core_req_addr[14]`` into ``u_mshr.head_eq[8]``, against +10.2 ps in the
flow's timing of the same layout, and its worst hold +19.2 ps at FF.
