.. ===========================================================================
.. calvert_l2c_signoff_1.rst  First whole sign-off of the top
.. ===========================================================================

====================================
top-signoff-1: first whole sign-off
====================================

1 Run
=====

``signoff run signoff/calvert_l2c.toml -j 4 --record`` was started at
01:40 on the layout of top-route-2, into ``build/signoff/calvert_l2c``.
The bank macro is judged with the copies of the routed bank views that the
top was built with and with the GDS of bank-route-2, which bank-signoff-4
judged. The supply sources are the 441 VDD and 446 VSS points where the
chip's M8 straps, taken every 24 um a rail, cross the top's M7 straps.
Lines of the report are kept in ``calvert_l2c_signoff_1.txt``.

2 Checks
========

The checks that had ended when this record was written are listed below,
in the order in which they ended.

=============  ======  ====================================================
Check          Result  Figure or cause
=============  ======  ====================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      FAIL    16 unread inputs, ``reg_wdata[31:16]``
design         PASS    14 of 14
placement      PASS    4 of 4
crossings      PASS    8 of 8
grid           PASS    7 of 7
equiv          PASS    6 of 6, with ``scan_en`` at 0
macros         PASS    15 of 15
coverage       PASS    3 of 3
parasitics     PASS    3 of 3
electrical     FAIL    6 pins over the slew limit at SS; 16 inputs without
                       a buffer
slack          FAIL    setup -2.5 ps at func SS, 3 endpoints
corners        PASS    11 of 11
rtl            PASS    6 of 6
lvs            PASS    7 of 7
power          PASS    4 of 4
routing        PASS    6 of 6
bench          PASS    16 of 16
ir             FAIL    drop 9.79 % on VDD and 12.56 % on VSS, at SRAMs
=============  ======  ====================================================

The run had not ended when this record was written: drc, gatesim,
mutants, clocks, sdc, constrained, exceptions, levels, goals and record had
no result. The drc check runs the deck on 465 windows of 10 um, a fifth of the
die's, and the windows took 3 to 8 minutes each, two or three at a time.
Its first 24 windows' marker files, read while the run went on, held
markers of rules that stock blocks do not break: GCUT.AUX.1 (93), M4.W.5
(90), M2.A.1 (14), M5.W.5 (6), M7.W.5 (4), M3.A.1, M3.S.2 and M3.S.6 (2
each) and V1.M2.EN.2 (1). That reading was wrong. The files also hold the
markers outside each window, where the clip cuts a shape off from the gate
or wire that it meets, and the check counts only those that touch their own
window. top-signoff-4 ran the whole check on top-route-3 and counted none
(``calvert_l2c_signoff_4.rst``). The check
``levels`` can only be open, because bank-signoff-4 ended OPEN.

3 Misses
========

Setup misses by 2.5 ps at func SS, on three endpoints and 5.5 ps in all.
The worst path runs from ``u_bank0/rd_data[32]`` to
``u_mesh_if.mesh_dout_data[32]``, the read bus from the west end bank to
the mesh data-out register. The flow's own extraction read +4.7 ps on the
same layout, so the repair after routing stopped 7 ps short of what
sign-off reads.

Six pins break the slew limit of 0.32 ns at SS, the worst
``load_slew36148/A`` at 0.481 ns. Their drivers are HB1xp67 delay cells
that drive 37 to 58 um of wire. The repair after detailed routing runs in
a stage that keeps none of the flow's barred cells, and took them.

Sixteen inputs meet logic with no buffer: ``reg_rst_n`` at the reset
synchronizer's RESETN pins, and scan inputs of the bank chains at the
scan-gating AND2 cells of the RTL.

The registers take at most 16 bits of ``access_wdata``, so
``reg_wdata[31:16]`` are read by nothing, while the interface datasheet
gives the port 32 bits.

The static drop at TT is 68.5 mV on VDD (9.79 %, against the top's 1.5 %)
and 87.9 mV on VSS (12.56 %). The worst nodes are the ten SRAMs, first
``u_dab.u_header0.u_macro`` at 0.631 V on VDD, which sign-off charges
5.6 mW from its Liberty. No M7 strap
crosses an SRAM, so its current reaches the M7 straps through M6 straps of
0.288 um over up to 10 um.

Each miss stands in ``signoff/pending``.

4 Flat timing
=============

Sign-off times the top with the bank's Liberty views. The flat timing of
both levels was run by ``make -f flow/calvert_l2c.mk flat-timing``
(``flow/scripts/flat_timing.tcl`` in OpenSTA, one corner a session). It
reads the final netlists and parasitics that top-signoff-1 and
bank-signoff-4 wrote, each bank instance with the bank's SPEF under its
own path, and the top's functional SDC. The bank's SRAMs get the same 10 %
derate as the top's. Its results are listed below.

======  ==========================  =================================
Corner  Setup WNS / TNS             Hold WNS
======  ==========================  =================================
SS      -0.2 ps / -0.2 ps           +45.3 ps
FF      +222.6 ps / 0               +10.1 ps
======  ==========================  =================================

The worst setup path at SS is the one that sign-off names, seen from the
bank's register ``u_bank0/rd_data[32]`` (clocked at 679.8 ps) to
``u_mesh_if.mesh_dout_data[32]`` (636.1 ps), with seven hold buffers after
the read bus's OR4 stage. The worst hold at FF is the core write data into
``u_core_if.slot_wdata``, whose input delay counts from the mean arrival
over both levels' registers here. The script stops when the top has no
instance of the bank's cell; this was seen once with a wrong cell name.

5 Trial top-route-3
===================

top-route-3 was built under ``build/top_backend/r3`` with three changes:
every port keeps a buffer (``tools/place_ports.tcl``), the repair after
routing bars the flow's barred cells, and it aims at +10 ps of setup. It was
judged only by ``signoff run signoff/calvert_l2c.toml --only
slack,electrical -D top_build=build/top_backend/r3/calvert_l2c --out
build/top_backend/so_r3`` (top-signoff-2), as given below.

=====================  ============================  =========================
Item                   top-route-2 (top-signoff-1)   top-route-3 (top-signoff-2)
=====================  ============================  =========================
Setup slack            -2.5 ps, func SS              +4.9 ps
Hold slack             +17.7 ps, func FF             +16.5 ps
Slew over the limit    6 pins                        none
Ports without buffer   16 inputs                     7 outputs (``scan_out``)
=====================  ============================  =========================

The remaining outputs are bank scan chain ends that the RTL's scan-gating
AND2 cells drive straight to the port. The drop, drc and every other check
were not run on top-route-3.

6 Stopped run and the checks it had not reached
===============================================

top-signoff-1 was stopped after 1 h 51 min, while its drc check worked
through 465 windows of 10 um at four cores. It had judged about a tenth of
them, and the markers listed under ``calvert_l2c:drc`` in
``signoff/pending`` come from those. The checks that it had not reached were
run on the same layout by ``signoff run signoff/calvert_l2c.toml -j 10
--only gatesim,mutants,clocks,sdc,constrained,exceptions,goals --out
build/signoff-try/top-rest`` (top-signoff-3), with the testbench of commit
23d7388.

==============  ======  ===================================================
Check           Result  Figure or cause
==============  ======  ===================================================
gatesim         PASS    24 of 24: every run on the synthesized and the
                        final netlist, from three random starts and all ones
mutants         PASS    26 of 30 over all modules, 16 of 20 in control
==============  ======  ===================================================

The timing checks of that run (clocks, sdc, constrained and exceptions) had
not reported when this record was written. The drc check has no verdict for
the top. The structure check's miss was answered by an ``[[allow]]`` entry
for ``reg_wdata[31:16]``, with its reason, and a run of the structure check
alone then passed. The levels check alone passed once the bank's own run,
bank-signoff-6, gave SIGNOFF PASS.
