.. ===========================================================================
.. interface.rst  Calvert-L2C ports, registers and ordering rules
.. ===========================================================================

###############################
Calvert-L2C interface datasheet
###############################

1 Overview
==========

Calvert-L2C is one 128 KB slice of a core's private L2 cache. It is
eight-way set-associative with 64-byte lines and returns a line as two
256-bit beats. The slice is addressed by line address, which is the physical
address PA[45:6]. Everything at the slice's ports is synchronous to ``clk``,
except the register port, which runs on ``reg_clk``.

This document gives what is seen at the ports of ``calvert_l2c`` and of its
bank partition ``l2c_bank``. A testbench that follows it needs no other
document.

1.1 Address split
-----------------

The line address ``A[39:0]`` (PA[45:6]) is split as follows.

============  ====================  ====================================
Field         Bits of A             Use
============  ====================  ====================================
bank          A[3:2]                PA[9:8], selects one of four banks
set           A[9:4]                PA[15:10], one of 64 sets in a bank
tag           {A[39:10], A[1:0]}    32 bits, stored in the tag array
============  ====================  ====================================

An evicted line's address is rebuilt from its bank, set and stored tag.

1.2 Parameters
--------------

The following constants are fixed in the RTL.

================  =======  ==========================================
Name              Value    Meaning
================  =======  ==========================================
MSHR_ENTRIES      24       miss-status registers, 24 to 32 allowed
DAB_ENTRIES       32       delayed-access buffer entries
REQ_CREDITS       4        mesh request credits after reset
DOUT_CREDITS      4        mesh data-out credits (beats) after reset
RSP_CREDITS       4        mesh response credits the stop holds after reset
DIN_CREDITS       4        mesh data-in credits the stop holds after reset
================  =======  ==========================================

1.3 Revisions
-------------

The slice is built in the three revisions below. They have the same ports,
registers and timing at the ports, and differ in clock rate and in one wake
condition of standby mode (Section 4). Software tells them apart by the
REVISION field of the ID register, bits [15:8], together with the clock rate
that the chip gives the slice.

==================  ==========  ========  ============  ==========================
Revision            Clock       REVISION  ID value      Standby wake on aged miss
==================  ==========  ========  ============  ==========================
base                1.02 GHz    0         0x4C320018    no
ECO                 1.06 GHz    0         0x4C320018    no
early-wake          1.06 GHz    1         0x4C320118    yes
==================  ==========  ========  ============  ==========================

The RTL selects the revision with the parameter ``REVISION`` of
``calvert_l2c``, whose default is the macro ``L2C_REVISION`` (0 when it is
not defined). The early-wake revision is built with ``L2C_REVISION`` set to
1, and the base and ECO revisions without it.

2 Top-level ports
=================

The ports of ``calvert_l2c`` are listed below by interface. Directions are
seen from the slice.

2.1 Clocks, resets and test
---------------------------

===============  ====  ======  ==============================================
Port             Dir   Width   Description
===============  ====  ======  ==============================================
clk              in    1       core clock, 1.02 GHz (0.980 ns), ECO 1.06 GHz
rst_n            in    1       core-domain reset, active low, asynchronous assert
reg_clk          in    1       register-port clock, 100 MHz, asynchronous to clk
reg_rst_n        in    1       register-port reset, active low
scan_en          in    1       scan shift enable
scan_in          in    45      scan chain inputs
scan_out         out   45      scan chain outputs
===============  ====  ======  ==============================================

Scan chains 8k to 8k+7 belong to bank k. Chains 32 to 43 are the top's own
chains in ``clk`` and chain 44 is the top's chain in ``reg_clk``. Before
stitching, ``scan_out`` is held low. In functional use ``scan_en`` is 0.

2.2 Core request
----------------

A transfer takes place on a rising edge of ``clk`` with ``core_req_valid`` and
``core_req_ready`` both high. The core holds every request signal stable while
``core_req_valid`` is high and ``core_req_ready`` is low.

===============  ====  ======  ==============================================
Port             Dir   Width   Description
===============  ====  ======  ==============================================
core_req_valid   in    1       request valid
core_req_ready   out   1       slice can accept a transfer
core_req_op      in    1       0 read, 1 write-back
core_req_addr    in    40      line address A[39:0]
core_req_id      in    6       request identifier, returned with the response
core_req_beat    in    1       beat number of a write-back transfer
core_wdata       in    256     write-back data for this beat
===============  ====  ======  ==============================================

A read is one transfer with ``core_req_beat`` 0. ``core_wdata`` is ignored.

A write-back is a full line in two transfers, beat 0 then beat 1, with the
same op, address and id. No other transfer comes between them, although
cycles without a transfer can. Beat 0 carries bytes 0 to 31 of the line and
beat 1 bytes 32 to 63. A write-back gets no response.

The core never has two reads with one id outstanding. An id is free again
once beat 1 of its response has been seen.

``core_req_ready`` is low while ``rst_n`` is asserted and until the banks
have cleared their tag arrays after reset (Section 5.1). It also falls when
the delayed-access buffer has no entry free beyond those held for requests
in flight. It can fall between the two beats of a write-back.

2.3 Core response
-----------------

The response has no ready signal. The core takes every beat.

===============  ====  ======  ==============================================
Port             Dir   Width   Description
===============  ====  ======  ==============================================
core_rsp_valid   out   1       response beat valid
core_rsp_id      out   6       id of the read being answered
core_rsp_beat    out   1       0 for bytes 0 to 31, 1 for bytes 32 to 63
core_rsp_err     out   1       data of this beat is not correct
core_rsp_data    out   256     read data
===============  ====  ======  ==============================================

Each read is answered by exactly two beats, beat 0 and then beat 1 in the
next cycle, with the same id. ``core_rsp_err`` is set on a beat that held an
uncorrectable data error, on both beats when the tag had an uncorrectable
error, and on both beats when the mesh returned an error for the line. In a
beat with an uncorrectable data error, each 64-bit word (bytes 8k to 8k+7)
that held a double error is returned exactly as read from the data array,
with no bit changed, and every other word is corrected as usual. The data of
a beat whose ``core_rsp_err`` comes from a tag error or a failed mesh read is
undefined.

A read that hits a bank that is awake, with no other request in flight,
returns beat 0 in the ninth cycle after acceptance: accepted at edge 0,
``core_rsp_valid`` is high after edge 8 and is sampled by the core at edge 9.
The limit is 10.

2.4 Mesh request
----------------

===============  ====  ======  ==============================================
Port             Dir   Width   Description
===============  ====  ======  ==============================================
mesh_req_valid   out   1       request valid, one cycle per request
mesh_req_op      out   1       0 read, 1 write-back
mesh_req_addr    out   40      line address
mesh_req_id      out   5       MSHR index for a read, write-back id otherwise
mesh_req_credit  in    1       one request credit returned in this cycle
===============  ====  ======  ==============================================

The slice sends a request only while it holds a request credit, and spends
one credit for each. It holds REQ_CREDITS credits after reset. The mesh stop
returns each credit by a one-cycle pulse of ``mesh_req_credit``.

Write-back ids count up from 0 after reset, modulo 32. An id ties the data
beats to their request and can be used again before its response arrives, so
the mesh stop must not rely on ids to tell open write-backs apart. Responses
to write-backs are counted, not matched.

2.5 Mesh data out
-----------------

================  ====  ======  =============================================
Port              Dir   Width   Description
================  ====  ======  =============================================
mesh_dout_valid   out   1       data beat valid
mesh_dout_id      out   5       write-back id
mesh_dout_beat    out   1       beat number
mesh_dout_err     out   1       this beat held an uncorrectable error
mesh_dout_data    out   256     data
mesh_dout_credit  in    1       one data-out credit returned in this cycle
================  ====  ======  =============================================

Each write-back request is followed by its two data beats, beat 0 and then
beat 1, in consecutive cycles. The request is sent no later than its beat 0.
Each beat spends one data-out credit, and the slice holds DOUT_CREDITS
after reset.

``mesh_dout_err`` is set on a beat of a victim that held an uncorrectable
data error. As on the core response, each 64-bit word of that beat that held
a double error is sent exactly as read from the data array, and every other
word is corrected. The memory side must then keep the whole line as failed and
never return its data as good data. It answers every later read of the line
as a failed read (Section 2.6), until a write-back of the line arrives with
``mesh_dout_err`` clear on both beats.

2.6 Mesh response
-----------------

================  ====  ======  =============================================
Port              Dir   Width   Description
================  ====  ======  =============================================
mesh_rsp_valid    in    1       response valid
mesh_rsp_op       in    1       0 read, 1 write-back
mesh_rsp_id       in    5       MSHR index or write-back id
mesh_rsp_err      in    1       the transaction failed
mesh_rsp_credit   out   1       one response credit returned in this cycle
================  ====  ======  =============================================

Every write-back gets one response with op 1, in any order relative to other
write-backs. A read is answered in exactly one of two ways: by two data beats
on the data-in channel (Section 2.7) and no response, or, when it fails, by
one response with op 0 and ``mesh_rsp_err`` set and no data beat at all,
neither before nor after the response. A read response with
``mesh_rsp_err`` clear is a protocol error. The slice returns one response
credit for each response, by a one-cycle pulse of ``mesh_rsp_credit``, and
the mesh stop holds RSP_CREDITS after reset.

On a failed read the slice answers the read that holds the MSHR with
``core_rsp_err`` on both beats, writes nothing into the bank and frees the
MSHR. The requests parked on the line are then replayed. A parked read misses
again, so the line is read from the mesh once more. A parked write-back is
written into the bank. Each failed read counts in MESH_ERRORS[15:0] and
each failed write-back in MESH_ERRORS[31:16]. A failed write-back changes
nothing else in the slice, because its line has already left the cache.

The slice does not check these rules. A beat or response that arrives for an
MSHR index with no open read, or a beat for a read that has already failed,
is taken for whatever read holds that index next.

2.7 Mesh data in
----------------

================  ====  ======  =============================================
Port              Dir   Width   Description
================  ====  ======  =============================================
mesh_din_valid    in    1       fill beat valid
mesh_din_id       in    5       MSHR index of the read
mesh_din_beat     in    1       beat number
mesh_din_data     in    256     data
mesh_din_credit   out   1       one data-in credit returned in this cycle
================  ====  ======  =============================================

A successful read gets two beats, in either order and possibly interleaved
with beats of other reads. The slice returns one data-in credit for each beat,
and the mesh stop holds DIN_CREDITS after reset.

2.8 Activity inputs
-------------------

==========  ====  ======  ===================================================
Port        Dir   Width   Description
==========  ====  ======  ===================================================
act_issue   in    1       the core issued an instruction in this cycle
act_exec    in    1       a functional unit of the core executed in this cycle
==========  ====  ======  ===================================================

Both are registered at the pins, so the sleep controller sees them one cycle
late.

2.9 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. The requester
sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``,
and holds them stable while ``reg_req`` is high. The slice performs the access
in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
The requester then lowers ``reg_req``, and the slice lowers ``reg_ack``. The
next request starts only after ``reg_ack`` is low.

==========  ====  ======  ===================================================
Port        Dir   Width   Description
==========  ====  ======  ===================================================
reg_req     in    1       access request
reg_we      in    1       1 write, 0 read
reg_addr    in    6       word address
reg_wdata   in    32      write data
reg_ack     out   1       access done
reg_rdata   out   32      read data, valid while reg_ack is high after a read
==========  ====  ======  ===================================================

``reg_rdata`` is zero after a write. The round trip takes about six
``reg_clk`` cycles plus four ``clk`` cycles. ``reg_clk`` may stop while
``reg_req`` and ``reg_ack`` are low, and need not run before the first
request.

3 Registers
===========

The registers are 32 bits wide and live in the core clock domain. Unused
bits read as 0 and ignore writes. An address not listed reads 0 and ignores
writes. Counters saturate at their largest value, and a write of any value
clears them. A read does not clear them.

============  ==============  ====  ===========  ==============================
Address       Name            Type  Reset        Contents
============  ==============  ====  ===========  ==============================
0x00          MODE            RW    0            [1:0] sleep mode
0x01          QUIET_CYCLES    RW    16           [15:0] quiet count for idle-time mode
0x02          MISS_LATENCY    RW    200          [15:0] expected miss latency, cycles
0x03          WAKE_DELAY      RW    2            [7:0] wake delay, cycles, at least 1
0x04          AWAKE_WINDOW    RW    16           [15:0] awake window for standby mode
0x05          BANK_STATE      RO    0            [2k+1:2k] state of bank k
0x06          OCCUPANCY       RO    0            [5:0] MSHRs busy, [13:8] DAB entries used
0x07          TAG_ERRORS      RC    0            [15:0] corrected, [31:16] uncorrectable
0x08          DATA_ERRORS     RC    0            [15:0] corrected, [31:16] uncorrectable
0x09          MESH_ERRORS     RC    0            [15:0] failed reads, [31:16] failed write-backs
0x0A          HIT_COUNT       RC    0            [31:0] read and write-back hits
0x0B          MISS_COUNT      RC    0            [31:0] read and write-back misses
0x0C          STANDBY_COUNT   RC    0            [31:0] cycles with any bank in STANDBY
0x0F          ID              RO    0x4C32rr18   [31:16] 0x4C32, [15:8] REVISION, [7:0] MSHR_ENTRIES
============  ==============  ====  ===========  ==============================

The ID register reads 0x4C320018 in the base and ECO revisions and 0x4C320118
in the early-wake revision (rr is REVISION, Section 1.3). MODE values are 0
off, 1 idle-time and 2 standby. A write whose MODE field is 3 is taken as 0,
and one whose WAKE_DELAY field is 0 as 1. Bank states are 0 AWAKE, 1 STANDBY
and 2 WAKING. A corrected tag error counts once, although the access that met
it is replayed. A hit or miss counts when its bank reports it, so a replayed
access counts once, at the lookup that is not replayed. A read that misses
while every MSHR is busy, or while earlier reads wait for one, is parked and
counts once, at its later lookup.

4 Sleep controller
==================

Each bank is AWAKE, STANDBY or WAKING. In AWAKE it serves requests. In
STANDBY its macro-group clock is stopped and the chip selects of its macros
are held low. In WAKING it counts WAKE_DELAY cycles and then becomes AWAKE.
A request for a bank that is not AWAKE is parked in the delayed-access buffer
and replayed once the bank is AWAKE.

In mode 0 (off) every bank is AWAKE.

In mode 1 (idle-time) the banks sleep together. They may enter STANDBY while
at least one miss is waiting for its data from the mesh and both activity
inputs have been low for QUIET_CYCLES consecutive cycles. They must be woken
while any of the following holds: a miss that waits for data has been
outstanding for MISS_LATENCY minus WAKE_DELAY cycles or more, taken when it
was allocated (at once when MISS_LATENCY is at most WAKE_DELAY), fill data
waits in the fill buffer, or the delayed-access buffer holds 24 entries or
more. Banks also wake when no miss waits for data any more. Activity alone
does not wake them.

In mode 2 (standby) each bank is handled alone. A bank may enter STANDBY once
it has had no access for AWAKE_WINDOW cycles. With its last access accepted
at edge 0, a request accepted at edge AWAKE_WINDOW + 2 still finds the bank
AWAKE, and one accepted at edge AWAKE_WINDOW + 3 finds it in STANDBY unless
its pipeline is still busy then. It must be woken while a parked
request or a fill for it waits. In the early-wake revision (REVISION 1) it
must also be woken while a miss whose line maps to it has waited for its data
for MISS_LATENCY minus WAKE_DELAY cycles or more, which is the age that mode 1
uses for each miss. A fill that returns within MISS_LATENCY cycles then
finds its bank AWAKE. In the base and ECO revisions such a fill wakes the bank
on arrival and waits WAKE_DELAY cycles before it is written, holding its fill
buffer entry and the core's response.

Every wake condition is a level and wins over the sleep condition. Every wake
restarts the quiet count and the awake window. A bank enters STANDBY only in
a cycle in which its pipeline is empty and no request, replay or fill for it
is at the arbiter. A write to MODE wakes every bank and clears the quiet
count, the awake windows and the miss ages before the new mode applies. A
bank that is WAKING when MODE is written keeps its count. A new MISS_LATENCY
or WAKE_DELAY applies to misses allocated after the write. A new WAKE_DELAY
applies from the next wake, and a new QUIET_CYCLES or AWAKE_WINDOW at once to
the counts under way. In mode 2 every parked request for a bank wakes it,
also one that still waits for a fill. In mode 2 a request parked because its
bank is not AWAKE wakes the bank no later than the cycle after it is parked.

5 Resets
========

5.1 Reset of rst_n
------------------

``rst_n`` resets the core clock domain: the banks, the arbiter, the MSHRs,
the delayed-access buffer, the sleep controller, the mesh interface and the
registers. The core's L2 interface and the mesh stop are reset with it, so
credits restart full on both sides of every channel.

While ``rst_n`` is low, ``core_req_ready``, ``core_rsp_valid``,
``mesh_req_valid``, ``mesh_dout_valid``, ``mesh_rsp_credit`` and
``mesh_din_credit`` are low. After ``rst_n`` rises, each bank clears the 64
rows of its tag array in 64 cycles. ``core_req_ready`` rises once all four
banks are done, no later than 80 cycles after ``rst_n`` rises. The cache is
then empty, and every line it held, dirty or not, is lost. This holds for the
first reset after power-up, whatever the tag arrays contain then, and for
every later reset, and no tag is read before it has been cleared. All
registers return to their reset values. A register request whose access the
core domain has already made when ``rst_n`` is asserted keeps its
acknowledge through the reset and completes with the data read before it,
so the acknowledge never crosses as a short pulse. A request whose access
has not been made, or that arrives while the core domain is in reset, is
answered only after the core domain leaves reset, and then from the reset
values.

Resetting the mesh stop does not recall a request that has already passed
it. A data beat or response to a read sent before the reset carries an MSHR
index that a new miss may hold by the time it arrives. The slice cannot tell
the two apart, and would answer the new read with the old line and write
that line into the bank under the new tag. The following rules therefore
hold for every reset of ``rst_n``:

* ``rst_n`` stays asserted until every data beat and response to a request
  that the slice sent before the reset has come back to the mesh stop.
* While ``rst_n`` is asserted, the mesh stop discards these arrivals and
  passes none of them to the slice. It returns no request or data-out credit
  to the slice for a request from before the reset.
* A write-back whose two data beats had not both left the slice when
  ``rst_n`` fell is dropped on the mesh side, and memory keeps the earlier
  contents of its line.

Every arrival on ``mesh_rsp_*`` and ``mesh_din_*`` after ``rst_n`` rises
then belongs to a request sent after the reset. The shortest legal reset is
therefore set by the longest round trip through the mesh, not by the slice.

5.2 Reset of reg_rst_n
----------------------

``reg_rst_n`` resets only the register port. ``reg_ack`` is low while it is
asserted. A request in flight is dropped: the core domain sees the request
fall and drops its acknowledge. A write in flight may or may not have taken
effect, and every other register keeps its value. Cache traffic is not
affected. A request that is still high when ``reg_rst_n`` is released is
taken as a new request.

6 Ordering rules
================

Where two requests meet on one address or resource, the outcome is as below.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
Two reads of one line                       Both return the line. The order of
                                            their responses is free.
Write-back then read of one line            The read returns the written data.
Read then write-back of one line            The read returns the data from
                                            before the write-back.
Two write-backs of one line                 The later one's data stays.
Reads of different lines                    Responses may return in any order,
                                            told apart by id.
Requests to one set in flight               The later one is parked and
                                            replayed. Its result is as if it
                                            were served after the earlier one.
Read of a line whose miss is outstanding    Parked until the fill has written
                                            the bank, then served as a hit.
A request and a fill of one line            The request is served after the
                                            fill, as a hit.
A read or write-back and a bank entering    The request is parked. In mode 2
STANDBY in the same cycle                   the bank is woken to serve it,
                                            and in mode 1 the request waits
                                            for the banks' next wake.
A register write during traffic             Takes effect between two cycles.
                                            Requests are never lost. A MODE
                                            write wakes every bank first.
Read that meets a failed mesh read          Answered with core_rsp_err on
                                            both beats, and the line is not
                                            written into the bank. A parked
                                            read of that line replays and
                                            misses again.
Dirty victim and a later read of its line   The write-back request reaches
                                            the mesh before the read request.
==========================================  ===================================

Write-backs of one line, and a write-back and a read of one line, take
effect in the order of acceptance. A request that is replayed or parked when
its result is known (edge 4) keeps its place ahead of every later request to
its line. Requests to different lines keep no order.

6.1 Errors
----------

Tags and data carry SEC-DED codes. A single error in a tag is corrected in
the tag array and the access is replayed once, through the arbiter with new
bus reservations, ahead of every later request to its line. A double error
in a tag invalidates that way, counts in TAG_ERRORS, and answers a read with
``core_rsp_err`` on both beats. A fill or write-back that meets a double
error, and no single one, in its set is not cancelled. It takes the
invalidated way as an invalid one and writes its line. A fill's read is
answered only once, from the fill data, and the requests parked on a fill's
line are released as usual. With a single and a double error in one set, a
fill or write-back is replayed once instead (Section 7.1). A single error in
a data word is corrected on the way out and counts in DATA_ERRORS. A double
error marks the beat with ``core_rsp_err`` or ``mesh_dout_err``. A line lost
to an invalidated tag is not written back, so a dirty one is lost, and a
later read of it returns the copy in memory without an error.

7 Bank partition ports
======================

The bank ``l2c_bank`` is hardened once and placed four times, as
``u_bank0`` to ``u_bank3``. All its ports are synchronous to ``clk``. Edges
are numbered as in the plan's pipeline: the top's issue register captures a
request at edge 1, and the bank's input register captures it at edge 2.

================  ====  ======  ============================================
Port              Dir   Width   Description
================  ====  ======  ============================================
clk               in    1       core clock
rst_n             in    1       synchronous reset, active low, from the top's
                                reset synchronizer
standby           in    1       macro groups in standby (clock and chip
                                selects off)
init_done         out   1       tag clearing after reset is finished
idle              out   1       no request in the bank's pipeline
req_valid         in    1       request, valid between edges 1 and 2
req_op            in    2       0 read, 1 write, 2 fill
req_set           in    6       set
req_tag           in    32      tag
req_ctx           in    8       context, returned with the result and data
wbus_data         in    256     write bus: beat 0 between edges 5 and 6,
                                beat 1 between edges 6 and 7
rsl_valid         out   1       result, valid between edges 4 and 5
rsl_ctx           out   8       context of the request
rsl_hit           out   1       the line was present (read or write)
rsl_replay        out   1       lookup cancelled, request must be issued again
rsl_tag_err       out   1       uncorrectable tag error in the set
rsl_victim_dirty  out   1       a dirty victim leaves on the read bus
rsl_victim_tag    out   32      tag of the dirty victim
rd_valid          out   1       read-bus beat, beat 0 between edges 7 and 8,
                                beat 1 between edges 8 and 9
rd_beat           out   1       beat number
rd_err            out   1       uncorrectable data or tag error on this beat
rd_ctx            out   8       context of the request
rd_data           out   256     data, corrected
err_tag_ce        out   1       pulse: a tag single error was corrected
err_data_ce       out   1       pulse: a data single error was corrected
err_data_ue       out   1       pulse: a data beat had a double error
scan_en           in    1       scan shift enable
scan_in           in    8       scan chain inputs
scan_out          out   8       scan chain outputs
================  ====  ======  ============================================

Every ``rd_*``, ``rsl_*`` and ``err_*`` output is zero while its valid is
low, from the third clock edge of a reset on, so the top merges the four
banks by OR. ``rsl_tag_err`` doubles as the uncorrectable tag count pulse.
``err_data_ce`` and ``err_data_ue`` pulse once for a beat, however many of
its words had errors.

7.1 Operations
--------------

A read compares the tag with the eight ways. On a hit it updates the set's
pseudo-LRU bits and returns both beats on the read bus. On a miss it returns
only the result. With an uncorrectable tag error in the set, it invalidates
the failing way and returns two beats with ``rd_err`` set.

A write carries a full line. On a hit it writes both beats into the hit way
and sets the dirty bit. On a miss it takes a victim: the first invalid way,
else the pseudo-LRU way. A dirty victim is read out over the read bus in the
read's slots, with ``rsl_victim_dirty`` and its tag. The line is then written
into the victim way, valid and dirty.

A fill writes the line in the same way as a write miss, but clean. A fill
that finds its line present overwrites it.

Any nonzero tag syndrome in the set cancels the lookup. With only single
errors, the bank corrects the tag row, returns ``rsl_replay`` and no data,
and the top issues the request again. With a double error, the bank
invalidates the way with the double error. A read then returns
``rsl_tag_err`` with ``rsl_hit`` and ``rsl_replay`` low, and two beats with
``rd_err``, so the top must not take it as a miss. A write or fill returns
``rsl_tag_err`` and goes on, taking the invalidated way as an invalid one.
With a single and a double error in one set, the same tag write corrects the
single errors and invalidates the failing way. A read is then answered as
for a double error, and a write or fill returns ``rsl_tag_err`` with
``rsl_replay`` and finds the set clean on its replay. An error of three or
more bits in one tag word can look like a single error that no bit flip
corrects, and its request is then replayed again each time.

7.2 Issue rules the top keeps
-----------------------------

- A read is followed by the next request to its bank no sooner than two
  cycles later, a write or fill no sooner than four.
- Two requests to one set are at least four cycles apart.
- ``standby`` rises only while ``idle`` is high and no request is issued to
  the bank. A request is issued only while ``standby`` is low, and not
  before ``standby`` has been low for WAKE_DELAY cycles.
- A tag correction is written at edge 5 of the request that met the error.
  A request issued two cycles after it meets the write and returns
  ``rsl_replay`` too.

7.3 Macro use
-------------

A read uses the tag macros at edge 3, the beat-0 data and check macros of
the way's half at edge 5 and the beat-1 macros at edge 6. A write or fill
uses the tag macros at edges 3 and 5 (write), reads the victim at edges 5
and 6 when it is dirty, and writes the new beats at edges 7 and 8.
