.. ===========================================================================
.. release_1_1.rst  Release 1.1 from one call in a fresh clone
.. ===========================================================================

=====================================================================
release-1.1: six configurations from one call, hand-off read alone
=====================================================================

1 What was run
==============

The repository was cloned into an empty folder at commit ``899d8d2``, with
an empty build folder, and the locked limits were copied beside the clone
where the working checkout has them, so that the sign-off's lock check
compares them. With an empty home folder, one call ran there:

.. code-block:: text

   make signoff RELEASE=1 SIGNOFF_CORES=12

It built the bank and the top of the base revision to GDS and views, the
1.06 GHz revision of both levels by its five ECO rounds, and the early-wake
revision by the bank's spare round and the top's functional patch, setup
round and spare round. It then signed off the six configurations with the
release bars, one at a time, and ran every own check of the three
revisions. Every layout stage ran at four threads. The call took
6 h 41 min and ended with "=== every sign-off step passed". ``make handoff``
and then ``make handoff-timing`` ran in the same clone while the call was
signing off the ECO revision's top. Every layout was complete by then, and
both targets found every stage up to date.

2 Verdicts
==========

The table gives each configuration's verdict with the release bars, and
the main figures of its report. Drop is the worse of the two supplies.

======================  =============  =====================  ========  =======  =====  ========  =========
Run                     Verdict        Checks                 Setup     Hold     Drop   Power     Mutants
                                                              (ps)      (ps)            (mW)      caught
======================  =============  =====================  ========  =======  =====  ========  =========
bank-release-1.1        SIGNOFF PASS   29 passed, 5 N/A       +72.7     +8.4     0.41%  33.5      26 of 30,
                                                                                                  20 of 20
top-release-1.1         SIGNOFF PASS   30 passed, 4 N/A       +7.1      +19.0    0.98%  165.5     28 of 30,
                                                                                                  18 of 20
bank-eco-release-1.1    SIGNOFF PASS   30 passed, 4 N/A       +48.0     +19.2    0.43%  33.7      26 of 30,
                                                                                                  20 of 20
top-eco-release-1.1     SIGNOFF PASS   31 passed, 3 N/A       +13.1     +19.0    0.98%  167.4     28 of 30,
                                                                                                  18 of 20
bank-wake-release-1.1   SIGNOFF PASS   30 passed, 4 N/A       +48.0     +19.2    0.43%  33.7      26 of 30,
                                                                                                  20 of 20
top-wake-release-1.1    SIGNOFF PASS   31 passed, 3 N/A       +12.6     +19.0    0.98%  167.5     28 of 30,
                                                                                                  18 of 20
======================  =============  =====================  ========  =======  =====  ========  =========

The four released configurations give every figure of release-1.0.1. The
two early-wake configurations give those of bank-wake-release-1 and
top-wake-signoff-1 (``wake_revision_1.rst``). The lock check compared the
locked limits beside the clone and passed in all six runs, and every figure
that the record check compares lies within its 2% of ``runs/signoff.csv``.
``runs/release_1_1.txt`` holds the report lines, written from the call's
log by ``flow/scripts/report_lines.py``.

3 Layouts repeat
================

The build folders of the earlier releases did not survive on this machine,
so the four released levels were compared with a build of release 1.0.1's
commit ``f689065`` made on the same day by ``make layout eco`` in another
fresh clone. The 44 DEF, netlist, Liberty, LEF, SPEF and view SDC files of
``l2c_bank``, ``calvert_l2c``, ``l2c_bank_eco`` and ``calvert_l2c_eco``
are byte-identical between the two builds, and the four final GDS files
are equal in every record but the writer's time stamps
(``flow/scripts/gds_same.py``, which reads "SAME" for each).

``make layout-sums`` then wrote the sums of the layout files of all six
levels in the release clone, 64 files, and the list is
committed as ``runs/release_1_1_layout.sha256``. ``make
layout-sums-check`` compares a later build with it, and it passed on the
release clone. It was seen to fail once, on a copy of the list outside
the repository with one digit changed, where it named
``l2c_bank/views/l2c_bank_FF.lib`` as FAILED and the target stopped with
an error.

4 Own scripts
=============

The lines below come from the same call. The early-wake lines follow
those of the base and ECO revisions. The "moved" count of the top's setup
round compares with the round before, so it includes the patch's own
cells. The round checks that no start cell moved, and the sign-off's
frozen check of top-wake-release-1.1 found no change of placement.

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 440 cycles                 (bank, base)
   SCAN SHIFT PASS: 45 chains, 1000 cycles               (top with its banks, base)
   fourstate: PASS rtl, outputs known and no assertion fired, in 1 s
   ok slvt_share: 0.0% of 11710 cells against 35% (RVT 10288, LVT 1422, SLVT 0, SRAM 0)
   ok slvt_share: 0.0% of 54693 cells against 35% (RVT 37365, LVT 17328, SLVT 0, SRAM 0)
   check_floorplan: l2c_bank: 0 misses, 0 not pending, 7 passed
   check_floorplan: calvert_l2c: 0 misses, 0 not pending, 9 passed
   ok build/calvert_l2c/flat/func_SS.summary: setup +12.3 ps, hold +46.5 ps
   ok build/calvert_l2c/flat/func_FF.summary: setup +245.8 ps, hold +8.4 ps
   ok slvt_share: 0.1% of 11786 cells against 35% (RVT 10350, LVT 1420, SLVT 16, SRAM 0)
   ok slvt_share: 0.4% of 54693 cells against 35% (RVT 37308, LVT 17185, SLVT 200, SRAM 0)
   ok build/calvert_l2c_eco/timing_flat_943/calvert_l2c_SS.summary: setup +26.6 ps, hold +47.3 ps
   ok build/calvert_l2c_eco/timing_flat_943/calvert_l2c_FF.summary: setup +229.9 ps, hold +18.2 ps
   eco_patch: 129 end points changed, 569 cells added, 379 removed
   ok calvert_l2c_wake/01_function: 948 of 54707 instances touched, 1.73% against 4% (added 569, removed 379, resized 0, moved 0)
   ok calvert_l2c_wake/02_setup: 1073 of 54707 instances touched, 1.96% against 4% (added 813, removed 0, resized 258, moved 53)
   ok calvert_l2c_wake/03_spares: 432 of 54707 instances touched, 0.79% against 4% (added 432, removed 0, resized 0, moved 0)
   ok l2c_bank_wake/01_spares: 252 of 11800 instances touched, 2.14% against 4% (added 252, removed 0, resized 0, moved 0)
   check_except: PASS 379 removed cells, all excepted
   SCAN SHIFT PASS: 45 chains, 1000 cycles               (early-wake top with its banks)
   fourstate: PASS rtl_wake, outputs known and no assertion fired, in 1 s
   ok slvt_share: 0.1% of 12038 cells against 35% (RVT 10602, LVT 1420, SLVT 16, SRAM 0)
   ok slvt_share: 1.6% of 56128 cells against 35% (RVT 38156, LVT 17075, SLVT 897, SRAM 0)
   check_floorplan: l2c_bank: 0 misses, 0 not pending, 8 passed
   check_floorplan: calvert_l2c: 0 misses, 0 not pending, 10 passed
   distance: 11593 logic cells, the farthest clkbuf_0_clk at 25.6 um from a group's centre, against 35 um
   distance: 55019 logic cells, the farthest hold20192 at 35.7 um from a group's centre, against 50 um
   ok build/calvert_l2c_wake/timing_flat_943/calvert_l2c_SS.summary: setup +26.2 ps, hold +47.3 ps
   ok build/calvert_l2c_wake/timing_flat_943/calvert_l2c_FF.summary: setup +230.1 ps, hold +18.2 ps

``make eco-equivalence`` and ``make wake-equivalence`` proved each round
equal to its reference in the same call: the five ECO rounds to their
level's base netlist, the bank's spare round to the 1.06 GHz netlist and
the top's three early-wake rounds to the synthesized early-wake RTL, each
call of the equivalence checker with exit code 0.

5 Hand-off
==========

``make handoff`` wrote the three revision folders with 66 sums in
``MANIFEST.sha256``, and its guard passed on all six hand-off SDCs
("handoff_sdc check: 6 files stand alone"). ``wake_1p06ghz/id.txt`` reads
``ID 0x4C320118`` and ``REVISION 1``. ``make handoff-timing`` read each
folder alone in the flow's timing engine and in OpenSTA, both modes at SS
and FF, and ended with "handoff_compare: PASS". The worst slacks of the
flow's engine for the early-wake folder are below, against the flow's own
timing of the same layout, in ps.

.. code-block:: text

   revision      tool    mode  corner check                read ps   flow ps     gap  end point (read) / start point
   wake_1p06ghz  flow    func  SS     setup                 10.076    10.240  -0.164  u_mshr.head_eq[8]$_SDFF_PP0_/D / core_req_addr[14]
   wake_1p06ghz  flow    func  SS     hold                  48.306    48.306  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   wake_1p06ghz  flow    func  FF     setup                226.455   226.392  +0.063  act_issue_q$_SDFF_PP0_/D / act_issue
   wake_1p06ghz  flow    func  FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   wake_1p06ghz  flow    shift SS     setup                432.641   432.641  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   wake_1p06ghz  flow    shift SS     hold                  48.306    48.306  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   wake_1p06ghz  flow    shift FF     setup                692.279   692.279  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   wake_1p06ghz  flow    shift FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN

The hand-off read gives the early-wake top 10.1 ps of setup at SS, where
its sign-off gives 12.6 ps, because the hand-off SDC counts the port
budgets from one named reference pin (integration notes, Section 6.2).
The base and ECO folders' 96 lines of the comparison table are equal to
those of release-1.0.1, figure for figure.

6 Not run or unchecked
======================

* The GDS files were compared record by record with ``gds_same.py``, which
  leaves out the time stamps, and not cell by cell in a layout viewer. The
  sign-off's DRC and LVS ran on the clone's own GDS.
* The comparison with release 1.0.1 is against a new build of its commit,
  not against the files of release-1.0.1 itself, which no longer exist.
  Release-1.0.1 gave the same figures as this run.
* ``make handoff`` and ``make handoff-timing`` ran beside the call, not
  after it.
* ``.ci/run`` was not run on the release commit after the call; it passed
  on fresh clones of ``899d8d2`` before the call and of ``2a353f1``
  during it.
* OpenSTA's slacks are listed, not judged, as in release-1.0.1.
