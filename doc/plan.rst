.. ===========================================================================
.. plan.rst  Calvert-L2C specification, floorplan and clocking
.. ===========================================================================

###########################
Calvert-L2C design plan
###########################

1 Design
========

Calvert-L2C is one slice of a core's private L2 cache in a 64-core server
processor. Each core splits its 512 KB L2 into four address-interleaved
slices, so a chip holds 256 slices. A slice holds 128 KB, eight-way
set-associative, with 64-byte lines, and returns a line as two 256-bit beats.
It contains four set-interleaved copies of one hardened bank partition and a
top level with the bank arbiter, 24 miss-status registers (MSHRs) with their
fill buffer, a 32-entry delayed-access buffer (DAB) and the sleep controller.

The slice is built in ASAP7 and timed at SS (0.63 V, 100 C). The base
revision runs at 1.02 GHz (0.980 ns). After netlist freeze an ECO revision
raises it to 1.06 GHz (0.943 ns) by timing ECOs on the routed databases, so
the RTL is pipelined for 0.943 ns from the start. The slice has about
105,000 cells and 66 SRAM macros. A third revision, the early-wake revision
at 1.06 GHz, adds one wake condition to standby mode by a functional ECO on
the ECO revision's routed databases (Section 5.1).

The top level is ``calvert_l2c`` and the bank partition ``l2c_bank``, placed
as ``u_bank0`` to ``u_bank3``. The core clock is ``clk`` with reset
``rst_n``, and the register port's clock is ``reg_clk`` with reset
``reg_rst_n``. The constraints have two modes, ``func`` and ``shift``. The
MSHR count is the parameter ``MSHR_ENTRIES``. The specification allows 24 to
32, and the RTL sets it to 24. The ports, registers and ordering rules are
specified in the Calvert-L2C interface datasheet.

1.1 Address split and storage
-----------------------------

The core sends the line address PA[45:6]. PA[9:8] select the bank and
PA[15:10] the set, so each bank holds 64 sets of eight ways (32 KB). The
remaining 32 bits form the tag, so an evicted line's address is rebuilt from
bank, set and tag without a slice number. The bit positions are given in the
interface datasheet, Section 1.1.

Each bank contains the macros below.

=====  ===================  =====  ===============  ==========================
Array  Macro                Count  Row              Word
=====  ===================  =====  ===============  ==========================
Tag    ``fakeram7_64x256``  2      set              four ways of 64 bits,
                                                    ways 0 to 3 in the first
                                                    macro, 4 to 7 in the
                                                    second
Data   ``fakeram_256x128``  8      {set, way[1:0]}  one 128-bit quarter of a
                                                    line, way[2] selects
                                                    macros 0 to 3 or 4 to 7
Check  ``fakeram7_256x32``  4      {set, way[1:0]}  (72,64) check bits of
                                                    data macros 2k and 2k+1
                                                    in check macro k
=====  ===================  =====  ===============  ==========================

A tag word holds the 32-bit tag in bits 31:0, valid in bit 32, dirty in
bit 33 and the seven check bits of a (41,34) SEC-DED code in bits 40:34, with
zeros above. The all-zero word is a valid codeword of an invalid way.

Quarter q of a way is in data macro way[2] x 4 + q. Beat 0 of a line is
quarters 0 and 1 and beat 1 is quarters 2 and 3, so the beat-0 group is data
macros 0, 1, 4 and 5 with check macros 0 and 2, and the beat-1 group is data
macros 2, 3, 6 and 7 with check macros 1 and 3. An access selects only the
two data macros and the one check macro of the way's half. A check macro
holds the (72,64) check bits of the four 64-bit words of one beat. The
pseudo-LRU state (seven bits per set, tree PLRU) is held in flip-flops,
because it changes on each hit.

The top contains the macros below.

===========  =======================  =====  ==================  =============
Buffer       Macro                    Count  Row                 Word
===========  =======================  =====  ==================  =============
Fill buffer  ``fakeregfile_64x64``    4      {MSHR index, beat}  256 bits of
                                                                 fill data
DAB header   ``fakeregfile_32x46``    2      entry               id and
                                                                 address
DAB data     ``fakeregfile_64x64``    4      {entry, beat}       256 bits of
                                                                 write-back
                                                                 data
===========  =======================  =====  ==================  =============

Four banks of 14 macros and the top's 10 make the 66 macros of the slice.
The kit's macros come without a usable simulation model, so the project
has its own model of each, with the macro's pin names. Each macro sits
behind an ``l2c_sram_*`` wrapper, and no macro pin is named outside it.

2 Units
=======

Each unit is one module in one file. The table gives the level and the job
of each.

=======================  ==========  =========================================
Module                   Level       Job
=======================  ==========  =========================================
``l2c_core_if``          top         core request register and skid buffer,
                                     response register
``l2c_arbiter``          top         one issue a cycle from core, DAB replay
                                     and fill, issue-or-park decision with
                                     the sleep-state update, set scoreboard,
                                     bus reservations, credit holds
``l2c_mshr``             top         ``MSHR_ENTRIES`` miss-status registers,
                                     line match, mesh read requests
``l2c_fill_buffer``      top         fill buffer macros and their control
``l2c_dab``              top         delayed-access buffer, replay in order
                                     for each line
``l2c_sleep_ctrl``       top         bank states, both sleep modes, wake
                                     delay
``l2c_mesh_if``          top         four mesh channels and their credit
                                     counters
``l2c_read_bus``         top         AND-OR merge of the banks' read data to
                                     core response and mesh data out
``l2c_regs``             top, clk    control and status registers
``l2c_reg_port``         top,        register-port handshake and its
                         reg_clk     synchronizers
``l2c_bank``             partition   input and output registers, macro
                                     sequencing, write, fill and eviction
``l2c_bank_lookup``      partition   tag compare, tag SEC-DED, hit, replay
                                     and victim choice
``l2c_bank_plru``        partition   64 x 7 tree PLRU bits, victim, update
``l2c_secded_*``         partition   check bits, syndrome and correction
``l2c_sram_*``           both        SRAM wrappers
``l2c_clock_gate``       both        clock gate wrapper (``ICGx1``)
``l2c_sync``             top         two-stage synchronizer
``l2c_reset_sync``       top         reset synchronizer


=======================  ==========  =========================================

3 Pipeline
==========

An uncontended read hit to an awake bank passes through the registers
below. Edge 0 is the ``clk`` edge at which the core port accepts the request.

====  ===============================  =======================================
Edge  Register or macro capture        Logic before it
====  ===============================  =======================================
0     top input register               input buffer
1     issue register                   arbitration, MSHR match, set
                                       scoreboard, issue-or-park decision
                                       with the sleep-state update
2     bank input register              top-to-bank wire
3     tag macros                       bank input register to macro pins
4     hit register                     tag compare on the raw tags, tag
                                       syndrome in parallel, PLRU read
5     data and check macros, beat 0    hit way to macro address and chip
                                       select
6     raw beat register, 288 bits      macro read
7     bank output register             data SEC-DED correction
8     top response register            bank-to-top wire and read-bus merge
====  ===============================  =======================================

Beat 1 is one edge behind beat 0 at each step from edge 5 on. The core
samples beat 0 at edge 9, so an uncontended hit returns its first beat
9 cycles after acceptance, one cycle inside the specification's limit of 10.
The testbench's latency run (``test=latency``) measures 9.

A write or fill reads the tags at edge 3 like a read and writes the new tag
word at edge 5. It reads a dirty victim at edges 5 and 6 and sends it on the
read bus at the read's edges. The bank takes write-bus beat 0 into its write
beat register at edge 6 and beat 1 at edge 7, and writes the data and check
macros at edges 7 and 8 with check bits encoded on the way.

The tag rows read at edge 3 are not registered. The macro outputs hold while
the chip select is low, so the edge-5 tag write is built from them directly,
as an ordinary one-cycle path.

3.1 Issue rules and throughput
------------------------------

The read bus carries one 256-bit beat a cycle, so one line every two cycles
is its full rate and is the specification's throughput target for hits
across the banks. The testbench's workload run (``test=workload``) measures
2.000 cycles a line over 1,024 back-to-back hits spread over the four
banks, which meets the limit with no margin. A bank can start a read every
two cycles, because beat 0 and beat 1 use different data macros.

The arbiter issues one request a cycle at edge T and decides it in the cycle
before. A fill goes first, then a DAB replay, then a new request. A replay
or a new request waits while a fill candidate is pending, and a new request
also waits while a replay for its bank is pending. The fill and replay
candidates each stay at the arbiter until they issue, so a stream of later
requests cannot keep them out. Each candidate is compared with the requests
issued in the five cycles before it (stages 0 to 4) as below.

================  ======  ===========================  =========  ==========
Check             Stages  Compared                     New        Replay or
                                                       request    fill
================  ======  ===========================  =========  ==========
bank spacing      0       any request, same bank       waits      waits
bank spacing      1, 2    write or fill, same bank     waits      waits
same set          0 to 2  A[9:2]                       parked     waits
same line         0 to 4  line key A[15:0]             parked     waits
================  ======  ===========================  =========  ==========

A read is therefore followed by the next request to its bank two cycles
later at the earliest, a write or fill four cycles later, and two requests
to one set are at least four cycles apart. The line window covers stage 4
because the result is handled in that cycle. From the next cycle on, the
request's MSHR or its parked DAB entry matches the line, because the line
matches of the input slots are flip-flops set up from the entries' next
state. A later request to the line therefore finds one of the two in every
cycle (R2-2 in the Calvert-L2C design review). A stream to one set runs
below the full rate.

The arbiter also keeps three reservation tables, shift registers of future
cycles, for the read bus, the core response register and the write bus. A
request issues only when all the cycles it needs are free. The cycles are
counted from its issue edge T, and follow from the bank port timing in the
interface datasheet, Section 7.

==============  ==========  ==========  =====================  ============
Table           Read        Core        Fill                   Failed mesh
                            write-back                         read
==============  ==========  ==========  =====================  ============
Read bus        T+6, T+7    T+6, T+7    T+6, T+7               none
Core response   T+7, T+8    none        T+4, T+5, first issue  T+4, T+5
Write bus       none        T+4, T+5    T+4, T+5               none
==============  ==========  ==========  =====================  ============

A fill or core write-back reserves the read-bus cycles because it may read
out a dirty victim (DR-3). Its read-bus cycles are released when the result
shows no beats, which is a read miss, a replay, a write or fill hit or a
clean victim. The write-bus reservation keeps two fills or write-backs
from needing the fill buffer's one read port in the same cycle (DR-5).

3.2 Tag and data errors
-----------------------

Both codes are Hsiao SEC-DED codes. The tag compare uses the raw tags while
the syndromes of all eight ways are computed in parallel, and a nonzero
syndrome changes the outcome at edge 4 as below. The tag row is corrected,
and ways with a double error are written as invalid, at edge 5.

===================================  =========================================
Set holds, request                   Outcome
===================================  =========================================
single errors only, any              lookup cancelled, request replayed once
double error, read                   ``rsl_tag_err``, two beats marked with
                                     an error, no MSHR allocated, counted in
                                     TAG_ERRORS
double error only, write or fill     goes ahead, the invalidated way counts
                                     as invalid
single and double, write or fill     replayed once, the replay finds a clean
                                     set
===================================  =========================================

A replay is a new issue through the arbiter. The bank returns no beats for
a cancelled lookup, so the request's read-bus cycles and credits are
released at its result. A read or write-back is parked in its own DAB
entry, which keeps its place ahead of later requests to its line and holds
the write data, and a fill stays in its MSHR. The replay then reserves its
bus cycles and credits again (R2-3). A fill or write-back that goes ahead
past a double error answers nothing itself, so a fill's read keeps its one
answer from the fill buffer and the fill releases the requests parked on
its MSHR as usual (R2-6).

An error of three or more bits in one tag word can look like a single error
that no bit flip corrects, and its request is then replayed each time it
meets it. A request issued two cycles after a tag write finds the tag
macros busy and is replayed too. A data word with a single error is
corrected on the way out. A beat with a double error leaves marked, with
``core_rsp_err`` to the core or ``mesh_dout_err`` to the mesh.

4 Misses, fills and evictions
=============================

Each new read takes a DAB entry at its issue-or-park decision, and each core
write-back takes one at its beat 0. The entry is freed when the bank's
result is handled, so a read in flight always has an entry to park in
(DR-9). ``core_req_ready`` is registered and is high only when the input
slot is free and one DAB entry is free beyond those that the input slots
will claim.

A read that misses allocates an MSHR when its result is handled, at stage 4.
The MSHR match is made again at that point, so two misses to one line cannot
both allocate. A read that finds its line already allocated, or no MSHR free
for it, is parked. Free MSHRs are kept for reads that wait for one. Each
such read takes a ticket when it parks, they replay in ticket order as the
free MSHRs allow, and a later read miss parks behind them, so a freed MSHR
goes to the read that has waited longest. An MSHR sends its mesh read request when it holds a request
credit. The fill data arrive on the mesh data-in channel, tagged with the
MSHR index, and are written into the fill buffer row {MSHR index, beat}.
When both beats are in, the arbiter issues a fill, and the MSHRs offer
their fills round robin. Its first issue also
answers the waiting core read from the fill buffer. The fill buffer's read
data are registered before they drive the write bus. A failed mesh read is
answered with ``core_rsp_err`` on both beats through the same response
cycles. It issues no bank access, so nothing is written into the bank, and
the MSHR is freed at its stage 4, which releases the requests parked on it.
The mesh sends either both data beats or one failed response for a read,
never both, and memory answers a line that was written with
``mesh_dout_err`` as a failed read (interface datasheet, Sections 2.5 and
2.6, R2-5).

A fill reads the set's tags, picks the victim (the hit way, else the first
invalid way, else the PLRU way) and writes the two beats and the new tag. A
dirty victim is read out over the read bus to the mesh data-out channel. Its
write-back request leaves at T+5, ahead of any waiting MSHR read and two
cycles before its beat 0. A core write-back is a full line in two transfers.
It writes in place on a hit, or takes a victim in the same way as a fill,
without a mesh read. Fills and core write-backs hold one request credit and
two data-out credits from issue and return them at the result unless a dirty
victim uses them, so a victim never waits inside the bank (DR-4).

Order is kept for each line (DR-6). The entries of one line key form a chain
in acceptance order, and only the head of a chain may replay. When a read
allocates an MSHR, its successor in the chain waits on that MSHR and is
released by the fill's result. Other entries replay past it, and fills never
wait behind parked requests. A request that is replayed or parked when its
result is handled keeps its place ahead of every later request to its line
(F1a and F1b in the Calvert-L2C design review). A false key match (the same
A[15:0] for two lines) only orders two unrelated requests. A replay takes two
cycles. The first picks an eligible entry round robin, a read that waits for
an MSHR only when its ticket is the oldest, and reads its header. The second
decides its issue.

The slice sends all mesh requests in one order on one channel, and the mesh
is assumed to deliver a slice's requests to one address in that order. A
victim's write-back request therefore reaches memory before a later read of
the same line. An MSHR read queued before the victim is never for the
victim's line, because a line with an MSHR is not in the cache. Write-back
ids count modulo 32 and can repeat before their responses arrive, so the
mesh stop counts write-back responses instead of matching them (F2).

4.1 Entry formats
-----------------

The bank context ``req_ctx`` carries the kind of request in bits 7:6 (00
read, 01 write-back, 10 fill) and its tag in bits 5:0 (core id, DAB entry or
MSHR index). Read beats of kind 00 go to the core response register and all
others to the mesh data-out register.

A DAB entry holds the fields below. Its header and data are in the macros
and its control fields in flip-flops.

================  ======  =========  =========================================
Field             Bits    Held in    Use
================  ======  =========  =========================================
valid, complete   2       flops      entry used, write-back beat 1 accepted
parked, op        2       flops      waiting in the DAB, read or write-back
key               16      flops      A[15:0], bank, set and two tag bits
wait_mshr, mshr   1 + 5   flops      released by that MSHR's fill result
wait_any          1       flops      missed with every MSHR busy
has_pred, pred    1 + 5   flops      older entry with the same key
is_tail           1       flops      youngest entry of its key
header 0          26      macro      id[5:0], address[19:0]
header 1          20      macro      address[39:20]
data              512     4 macros   rows {entry, beat}
================  ======  =========  =========================================

An MSHR holds a valid bit, the 40-bit line address, the 6-bit core id of
the read to answer, a flag for a mesh read not yet sent, one flag for each
fill beat received, an error flag for a failed mesh read, flags for the fill
issued and the core read answered, and the 16-bit age counter of Section 5.

5 Sleep controller
==================

The sleep controller applies the two techniques of "Reducing Leakage Power
in Peripheral Circuits of L2 Caches": idle-time management (slides 12 and
15) and stand-by mode (slide 16). Requests that arrive for a sleeping bank
wait in a delayed-access buffer, as on slide 17. The reference puts the
peripheral circuits to sleep with sleep transistors (slide 17). The kit's
macros have no sleep pin, so here standby is each macro group's clock gate
and chip selects plus a programmed wake delay. Techniques that change the
cell, such as those of "A Case for Asymmetric-Cell Cache Memories"
(Section 4), need macros other than the kit's and are not used.

Each bank is AWAKE, STANDBY or WAKING, and the mode register selects one of
the modes below. The states and the exact conditions are specified in the
interface datasheet, Section 4. The reference's parameters are given in
parentheses where a mode follows one of its algorithms.

============  ================================  ==============================
Mode          Sleep condition                   Wake condition
============  ================================  ==============================
0 off         none                              always awake (reset mode)
1 idle-time   a miss waits for its data and     a waiting miss is
              both activity inputs have been    MISS_LATENCY minus WAKE_DELAY
              low for QUIET_CYCLES (K on        cycles old (WAKE_DELAY is M
              slide 15), all banks together     on slide 15), fill data
                                                waits, the DAB holds 24
                                                entries, or no miss waits
2 standby     no access to the bank for         a parked request or a fill
              AWAKE_WINDOW cycles (J on         for the bank waits, and in
              slide 16), each bank alone        the early-wake revision a
                                                miss to the bank that is
                                                MISS_LATENCY minus
                                                WAKE_DELAY cycles old
============  ================================  ==============================

The activity inputs ``act_issue`` and ``act_exec`` stand for the issue logic
and the functional units that the reference's adaptive algorithm watches.
Every wake condition is a level and wins over the sleep condition, and a
bank enters STANDBY only in a cycle in which its pipeline is empty and no
request, replay or fill for it is at the arbiter (DR-1, DR-2). The
issue-or-park decision and the sleep-state update are made in the same
cycle, in ``l2c_arbiter`` with ``l2c_sleep_ctrl``.

In mode 2 a request parked because its bank is not AWAKE wakes the bank no
later than the cycle after it is parked (F3 in the Calvert-L2C design
review). In
mode 1 a bank that is busy, or has a request, replay or fill for it at the
arbiter, holds all four banks awake. Without this, a bank that slept again
would strand the replays parked for it once the DAB count had dropped below
its wake level, which the testbench's ``test=sleep_idle`` run showed.

The top's RTL settles the following details. The quiet count restarts on
either activity input, on a MODE write and in each cycle in which a bank
goes from STANDBY to WAKING. In mode 2 each parked request for a bank wakes
it, also one that waits for an MSHR fill and cannot be served yet. Each MSHR
loads MISS_LATENCY minus WAKE_DELAY when it is allocated and counts down, so
a new MISS_LATENCY or WAKE_DELAY applies to misses allocated after the
write, and to all misses after a MODE write, which reloads every age.

In the bank, each macro group (tag, beat 0, beat 1) has its own
``l2c_clock_gate``, enabled in the cycle before an access of that group by
the OR of the group's chip selects. The top raises the bank's ``standby``
input only while the bank reports ``idle`` and issues nothing to it until
``standby`` falls, so every gate and chip select is already off. The input
drives no logic, and an assertion in the bank checks that it is high only
while ``idle`` is high and no request arrives. Note that with the kit's
macros a bank in STANDBY therefore draws no less than an idle bank that is
AWAKE. The leakage saving that the reference reports needs a macro with a
sleep input.

5.1 Early-wake revision
-----------------------

In the base and ECO revisions a fill that returns to a bank in STANDBY wakes
the bank and waits WAKE_DELAY cycles before it is written. During that time
it holds its fill buffer entry and the core's response. The early-wake
revision (REVISION 1) wakes a bank in mode 2 also while a miss whose line
maps to that bank has waited for its data for MISS_LATENCY minus WAKE_DELAY
cycles or more. This is the per-bank form of mode 1's wake on an aged
miss, from the same MSHR ages, so a fill that returns within MISS_LATENCY
finds its bank AWAKE. Every other rule of both modes stays as it is.

The condition is built in ``l2c_mshr``, as the OR over the waiting MSHRs
whose age has run out, by the bank bits of their line address, and is read by
``l2c_sleep_ctrl`` in the same cycle. It therefore runs from the MSHR age
registers to the bank states, which the arbiter's issue-or-park decision
reads in the same cycle. The ID register's bits [15:8] give the revision
(interface datasheet, Sections 1.3 and 3). The RTL selects the function with
the top's parameter ``REVISION``, so the base and ECO revisions synthesize
to the same netlist as before the change.

The revision is made as a functional ECO on the ECO revision's routed
databases, with spare cells added at both levels for later fixes in the
metal layers alone. It runs at 0.943 ns under the ECO revision's limits and
is signed off as ``l2c_bank_wake`` and ``calvert_l2c_wake``.

6 Clocks, resets and crossings
==============================

The clocks are given below by mode.

=========  ======  =========  ====================================
Clock      Mode    Period     Relation
=========  ======  =========  ====================================
clk        func    0.980 ns   base revision (1.02 GHz)
clk        func    0.943 ns   ECO and early-wake revisions
reg_clk    func    10 ns      asynchronous to ``clk``
clk        shift   10 ns      from the tester
reg_clk    shift   10 ns      from the tester, no chain crosses
=========  ======  =========  ====================================

``clk`` enters on the west edge and the top's clock tree drives the four
bank clock pins, which are in the middle of each bank's south edge, and the
top's own flip-flops. Each bank has its own tree behind its pin, with an
``l2c_clock_gate`` for each macro group. The top's tree is balanced to the
banks' insertion delay, because the bank and top port registers face each
other across the top-to-bank wires. In bank-route-1 the bank's clock
latency is about 190 to 250 ps at SS, and the SRAM clock pins are reached
about 30 ps after the registers, which the tag-read path pays.

Each reset is asserted asynchronously and released through ``l2c_reset_sync``
in its own domain, two edges of its clock after the pin rises. The banks take
``rst_n`` from the top's synchronizer and register it once more before it fans
out. After every release, the first after power-up included, each bank
writes zero rows into its tag macros and clears the PLRU bits, one set per
cycle, so the PLRU flip-flops need no reset of their own. The all-zero word
is an invalid way with correct check bits, and ``core_req_ready`` stays low
until all four banks are done, so no tag is read before it is written
(R2-1). In the bank smoke test (``tests/unit/run_bank_smoke.sh``)
``init_done`` rises 66 cycles after ``rst_n``. All other flip-flops have a
synchronous reset or none, because the kit's scan flip-flops have no
asynchronous reset. No port accepts a transfer while the logic behind it is in
reset. ``rst_n`` resets the core clock domain together with the core's L2
interface and the mesh stop, so credits restart full on both sides of each
channel (DR-8). A reset of the stop does not recall a request already past
it, so ``rst_n`` stays asserted until every response to an earlier request
has come back to the stop, which discards them (R2-4). ``reg_rst_n`` resets
only the register port. What each reset does alone is specified in the
interface datasheet, Section 5.

The register port is the only crossing. Its four-phase request and
acknowledge each pass through an ``l2c_sync``, and address and data are held
stable while the request is high. The core side answers only out of reset
and holds its acknowledge until it sees the request fall (DR-10). The
acknowledge at the pin is also gated by ``reg_rst_n``.

The two synchronizers have no reset. A request synchronizer cleared by
``rst_n`` would show a false low after the release, and the core side would
then drop a held acknowledge and make a second access. The register-port
unit test (``tests/unit/run_reg_port.sh``) was seen to fail with that change.
Each crossing path is bounded by a maximum delay of one ``clk`` period. The
bound keeps the held address and data settled before the synchronized
request can use them.

7 Interfaces
============

The top's ports are grouped below with their budgets. A budget is the share
of the period taken outside the slice. The time left inside is given after
the setup uncertainty of 3% of the period. The ports and their timing at the
edges are specified in the Calvert-L2C interface datasheet, Section 2.

==============  ================================  ======  =========  =============
Group           Signals                           Budget  Outside    Inside at
                                                          at 0.980   0.980 / 0.943
==============  ================================  ======  =========  =============
Core request    ``core_req_*``, ``core_wdata``    40%     392 ps     559 / 538 ps
Core response   ``core_rsp_*``                    40%     392 ps     559 / 538 ps
Mesh stop       ``mesh_req_*``, ``mesh_rsp_*``,   45%     441 ps     510 / 490 ps
                ``mesh_dout_*``, ``mesh_din_*``
Activity        ``act_issue``, ``act_exec``       55%     539 ps     412 / 396 ps
Register port   ``reg_*`` on ``reg_clk``          50%     5.0 ns     4.7 ns
Test            ``scan_*`` (5.0 ns in shift)      50%     490 ps     461 / 443 ps
==============  ================================  ======  =========  =============

Each wide input is registered at the core or mesh interface unit next to
its pins, and each output leaves from a register. The activity inputs are
registered at their pins, because their inside share leaves no room for
logic across the strip (DR-12).

The bank's ports are specified in the interface datasheet, Section 7. Its
request, write-bus, result and read-data ports are registered inside the
bank, so the top's wire has most of a cycle on both sides.

8 Floorplan
===========

8.1 Banks and die
-----------------

The bank's width is set by its data and check row. The eight data and four
check macros stand in six facing pairs, each pair mirrored about a pin
channel of 7.56 um, so the row is 8 x 16.72 + 4 x 8.36 + 6 x 7.56 = 212.6 um
long, and the core is 215.3 um wide with the halos. The height follows from
the specification's starting utilization of 53%, cells and macros over the
core, and the macro stack must fit under it. The bank's macro area is as
follows.

=====================  =====  ====================  =============
Macro                  Count  Size (um)             Area (um2)
=====================  =====  ====================  =============
``fakeram_256x128``    8      16.72 x 84.0          11,236
``fakeram7_64x256``    2      33.25 x 46.8          3,112
``fakeram7_256x32``    4      8.36 x 42.0           1,404
Total                  14                           15,753
=====================  =====  ====================  =============

The bank synthesizes to 1,250 um2 of cells (bank-route-4), so cells and
macros take 17,003 um2 at the start. At 53% the core needs 32,081 um2, or
149.0 um of height at the row's width. The specification's estimate of
22,000 cells would have needed about 167 um, and the bank of the first
hardening (bank-route-1 to bank-signoff-7) was 163.35 um high, set by a
macro stack with wide logic bands, at 49.6% after placement.

The stack follows the data flow. The request registers at the south pins
drive the tag macros' addresses, the tag compare gives the hit way that
joins the data macros' addresses, and the data and check bits return to
the SEC-DED decoders and the output registers at the south pins. The bands
between the macros are therefore kept to what each stage needs.

=====================  ========  ==============================================
Band, south to north    Height   Contents
=====================  ========  ==============================================
South band             12.15 um  port registers, write-data and SEC-DED logic
                                 under the row's pin channels
Data and check row     84.0 um   eight data and four check macros
Tag gap                4.05 um   the tag pins' wires to the row, and the
                                 compare's inputs
Tag pair               46.8 um   two tag macros facing a pin channel, with
                                 the compare, PLRU and victim logic beside
                                 them in the 141 um that the pair leaves free
North margin           2.04 um   halo
=====================  ========  ==============================================

The tag compare and the PLRU stand beside the tag pair, where the first
floorplan left the north band empty, instead of in a 10.8 um gap under it.
In bank-route-4 placement put 670 um2 of cells in the south band's
2,616 um2, 386 um2 in the row's pin channels, 169 um2 in the tag gap and
281 um2 beside the tag pair. The stack is 147.0 um, under the 149.0 um that utilization
asks for, so the core is 215.3 x 149.04 um and the bank 217.46 x 151.20 um,
32,880 um2 against the specification's 33,500 um2. Stacking the check
macros two high (42 um each) would shorten the row by 24.3 um but not the
stack, and a narrower bank would make the slice's outline squarer, so the
row keeps its six pairs.

The four banks stand in a row along the north edge. No bank signal uses the
channels between them, because all bank pins are on the south edge, so the
channels are kept under the specification's 12 um. The banks are placed on
a grid of 0.432 um in x, the least common multiple of the site (0.054 um)
and the M5 pitch (0.048 um), so that the bank's M5 pins land on the top's
tracks. The bank pitch is 217.458 + 9.72 um rounded up to that grid,
227.232 um, which leaves channels of 9.774 um. With the first bank 10.8 um
from the west edge, the last ends at 10.8 + 3 x 227.232 + 217.458 =
909.954 um. The east margin of 10.8 um gives 920.754 um, rounded up to the
grid, so the die is 921.024 um wide. The strip of Section 8.2 is 75.6 um
high, so the die is
1.08 + 75.6 + 2.16 + 151.2 + 1.08, or 231.12 um, high. That is 212,867 um2
against the specification's 216,000 um2, and an outline of 3.99 to 1.

The top floorplan runs give the figures below.

=====================  ==============================  ==============================
Item                   Bank of the first hardening     Bank of bank-route-4
=====================  ==============================  ==============================
Bank                   217.46 x 165.51 um, 49.6%       217.46 x 151.20 um, 53.0% at
                       placed                          the start, 54% placed
Die                    921.024 x 245.43 um (3.75:1)    921.024 x 231.12 um (3.99:1)
Die area               226,044 um2                     212,867 um2
Channels               9.77 um                         9.77 um
Strip                  75.6 um (280 rows)              75.6 um (280 rows)
=====================  ==============================  ==============================

The bank's pins keep their places along its south edge, and that edge still
faces the strip across the bank halo, so the top's wires to the banks and
the bank's port budgets (Section 11) are those of the first hardening.

8.2 Top strip
-------------

The top's own logic and its ten macros fill a strip along the south edge,
between the banks and the pins. The banks route only up to M6 and M7 runs
north-south, so each east-west top wire crosses the strip on M2, M4 or M6,
and the strip height is set by the track count. Under the SRAM columns of
the stretch, M2 and M4 remain only in the band below each column.

Outside the stretch of Section 8.3, a cut across the strip carries one
256-bit read bus, one 256-bit write bus and about 150 narrow nets, about
660 wires. M4 has a pitch of 48 nm and M6 of 64 nm, so a strip of height h
has h / 0.048 + h / 0.064 horizontal tracks, and the router's adjustment of
25% leaves three quarters of them. The table gives the result for two
heights, at a clear cut and at a cut past a fill-buffer or DAB macro, which
blocks M1 to M4 over its 28 um height.

==========  ===============  ==================  ==============================
Height      Clear cut        Cut past a macro    Use by 660 wires
==========  ===============  ==================  ==============================
40 um       1,094 tracks     656 tracks          60% clear, over 100% at macro
48 um       1,313 tracks     875 tracks          50% clear, 75% at macro
==========  ===============  ==================  ==============================

A 40 um strip would give the roughly 1,100 tracks that 660 wires need at 60%
use, but not past a macro. With the macro halo of 2.16 um on each side, a
cut past a macro needs 42.6 um for the 660 wires at full use. On this count,
which took only M4 and M6, the first top floorplan had a strip 48 um high.
The strip is now 75.6 um high, set by the SRAM columns as below.

That count covers only cuts outside the stretch. In the stretch the ten
SRAMs stand in five columns at the strip's top, each a facing pair with its
halo, and a column blocks M1 to M4 over 32.32 um (21.12 um for the header
pair). A cut through a column keeps M2 and M4 only in the band below it and
M6 over the whole height. At 48 um about 2,000 nets crossed such a column,
and the first global routing of the top overflowed by about 80,000 tracks
there (top-grt-1).

The crossings are counted by ``make -f flow/calvert_l2c.mk strip-crossings``
as the signal nets with pins on both sides of a north-south line, bank pins
included, at the line of each column that needs the most height. The free
tracks are those of the track grid within the strip that no SRAM, halo,
rail or strap covers. M2 keeps five of its seven tracks a row, because the
rail takes one and one more is taken for the cells' pins. The router uses
75% of the free tracks, as its adjustment of 25% on M2 to M7 leaves. A
column of ``fakeregfile_64x64`` at 75.6 um then has 800 M2, 901 M4 and
1,085 M6 tracks, 2,090 usable, and each micron of strip height adds 40.4
usable tracks in the band under the SRAMs. The table gives the counts on the
placed top of top-route-6, with the bank of bank-route-4 and a strip of
280 rows.

======  ======================  =========  ===========  ======  ============
Column  SRAM pair               Crossings  Free tracks  Use     Least height
======  ======================  =========  ===========  ======  ============
1       DAB data 0 and 1        1,099      2,090        52.6%   51.1 um
2       DAB data 2 and 3        1,876      2,090        89.8%   70.3 um
3       DAB headers             2,129      2,441        87.2%   67.9 um
4       Fill buffer 0 and 1     1,410      2,090        67.5%   58.8 um
5       Fill buffer 2 and 3     1,154      2,090        55.2%   52.4 um
======  ======================  =========  ===========  ======  ============

Column 3's counted line (x = 449.06 um) lies in the west halo of the header pair,
next to the header SRAMs' own grid, where the core's M6 straps stop. M6
keeps 1,111 tracks there and M2 keeps 1,009 (201 open rows, because the
header pair blocks only 21.12 um), so 2,441 tracks are usable. With the
1,085 M6 tracks of the other columns it would have 2,419, a use of 88.0%
and a least height of 68.4 um, still below column 2.

Column 2 sets the height. Its 1,876 crossings fit in a strip of 70.3 um
(261 rows), so the strip of 75.6 um has a margin of 5.3 um (7.5%). At the
first floorplan's 48 um the same column would have 977 usable tracks, a use
of 192%.
Between the columns a cut carries at most 1,735 nets (57%), and just outside
the stretch at most 818 (x = 620 um, 27%), more than the estimate of 660
but well within the clear cut's tracks.

The crossings and track counts are measured on that layout. The router's
share, the M2 track for the cells' pins and the blocking of M1 to M4 in the
halo are assumptions. The count takes one wire a net at each line, before
the clock tree and the hold buffers, and takes the crossings as unchanged at
other strip heights. With the halo open to the router and no M2 track for
the cells' pins, the least height is 64.1 um (238 rows). The global routes
of top-grt-2 agree with this, ending 4,740 tracks over the derated capacity
at 240 rows and 446 at 280, and none over the real tracks.

Global routing derates the stretch below the SRAM columns by 10% only
(``flow/calvert_l2c/grt_pre.tcl``). After the repair of the global route
more nets cross there than the table counts. In top-grt-8, 1,881 nets had to
cross below the column of fill-buffer SRAMs 0 and 1, where the router counted
1,584 tracks at 25%, and the route failed. Detailed routing uses all 2,112
tracks of that cut, and top-route-8 ended with no router marker.

The strip's utilization is low, because its height is set by the wires. In
the floorplan of top-route-7 the synthesized cells take 3,618 um2 and the
SRAMs 2,077 um2 of the 75.6 um strip's 69,466 um2, 8.2%. The first top
placement run, on the 48 um strip, had 15.4%.

The columns stand at the strip's top. In each the two SRAMs face a pin
channel of 8.49 um (8.61 um between the headers). The wide SRAMs are
8.36 um wide and stand at y = 45.36 um, and the headers are 6.08 um wide
and stand at y = 56.16 um. The floorplan of top-route-7 places the columns
as follows, with their x ranges over the halos and the gaps between halos.

======  ======================  =================  ======================
Column  SRAM pair               x with halos (um)  Gap to the next (um)
======  ======================  =================  ======================
1       DAB data 0 and 1        325.73 to 355.26   30.52
2       DAB data 2 and 3        385.78 to 415.30   32.68
3       DAB headers             447.98 to 473.07   32.80
4       Fill buffer 0 and 1     505.87 to 535.40   30.52
5       Fill buffer 2 and 3     565.92 to 595.45
======  ======================  =================  ======================

The bank's clock pin is at x = 108.73 um of its south edge on M5 (bank
abstract of top-route-7), so the bank clock pins are at x = 119.53,
346.76, 574.00 and 801.23 um, at y = 78.84 um. Two of them stand over a
column. Bank 1's pin is over the east SRAM of column 1 (x = 344.74 to
353.10 um), and bank 2's over the west SRAM of column 5 (x = 568.08 to
576.44 um). Four rows remain between the halo top (75.52 um) and the strip
top (76.68 um), so a clock buffer can stand there, or else south of the
column, 35.6 um below the bank edge. Where the top's clock tree puts these
buffers is not yet recorded.

8.3 Pins
--------

The wide interfaces leave by the south edge, packed in order from west to
east into one stretch of about 300 um in the middle of the edge, under banks
1 and 2. The order and pin counts are given below.

=====  =================  =====
Order  Group              Pins
=====  =================  =====
1      Core request       50
2      Core write data    256
3      Core response      265
4      Mesh request       48
5      Mesh response      9
6      Mesh data out      265
7      Mesh data in       264
8      Activity           2
Total                     1,159
=====  =================  =====

The pins alternate between M5 slots every 0.48 um (every tenth track) and
M7 slots every 0.512 um (every eighth track), 4.04 pins per um, so the
1,159 pins take 287 um centred on the die. In the floorplan of top-route-7
they run from x = 316.96 to 603.98 um, 598 on M5 and 561 on M7, with the
core response pins at x = 392.80 to 458.08 um and the mesh data out pins
at x = 472.48 to 537.94 um. The core
interface register, the arbiter with the MSHRs, the DAB, the fill buffer,
the read-bus merge and the write-bus register sit in the strip beside the
stretch, so the request-to-issue and fill-buffer paths stay
short (DR-12). The activity inputs are registered next to their pins. The
stretch is the most congested part of the top and is placed and checked
first.

The register port (73 pins), the clocks and resets (4) and the test ports
(91) are on the west edge, 168 pins on M4 and M6 within the strip height.

The banks' read data return over one AND-OR bus, merged in stages along the
strip towards the stretch. The write data reach the banks over one common
256-bit bus driven from a register in the stretch.

8.4 Bank macro rows
-------------------

Each macro has its pins on its west edge, on M4, so the macros face each
other in pairs, a mirrored macro (MY), a 7.56 um pin channel and an
unmirrored macro (R0). From west to east the row is D0|D1, C0|C1, D2|D3,
D4|D5, C2|C3, D6|D7, so each check macro stands beside one of the two data
macros that it covers. The two tag macros form a facing pair north of the
row, with the compare logic around them. The bank's pins are on its south
edge on M5, inputs west of the clock pin (x = 108.7 um) and outputs east of
it. The bank has 642 signal pins, about one per 0.34 um of edge.

The kit's SRAM model asks for 50 ps of hold at each input, about 63 ps at
the fast corner with the 10% derate and the hold uncertainty (an estimate,
from the typical-only model). The pin channels leave room for the hold
buffers that this needs. In bank-route-2, 829 hold buffers were added
after the clock tree, global routing ended 83 tracks over the derated
capacity on 81 edges and none over the real tracks, and detailed routing
ended with no violation. In bank-route-1 the most crowded spot was under
``u_data5`` beside the output pins.

9 Power
=======

Partitions route signal and supply up to M6 and the top up to M7. The grid
layers are as follows. A pitch is that of a VDD and VSS pair, and the top's
layers are set in ``flow/calvert_l2c/pdn.tcl``.

==========  ======  ========================================================
Level       Layer   Use
==========  ======  ========================================================
Bank        M1, M2  standard-cell rails
Bank        M5      straps 0.120 um wide, 5.4 um pitch
Bank        M6      straps 0.288 um wide, 5.4 um pitch, supply pins
Bank        M4, M5  SRAM supply bars joined to the M5 straps
Strip       M1, M2  standard-cell rails, joined to the M5 straps
Strip       M5      straps 0.120 um wide, 5.4 um pitch
Strip       M6      straps 0.288 um wide, 10.8 um pitch (seven pairs across
                    the strip), joined to the M5 and M7 straps
SRAMs       M5      straps 0.120 um wide, 1.08 um pitch over each SRAM,
                    joined to its M4 supply pins and to the strip's M6
Headers     M6      straps 0.288 um wide, 5.4 um pitch over each header
                    SRAM, joined to its M5 straps and to the M7 straps
Top         M7      straps 0.544 um wide, VDD every 5.4 um and VSS 2.7 um
                    from it over the whole die, joined to the strip's M6
                    and the banks' M6 straps, supply pins
Chip        M8      straps every 24 um for each rail (assumed)
==========  ======  ========================================================

The M7 straps were at 21.6 um until the drop at the strip's SRAMs reached
9.8% on VDD and 12.6% on VSS (top-signoff-1). At 5.4 um every SRAM, the
narrowest 6.08 um wide, has a strap of each rail over it. M6 stays at
10.8 um, because over the SRAMs it is the only free horizontal layer, and
M6 straps every 5.4 um made the global route overflow there (top-grt-3).
Only the two headers, which draw two thirds of a wide SRAM's power on less
than half of its area, get M6 straps of their own. In the placed layout of
top-route-7 the M7 straps over the pin stretch end 0.328 um above the south
edge, clear of the M7 pins, which are 0.256 um deep, and elsewhere they
reach the edge.

The slice is fed from the chip's M8 straps where they cross its M7 straps, and
those crossings are the sign-off's power sources. They are written from the
routed top by ``make -f flow/calvert_l2c.mk final-sources``, which runs
``flow/scripts/supply_sources.py`` on the final DEF. The script takes M8
straps every 24 um for each rail, VDD at y = 12 um and VSS at y = 24 um
and then every 24 um, and counts a point at each M8 strap that a vertical
M7 strap of the same net reaches. The count therefore follows the outline
and must be written again whenever the die changes. The first top
floorplan, with another outline and M7 at 21.6 um, had 399 VDD and 403 VSS
points. The Calvert-L2C integration notes state the M8 assumption for
the chip. The static drop is at most 3% of the supply per rail. The drops of
the two levels add, so the budget is split as 1.5% inside a bank and 1.5% at
the top.

The SRAM powers taken for the drop are the specification's, as below.

=======================  ========  ==========  =========
Macro                    mW each   Per bank    Top
=======================  ========  ==========  =========
``fakeram_256x128``      2.0       16.0 mW
``fakeram7_64x256``      2.5       5.0 mW
``fakeram7_256x32``      0.8       3.2 mW
``fakeregfile_64x64``    0.6                   4.8 mW
``fakeregfile_32x46``    0.4                   0.8 mW
Total                              24.2 mW     5.6 mW
=======================  ========  ==========  =========

The four banks' SRAMs draw 96.8 mW, nearly all of the slice's 102.4 mW of
SRAM power, and that current enters through the top's M7 straps over the
banks. The flow's vectorless estimate for bank-route-2, at SS with default
activities, is 23.4 mW and a drop of 0.92% on VDD and 1.11% on VSS, inside
the bank's 1.5%. On the workload run's activity, the sign-off measured
0.41% in the bank (bank-signoff-8, 33.5 mW) and 0.92% on VDD and 0.98% on
VSS at the top (top-signoff-9, 165.5 mW for the slice).

10 Test
=======

Flip-flops are replaced by scan flip-flops after the floorplan and stitched by
location after the first global placement. The slice has 45 chains, eight in
each bank, twelve in the top's ``clk`` logic and one in ``reg_clk``, numbered
as in the interface datasheet, Section 2.1. No chain holds more than 500
flip-flops, and no chain crosses between ``clk`` and ``reg_clk``. Each bank's
eight chains run from its scan pins to the top's ``scan_in`` and ``scan_out``
ports through AND gates with ``scan_en``. A chain must not end on the first
stage of an ``l2c_sync``. The clock gates' test enable is ``scan_en``, which
has its own buffer tree.

The bank placement run stitched 1,499 flip-flops into eight chains of 183 to
188, and the top placement run twelve ``clk`` chains of 444 to 451 and one
``reg_clk`` chain of 59. With 32 MSHRs the top's synthesis gave 6,016
registers, more than twelve chains of 500 can hold. The scan shift check
(``tests/scan/run.sh``) passed on the placed bank netlist with no mismatch on
its eight chains, and was seen to fail on a copy with one scan input moved to
another chain. On the first placed top with the placed bank netlists it
passed on all 45 chains with no mismatch. Each chain now enters and leaves
through an AND gate with ``scan_en`` (Section 11.1). The check stops at
those gates and fails on the gated netlist until its trace passes them. It
does not check capture, shift timing or unknown values.

11 Timing budgets
=================

Setup uncertainty is 3% of the period and hold uncertainty 8 ps. Cells and
nets take 5% derate, early and late, and the SRAMs, which have only a
typical view, take 10%. SLVT cells are at most 35% of the cells, and the
base revision keeps them under 25% to leave room for the ECO.

The stage after a macro read is the tightest inside a bank. At the ECO
period it has 943 - 28 - 240 - 30, or about 645 ps, after the setup
uncertainty (28 ps), the macro read of 218 ps with 10% derate (240 ps) and
the capture setup and skew (30 ps). The pipeline of Section 3 gives that
stage one compare (edge 4) or none (edge 6), and puts the data correction in
a stage of its own. These figures rest on the typical-only SRAM model and
are estimates.

The longest top wire runs from bank 3's read data to the core response
register, which stands at the core response pins (x = 392.80 to
458.08 um, Section 8.3). Bank 3's outputs lie east of its clock pin, at
x = 801 to 910 um, so the wire runs up to about 517 um along the strip
(410 to 450 um if the bits keep their order) and about 78 um across it
from the bank edge, about 490 to 600 um in all. Bank 0's read data run up
to about 496 um to the mesh data out register. Buffered on M6 at about
0.625 ps per um (250 ps for 400 um, as first estimated), the longest wire
takes about 305 to 375 ps at SS. These
figures are estimates from the floorplan, not from a routed layout. With
the bank's output register, its route to the pin and the AND-OR merge, the
wire uses most of a cycle. The data correction stage has only +73.9 ps of
slack at 980 ps in the bank placement run, so the two cannot share a
stage, and the wire has the stage from edge 7 to edge 8 to itself.

The bank is hardened against the port budgets below, each the share of the
period that the top takes outside the bank. They are set in the bank's
functional constraints and its sign-off configuration, and the top's own
ports have the budgets of Section 7.

============  ================  =======  ==============================  ==========================
Group         Bank pins         Outside  Top's part                      Bank's part
============  ================  =======  ==============================  ==========================
Requests      ``req_*``,        50%      clock to output of the issue    buffers to its input
              ``standby``,               register, the reset             registers (edge 2)
              ``rst_n``,                 synchronizer or the write-bus
              ``wbus_data*``             register (about 55 ps) and
                                         the buffered broadcast to the
                                         four banks (up to 250 ps)
Results       ``rsl_*``,        50%      the wire and a few gates into   its registers (the hit
              ``idle``,                  the issue and allocation        register for the result,
              ``init_done``              logic in the same cycle         edge 4) to the pins
Read bus      ``rd_*``,         40%      the wire, the read-bus merge    the output register
              ``err_*``                  (about 60 ps) and the setup of  (edge 7) to the pins
                                         the response register (edge 8)
Scan          ``scan_*``        50%      the top's test budget           the chain's end flip-flops
============  ================  =======  ==============================  ==========================

At 0.943 ns the 50% shares leave the top 472 ps and the 40% share 377 ps.
The read-bus share was set for the earlier estimate of about 400 um of wire
(about 330 ps with the merge and setup). With the wire of 490 to 600 um
above, the top's part is about 365 to 435 ps before the register's setup,
so it can exceed its 40%. The bank's part is only its output register and the
route to its pins, so the stage as a whole has room. Flat timing of both
routed levels judges the whole stage (Section 11.1).

The RTL is pipelined to meet 0.943 ns at SS once placed, and the base
revision is closed at 0.980 ns. The ECO revision reaches 0.943 ns on the
routed databases by sizing, threshold swaps and buffering, within 4% of each
level's instances, and each ECO round is proved equivalent to the frozen
netlist.

11.1 Results so far
-------------------

The runs so far give the figures below at SS, with WNS in picoseconds. The
bank runs are named as in the project's run records. The placement runs have
ideal clocks, and all rest on the typical-only SRAM model, so they are
estimates. The first top placement had the 48 um strip, and the strip
height of the second is not recorded.

===============================  ======  =====  ========  ========  ==========
Run                              Cells   Regs   WNS at    WNS at    Hold
                                                980 ps    943 ps
===============================  ======  =====  ========  ========  ==========
bank placement                   10,473  1,499  +72.4     +36.5     +17.7
bank-signoff-1, extracted                1,501  +42.2               +14.2 FF
top placement, first RTL         34,598  5,468  -485.4    -502.8    +18.8
top placement, shortened paths           5,669  +80.4     +44.5     +20.7
===============================  ======  =====  ========  ========  ==========

In bank-signoff-1 the bank's clock latency averages 212.7 ps at SS, its skew
is 16.6 ps and its port registers are within 9.0 ps of the mean. Its
utilization is 49.9%. The bank's placed cells are mostly RVT, with no SLVT.
The bank's tag-read path runs through the tag syndrome (to 486 ps) and the
error and victim selection (to 837 ps) into the hit register, about 597 ps
of logic after the macro against the 645 ps above. The top's synthesis now
gives 25,955 cells, more than the specification's estimate of 17,000 for
the top's own logic, mostly in the MSHRs and the DAB, and inside its limit.
About 8 to 10% of them are SLVT.

The top's first placement missed by 485 ps, and the RTL was changed for
each cause. The bank scan ports ran 600 to 850 um to the west-edge scan pins
against a 50% budget of ``clk``, so every chain now enters and leaves
through an AND gate with ``scan_en`` and the scan ports are constant in
``func``. The issue-or-park decision had 19 to 27 logic levels after the
sleep state, so the line matches for the input slots are now registered a
cycle ahead, the MSHR and DAB picks are one-hot and the bank's awake state
is a flip-flop, and the decision stays in one cycle. The input slot's write
data now stay in two slots with pointers instead of moving. Bank 3's
``idle`` and the core reset to bank 3 were wire-bound, so the bank drives
``idle`` from a flip-flop and registers its reset before the fan-out.

After the changes, the top placement met 943 ps with a WNS of +44.5 ps. That
path is not one of those of DR-12, and its end points are not recorded here.
The worst paths of DR-12 are the DAB candidate key (+51.4 ps), the MSHR fill
candidate (+63.3 ps), the bank read data to ``core_rsp_data`` (+67.5 ps) and
the write-bus register to the banks (+96.6 ps), and the fill buffer's read
into the write-bus register has +495.8 ps.

The routed layouts of the base revision give the figures below, from the
sign-off runs and from flat timing of both levels with their own netlists
and parasitics (``make -f flow/calvert_l2c.mk flat-timing`` and
``revision-timing``). They rest on the typical-only SRAM model.

=================================  ===========  ===========  ==========
Run                                Setup at     Setup at     Hold, FF
                                   980 ps       943 ps
=================================  ===========  ===========  ==========
bank-signoff-8 (bank-route-4)      +72.7        +36.8        +8.4
top-signoff-9 (top-route-7)        +7.1         not run      +19.0
Flat, both levels                  +12.3        -23.6        +8.4
Flat, after the ECO rounds         not run      +26.6        +18.2
=================================  ===========  ===========  ==========

At 943 ps the flat base misses on 528 ends, most of them bits of
``core_rsp_data`` on the read bus from the end banks, as Section 11
estimates. The ECO rounds of the 1.06 GHz revision close them.

12 Protocol models
==================

Two Murphi models check the ordering and replay rules, and are described in
the Calvert-L2C Murphi models document. The message model covers the core,
the slice as transactions and the mesh stop, with credits on both sides of
each channel and one reset of ``rst_n``. The pipeline model covers the issue,
park, replay and miss pipeline cycle by cycle, with the reservation tables,
credit holds, DAB order, MSHR re-match, single tag-error replay and the
sleep controller in one mode per run. Both run at the smallest sizes at
which requests collide on a line, a set, an MSHR, a bus and a credit. In one
``make model`` run the message model and the pipeline model in modes 0, 1
and 2 found no error, and each model found its planted bug.

The faults that the models found are settled in the interface datasheet and
listed as F1a, F1b, F2 and F3 in the Calvert-L2C design review. Their writer
also had to decide points that the specification left open, and the models
take them as follows:

* The memory serves one line's requests in arrival order and holds a read
  behind an earlier write-back until the write-back's two data beats are in.
* A victim's write-back request leaves in the cycle of its eviction, on a
  credit held since issue.
* A reset of ``rst_n`` drops the requests inside the mesh stop, and the memory
  keeps its contents. Nothing sent before the reset comes back after it, so
  the model takes the drain rule of the interface datasheet, Section 5.1, as
  one step and does not check it.
* A request that finds the buses or credits taken waits in the input register
  and is not parked.
* A read that misses on a line with an MSHR waits for that MSHR, and with
  every MSHR busy for any MSHR to free.

The pipeline model answers the core from the fill buffer in the cycles of a
read's beats, while the top's RTL uses the core response cycles T+4 and T+5
(Section 3.1), so that timing is not what the model checked. The pipeline
model has one way per set, one MSHR and at most three core requests a run.

13 Verification
===============

The slice is checked at its ports against the interface datasheet. The
reference model (``model/l2c_model.py``) gives the outcome of each request
in acceptance order, with uncorrectable errors, failed mesh reads and
resets, and its own tests run under ``pytest``. The Murphi models check the
ordering and replay rules (Section 12). The bank and top smoke tests in
``tests/unit`` are for debugging. The top-level testbench drives the slice
only through its ports, with models of the core, the mesh stop and the
register master, and its runs are listed in the Calvert-L2C top-level
testbench document, Section 2. The four-state reset test and the scan shift
check (Section 10) complete the set.

13.1 Cases of the second review of the plan
-------------------------------------------

A second review of the plan raised six cases, listed as R2-1 to R2-6 in the
Calvert-L2C design review. Each has a directed testbench sequence, which
must show the rule below on the RTL. The sequences run inside the sign-off's
bench runs (power_up and reset_mesh in ``test=reset_core``, line_race in
``test=miss``, tag_replay, mesh_fail and tag_double in ``test=errors``), and
each also runs alone under its own name through ``tests/run_bench.sh``. All
six pass on this checkout (testbench document, Section 5).

=====  ===============  ====================================================
Case   Sequence         Check
=====  ===============  ====================================================
R2-1   test=power_up    The tag macros start with random words, valid and
                        dirty ones among them, and a later rst_n comes with
                        16 sets of every bank full of dirty lines.
                        core_req_ready must stay low until all 64 rows of
                        the eight tag macros have been written, and rise
                        within 80 cycles. Every line that the old tags name,
                        and one more line in each set, must miss and be read
                        from memory, and no write-back may leave.
R2-2   test=line_race   A read and a write-back of one absent line are sent
                        0 to 8 idle cycles apart, in both orders and with a
                        second read after the write-back, at mesh latencies
                        that move the fill across them. Each read must
                        return the data due by acceptance order, each line
                        must be held in one way only, and each must be
                        written back once, with its newest data, when its
                        set is refilled.
R2-3   test=tag_replay  A read in bank 0 meets a single tag error, and a
                        read in another bank follows 1 to 8 cycles later. A
                        write-back of a present line, and one of an absent
                        line, meet a single tag error, and a read of the
                        line follows 0 to 6 cycles later. Every read must
                        return its own data without an error, no mesh read
                        may leave for a present line, and TAG_ERRORS must
                        count each error once.
R2-4   test=reset_mesh  rst_n falls with mesh reads and write-backs past the
                        mesh stop, in three rounds. The testbench holds
                        rst_n low until their answers have come back and
                        been discarded. New misses then reuse the MSHR
                        indices and must return their own lines, and no data
                        beat or response may arrive for an index with no
                        read open since the reset.
R2-5   test=mesh_fail   30 failed reads, more than there are MSHRs, with
                        reads and write-backs of their lines parked behind
                        them. Each failed read must be answered with
                        core_rsp_err on both beats and install nothing,
                        MESH_ERRORS must count 30, and later reads must miss
                        again. A victim leaves with mesh_dout_err, and two
                        later reads of it must be answered as failed.
R2-6   test=tag_double  A fill meets a double tag error in another way of
                        its set with two reads parked on its line, a fill
                        meets a single and a double error, and a write-back
                        hit and a write-back miss meet a double error in
                        another way. No fill may be cancelled or answered
                        twice, the parked reads must hit, the written lines
                        must reach memory once with their data when the sets
                        are refilled, and the lines lost to the errors
                        never.
=====  ===============  ====================================================

The reference model gives the outcomes after a reset (R2-1, R2-4), of
failed reads and of lines written with ``mesh_dout_err`` (R2-5), and of
double tag errors met by reads and write-backs (R2-6), as requests in order
(``model/tests``). It has no timing and no mesh, so it cannot show the races
of R2-2 and R2-3, the drain of R2-4 or an error that falls between a miss
and its fill, and it takes the drain rule as given.
