.. ===========================================================================
.. l2c_bank_route_1.rst  First routed bank and its partial sign-off
.. ===========================================================================

####################################
bank-route-1: first bank through GDS
####################################

1 Run
=====

The bank was taken from its placed database through the clock tree, global
and detailed routing, fill cells and GDS with ``make -f flow/flow.mk
DESIGN=l2c_bank views final-timing``. The RTL was that of the placed run at
0.980 ns (1,499 registers). The settings that this run introduced are listed
below.

==========================  ===========================================
Setting                     Value
==========================  ===========================================
Corners in the flow         slow and fast, SRAM views in both
Clock wire estimate         M5
Clock tree cells            BUFx12 and BUFx12f, LVT
Skew bound of the tree      30 ps
Timing repair after tree    in the post-tree hook, SDC read again
Hold margin                 20 ps
Routing layers              M2 to M6
==========================  ===========================================

2 Results
=========

The flow's own figures, by stage, were as follows. Slack up to global
routing is the flow's estimate at both corners in one session.

===================  ============  ==========  ========================
Stage                Setup WNS     Hold WNS    Notes
===================  ============  ==========  ========================
Clock tree, repair   +30.7 ps      +20.0 ps    918 hold buffers
Global route         +24.5 ps      +20.0 ps    31 more hold buffers
Detailed route       -             -           0 violations
===================  ============  ==========  ========================

Global routing left 109 tracks over the derated capacity on 107 edges and
none over the real tracks. The tightest spot was at (126.5, 16.0) um, under
``u_data5`` beside the output pins, at 112% of what detailed routing can
fill. Detailed routing ended with no violation, 238,273 um of wire and
133,835 vias. The design area was 17,546 um2 with the macros, 50% of the
core, with 11,488 logic cells besides taps and fill.

The final database was then timed by ``flow/scripts/report_routed.tcl``,
one corner a session, with extracted parasitics and the committed SDC, as
the sign-off does, but with ``scan_en`` left free. The slacks were as
follows.

======  ==========  ========  ==========  ========
Corner  Setup WNS   TNS       Hold WNS    TNS
======  ==========  ========  ==========  ========
SS      +31.2 ps    0         +36.6 ps    0
TT      +197.3 ps   0         +26.6 ps    0
FF      +249.0 ps   0         +14.3 ps    0
======  ==========  ========  ==========  ========

The worst setup path at SS runs from ``u_tag1.u_macro`` to ``hit_way[1]``.
The SRAM clock pin sees 223.1 ps of clock latency and the capturing register
192.7 ps, so after routing the SRAMs are clocked about 30 ps after the
registers, which this path pays:

.. code-block:: text

   223.1  223.1   clock network delay (propagated)
   239.8  462.9 ^ u_tag1.u_macro/rd_out[208] (fakeram7_64x256)
         1105.8   data arrival time
    192.7 1172.7   clock network delay (propagated)
    31.2   slack (MET)

3 Faults found in the project's own scripts
============================================

The first extracted reports showed hold at -18.7 ps at FF, from ``standby``
into every SRAM's ``ce_in``. The paths carried no wire delay at all: the
extraction in the report and view scripts was never read back into timing.
Both scripts now write the SPEF and read it again, and the FF hold slack
became +14.3 ps.

The FF cell list of the view and report targets took both dated copies of
the FF RVT SIMPLE library, which carry the same library name, and the later
one won. The timing sign-off reads the 211120 file, so the later one is now
left out.

The view target's check that no ``set_driving_cell`` is left in the view
SDC never failed, because a negated command does not stop a ``set -e``
shell. It was shown on a copy of the SDC with an indented
``set_driving_cell``: the old recipe went on, and the new one stops with
``views: ... keeps a driving cell`` and exit 1.

4 Partial sign-off, bank-signoff-0
==================================

``signoff run signoff/l2c_bank.toml --only timing,layout,decks`` ran on
this layout with its own output folder. Every timing, layout and deck check
passed, except power and ir, which could not run:

.. code-block:: text

   ERROR power  0 of 1 items passed, 198 s
         error run: the bench does not build: %Error-MODMISSING:
         rtl/l2c_sram_dab_data.sv:15:3: Cannot find file containing
         module: 'fakeregfile_64x64'
   PASS  slack        36 of 36 items passed, 338 s
   PASS  clocks       10 of 10 items passed, 520 s
   PASS  drc          3 of 3 items passed, 1117 s
         note: the deck ran on 75 of the die's 374 windows

Its figures were 37.8 ps of setup slack and 16.2 ps of hold slack. The bench
simulates the whole slice around the bank, so the two register files of the
rest of the slice were given ``[[macro]]`` entries with their models in
``signoff/l2c_bank.toml``.

5 Before and after
==================

The table below compares the placed run with this one.

===================  ===============  ================
Figure               Placed (980 ps)  bank-route-1
===================  ===============  ================
Clocks               ideal            propagated
Setup WNS, SS        +72.4 ps         +31.2 ps
Hold WNS             +17.7 ps (SS)    +14.3 ps (FF)
Design area          17,444 um2       17,546 um2
Router violations    -                0
===================  ===============  ================

Not checked in this run: function, logic and the power and drop checks.
