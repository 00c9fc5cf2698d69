.. ===========================================================================
.. integration.rst  Calvert-L2C notes for chip integration
.. ===========================================================================

###############################
Calvert-L2C integration notes
###############################

1 Block
=======

Calvert-L2C is one 128 KB slice of a core's private L2 cache, hardened as the
block ``calvert_l2c`` in ASAP7. The die is about 921 um by 245.4 um, with four
copies of the bank partition ``l2c_bank`` in a row along the north edge and
the top's logic in a strip along the south edge. The slice abuts the cluster
interconnect on its south edge. It routes signal and supply up to M7, so M8
and above are free for the chip.

Two revisions are delivered with the same function, floorplan, macros, pins
and power grid. The base revision runs at 1.02 GHz and ships in the current
stepping. The ECO revision runs at 1.06 GHz for the next stepping's speed
bin. The ports, registers and ordering rules are specified in the Calvert-L2C
interface datasheet, and the structure and budgets in the Calvert-L2C design
plan.

2 Pins
======

All wide interfaces leave by the south edge, packed into a stretch in the
middle of the edge, under banks 1 and 2 (x = 317.0 to 604.0 um in the first top
floorplan run), on M5 and M7 alternately. The groups are placed from west
to east in the order below, and the chip's wiring to the cluster
interconnect should keep that order.

=====  ===============  ====================================
Order  Group            Ports
=====  ===============  ====================================
1      Core request     ``core_req_*``
2      Core write data  ``core_wdata``
3      Core response    ``core_rsp_*``
4      Mesh request     ``mesh_req_*``
5      Mesh response    ``mesh_rsp_*``
6      Mesh data out    ``mesh_dout_*``
7      Mesh data in     ``mesh_din_*``
8      Activity         ``act_issue``, ``act_exec``
=====  ===============  ====================================

The west edge holds the remaining ports, listed below.

===============  ==========================================
Group            Ports
===============  ==========================================
Clocks, resets   ``clk``, ``rst_n``, ``reg_clk``,
                 ``reg_rst_n``
Register port    ``reg_*``
Test             ``scan_en``, ``scan_in``, ``scan_out``
===============  ==========================================

The west-edge pins are on M4 and M6, within the height of the top's strip.
No pin is on the north or east edge. The pin counts and spacing are derived
in the design plan, Section 8.3. The port budgets are shares of the clock
period taken outside the slice and are given for each interface in the
design plan, Section 7. The activity inputs have the largest outside share,
because they are driven from the far side of the core.

3 Clocks
========

The slice takes two functional clocks and runs both from the tester in scan
shift. The clocks are as follows.

=========  =======  ==========  ============================================
Clock      Mode     Period      Notes
=========  =======  ==========  ============================================
clk        func     0.980 ns    base revision, 0.943 ns in the ECO revision
reg_clk    func     10 ns       asynchronous to ``clk``
clk        shift    10 ns       scan shift
reg_clk    shift    10 ns       scan shift
=========  =======  ==========  ============================================

The slice is timed with a setup uncertainty of 3% of the period and a hold
uncertainty of 8 ps. The port budgets assume that ``clk`` at the slice's pin
is in phase with the clock of the core and of the mesh stop, so any skew
between them comes out of the budgets. ``reg_clk`` has no phase relation to
``clk``. The register port is the only crossing, and it is synchronized
inside the slice.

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
``core_req_ready``, is in the interface datasheet, Section 5.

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

The slice is fed from the chip's M8 straps. The sign-off assumes M8 straps
every 24 um for each rail, crossing the slice's M7 straps, and takes those
crossings as its power sources. On the first top floorplan these were 399 VDD
and 403 VSS points, and the count grows with the die. The chip's grid must
provide straps at that pitch or closer over the whole die.

The static drop inside the slice is at most 3% of the supply per rail,
counted from the M8 crossings. It is split as 1.5% at the top and 1.5%
inside each bank. The drop in the chip's grid down to M8 is outside this
budget. The SRAM powers taken for the drop are listed in the design plan,
Section 9, and total 102.4 mW for the slice.

6 Views
=======

The hand-off views are built from the repository's own checkout by the
Makefile, for both revisions. The bank's routed views are built by ``make -f
flow/flow.mk DESIGN=l2c_bank views``. The top has been placed but not yet
routed, and no target yet writes the slice's own views. The table gives the
present source of each view.

=========  ======================================  ===========================
View       Contents                                Present source
=========  ======================================  ===========================
GDS        layout with the four banks merged       bank only, ``views``
LEF        abstract with pins, blockages and       bank only, ``views``
           supply pins
Liberty    timing view at SS, TT and FF            bank only, ``views``
Netlist    Verilog netlist of each level           bank routed, top placed
SPEF       extracted parasitics of each level      not yet written as a view
SDC        constraints by mode (``func``,          ``constraints/``, one
           ``shift``) for each level               file per level and mode
=========  ======================================  ===========================

7 Scan
======

The slice has 45 scan chains, shifted at 10 ns on both clocks in ``shift``
mode with ``scan_en`` high. ``scan_en`` must be low in functional use. Each
chain enters and leaves through an AND gate with ``scan_en``, so with
``scan_en`` low the ``scan_in`` ports are ignored and ``scan_out`` is low.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 31 are in the
banks, 32 to 43 in the top's ``clk`` logic and 44 in ``reg_clk``, as the
interface datasheet gives in Section 2.1. No chain holds more than 500
flip-flops, and no chain crosses between the two clocks.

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
