.. ===========================================================================
.. README.rst  Layout and sign-off runs of both levels
.. ===========================================================================

####
Runs
####

The bank partition ``l2c_bank`` is built by ``flow/flow.mk`` in the stages
synth, floorplan, place, cts, route, finish and views, at a 980 ps clock.
The top ``calvert_l2c`` is built by ``flow/calvert_l2c.mk`` in the same
stages. Its SRAM clock gates are made stronger in the hook after detailed
routing (top-route-7 on).
Every run that decided something about its layout is listed below, and each
has a record of its own in this folder.

1 Runs
======

The table gives the figures of each run. Slack is the worst over the slow
and fast corners, from extracted parasitics after routing and from the
flow's estimate before it. Overflow is that of global routing against the
real tracks, DRC the markers that are counted against the layout, and area
the design area with the SRAMs.

======================  ====================  ========  ========  =========  ========  ======  ==========
Run                     Stage reached         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)
======================  ====================  ========  ========  =========  ========  ======  ==========
bank-synth-1            synthesis             +3.0      0         -          -         -       16,667
top-synth-1             synthesis             +1.0      0         -          -         -       -
bank-place-1            placement             +72.4     0         +17.7      -         -       17,444
top-place-1             placement             -485.4    -25,370   +18.8      -         -       -
top-place-2             placement             +80.4     0         -          -         -       -
bank-cts-1, A           clock tree            -68.2     not read  -87.2      -         -       -
bank-cts-1, B           clock tree            +10.4     not read  -27.9      -         -       -
bank-route-1            GDS and views         +31.2     0         +14.3      0         0       17,546
bank-signoff-0          sign-off, part        +37.8     0         +16.2      0         0       17,546
bank-route-2            GDS and views         +35.4     0         +17.0      0         0       17,563
bank-signoff-1          sign-off, FAIL        +42.2     0         +14.2      0         0       17,563
bank-signoff-2          sign-off, FAIL        +42.2     0         +14.2      0         0       17,563
bank-signoff-3          sign-off, FAIL        +42.2     0         +14.2      0         0       17,563
bank-signoff-4          sign-off, OPEN        +42.2     0         +14.2      0         0       17,563
bank-signoff-5          sign-off, OPEN        +42.2     0         +14.2      0         0       17,563
bank-signoff-6          sign-off, PASS        +42.2     0         +14.2      0         0       17,563
top-cts-1               clock tree            +0.6      0         +15.0      -         -       -
top-grt-1               global route          not read  not read  -          80,990    -       -
top-grt-2               global route          -123.9    -19,277   -          0         -       -
top-route-1             detail route          -67.0     -1,012    -          0         81,312  -
top-route-2             GDS                   +4.7      0         +18.3      0         0       152,849
top-route-3             GDS                   +14.6     0         +17.0      0         0       152,727
top-signoff-1           sign-off, stopped     -2.5      -5.5      +17.7      0         open    152,849
top-signoff-2           sign-off, part        +4.9      0         +16.5      0         -       152,727
top-signoff-3           sign-off, part        -         -         -          -         -       152,849
top-signoff-4           sign-off, FAIL        +4.9      0         +16.5      0         0       152,727
top-grt-3               global route          not read  not read  -          6,500     -       -
top-route-4             GDS                   +20.4     0         +15.7      0         0       -
top-signoff-5           sign-off, part        passes    0         passes     0         -       -
top-grt-4               global route          -         -         -          missed    -       -
top-grt-5               global route          -         -         -          missed    -       -
top-route-5             GDS, after ECO        +20.8     0         +15.7      0         0       -
top-signoff-6           sign-off, stopped     passes    0         passes     0         open    -
top-signoff-7           sign-off, FAIL        +26.1     0         +13.4      0         0       -
bank-signoff-7          sign-off, PASS        +42.2     0         +14.2      0         0       17,563
top-signoff-8           sign-off, PASS        +26.1     0         +13.4      0         0       -
bank-route-3            GDS and views         +24.1     0         +19.2      0         0       -
top-grt-6               global route          -         -         -          missed    -       -
bank-route-4            GDS and views         +67.8     0         +13.4      0         0       17,580
top-route-6             GDS                   -64.0     -592.4    +13.5      0         0       -
top-grt-7               global route          -         -         -          missed    -       -
top-route-7             GDS                   +12.0     0         +19.2      0         0       -
bank-signoff-8          sign-off, PASS        +72.7     0         +8.4       0         0       17,397
top-signoff-9           sign-off, PASS        +7.1      0         +19.0      0         0       140,591
eco-1, bank             two ECO rounds        +41.7     0         +19.6      0         0       -
bank-eco-signoff-1      sign-off, PASS        +48.0     0         +19.2      0         0       17,405
eco-1, top              three ECO rounds      +14.7     0         +19.2      0         0       -
top-eco-signoff-1       sign-off, PASS        +13.1     0         +19.0      0         0       -
bank-release-1          release, PASS         +72.7     0         +8.4       0         0       17,397
top-release-1           release, PASS         +7.1      0         +19.0      0         0       140,591
bank-eco-release-1      release, PASS         +48.0     0         +19.2      0         0       17,405
top-eco-release-1       release, PASS         +13.1     0         +19.0      0         0       -
bank-release-1.0.1      release, PASS         +72.7     0         +8.4       0         0       17,397
top-release-1.0.1       release, PASS         +7.1      0         +19.0      0         0       140,591
bank-eco-release-1.0.1  release, PASS         +48.0     0         +19.2      0         0       17,405
top-eco-release-1.0.1   release, PASS         +13.1     0         +19.0      0         0       -
wake-spares-1, bank     spare round, by hand  +41.5     0         +19.6      -         0       -
wake-spares-1, top      spare round, by hand  +14.7     0         +19.2      -         0       -
wake-1, bank            spare round           +41.5     0         +19.6      0         0       -
bank-wake-signoff-1     sign-off, FAIL        +48.0     0         +19.2      0         0       17,438
bank-wake-signoff-2     sign-off, PASS        +48.0     0         +19.2      0         0       17,438
bank-wake-release-1     release, PASS         +48.0     0         +19.2      0         0       17,438
wake-1, top             three rounds          +11.6     0         +19.2      0         0       -
top-wake-signoff-1      sign-off, PASS        +12.6     0         +19.0      0         0       140,743
bank-release-1.1        release, PASS         +72.7     0         +8.4       0         0       17,397
top-release-1.1         release, PASS         +7.1      0         +19.0      0         0       140,591
bank-eco-release-1.1    release, PASS         +48.0     0         +19.2      0         0       17,405
top-eco-release-1.1     release, PASS         +13.1     0         +19.0      0         0       -
bank-wake-release-1.1   release, PASS         +48.0     0         +19.2      0         0       17,438
top-wake-release-1.1    release, PASS         +12.6     0         +19.0      0         0       140,743
top-grt-8               global route          -         -         -          missed    -       -
top-route-8             GDS                   +18.8     0         +15.5      0         0       -
bank-signoff-9          sign-off, PASS        +72.7     0         +8.4       0         0       17,397
top-signoff-10          sign-off, PASS        +27.1     0         +14.9      0         0       140,710
eco-2, top              three ECO rounds      +13.9     0         +15.5      0         0       -
bank-eco-signoff-2      sign-off, PASS        +48.0     0         +19.2      0         0       17,404
top-eco-signoff-2       sign-off, PASS        +16.8     0         +14.8      0         0       -
wake-2, top             three rounds          +12.9     0         +15.5      0         0       -
bank-wake-signoff-3     sign-off, PASS        +48.0     0         +19.2      0         0       17,438
top-wake-signoff-2      sign-off, PASS        +16.1     0         +15.0      0         0       140,832
======================  ====================  ========  ========  =========  ========  ======  ==========

The rows before bank-cts-1 are at 980 ps with ideal clocks, from the
synthesis estimate or the placed design's estimated parasitics. The top's
synthesis and placement rows count only the top's own logic, with the bank
taken from its timing view. The two trials of bank-cts-1 are before any
timing repair. bank-signoff-0
ran on the layout of bank-route-1, and bank-signoff-1 to 5 on that of
bank-route-2, while the testbench changed between them. bank-signoff-5 is
the first in which only the mutant check stays open, and bank-signoff-6,
with the bench at the bank's own ports, gives SIGNOFF PASS. Sign-off extracts
the parasitics itself and holds ``scan_en`` in each mode, where the flow's
report leaves it free. Which of the two makes the few picoseconds between
their slacks was not traced.

The top's rows from top-cts-1 on use the routed bank views of bank-route-2.
top-cts-1 is the last of three clock-tree trials, on placement estimates.
The overflow of top-grt-1 is that after 10 of its 30 rounds, which ended
in an error; top-grt-2 and later have the strip of 280 rows. top-route-1
was stopped in detailed routing with the markers given. The slacks of
top-route-2 and top-route-3 come from the flow's own extraction, one corner
a session, with ``scan_en`` at 0. top-route-3 was built under a scratch
build folder and judged only by top-signoff-2, which ran slack and
electrical alone. top-signoff-1 had not ended when it was recorded: its drc
check was in its first 27 of 465 windows, so its DRC column is open (see
``calvert_l2c_signoff_1.rst``).

top-signoff-4 is the top's first whole sign-off, on top-route-3. Its
DRC column counts the markers of rules that stock blocks do not break, inside
their windows. top-grt-3 is the first layout with the SRAM clock gates and
a denser grid (M6 every 5.4 um), which overflowed at global routing by about
6,500 tracks in the SRAM columns. top-route-4 has the grid that routed, and
top-signoff-5 judged it with every check but drc, bench, coverage and
mutants. top-grt-4 and top-grt-5 set the stronger SRAM clock gates before
the tree, at four and at eight threads, and missed at global routing.
top-route-5 is top-route-4 with those gates set by an ECO on the routed
database, and its setup is the flow's final report. top-signoff-6 ran on
top-route-4 and was stopped in drc, with the gate outputs' slew open.
top-signoff-7 failed only on ``levels``, because the bank's own run
predated a change of its bench files. After bank-signoff-7, top-signoff-8
gave SIGNOFF PASS on the same layout.

The rows from bank-route-3 on belong to the outline of the specification's
goals (``calvert_l2c_route_6.rst``). The bank's core is set by 53%
utilization, and its pins are placed by the floorplan script from
bank-route-4 on. top-grt-6 missed at global routing on bank-route-3's
pins, top-route-6 missed setup into the SRAMs after the late gate swap,
and top-grt-7 missed at global routing with the gates swapped after the
tree. top-route-7 swaps them on the routed database ahead of the repair on
extracted wires, and is the base revision's top. The rows eco-1 give the
flow's extraction at 0.943 ns after the last ECO round of each level, and
the ECO sign-off runs judge those layouts at 0.943 ns
(``eco_revision_1.rst``). The slacks of the rows at 0.980 ns are at that
period. Area is the sign-off's cell and macro area where a sign-off run
gives it.

The rows release-1 are the four configurations with the release bars,
run by ``make signoff RELEASE=1`` in a clean clone of release 1.0 on layouts
that are byte-identical to bank-route-4, top-route-7 and eco-1
(``release_1.rst``). The rows release-1.0.1 are the same four
configurations from one call of ``make signoff RELEASE=1`` in a fresh clone
of release 1.0.1, which built every layout itself, byte-identical again,
with the lock check (``release_1_0_1.rst``).

The rows release-1.1 are the six configurations from one call of ``make
signoff RELEASE=1`` in a fresh clone of release 1.1, which built every
layout of the three revisions itself (``release_1_1.rst``).

The rows wake-spares-1 are the spare round of the early-wake revision,
tried by hand on copies of eco-1's last round databases, with the flow's
extraction after the round (``spares_trial_1.rst``).

The rows from top-grt-8 on are the layouts and sign-off runs of the mended
RTL of commit ``52a3498`` (``rtl_fix_1.rst``). top-grt-8 missed at global
routing after the repair of the global route, and top-route-8 has the
stretch below the SRAM columns derated by 10%. The rows eco-2 and wake-2 give
the flow's extraction after the last round at 0.943 ns, and every sign-off
run of these rows ran with the release bars, one at a time, in the working
checkout. The banks' layouts are those of release-1.1. ``make handoff``
and ``make handoff-timing`` on these layouts are the run handoff-2.

The rows wake-1 are the early-wake revision's rounds at 0.943 ns, with the
flow's extraction after the last round of each level, and the sign-off runs
below them judge those layouts (``wake_revision_1.rst``). bank-wake-signoff-1
failed on the frozen check, which counts the spare flip-flops as added
registers, and on the missing record; the spares were then excepted.

2 Records
=========

The records are the following files.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``synthesis_trial.rst``        First cell counts and the MSHR count chosen
``top_place_timing.rst``       The top's first placement and its RTL fixes
``l2c_bank_cts_1.rst``         Where the SRAM clocks hang on the tree
``l2c_bank_route_1.rst``       First routed bank, faults in the report
                               scripts, bank-signoff-0
``l2c_bank_signoff.rst``       bank-route-2 and the whole sign-off runs
``l2c_bank_signoff.txt``       Lines of the report of bank-signoff-4
``l2c_bank_signoff_5.txt``     Lines of the report of bank-signoff-5
``l2c_bank_signoff_6.txt``     Lines of the report of bank-signoff-6
``signoff.csv``                Figures that ``signoff run --record`` wrote
``rtl_fix_1.rst``              The top of every revision on the mended RTL:
                               top-grt-8, top-route-8, eco-2, wake-2 and
                               their sign-off runs
``calvert_l2c_route_1.rst``    The top from placement to GDS: strip height,
                               SRAM clocks, layer rule, repair after routing
``calvert_l2c_signoff_1.rst``  top-signoff-1 and the partial run of
                               top-route-3
``calvert_l2c_signoff_1.txt``  Lines of the report of top-signoff-1
``calvert_l2c_signoff_4.rst``  top-signoff-4, the grid rework and
                               top-signoff-5
``calvert_l2c_signoff_4.txt``  Lines of the report of top-signoff-4
``calvert_l2c_signoff_7.rst``  The gate ECO, top-route-5 and top-signoff-7
``calvert_l2c_signoff_7.txt``  Lines of the report of top-signoff-7
``calvert_l2c_signoff_8.txt``  Lines of the report of top-signoff-8
``l2c_bank_signoff_7.txt``     Lines of the report of bank-signoff-7
``calvert_l2c_route_6.rst``    The bank at 53% and its top, bank-route-3 to
                               top-route-7
``eco_revision_1.rst``         Starting point, rounds and sign-off of the
                               1.06 GHz revision
``signoff_9.txt``              Lines of the reports of bank-signoff-8,
                               top-signoff-9 and both ECO sign-off runs
``release_1.rst``              Release 1.0: the four configurations with
                               the release bars from one clean clone
``release_1.txt``              Lines of the reports of release-1
``release_1_0_1.rst``          Release 1.0.1: one call from a fresh clone,
                               and the hand-off folders read alone
``release_1_0_1.txt``          Lines of the reports of release-1.0.1
``wake_revision_1.rst``        wake-1: the early-wake revision's functional
                               patch, rounds, own checks and sign-off runs
``wake_revision_1.txt``        Lines of the reports of wake-1
``mutant_proofs_1.rst``        mutant-proofs-1: the proofs of the top's
                               mutants 90 and 108 from the repository, with
                               their seeded cases
``mutant_proofs_2.rst``        mutant-proofs-2: the proofs of the bank's
                               mutants 7, 11 and 15 added to those of the
                               top, all cases from one call
``mutant_proofs_3.rst``        mutant-proofs-3: the proofs on the RTL of
                               52a3498, mutant 108 on the buffer and arbiter
                               together
``spares_trial_1.rst``         Spare groups tried on both routed levels,
                               and the check seen to fail
``release_1_1.rst``            Release 1.1: the six configurations from
                               one call in a fresh clone, the layouts
                               compared, the hand-off read alone
``release_1_1.txt``            Lines of the reports of release-1.1,
                               written by ``report_lines.py``
``release_1_1_layout.sha256``  Sums of the layout files of release-1.1,
                               written by ``make layout-sums``
``rtl_fix_1_layout.sha256``    Sums of the layout files of rtl-fix-1 at
                               commit ``cebdf06``, written by the command of
                               ``make layout-sums``
=============================  ==============================================
