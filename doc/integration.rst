.. ===========================================================================
.. integration.rst  Calvert-L2C notes for chip integration
.. ===========================================================================

###############################
Calvert-L2C integration notes
###############################

1 Block
=======

Calvert-L2C is one 128 KB slice of a core's private L2 cache, hardened as the
block ``calvert_l2c`` in ASAP7. The die is 921.024 um by 231.12 um. Four
copies of the bank partition ``l2c_bank``, each 217.46 um by 151.20 um, stand
in a row along the north edge with channels of 9.77 um between them, and the
top's logic fills a strip 75.6 um high along the south edge. The slice abuts
the cluster interconnect on its south edge. It routes signal and supply up
to M7, so M8 and above are free for the chip. The die's figures are those
of top-route-8 and the bank's those of bank-route-4, and the design plan
derives both in Section 8.

Three revisions are delivered. They share floorplan, macros, pins and power
grid. The base and ECO revisions also share function and differ only in the
period of the core clock ``clk``. The base revision ships in the current
stepping. The ECO revision is made by timing ECO rounds on the base
revision's routed layouts, and serves the next stepping's speed bin. The
early-wake revision runs at the ECO revision's period and differs from it
in one wake condition of standby mode (Section 9). The revisions are as
follows.

==========  =========  ==========  =========================================
Revision    ``clk``    Frequency   Layouts
==========  =========  ==========  =========================================
Base        0.980 ns   1.02 GHz    bank-route-4 and top-route-8
ECO         0.943 ns   1.06 GHz    ECO rounds on bank-route-4, then on
                                   top-route-8 with the revised bank (eco-2)
Early-wake  0.943 ns   1.06 GHz    a spare round on the ECO bank, then the
                                   functional patch, a setup round and a
                                   spare round on the ECO top (wake-2)
==========  =========  ==========  =========================================

The ports, registers and ordering rules are specified in the Calvert-L2C
interface datasheet, and the structure and budgets in the Calvert-L2C design
plan. The ECO rounds are described in the notes of the 1.06 GHz revision by
ECO, Section 2.

2 Pins
======

Every pin stands on the south or the west edge, and no pin is on the north
or east edge. The pins are the same in every revision, and the figures of
this section are from the floorplan of top-route-8.

2.1 South edge
--------------

All wide interfaces leave by the south edge, packed into one stretch in the
middle of the edge, under banks 1 and 2. The 1,159 pins run from x = 316.96
to 603.98 um and alternate between M5 and M7. M5 pins stand on every tenth
M5 track (0.48 um) and are 0.024 um wide and 0.24 um deep, 598 in all. M7
pins stand on every eighth M7 track (0.512 um) and are 0.032 um wide and
0.256 um deep, 561 in all. The top's M7 straps over the stretch end
0.328 um above the south edge, clear of the M7 pins.

The groups are placed from west to east in the order below, and the chip's
wiring to the cluster interconnect should keep that order.

=====  ===============  ==================  =====  ========================
Order  Group            Ports               Pins   x (um)
=====  ===============  ==================  =====  ========================
1      Core request     ``core_req_*``      50     316.96 to 329.04
2      Core write data  ``core_wdata``      256    329.44 to 392.53
3      Core response    ``core_rsp_*``      265    392.80 to 458.08
4      Mesh request     ``mesh_req_*``      48     458.56 to 470.08
5      Mesh response    ``mesh_rsp_*``      9      470.35 to 472.40
6      Mesh data out    ``mesh_dout_*``     265    472.48 to 537.94
7      Mesh data in     ``mesh_din_*``      264    538.24 to 603.47
8      Activity         ``act_issue``,      2      603.52 to 603.98
                        ``act_exec``
=====  ===============  ==================  =====  ========================

2.2 West edge
-------------

The west edge holds the remaining 168 pins, within the height of the top's
strip. They alternate between M4 (0.24 um deep, 0.024 um wide) and M6
(0.256 um deep, 0.032 um wide), 84 on each, about every 0.26 um from
y = 16.67 to 60.11 um. The groups are placed from south to north as below.

=============  ======================================  =====  ==============
Group          Ports                                   Pins   y (um)
=============  ======================================  =====  ==============
Clocks         ``clk`` (M4), ``reg_clk`` (M6)          2      16.67 to 16.91
Resets         ``rst_n`` (M4), ``reg_rst_n`` (M6)      2      17.20 to 17.42
Test           ``scan_en``, ``scan_in``, ``scan_out``  91     17.68 to 41.10
Register port  ``reg_*``                               73     41.36 to 60.11
=============  ======================================  =====  ==============

The pin counts and spacing are derived in the design plan, Section 8.3.

3 Clocks and timing
===================

The slice takes two functional clocks and runs both from the tester in scan
shift. Only the period of ``clk`` in functional mode differs between the
revisions, as given below.

=========  =======  =============  ============  ============================
Clock      Mode     Base           ECO           Notes
=========  =======  =============  ============  ============================
clk        func     0.980 ns       0.943 ns      core clock
reg_clk    func     10 ns          10 ns         asynchronous to ``clk``
clk        shift    10 ns          10 ns         scan shift
reg_clk    shift    10 ns          10 ns         scan shift
=========  =======  =============  ============  ============================

The slice is timed with a setup uncertainty of 3% of the period, which is
29.4 ps on ``clk`` in the base revision and 28.3 ps in the ECO revision, and
with a hold uncertainty of 8 ps. ``reg_clk`` has no phase relation to
``clk``. The register port is the only crossing, and it is synchronized
inside the slice.

3.1 Port budgets
----------------

A port budget is the share of the period taken outside the slice, set as
the port's maximum input or output delay. The shares are the same in both
revisions, so the times follow the period, as given below for functional
mode.

==============  ================================  =====  ==========  ==========
Group           Ports                             Share  Base (ps)   ECO (ps)
==============  ================================  =====  ==========  ==========
Core request    ``core_req_*``, ``core_wdata``    40%    392.0       377.2
Core response   ``core_rsp_*``                    40%    392.0       377.2
Mesh stop       ``mesh_req_*``, ``mesh_rsp_*``,   45%    441.0       424.4
                ``mesh_dout_*``, ``mesh_din_*``
Activity        ``act_issue``, ``act_exec``       55%    539.0       518.7
Test            ``scan_*`` on ``clk``             50%    490.0       471.5
Register port   ``reg_*``, chain 44's scan ports  50%    5,000       5,000
                on ``reg_clk``
==============  ================================  =====  ==========  ==========

The activity inputs have the largest outside share, because they are driven
from the far side of the core. In scan shift every port has 50% of the
10 ns period, 5,000 ps, in both revisions. The minimum input and output
delay is 0 ps at every port. The constraints drive every input from a
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

The delays are referenced to the mean arrival of ``clk`` at the slice's own
registers, not to the clock pin. The budgets therefore assume that the
registers of the core and of the mesh stop are clocked in phase with the
slice's registers, so any skew between them comes out of the budgets. The
hand-off SDCs name one register clock pin for each clock as that reference,
whose arrival lies within 0.05 ps of the mean at SS, TT and FF in every
revision (Section 6.1).

3.2 Crossings and resets
------------------------

Every path between ``clk`` and ``reg_clk``, in either direction, and every
path from the ``rst_n`` and ``reg_rst_n`` pins is bounded by a maximum delay
of one core clock period, without clock latency and without a hold check.
The bounds apply in both modes and are given below.

=============================  ==========  ==========
Bound                          Base (ps)   ECO (ps)
=============================  ==========  ==========
Register-port crossing         980         943
``rst_n`` and ``reg_rst_n``    980         943
=============================  ==========  ==========

The crossing bound keeps the register port's address and data settled
before the synchronized request uses them. The resets need no hold check,
because the synchronizers release them a cycle later in their own domain.

4 Resets
========

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the slice. Each reset alone does the following.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
``rst_n``      Resets the core clock domain (banks, arbiter, MSHRs, DAB, sleep
               controller, mesh interface and registers). All lines held are
               lost, dirty lines included. It stays asserted until the mesh
               has drained (below). ``core_req_ready`` rises once the banks
               have cleared their tags. A register request whose access
               was made before the reset completes with the value read then.
               Any other is answered after the reset, from reset values.
``reg_rst_n``  Resets the register port only. ``reg_ack`` is low while it is
               asserted, a request in flight is dropped, and cache traffic
               goes on.
=============  ===============================================================

The full behaviour, with the outputs held during reset and the time to
``core_req_ready``, is in the interface datasheet, Section 5. The rules
below hold for both revisions.

``rst_n`` must also reset the core's L2 interface and the mesh stop, in the
same cycles, so that the credits restart full on both sides of each channel.
A reset of the slice alone, without the mesh stop, loses credits.

Resetting the mesh stop does not recall the slice's requests that have
already passed it. Their data beats and responses would come back tagged
with MSHR indices that new misses hold after the reset, and the slice would
take an old line for a new one. The chip's reset control must therefore keep
``rst_n`` asserted until the mesh stop reports that no request of the slice
from before the reset is still outstanding beyond it, and the mesh stop must
discard those arrivals while ``rst_n`` is asserted. A write-back cut short
by the reset, with fewer than two of its data beats sent, must be dropped by
the mesh side without changing memory. The reset therefore lasts at least
the longest round trip through the mesh. The interface datasheet, Section
5.1, states these rules.

5 Power
=======

5.1 Feed points
---------------

The slice is fed from the chip's M8 straps where they cross the top's M7
straps, and the sign-off takes those crossings as its supply sources. It
assumes horizontal M8 straps every 24 um for each rail, VDD at y = 12 um and
VSS at y = 24 um and then every 24 um, which puts 10 VDD and 9 VSS straps
over the die. The top's vertical M7 straps run every 5.4 um for each rail
over the whole die, and 169 VDD and 170 VSS straps reach the M8 straps, so
the die has the points below.

=====  ==========  ==========  ========
Rail   M8 straps   M7 straps   Points
=====  ==========  ==========  ========
VDD    10          169         1,690
VSS    9           170         1,530
=====  ==========  ==========  ========

``make -f flow/calvert_l2c.mk final-sources`` writes the points from the
final DEF, and they stand unchanged in the top's sign-off configuration
(``signoff/calvert_l2c.toml``). The points written from the hand-off DEF of
top-route-8 equal that list, and so do those written from the hand-off
DEFs of eco-2 and wake-2. The configurations of the ECO and early-wake
revisions hold the same points, because both revisions keep the grid and
the outline. The chip's grid must provide M8 straps at this pitch or closer
over the whole die. A grid with other offsets gives other points, and the
drop must then be checked again from those points.

5.2 Drop budget
---------------

The static drop inside the slice is at most 3% of the supply per rail,
counted from the M8 crossings. It is split as 1.5% at the top and 1.5%
inside each bank. The drop in the chip's grid down to M8 is outside this
budget. The SRAM powers taken for the drop are listed in the design plan,
Section 9, and total 102.4 mW for the slice.

The drops measured by the sign-off with the release bars, on the worse rail,
are given below for both levels of every revision.

========  ==========  ======  ========  ======================================
Level     Revision    Rail    Drop      Run
========  ==========  ======  ========  ======================================
Bank      Base        VDD     0.41%     bank-signoff-9
Bank      ECO         VDD     0.43%     bank-eco-signoff-2
Bank      Early-wake  VDD     0.43%     bank-wake-signoff-3
Top       Base        VSS     0.99%     top-signoff-10
Top       ECO         VSS     0.99%     top-eco-signoff-2
Top       Early-wake  VSS     0.99%     top-wake-signoff-2
========  ==========  ======  ========  ======================================

Each top run takes its supplies at the 1,690 VDD and 1,530 VSS points of
Section 5.1, as its report states.

6 Views
=======

``make handoff`` builds the views of the three revisions from the
repository's own checkout. It first builds both levels of every revision,
then writes one folder for each revision under ``build/handoff`` and one
list of SHA-256 sums, ``MANIFEST.sha256``, over the files of all three. The
figures of this section are those of handoff-2, which ran ``make handoff``
and then ``make handoff-timing`` at commit ``84f7811``. The folders are as
follows.

================  ==========  ========  =====================================
Folder            Revision    ``clk``   Layouts
================  ==========  ========  =====================================
``base_1p02ghz``  Base        0.980 ns  bank-route-4 and top-route-8
``eco_1p06ghz``   ECO         0.943 ns  ECO rounds on bank-route-4 and on
                                        top-route-8 with the revised bank
                                        (eco-2)
``wake_1p06ghz``  Early-wake  0.943 ns  rounds on the ECO revision's layouts:
                                        spares in the bank, the functional
                                        patch, a setup round and spares at
                                        the top (wake-2)
================  ==========  ========  =====================================

Each folder holds the files below. In the names of the Liberty and SPEF
files ``<corner>`` stands for ``SS``, ``TT`` and ``FF``, one file each.

===================================  =========================================
File                                 Contents
===================================  =========================================
``calvert_l2c.gds``                  layout with the revision's four banks
                                     merged
``calvert_l2c.lef``                  abstract with pins, blockages and supply
                                     pins
``calvert_l2c_<corner>.lib``         timing view of the slice at each corner
``calvert_l2c_final.v``              netlist of the top, with the banks as
                                     instances of ``l2c_bank``
``calvert_l2c_final.def``            final DEF of the top
``calvert_l2c_<corner>.spef``        parasitics of the top's nets at each
                                     corner
``calvert_l2c_func.sdc``             constraints of functional mode, with
                                     ``clk`` at the revision's period
``calvert_l2c_shift.sdc``            constraints of scan shift, with the
                                     revision's period for the crossing and
                                     reset bounds
``l2c_bank.gds``                     layout of the bank
``l2c_bank.lef``                     abstract of the bank
``l2c_bank_<corner>.lib``            timing view of the bank at each corner
``l2c_bank_final.v``                 netlist of the bank
``l2c_bank_<corner>.spef``           parasitics of the bank at each corner
``id.txt``                           value of the ID register and the
                                     REVISION field that the revision reads
===================================  =========================================

The files of one folder belong together and must not be mixed with those of
another. In the ECO and early-wake revisions the top's rounds read the
revision's own bank views, so its top views hold only with that bank's. The bank's own views
serve timing of the slice with the banks flat, from the bank's netlist and
parasitics.

6.1 Constraints
---------------

The two SDCs of a folder are written by ``make handoff`` from the design
SDCs in ``constraints/`` and the routed top of the folder's revision
(``flow/scripts/handoff_sdc.py``). Each stands alone: it sources no file,
reads no environment variable and names no path, so it reads the same in
any timing tool's session. Each SDC

* states the revision's core clock period outright: ``set clk_period`` in
  functional mode, 980 ps in the base and 943 ps in the ECO and early-wake
  revisions, and
  ``set core_period`` in scan shift, which bounds the crossings and resets
  there (Section 3.2);
* holds ``scan_en`` at 0 in functional mode, and at 1 in scan shift;
* sets every clock propagated, since the views are of the routed layout;
* names the reference pin of each clock's port budgets (Section 3.1): the
  register clock pin whose arrival lies nearest the mean arrival of the
  top's registers at SS, TT and FF together. Its header gives, for each
  corner, the pin's distance from the mean and from the pin that the design
  SDC picks with that corner alone. The two modes give the same figures,
  which are listed below.

The distances of the reference pins in the hand-off SDCs of handoff-2 are
as follows, the largest over SS, TT and FF, in ps.

==========  ===========  =========  =====================
Revision    Clock        From mean  From corner's own pin
==========  ===========  =========  =====================
Base        ``clk``      0.02       0.02
Base        ``reg_clk``  0.03       0.04
ECO         ``clk``      0.03       0.03
ECO         ``reg_clk``  0.03       0.04
Early-wake  ``clk``      0.05       0.06
Early-wake  ``reg_clk``  0.03       0.03
==========  ===========  =========  =====================

Every other line, with the reason written beside each timing exception, is
that of the design SDC. ``make handoff`` fails where a hand-off SDC sources
a file, reads the environment, names an absolute path or calls the sign-off
installation's helper, and where it does not state its period, set its
clocks propagated or, in functional mode, hold ``scan_en`` at 0. The guard
passed on all six hand-off SDCs of handoff-2. It was seen to fail on the
design SDCs, copied outside the repository, in release-1.0.1 (run record of
release-1.0.1, Section 4.1). The design SDCs keep the helper and the
environment variables, which the flow and the sign-off use.

6.2 Reading a folder alone
--------------------------

``make handoff-timing`` reads each folder alone in fresh sessions, with
nothing else but the kit's cell and SRAM Liberty of the corner: the top's
netlist, its SPEF of the corner, the bank's Liberty view of the corner and
the hand-off SDC, in both modes, at SS and FF. It reads each in the flow's
own timing engine and in OpenSTA 3.1.0. ``flow/scripts/handoff_compare.py``
then compares each read with the flow's timing of the same routed database,
read with the design SDC and the same extraction in the same engine. In
handoff-2 it read all three folders and ended with "handoff_compare: PASS".
The table gives the flow engine's reads in handoff-2, in ps, against the
flow's timing, with the end point of each worst path, which is the same in
both.

==========  =====  ======  =====  =======  =======  =================================================
Revision    Mode   Corner  Check  Read     Flow     End point
==========  =====  ======  =====  =======  =======  =================================================
Base        func   SS      setup   +18.82   +18.82  ``u_dab.g_data[2].u_data.u_macro/wdata_in[47]``
Base        func   SS      hold    +41.29   +41.29  ``u_dab.ticket[31][0]$_DFFE_PP_/SI``
Base        func   FF      setup  +254.96  +254.98  ``u_mesh_if.din_data[97]$_DFFE_PP_/D``
Base        func   FF      hold    +15.47   +15.47  ``u_mesh_if.mesh_dout_data[56]$_DFFE_PP_/SI``
Base        shift  SS      setup  +438.84  +438.84  ``u_reg_port.u_request_sync.stage1$_SDFF_PP0_/D``
Base        shift  SS      hold    +41.29   +41.29  ``u_dab.ticket[31][0]$_DFFE_PP_/SI``
Base        shift  FF      setup  +725.65  +725.65  ``u_reg_port.u_request_sync.stage1$_SDFF_PP0_/D``
Base        shift  FF      hold    +15.47   +15.47  ``u_mesh_if.mesh_dout_data[56]$_DFFE_PP_/SI``
ECO         func   SS      setup   +13.86   +13.86  ``u_dab.u_header1.u_macro/raddr_in[1]``
ECO         func   SS      hold    +41.27   +41.27  ``u_dab.ticket[31][0]$_DFFE_PP_/SI``
ECO         func   FF      setup  +237.94  +237.94  ``u_mesh_if.din_data[97]$_DFFE_PP_/D``
ECO         func   FF      hold    +15.47   +15.47  ``u_mesh_if.mesh_dout_data[56]$_DFFE_PP_/SI``
ECO         shift  SS      setup  +401.84  +401.84  ``u_reg_port.u_request_sync.stage1$_SDFF_PP0_/D``
ECO         shift  SS      hold    +41.27   +41.27  ``u_dab.ticket[31][0]$_DFFE_PP_/SI``
ECO         shift  FF      setup  +688.65  +688.65  ``u_reg_port.u_request_sync.stage1$_SDFF_PP0_/D``
ECO         shift  FF      hold    +15.47   +15.47  ``u_mesh_if.mesh_dout_data[56]$_DFFE_PP_/SI``
Early-wake  func   SS      setup   +12.89   +12.89  ``u_core_if.core_rsp_data[8]$_DFFE_PP_/D``
Early-wake  func   SS      hold    +41.24   +41.24  ``u_dab.ticket[31][0]$_DFFE_PP_/SI``
Early-wake  func   FF      setup  +237.87  +237.72  ``u_mesh_if.din_data[97]$_DFFE_PP_/D``
Early-wake  func   FF      hold    +15.48   +15.48  ``u_mesh_if.mesh_dout_data[56]$_DFFE_PP_/SI``
Early-wake  shift  SS      setup  +401.82  +401.82  ``u_reg_port.u_request_sync.stage1$_SDFF_PP0_/D``
Early-wake  shift  SS      hold    +41.24   +41.24  ``u_dab.ticket[31][0]$_DFFE_PP_/SI``
Early-wake  shift  FF      setup  +688.65  +688.65  ``u_reg_port.u_request_sync.stage1$_SDFF_PP0_/D``
Early-wake  shift  FF      hold    +15.48   +15.48  ``u_mesh_if.mesh_dout_data[56]$_DFFE_PP_/SI``
==========  =====  ======  =====  =======  =======  =================================================

In every read of both tools:

* no end point is unconstrained. The flow's engine lists the 16 input
  ports ``reg_wdata[31:16]`` as unconstrained end points; they drive
  nothing, because no register has a writable bit above bit 15 (interface
  datasheet, Section 3), and the comparison checks in the netlist that
  nothing connects them. OpenSTA lists none;
* no constraint printed a warning or an error, so every object that a
  constraint names was found;
* in the flow's engine, the worst setup and hold slack agree with the
  flow's timing within 0.152 ps, and every other slack listed, from the
  inputs and to the outputs, within 0.226 ps. Every worst path that
  neither starts at an input nor ends at an output reads exactly as in the
  flow's timing, and the gaps lie on port paths. The largest gap of a worst
  slack is the early-wake revision's setup at FF in functional mode, from
  ``mesh_din_valid``. The hand-off SDC names one reference pin for all
  corners, where the flow's timing takes each corner's own pin, and the
  engine credits the clock path that a port path shares with that pin, so
  the credit changes with the pin. This is read from the gaps, not from a
  report of the paths.

OpenSTA counts a reference pin differently at an output. For a setup check
it takes the pin's late arrival, the one that the launching register sees,
with no credit for the clock path that the two share, where the flow's
engine takes the early arrival with that credit. The hold checks differ the
other way round by about as much. The worst paths to outputs therefore read
16.5 to 53.9 ps better in OpenSTA. Both tools' reports of the path to
``core_rsp_beat`` at SS showed this in release-1.0.1.
``make handoff-timing`` writes no path report, and the paths of handoff-2
were not reported. Paths from inputs take the same arrival at the reference
pin in both tools and differ by their delay calculation, at most 0.54 ps on
the worst such path. OpenSTA's worst setup and hold paths end where the
flow's do in every read, and their slacks agree with the flow's within
0.40 ps, but for the ECO revision's setup in functional mode at SS. That
path runs from ``u_dab.key[17][2]`` to the read address of the DAB SRAM
``u_dab.u_header1``, and OpenSTA reads it at +14.74 ps against the flow's
+13.86 ps. An integrator whose timing tool counts reference pins as OpenSTA
does should take the flow engine's figures for the port paths.
``make handoff-timing`` writes every figure of both tools to
``build/handoff_read/summary.txt``.

7 Scan
======

The slice has 45 scan chains, shifted at 10 ns on both clocks in ``shift``
mode with ``scan_en`` high, in both revisions. ``scan_en`` must be low in
functional use. Each chain enters and leaves through an AND gate with
``scan_en``, so with ``scan_en`` low the ``scan_in`` ports are ignored and
``scan_out`` is low. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 31 are in the banks, 32 to 43 in the top's ``clk`` logic and 44
in ``reg_clk``, as the interface datasheet gives in Section 2.1. No chain
holds more than 500 flip-flops, and no chain crosses between the two clocks.

8 Mesh stop and core
====================

The slice relies on the following from the mesh stop:

* It is reset with ``rst_n``, which stays asserted until the slice's
  earlier requests have drained, and it discards their arrivals while
  ``rst_n`` is asserted, as stated in Section 4.
* After reset it holds RSP_CREDITS response credits and DIN_CREDITS data-in
  credits, and the slice holds REQ_CREDITS request credits and DOUT_CREDITS
  data-out credits (interface datasheet, Section 1.2). Each credit is returned
  by a one-cycle pulse.
* It delivers the slice's requests to one address in the order in which the
  slice sent them. A victim's write-back then reaches memory before a later
  read of the same line. The write-back request can arrive before its data
  beats, and a later read of the line must not be served before they are in.
* It answers each write-back with one response. It answers each read
  either with two data beats and no response or, when the read fails, with
  one response with ``mesh_rsp_err`` set and no data beat at all. The slice
  does not check this, and a stray beat or response is taken for the next
  read that holds its MSHR index.
* Memory keeps a line written with ``mesh_dout_err`` on either beat as
  failed, and answers every later read of it as a failed read until a
  write-back of the line arrives with both beats free of the error. The data
  of such a line is never returned as good data.
* It counts write-back responses and does not use write-back ids to tell open
  write-backs apart, because an id can be used again before its response
  arrives.

The core's L2 interface is reset with ``rst_n``, takes every response beat
(there is no ready), and never has two reads with one id outstanding.

9 Early-wake revision and spare cells
=====================================

The early-wake revision runs at 1.06 GHz and differs from the ECO revision
in one wake condition of standby mode (interface datasheet, Sections 1.3 and
4). Software tells it apart by the ID register, which reads 0x4C320118 with
REVISION 1 in bits [15:8], against 0x4C320018 in the base and ECO revisions.
Its ports, pin places, outline, power grid and port budgets are those of the
ECO revision.

The early-wake revision carries groups of spare cells at both levels for
fixes made in the metal layers alone. Each group holds one INVx2, BUFx4,
NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AOI22x1 and OAI22x1, two DFFHQNx1
and a TIELOx1, all RVT. Its cells are named ``spare_<row>_<column>_<kind>``
after their square of the grid, 35 um in the bank and 50 um at the top,
counted from the core's south-west corner. Every square that holds logic has
a group, and every logic cell lies within one pitch of a group's centre.
Every input of a group is tied to its tie cell's net
``spare_<row>_<column>_tie_low``, and every output is open.

A metal-only fix is an ECO round that adds, removes and resizes no cell. Its
script clears dont_touch on the spares that it takes and on their tie net,
moves their inputs from the tie net to the nets of the fix, connects their
outputs, removes the wires of every net that it reconnects, and renames each
cell that it takes to ``used_<row>_<column>_<kind>``. ``eco/round_end.tcl``
then leaves every cell in place and routes those nets again, so only the
masks from V1 upward change. A spare flip-flop taken into use gets its clock
from the nearest leaf net of the built clock tree, which is not built again,
so that leaf is timed again at sign-off. A fix is accepted when no cell, fill
cell or decap cell has moved, ``flow/scripts/check_spares.py`` passes, and
the level signs off.

9.1 Bank spares
---------------

The table below lists every spare of the bank with its group and place.

.. include:: spares_l2c_bank.rst

9.2 Top spares
--------------

The table below lists every spare of the top with its group and place.

.. include:: spares_calvert_l2c.rst
