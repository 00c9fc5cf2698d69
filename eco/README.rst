.. ===========================================================================
.. README.rst  ECO rounds of the 1.06 GHz revision
.. ===========================================================================

###########################
1.06 GHz revision by ECO
###########################

The 1.06 GHz revision of Calvert-L2C runs the core clock ``clk`` at
0.943 ns, against 0.980 ns in the base revision. Logic function, floorplan,
macros, pins and power grid are those of the base revision's routed
databases. The revision is reached by timing ECO rounds on those databases,
the bank first and then the top, which reads the revised bank's views. The
base's RTL, constraints and flow scripts are unchanged, so ``make`` still
rebuilds the base databases that the rounds start from.

1 Build
=======

The make targets below build and check the revision. Each runs the base
flow first where its databases are missing or out of date, and every step of
the revision reads ``CLK_PERIOD_PS=943``.

=========================  ==================================================
Target                     Result
=========================  ==================================================
``make eco-bank``          ``build/l2c_bank_eco``: rounds of ``eco/l2c_bank``,
                           then GDS, final DEF, netlist and views
``make eco-top``           ``build/calvert_l2c_eco``: the bank's revised views,
                           rounds of ``eco/calvert_l2c``, then GDS with the
                           revised bank merged, final DEF, netlist and views
``make eco``               Both levels
``make eco-timing``        Worst setup and hold slack and their totals, SS and
                           FF, before the first round and after each round
``make eco-equivalence``   Each round's netlist proved equal to the base's
                           final netlist
``make eco-signoff``       Both levels signed off, bank first
=========================  ==================================================

The base folders ``build/l2c_bank`` and ``build/calvert_l2c`` are only read.
A level's revision starts from a copy of its base ``5_route.odb``, the
routed database that the base flow's finish reads, with the base's final DEF
as the reference for counting changes. Each round is a stage of its own
(``flow/scripts/stage.py``) that runs again only when its script, the
scripts it sources, its settings or the round before it change. The last
round's database then goes through the base flow's own finish and views,
called with ``BUILD`` set to the revision's folder and ``FINISH_AFTER`` set
to the rounds. The finish places the metal fill, writes the final DEF and
netlist and merges the GDS; at the top the bank's revised GDS is merged.
The views are written one corner a session, as in the base flow.

2 Rounds
========

A round script sources ``round_start.tcl``, makes its changes and sources
``round_end.tcl``. The start reads the database, the SLVT cell library
beside the base's LVT and RVT, the slow and fast Liberty, the functional SDC
at 943 ps and parasitics extracted from the routed wires, then removes the
fill cells and opens an incremental global route. The end legalizes the new
and resized cells with every other cell locked, removes the wires of each
net whose pins changed or moved, routes them globally and in detail (the
detailed router is called again, up to three times, while its report lists
markers, and the round fails if any are left), places
the fill cells again, connects the supplies and extracts again. It writes
the database, DEF, netlist and SDC of the round.

The following rounds are applied, in the order of their file names.

=======  ======================  ========================================  ==========
Level    Round                   Moves                                     Margin
=======  ======================  ========================================  ==========
bank     ``01_setup``            Threshold swaps and larger sizes on       45 ps, SS
                                 setup paths, no cell added
bank     ``02_hold``             Delay buffers and sizes on hold paths,    15 ps, FF
                                 mainly at the data SRAMs' write data
top      ``01_setup``            Threshold swaps and larger sizes on       10 ps, SS
                                 setup paths, no cell added
top      ``02_setup_buffer``     Buffers, cloned drivers, swaps of like    15 ps, SS
                                 pins, sizes and threshold swaps on the
                                 setup paths left after round 1
top      ``03_slew``             Larger buffers at pins over their slew    limit
                                 limit
=======  ======================  ========================================  ==========

Only sizes, threshold swaps, buffers, inverter pairs, cloned gates and swaps
of like pins are used. Logic is never remapped.

3 Limits on a round
===================

Every round is held to the limits below. A round stage fails, and writes no
stamp, where the first two are broken.

==========================  ===============================================
Limit                       Check
==========================  ===============================================
At most 4% of the level's   ``count_changes.py``: instances added, removed,
instances touched           resized or moved against the round's input, as
                            a share of the base's instances without fill,
                            decap and tap cells
SLVT at most 35% of cells   ``flow/scripts/check_vt_share.py`` on the
                            round's netlist
Logic unchanged             ``make eco-equivalence``, and the sign-off's
                            ``equiv``, ``rtl`` and ``frozen`` checks
==========================  ===============================================

4 Sign-off
==========

Each level has a sign-off configuration of its own for the revision:
``signoff/l2c_bank_eco.toml`` and ``signoff/calvert_l2c_eco.toml``. They
include ``signoff/l2c_bank_eco.limits.toml`` and
``signoff/calvert_l2c_eco.limits.toml``, which repeat the base limits with
``clk`` at 0.943 ns, a setup uncertainty of 0.0283 ns and, at the top, a
crossing bound of 0.943 ns. Both modes get ``CLK_PERIOD_PS = "943"``, which
the constraints read. The design files ``designs/l2c_bank_eco.json`` and
``designs/calvert_l2c_eco.json`` differ from the base ones only in the
period of ``clk``, because the testbench is driven at the design file's
period, and power is taken from that run.

The ``[frozen]`` table of each configuration starts from the level's base
final DEF and keeps its ports, logic, pins, pin order and outline. The top's
bank macro names the revised bank's views and GDS, and its ``report`` key
names the report file of the bank's own revision run, which the ``levels``
and ``ir`` checks read (``-D bank_report=PATH/report.json`` where that run
had an ``--out`` of its own).

5 Spare cells
=============

The early-wake revision carries groups of spare cells at both levels, so
that a later fix can be made in the metal layers alone. They are added by a
round of their own, which sources ``eco/spares.tcl`` between
``round_start.tcl`` and ``round_end.tcl``. At the bank this is
``eco/l2c_bank_wake/01_spares.tcl``. At the top it follows the functional
patch round, so that the groups are spread over the patched logic.

5.1 Mix
-------

Every group holds the twelve cells below, all of the RVT library. A fix of a
few gates, with up to two new registers, can be built from one group.

=========  ========================  ==========================
Kind       Cell                      Inputs tied low
=========  ========================  ==========================
``inv``    ``INVx2_ASAP7_75t_R``     A
``buf``    ``BUFx4_ASAP7_75t_R``     A
``nand2``  ``NAND2x1_ASAP7_75t_R``   A, B
``nor2``   ``NOR2x1_ASAP7_75t_R``    A, B
``and2``   ``AND2x2_ASAP7_75t_R``    A, B
``or2``    ``OR2x2_ASAP7_75t_R``     A, B
``xor2``   ``XOR2x1_ASAP7_75t_R``    A, B
``aoi22``  ``AOI22x1_ASAP7_75t_R``   A1, A2, B1, B2
``oai22``  ``OAI22x1_ASAP7_75t_R``   A1, A2, B1, B2
``dff0``   ``DFFHQNx1_ASAP7_75t_R``  CLK, D
``dff1``   ``DFFHQNx1_ASAP7_75t_R``  CLK, D
``tie``    ``TIELOx1_ASAP7_75t_R``   none, drives the others
=========  ========================  ==========================

Each cell is named ``spare_<row>_<column>_<kind>``, where row and column
number the group's grid square from the south-west corner of the core,
starting at 0. A cell that a fix takes into use is renamed
``used_<row>_<column>_<kind>``, so that it keeps its group. The tie cell is
never taken into use, because it holds the rest of its group. The tie cell drives the net ``spare_<row>_<column>_tie_low``,
which holds every input of the group, the flip-flops' clock and data
included. Outputs are left open. Every cell of a group and its tie net are
marked dont_touch once connected, so that repair leaves them alone. A spare
flip-flop marked so would stop the clock tree builder, but the rounds never
build the tree again.

5.2 Placement rule
------------------

The core is divided into squares of one pitch, counted from its south-west
corner. Every square that holds a logic cell gets one group. A logic cell is
a standard cell of class CORE, which leaves out fill, decap, tap, tie and
spare cells. The group starts at the logic cell nearest the middle of its
square, so a square over an SRAM gets its group at the edge of the logic
beside it. ``round_end.tcl`` then legalizes the new cells into free sites
with every other cell locked, and routes the tie nets.

The rule that the layout must meet is that every such square has its group
and every logic cell lies within one pitch of the centre of some group.

=========  ========  =============  ======================================
Level      Pitch     Distance       Round
=========  ========  =============  ======================================
bank       35 um     35 um          ``eco/l2c_bank_wake/01_spares.tcl``
top        50 um     50 um          the round after the functional patch
=========  ========  =============  ======================================

The bank's logic fills the channels between its SRAM columns and the strip
along its south edge. The top's logic lies in one strip, 76 um high, along
the south edge of the die, which a 50 um grid covers with two rows of
groups.

The top's round is written like the bank's, with its own pitch:

.. code-block:: tcl

   source $::env(ECO_SCRIPTS)/round_start.tcl

   # Top grid: a group in every 50 um square that holds logic
   set spare_pitch 50
   source $::env(ECO_SCRIPTS)/spares.tcl

   source $::env(ECO_SCRIPTS)/round_end.tcl

The pitch is set in the round script and not in the environment, because a
round's stage runs again when its script changes. ``eco/eco.mk`` lists
``eco/spares.tcl`` among the inputs of every early-wake round, so an edit of
it runs those rounds again.

5.3 Check
---------

``flow/scripts/check_spares.py`` reads a level's final DEF with the cell and
macro LEFs, counts the spares by kind and group, and fails (exit 1) where a
group lacks a kind of the mix or has the wrong cell, where an unused spare's
input is not on its own group's tie net or shares it with any other pin,
where an unused spare's output is connected, where a square with logic has no group, or where a logic cell
is farther than the distance from every group's centre. It exits 2 where the
DEF or a LEF can't be read in full: an unparsed line, a missing section, a
count that doesn't match, a cell without a LEF master or an unplaced logic
cell. With ``--table FILE`` it writes a table of every spare, with its group,
the group's centre and its place, for the integration notes.

.. code-block:: sh

   python3 flow/scripts/check_spares.py --def LEVEL_final.def \
       --lef CELLS.lef --lef MACRO.lef --pitch 35 --max-distance 35 \
       --table spares.rst

6 Early-wake revision
=====================

The early-wake revision (datasheet, Section 1.3) changes one condition of
standby mode. It is made on the routed databases of the 1.06 GHz revision,
after the rounds of Section 2, and runs at the same period under the same
limits. ``make wake`` builds it into ``build/l2c_bank_wake`` and
``build/calvert_l2c_wake``, and the sign-off configurations are
``signoff/l2c_bank_wake.toml`` and ``signoff/calvert_l2c_wake.toml``.

=========  ======================  ========================================
Level      Round                   Moves
=========  ======================  ========================================
bank       ``01_spares``           Spare groups (Section 5), nothing else
top        ``01_function``         The functional patch, new cells in free
                                   sites
top        ``02_setup``            Sizes, buffers and clones of the
                                   patch's cells, threshold swaps of start
                                   cells on the paths left
top        ``03_spares``           Spare groups (Section 5)
=========  ======================  ========================================

The bank's function does not change, so its only round adds the spares, and
its ``[frozen]`` table keeps logic and placement as well as ports, pins, pin
order and outline.

6.1 Functional patch
--------------------

No tool derives a functional patch, so ``flow/scripts/eco_patch.py`` does it
in the following steps (``make wake-patch``).

1. The changed RTL is synthesized as the base is, with ``L2C_REVISION=1`` and
   at 943 ps, into ``build/calvert_l2c_wake/synth``. This netlist is the
   sign-off's ``files.synth``.
2. Both netlists, the synthesized one and the final netlist of the 1.06 GHz
   revision, are read with the cell functions of the Liberty files. Every
   register state, input port and macro output is a free variable, named by
   its instance and pin, so that the two netlists share them.
3. Every end point (register and macro inputs, clock gate enables and
   output ports) is compared in a miter of the two netlists. ABC's
   functional reduction proves an output of the miter constant 0 where the
   end point is unchanged. An end point that is not proved unchanged is
   patched.
4. The new netlist's fan-in cone of each changed end point is copied. A
   simulation of 12,288 weighted random patterns proposes, for each net of
   the cone, an old net with the same values (or the complement). Those
   pairs are proved in a second miter, and the copy stops at every proved
   pair, using the old net or an inverter of it.
5. The old drivers of the changed end points are swept where nothing else
   reads them, and then the cells that fed only those drivers.

The patch is written as a Tcl script of database commands, which
``eco/calvert_l2c_wake/01_function.tcl`` applies. The round places each new
cell at the centre of the cells that it connects to, and ``round_end.tcl``
legalizes it with every start cell locked and routes the changed nets. The
patch's report (``build/calvert_l2c_wake/patch/report.txt``) lists the
changed end points, the cells added and the cells removed. The removed cells
are named under ``except`` in the top's ``[frozen]`` table, because the
placement check counts a removed cell as moved.
