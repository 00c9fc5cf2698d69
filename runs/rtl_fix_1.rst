.. ===========================================================================
.. rtl_fix_1.rst  Mended arbitration and register port, laid out again
.. ===========================================================================

==========================================================================
rtl-fix-1: the top of every revision on the mended RTL
==========================================================================

1 Change
========

The RTL of commit ``52a3498`` mends four ways in which legal traffic kept
one request waiting for as long as the traffic lasted, and one in which the
register port made an access that nobody requested (plan, Sections 3.1, 4
and 6).

- A replay or a new request waits while a fill candidate is pending, and
  the fill and replay candidates stay until they issue (``l2c_arbiter``,
  ``l2c_mshr``, ``l2c_dab``).
- Free MSHRs are kept for reads that wait for one, and these replay in the
  order in which they parked (``l2c_arbiter``, ``l2c_dab``).
- The MSHRs offer their fills round robin (``l2c_mshr``).
- The register port's request crosses into the ``clk`` domain gated by the
  synchronized ``reg_rst_n`` (``l2c_reg_port``).

Only the top's RTL changed, so the bank partition of every revision was built
again and compared. The 32 DEF, netlist, Liberty, LEF, SPEF and view SDC
files of the three bank levels are byte-identical to those of release-1.1
(``runs/release_1_1_layout.sha256``).

Five sequences show the faults, each failing on the RTL of ``30c1b71`` and
passing on ``52a3498`` in both revisions: fill_priority, replay_priority,
mshr_wait_order and fill_rotation in the top-level testbench (testbench
document, Section 2.5), and the four-state case ``reg_clk_still``
(four-state reset check, Section 1.1). The eighteen runs of the testbench
pass, with 2.000 cycles a line for hits and a first beat at 9 cycles.

2 Layout
========

The top's layouts were built again from synthesis, at four threads, by
``make layout eco wake``. The first build (top-grt-8) failed at global
routing after the repair of the global route.

.. code-block:: text

   [WARNING GRT-1285] 1881 nets must cross the edge of the area from (509.6, 45.6) to (525.0, 231.1) um,
   but at these settings the router counts 1584 tracks across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The same flow on the RTL of ``30c1b71``, built beside it, passed that step
with 12,611 gcell edges over the derated capacity and every edge with free
tracks, where top-grt-8 had one edge without. The placed tops differ little
at that line (1,413 and 1,432 nets with pins on both sides before the clock
tree), so the miss is the route's margin there rather than a change of the
wiring. The stretch below the SRAM columns is now derated by 10% at global
routing, against the stock 25% (``flow/calvert_l2c/grt_pre.tcl``, plan,
Section 8.2). Detailed routing has all 2,112 tracks of that cut.

The table compares the routed base tops, from the flow's final report at
0.980 ns.

===========================  ==================  ==================
Figure                       top-route-7         top-route-8
===========================  ==================  ==================
RTL                          30c1b71             52a3498
Synthesized cells            26,272              27,359
Global routing               passed              passed, stretch
                                                 derated by 10%
Router markers               0                   0
Final setup, SS (flow)       +12.0 ps            +18.8 ps
Final hold, FF (flow)        +19.2 ps            +15.5 ps
===========================  ==================  ==================

The ECO rounds of the 1.06 GHz revision (eco-2) and the early-wake rounds
(wake-2) then ran unchanged on top-route-8, except that a round now calls the
detailed router again while its report lists markers. The early-wake setup
round's first call left two shorts in the column of DAB data SRAMs 2 and 3,
and its second call closed the route. The table gives the flow's extraction
after each round at 0.943 ns, setup at SS and hold at FF.

=====  ===================  ==============  ==============  ========  =================
Level  Round                Setup SS (ps),  Hold FF (ps),   Touched   Added, removed,
                            WNS and TNS     WNS and TNS                resized
=====  ===================  ==============  ==============  ========  =================
top    start                -17.1, -85.3    +15.5, 0        -         -
top    ``01_setup``         -40.6, -79.4    +15.5, 0        0.08%     0, 0, 45
top    ``02_setup_buffer``  +13.9, 0        +15.5, 0        0.02%     0, 0, 9
top    ``03_slew``          +13.9, 0        +15.5, 0        0.00%     0, 0, 0
wake   ``01_function``      -196.8,         +15.5, 0        1.64%     514, 365, 0
                            -13,949.9
wake   ``02_setup``         +12.9, 0        +15.5, 0        1.55%     516, 0, 312
wake   ``03_spares``        +12.9, 0        +15.5, 0        0.78%     420, 0, 0
=====  ===================  ==============  ==============  ========  =================

The functional patch of the early-wake revision came out as below.

.. code-block:: text

   eco_patch: 14996 end points, 129 not proved equal (1 of them differ in simulation)
   eco_patch: 16992 nets in the changed cones, 14711 candidate cut points, 13675 proved
   eco_patch: 129 end points changed, 514 cells added, 365 removed

The spare grid of the top holds 35 groups (420 cells), one fewer than on
top-route-7, because the grid follows the logic cells.

3 Sign-off
==========

Each configuration was signed off alone with the release bars
(``signoff run signoff/NAME.toml --release``), the bank before the top of
each revision, in the working checkout, with the sources of commit ``84f7811``. The record
of the top's main figures was renewed first in a run of its own for each
revision (``--record`` with the bench, size, placement, routing, power,
slack, exceptions, SDC and constrained checks), because the release run
compares them with ``runs/signoff.csv``. The ECO top's power check failed
in its record run, because it reads the bank's ECO report, which did not
exist yet, and its power was recorded alone after bank-eco-signoff-2. The first release run of the base
top failed its crossings check on the new path from the register port's
reset synchronizer into the request synchronizer:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_reset.stage2 (reg_clk) to
   u_reg_port.u_request_sync.stage1 (clk).

The crossing is now listed as a synchroniser with its reason in the three
top configurations. A second base run was stopped after the sequence for
mutant 28 was added to the bench, and the bank's base run was repeated on
the final bench. The table gives the final runs.

======================  =============  ============  ========  =======  =====  ========  ==============
Run                     Verdict        Checks        Setup     Hold     Drop   Power     Mutants
                                                     (ps)      (ps)            (mW)      caught
======================  =============  ============  ========  =======  =====  ========  ==============
bank-signoff-9          SIGNOFF PASS   29 passed     +72.7     +8.4     0.41%  33.8      26 of 30,
                                                                                         20 of 20
top-signoff-10          SIGNOFF PASS   30 passed     +27.1     +14.9    0.99%  166.9     28 of 30,
                                                                                         18 of 20
bank-eco-signoff-2      SIGNOFF PASS   30 passed     +48.0     +19.2    0.43%  34.1      26 of 30,
                                                                                         20 of 20
top-eco-signoff-2       SIGNOFF PASS   31 passed     +16.8     +14.8    0.99%  168.8     28 of 30,
                                                                                         18 of 20
bank-wake-signoff-3     SIGNOFF PASS   30 passed     +48.0     +19.2    0.43%  34.1      26 of 30,
                                                                                         20 of 20
top-wake-signoff-2      SIGNOFF PASS   31 passed     +16.1     +15.0    0.99%  168.8     28 of 30,
                                                                                         18 of 20
======================  =============  ============  ========  =======  =====  ========  ==============

The top's mutant check draws 30 mutants over all modules and 20 in control
logic from the RTL, so the draw changed with it. In the function check of
the mended RTL, mutant 28 (the compare that clears an MSHR's mesh-read flag,
stuck at 1) survived beside 18, 23, 90 and 108. The sequence
mshr_send_order now catches the change at every MSHR but 0, where a proof
shows it has no effect (testbench document, Sections 5.1 and 5.2), and the
final runs leave 18, 23, 90 and 108.

The own checks gave the results below.

==========================  ==================================================
Check                       Result
==========================  ==================================================
Flat timing, base           setup +34.0 ps at SS, hold +8.4 ps at FF
Flat timing, ECO            setup +16.4 ps at SS, hold +15.0 ps at FF
Flat timing, early-wake     setup +24.2 ps at SS, hold +15.0 ps at FF
Scan shift                  the bank's 8 chains and the slice's 45, in the
                            base and early-wake revisions
Four-state reset            both cases pass in both revisions
SLVT share                  base 0.0%, ECO 0.1% at both levels, early-wake
                            0.1% (bank) and 1.1% (top)
Floorplan                   0 misses at both levels, base and early-wake
Spares                      bank 21 groups, farthest cell 25.6 um; top 35
                            groups, farthest 37.1 um; 0 misses
Frozen exceptions           365 removed cells, all excepted
Equivalence of the rounds   nine rounds, every one proved equal to its
                            reference
Hand-off (handoff-2)        three folders, the six SDCs stand alone, and
                            ``make handoff-timing`` passes (integration
                            notes, Section 6.2)
==========================  ==================================================

4 Not done
==========

No release call in a fresh clone (``make signoff RELEASE=1``) was made on
this RTL, so the layouts of this record have not been shown to rebuild in
one call from a clean checkout. The sums of the 64 layout files of the
six levels are in ``runs/rtl_fix_1_layout.sha256``. Against those of
release-1.1 the 32 of the banks are equal, and 26 of the top's differ (all
but its abstracts and view SDCs).
