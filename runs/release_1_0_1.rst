.. ===========================================================================
.. release_1_0_1.rst  Release 1.0.1 from one call in a fresh clone
.. ===========================================================================

====================================================================
release-1.0.1: one call builds and signs off, hand-off read alone
====================================================================

1 What was run
==============

The repository was cloned into an empty folder at commit ``f689065``, with
an empty build folder, and the locked limits were copied beside the clone
where the working checkout has them, so that the sign-off's lock check
compares them. With an empty home folder, one call ran there:

.. code-block:: text

   make signoff RELEASE=1 SIGNOFF_CORES=12

It built the bank and the top of the base revision to GDS and views, signed
off both levels with the release bars, ran the scan shift, four-state,
SLVT share, floorplan and flat timing checks, built the ECO revision of both
levels by its five rounds, signed both off with the release bars, proved
each round equivalent to its base netlist and timed the revision flat.
Every layout stage ran at four threads. The call took 3 h 41 min and
ended with "=== every sign-off step passed". ``make handoff`` and then
``make handoff-timing`` ran in the same clone (2.5 and 4 minutes).

The final DEF and netlist of both levels, and the top's SPEF, are
byte-identical to those of bank-route-4 and top-route-7, and the ECO
revision's DEF and netlists to those of eco-1, so the layouts of release
1.0 repeat exactly. The GDS files differ in bytes but not in size; their
cells were not compared.

2 Verdicts
==========

The table gives each configuration's verdict with the release bars, and
the main figures of its report. Drop is the worse of the two supplies.

======================  =============  =====================  ========  =======  =====  ========  =========
Run                     Verdict        Checks                 Setup     Hold     Drop   Power     Mutants
                                                              (ps)      (ps)            (mW)      caught
======================  =============  =====================  ========  =======  =====  ========  =========
bank-release-1.0.1      SIGNOFF PASS   29 passed, 5 N/A       +72.7     +8.4     0.41%  33.5      26 of 30,
                                                                                                  20 of 20
top-release-1.0.1       SIGNOFF PASS   30 passed, 4 N/A       +7.1      +19.0    0.98%  165.5     28 of 30,
                                                                                                  18 of 20
bank-eco-release-1.0.1  SIGNOFF PASS   30 passed, 4 N/A       +48.0     +19.2    0.43%  33.7      26 of 30,
                                                                                                  20 of 20
top-eco-release-1.0.1   SIGNOFF PASS   31 passed, 3 N/A       +13.1     +19.0    0.98%  167.4     28 of 30,
                                                                                                  18 of 20
======================  =============  =====================  ========  =======  =====  ========  =========

Every figure equals that of release-1. Each run passed one check more than
there: the lock check, which compared the locked limits beside the clone
and passed in all four runs. Every figure that the record check compares
lies within its 2% of ``runs/signoff.csv``.
``runs/release_1_0_1.txt`` holds the report lines.

3 Own scripts
=============

The following lines come from the same call.

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 440 cycles                 (bank)
   SCAN SHIFT PASS: 45 chains, 1000 cycles               (top with its banks)
   fourstate: PASS rtl, outputs known and no assertion fired, in 1 s
   ok slvt_share: 0.0% of 11710 cells against 35% (RVT 10288, LVT 1422, SLVT 0, SRAM 0)
   ok slvt_share: 0.0% of 54693 cells against 35% (RVT 37365, LVT 17328, SLVT 0, SRAM 0)
   check_floorplan: l2c_bank: 0 misses, 0 not pending, 7 passed
   check_floorplan: calvert_l2c: 0 misses, 0 not pending, 9 passed
   ok build/calvert_l2c/flat/func_SS.summary: setup +12.3 ps, hold +46.5 ps
   ok build/calvert_l2c/flat/func_FF.summary: setup +245.8 ps, hold +8.4 ps
   ok l2c_bank/01_setup: 28 of 11724 instances touched, 0.24% against 4% (added 0, removed 0, resized 28, moved 2)
   ok l2c_bank/02_hold: 113 of 11724 instances touched, 0.96% against 4% (added 76, removed 0, resized 37, moved 0)
   ok calvert_l2c/01_setup: 189 of 54707 instances touched, 0.35% against 4% (added 0, removed 0, resized 189, moved 6)
   ok calvert_l2c/02_setup_buffer: 75 of 54707 instances touched, 0.14% against 4% (added 0, removed 0, resized 75, moved 2)
   ok calvert_l2c/03_slew: 0 of 54707 instances touched, 0.00% against 4% (added 0, removed 0, resized 0, moved 0)
   ok slvt_share: 0.1% of 11786 cells against 35% (RVT 10350, LVT 1420, SLVT 16, SRAM 0)
   ok slvt_share: 0.4% of 54693 cells against 35% (RVT 37308, LVT 17185, SLVT 200, SRAM 0)
   ok build/calvert_l2c_eco/timing_flat_943/calvert_l2c_SS.summary: setup +26.6 ps, hold +47.3 ps
   ok build/calvert_l2c_eco/timing_flat_943/calvert_l2c_FF.summary: setup +229.9 ps, hold +18.2 ps

The first two flat lines are the base revision at 980 ps and the last two
the ECO revision at 943 ps. The ECO rounds' lines are those of the rounds as
the call built them; the top's third round touches no instance. ``make
eco-equivalence`` proved each of the five ECO rounds equal to its level's
base netlist in the same call, each with exit code 0.

4 Hand-off
==========

4.1 Constraints
---------------

``make handoff`` wrote both revisions' views, with 42 sums, and
their SDCs from the design SDCs and the reference pins that the routed top
resolves (integration notes, Section 6.1). Its guard passed on all four
hand-off SDCs. The reference pins are these, each within 0.01 ps of the
mean arrival of the top's registers at SS, TT and FF:

==========  ============  ==================================================
Revision    Clock         Reference pin of the port budgets
==========  ============  ==================================================
Base        ``clk``       ``u_dab.pred[28][1]$_DFFE_PP_/CLK``
Base        ``reg_clk``   ``u_reg_port.reg_rdata[31]$_DFFE_PP_/CLK``
ECO         ``clk``       ``u_dab.pred[21][4]$_DFFE_PP_/CLK``
ECO         ``reg_clk``   ``u_reg_port.reg_rdata[31]$_DFFE_PP_/CLK``
==========  ============  ==================================================

The guard was seen to fail once, in the working checkout, on the two
design SDCs copied outside the repository: it reported seven faults, the
environment read twice, the source of the sign-off installation's helper
(also as an absolute path), the helper's two calls, and the missing
propagated clocks, and exited 1.

4.2 Reads of each folder alone
------------------------------

``make handoff-timing`` read each folder alone in fresh sessions of the
flow's timing engine and of OpenSTA 3.1.0, both modes at SS and FF, and
compared each read with the flow's timing of the same routed database with
the design SDC, in sessions that read the same extraction before and after
the SDC (``flow/scripts/handoff_resolve.tcl``). It ended with
"handoff_compare: PASS":

* no unconstrained end point in any read. The flow's engine lists the 16
  input ports ``reg_wdata[31:16]``, which drive nothing, and the comparison
  found no connection of them in the netlist;
* no warning and no error while any hand-off SDC was read, so no object
  that a constraint names was missing;
* in the flow's engine, the worst setup and hold slack within 0.15 ps of
  the flow's timing, at the same end points.

The table gives the worst setup and hold of every read, in ps, against the
flow's, with the end and start points of the read's worst path. Where the
flow's worst path ends elsewhere, its end point follows in brackets.

.. code-block:: text

   revision      tool    mode  corner check                read ps   flow ps     gap  end point (read) / start point
   base_1p02ghz  flow    func  SS     setup                 10.395    10.543  -0.148  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[8]
   base_1p02ghz  flow    func  SS     hold                  48.306    48.306  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  flow    func  FF     setup                241.828   241.775  +0.053  act_issue_q$_SDFF_PP0_/D / act_issue
   base_1p02ghz  flow    func  FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  flow    shift SS     setup                470.840   470.840  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  flow    shift SS     hold                  48.306    48.306  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  flow    shift FF     setup                729.723   729.723  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  flow    shift FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  opensta func  SS     setup                 12.459    10.543  +1.916  u_dab.u_header1.u_macro/raddr_in[0] / u_sleep_ctrl.bank_awake[1]$_SDFF_PP1_/QN  (flow: u_dab.skid_eq[15]$_SDFF_PP0_/D)
   base_1p02ghz  opensta func  SS     hold                  48.330    48.306  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  opensta func  FF     setup                241.795   241.775  +0.020  act_issue_q$_SDFF_PP0_/D / act_issue
   base_1p02ghz  opensta func  FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  opensta shift SS     setup                470.995   470.840  +0.155  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  opensta shift SS     hold                  48.330    48.306  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  opensta shift FF     setup                729.738   729.723  +0.015  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  opensta shift FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   flow    func  SS     setup                 12.821    12.842  -0.021  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[2]
   eco_1p06ghz   flow    func  SS     hold                  48.303    48.303  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   flow    func  FF     setup                226.071   226.026  +0.045  act_issue_q$_SDFF_PP0_/D / act_issue
   eco_1p06ghz   flow    func  FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   flow    shift SS     setup                433.846   433.846  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   flow    shift SS     hold                  48.303    48.303  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   flow    shift FF     setup                692.723   692.723  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   flow    shift FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   opensta func  SS     setup                 13.093    12.842  +0.251  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[2]
   eco_1p06ghz   opensta func  SS     hold                  48.327    48.303  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   opensta func  FF     setup                226.046   226.026  +0.020  act_issue_q$_SDFF_PP0_/D / act_issue
   eco_1p06ghz   opensta func  FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   opensta shift SS     setup                434.000   433.846  +0.154  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   opensta shift SS     hold                  48.327    48.303  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   opensta shift FF     setup                692.738   692.723  +0.015  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   opensta shift FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN

The full table, with the worst paths from inputs and to outputs, is below.
OpenSTA reads paths to outputs 8 to 56 ps better than the flow's engine
because it counts the reference pin of an output's budget from its late
arrival, without credit for the clock path that the pin shares with the
launching register; both tools' reports of the path to ``core_rsp_beat``
at SS were read for this. In the flow's engine one path to an output, at FF
in the ECO revision, reads 2.5 ps better than the flow's timing: the
hand-off names one reference pin for all corners, and the flow's timing at
FF counts from the pin that the helper picks at FF alone, which is as near
the mean but shares less of that path's clock tree. This is read from the
gap, not from a report of the path.

.. code-block:: text

   revision      tool    mode  corner check                read ps   flow ps     gap  end point (read) / start point
   base_1p02ghz  flow    func  SS     setup                 10.395    10.543  -0.148  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[8]
   base_1p02ghz  flow    func  SS     hold                  48.306    48.306  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  flow    func  SS     setup-from-inputs     10.395    10.543  -0.148  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[8]
   base_1p02ghz  flow    func  SS     hold-from-inputs      68.937    69.091  -0.154  u_core_if.skid_addr[11]$_DFFE_PP_/D / core_req_addr[11]
   base_1p02ghz  flow    func  SS     setup-to-outputs      94.030    94.184  -0.154  core_rsp_beat / u_core_if.core_rsp_beat$_DFFE_PP_/QN
   base_1p02ghz  flow    func  SS     hold-to-outputs      100.642   100.790  -0.148  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   base_1p02ghz  flow    func  FF     setup                241.828   241.775  +0.053  act_issue_q$_SDFF_PP0_/D / act_issue
   base_1p02ghz  flow    func  FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  flow    func  FF     setup-from-inputs    241.828   241.775  +0.053  act_issue_q$_SDFF_PP0_/D / act_issue
   base_1p02ghz  flow    func  FF     hold-from-inputs      26.707    26.677  +0.030  u_core_if.slot_wdata[1][203]$_DFFE_PP_/D / core_wdata[203]
   base_1p02ghz  flow    func  FF     setup-to-outputs     321.735   321.706  +0.029  mesh_din_credit / u_core_reset.stage2$_DFF_PN0_/QN
   base_1p02ghz  flow    func  FF     hold-to-outputs       40.264    40.211  +0.053  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   base_1p02ghz  flow    shift SS     setup                470.840   470.840  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  flow    shift SS     hold                  48.306    48.306  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  flow    shift SS     setup-from-inputs    470.840   470.840  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  flow    shift SS     hold-from-inputs      68.937    69.091  -0.154  u_core_if.skid_addr[11]$_DFFE_PP_/D / core_req_addr[11]
   base_1p02ghz  flow    shift SS     setup-to-outputs    3000.031  3000.185  -0.154  scan_out[28] / u_bank3/scan_out[4]
   base_1p02ghz  flow    shift SS     hold-to-outputs      100.642   100.790  -0.148  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   base_1p02ghz  flow    shift FF     setup                729.723   729.723  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  flow    shift FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  flow    shift FF     setup-from-inputs    729.723   729.723  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  flow    shift FF     hold-from-inputs      26.707    26.677  +0.030  u_core_if.slot_wdata[1][203]$_DFFE_PP_/D / core_wdata[203]
   base_1p02ghz  flow    shift FF     setup-to-outputs    3818.958  3818.929  +0.029  scan_out[28] / u_bank3/scan_out[4]
   base_1p02ghz  flow    shift FF     hold-to-outputs       40.264    40.211  +0.053  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   base_1p02ghz  opensta func  SS     setup                 12.459    10.543  +1.916  u_dab.u_header1.u_macro/raddr_in[0] / u_sleep_ctrl.bank_awake[1]$_SDFF_PP1_/QN  (flow: u_dab.skid_eq[15]$_SDFF_PP0_/D)
   base_1p02ghz  opensta func  SS     hold                  48.330    48.306  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  opensta func  SS     setup-from-inputs     13.321    10.543  +2.778  u_mshr.head_eq[0]$_SDFF_PP0_/D / core_req_addr[12]  (flow: u_dab.skid_eq[15]$_SDFF_PP0_/D)
   base_1p02ghz  opensta func  SS     hold-from-inputs      69.572    69.091  +0.481  u_core_if.skid_addr[11]$_DFFE_PP_/D / core_req_addr[11]
   base_1p02ghz  opensta func  SS     setup-to-outputs     122.205    94.184 +28.021  core_rsp_beat / u_core_if.core_rsp_beat$_DFFE_PP_/QN
   base_1p02ghz  opensta func  SS     hold-to-outputs      127.444   100.790 +26.654  mesh_req_addr[2] / u_mesh_if.mesh_req_addr[2]$_DFFE_PP_/QN  (flow: mesh_dout_id[1])
   base_1p02ghz  opensta func  FF     setup                241.795   241.775  +0.020  act_issue_q$_SDFF_PP0_/D / act_issue
   base_1p02ghz  opensta func  FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  opensta func  FF     setup-from-inputs    241.795   241.775  +0.020  act_issue_q$_SDFF_PP0_/D / act_issue
   base_1p02ghz  opensta func  FF     hold-from-inputs      27.468    26.677  +0.791  act_exec_q$_SDFF_PP0_/D / act_exec  (flow: u_core_if.slot_wdata[1][203]$_DFFE_PP_/D)
   base_1p02ghz  opensta func  FF     setup-to-outputs     329.838   321.706  +8.132  mesh_din_credit / u_core_reset.stage2$_DFF_PN0_/QN
   base_1p02ghz  opensta func  FF     hold-to-outputs       56.342    40.211 +16.131  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   base_1p02ghz  opensta shift SS     setup                470.995   470.840  +0.155  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  opensta shift SS     hold                  48.330    48.306  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   base_1p02ghz  opensta shift SS     setup-from-inputs    470.995   470.840  +0.155  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  opensta shift SS     hold-from-inputs      69.572    69.091  +0.481  u_core_if.skid_addr[11]$_DFFE_PP_/D / core_req_addr[11]
   base_1p02ghz  opensta shift SS     setup-to-outputs    3056.164  3000.185 +55.979  scan_out[28] / u_bank3/scan_out[4]
   base_1p02ghz  opensta shift SS     hold-to-outputs      127.444   100.790 +26.654  mesh_req_addr[2] / u_mesh_if.mesh_req_addr[2]$_DFFE_PP_/QN  (flow: mesh_dout_id[1])
   base_1p02ghz  opensta shift FF     setup                729.738   729.723  +0.015  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  opensta shift FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   base_1p02ghz  opensta shift FF     setup-from-inputs    729.738   729.723  +0.015  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   base_1p02ghz  opensta shift FF     hold-from-inputs      27.468    26.677  +0.791  act_exec_q$_SDFF_PP0_/D / act_exec  (flow: u_core_if.slot_wdata[1][203]$_DFFE_PP_/D)
   base_1p02ghz  opensta shift FF     setup-to-outputs    3852.949  3818.929 +34.020  scan_out[28] / u_bank3/scan_out[4]
   base_1p02ghz  opensta shift FF     hold-to-outputs       56.342    40.211 +16.131  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   eco_1p06ghz   flow    func  SS     setup                 12.821    12.842  -0.021  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[2]
   eco_1p06ghz   flow    func  SS     hold                  48.303    48.303  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   flow    func  SS     setup-from-inputs     12.821    12.842  -0.021  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[2]
   eco_1p06ghz   flow    func  SS     hold-from-inputs      65.669    65.671  -0.002  u_core_if.slot_wdata[0][78]$_DFFE_PP_/D / core_req_valid
   eco_1p06ghz   flow    func  SS     setup-to-outputs      72.649    72.652  -0.003  core_rsp_beat / u_core_if.core_rsp_beat$_DFFE_PP_/QN
   eco_1p06ghz   flow    func  SS     hold-to-outputs      100.637   100.658  -0.021  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   eco_1p06ghz   flow    func  FF     setup                226.071   226.026  +0.045  act_issue_q$_SDFF_PP0_/D / act_issue
   eco_1p06ghz   flow    func  FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   flow    func  FF     setup-from-inputs    226.071   226.026  +0.045  act_issue_q$_SDFF_PP0_/D / act_issue
   eco_1p06ghz   flow    func  FF     hold-from-inputs      26.609    26.582  +0.027  u_core_if.slot_wdata[1][203]$_DFFE_PP_/D / core_wdata[203]
   eco_1p06ghz   flow    func  FF     setup-to-outputs     302.789   300.271  +2.518  mesh_din_credit / u_core_reset.stage2$_DFF_PN0_/QN
   eco_1p06ghz   flow    func  FF     hold-to-outputs       40.261    40.216  +0.045  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   eco_1p06ghz   flow    shift SS     setup                433.846   433.846  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   flow    shift SS     hold                  48.303    48.303  +0.000  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   flow    shift SS     setup-from-inputs    433.846   433.846  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   flow    shift SS     hold-from-inputs      65.669    65.671  -0.002  u_core_if.slot_wdata[0][78]$_DFFE_PP_/D / core_req_valid
   eco_1p06ghz   flow    shift SS     setup-to-outputs    3001.207  3001.209  -0.002  scan_out[28] / u_bank3/scan_out[4]
   eco_1p06ghz   flow    shift SS     hold-to-outputs      100.637   100.658  -0.021  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   eco_1p06ghz   flow    shift FF     setup                692.723   692.723  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   flow    shift FF     hold                  19.202    19.202  +0.000  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   flow    shift FF     setup-from-inputs    692.723   692.723  +0.000  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   flow    shift FF     hold-from-inputs      26.609    26.582  +0.027  u_core_if.slot_wdata[1][203]$_DFFE_PP_/D / core_wdata[203]
   eco_1p06ghz   flow    shift FF     setup-to-outputs    3820.156  3820.128  +0.028  scan_out[28] / u_bank3/scan_out[4]
   eco_1p06ghz   flow    shift FF     hold-to-outputs       40.261    40.216  +0.045  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   eco_1p06ghz   opensta func  SS     setup                 13.093    12.842  +0.251  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[2]
   eco_1p06ghz   opensta func  SS     hold                  48.327    48.303  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   opensta func  SS     setup-from-inputs     13.093    12.842  +0.251  u_dab.skid_eq[15]$_SDFF_PP0_/D / core_req_addr[2]
   eco_1p06ghz   opensta func  SS     hold-from-inputs      65.961    65.671  +0.290  u_core_if.head_valid$_SDFF_PP0_/D / core_req_valid  (flow: u_core_if.slot_wdata[0][78]$_DFFE_PP_/D)
   eco_1p06ghz   opensta func  SS     setup-to-outputs     100.835    72.652 +28.183  core_rsp_beat / u_core_if.core_rsp_beat$_DFFE_PP_/QN
   eco_1p06ghz   opensta func  SS     hold-to-outputs      127.364   100.658 +26.706  mesh_req_addr[2] / u_mesh_if.mesh_req_addr[2]$_DFFE_PP_/QN  (flow: mesh_dout_id[1])
   eco_1p06ghz   opensta func  FF     setup                226.046   226.026  +0.020  act_issue_q$_SDFF_PP0_/D / act_issue
   eco_1p06ghz   opensta func  FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   opensta func  FF     setup-from-inputs    226.046   226.026  +0.020  act_issue_q$_SDFF_PP0_/D / act_issue
   eco_1p06ghz   opensta func  FF     hold-from-inputs      27.242    26.582  +0.660  act_exec_q$_SDFF_PP0_/D / act_exec  (flow: u_core_if.slot_wdata[1][203]$_DFFE_PP_/D)
   eco_1p06ghz   opensta func  FF     setup-to-outputs     310.918   300.271 +10.647  mesh_din_credit / u_core_reset.stage2$_DFF_PN0_/QN
   eco_1p06ghz   opensta func  FF     hold-to-outputs       56.353    40.216 +16.137  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN
   eco_1p06ghz   opensta shift SS     setup                434.000   433.846  +0.154  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   opensta shift SS     hold                  48.327    48.303  +0.024  u_mshr.age[14][2]$_DFFE_PP_/SI / u_sleep_ctrl.bank_awake[3]$_SDFF_PP1_/QN
   eco_1p06ghz   opensta shift SS     setup-from-inputs    434.000   433.846  +0.154  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   opensta shift SS     hold-from-inputs      65.961    65.671  +0.290  u_core_if.head_valid$_SDFF_PP0_/D / core_req_valid  (flow: u_core_if.slot_wdata[0][78]$_DFFE_PP_/D)
   eco_1p06ghz   opensta shift SS     setup-to-outputs    3057.568  3001.209 +56.359  scan_out[28] / u_bank3/scan_out[4]
   eco_1p06ghz   opensta shift SS     hold-to-outputs      127.364   100.658 +26.706  mesh_req_addr[2] / u_mesh_if.mesh_req_addr[2]$_DFFE_PP_/QN  (flow: mesh_dout_id[1])
   eco_1p06ghz   opensta shift FF     setup                692.738   692.723  +0.015  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   opensta shift FF     hold                  19.196    19.202  -0.006  u_reg_port.request_we$_DFFE_PP_/SI / u_reg_port.request_addr[5]$_DFFE_PP_/QN
   eco_1p06ghz   opensta shift FF     setup-from-inputs    692.738   692.723  +0.015  u_core_reset.stage2$_DFF_PN0_/RESETN / rst_n
   eco_1p06ghz   opensta shift FF     hold-from-inputs      27.242    26.582  +0.660  act_exec_q$_SDFF_PP0_/D / act_exec  (flow: u_core_if.slot_wdata[1][203]$_DFFE_PP_/D)
   eco_1p06ghz   opensta shift FF     setup-to-outputs    3854.318  3820.128 +34.190  scan_out[28] / u_bank3/scan_out[4]
   eco_1p06ghz   opensta shift FF     hold-to-outputs       56.353    40.216 +16.137  mesh_dout_id[1] / u_mesh_if.mesh_dout_id[1]$_DFFE_PP_/QN

The flow's own report of the routed top (``func-timing``) gives 12.0 ps
of setup at SS in the base revision, where the hand-off reads give 10.4 ps.
Its session reads the SDC before the extraction, so the helper picks the
reference pin from the tree without its wires: that pin's arrival lies
1.7 ps before the mean of the extracted tree, and the worst path from an
input gains as much. The session of the hand-off step reads the extraction
first. The sign-off configurations are not affected.

The comparison was seen to fail once, in the working checkout, on a copy
of the base revision's folder made outside the repository whose functional
SDC lacked the output delays of ``core_req_ready`` and ``core_rsp_*`` and
named a port that does not exist: both tools printed the missing port while
the SDC was read, the flow's engine listed 266 unconstrained end points
besides the 16 unloaded inputs and OpenSTA 266, and the comparison ended
with "handoff_compare: FAIL".

5 Continuous integration
========================

``.ci/run`` passed on a fresh clone of commit ``87660b1``, which declares
this release in the README, with an empty home folder, as the landing test
runs it (16 minutes). The commit after it adds only this sentence.

6 Not run or unchecked
======================

* The GDS files of the clone differ in bytes from those of the earlier
  runs, at the same size; they were not compared cell by cell. The
  sign-off's DRC and LVS ran on the clone's own GDS.
* OpenSTA's slacks are listed, not judged against the flow's, for the
  reason of Section 4.2.
* The hand-off folders were read with the bank's Liberty views only. A
  read with the bank's netlist and SPEF in place of its views was not run;
  the flat timing of both revisions, from the netlists and the parasitics
  of the sign-off runs, is the flat reading of the same layouts.
* The lines of the equivalence runs are given in own words above, since
  the report lines of that tool stand only in ``tools/``.
