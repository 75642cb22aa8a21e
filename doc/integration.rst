.. ============================================================================
.. integration.rst  Notes for placing the lookup block in the chip
.. ============================================================================

===============================
Mafikeng-TCAM Integration Notes
===============================

Mafikeng-TCAM is delivered as one hard block, tcam_top, with its four tiles
already placed inside it. These notes give what the chip team needs to
place it, feed it, clock it and test it. Ports, registers and ordering rules
are given in the Mafikeng-TCAM Interface Specification.

1. Views
========

The views of the block are built by make handoff into build/handoff/ from
the routed databases of both levels, and are given in the following table.
make handoff writes the views of release 1.1, and make handoff-1.0 those of
release 1.0 into build/handoff_1.0/ (section 7). Nothing under build/ is
committed.

============ ========================================= ==================================================
View         File                                      Contents
============ ========================================= ==================================================
Layout       tcam_top.gds                              tcam_top with the tile layout merged in
Abstract     tcam_top.lef                              outline, pins, obstructions and supply pins
Timing       tcam_top_ss.lib, tcam_top_tt.lib,         extracted timing model of each corner
             tcam_top_ff.lib
Netlists     tcam_top.v, tcam_tile.v                   routed netlist of each level
Parasitics   tcam_top.spef, tcam_tile.spef             extracted parasitics of each level
Constraints  tcam_top_MODE.sdc, tcam_tile_MODE.sdc     plain constraints of each level in func, mbist and
                                                       shift mode
Scan chains  tcam_top_scan_chains.txt                  ports, clock, length, flop order and inversion of
                                                       each of the 33 chains
Memory BIST  tcam_top_bist.rst                         the Mafikeng-TCAM Memory BIST
============ ========================================= ==================================================

1.1 Layout
----------

The top cell is tcam_top. The tile layout is the cell tcam_tile, placed
twice as drawn and twice mirrored, and the kit's cell layouts are merged in.
The 32 fakeram_256x128 macros are empty cells, because the kit has no
layout for them, and must be replaced by the chip's memory layouts. Their
timing and power rest on a typical-only Liberty and are estimates.

1.2 Abstract
------------

The signal pins are on M5 at the die edge. The key, register port, clock,
reset and test pins lie on the south edge at the spine, and the result pins
on the north edge west of the monitor keep-out. core_clk and reg_clk are
marked as clock pins. VDD and VSS are pins on the M9 straps.

M1 to M7 are obstructed over the whole block except the monitor keep-out,
which is left open on those layers for the chip's monitor and its wiring.
The keep-out spans 261.55 to 286.55 um in x and 200.99 to 225.99 um in y.
M8 is obstructed only where the block's straps run, and the M9 straps are
listed as obstructions as well as supply pins. Obstructions stand on wiring
layers only: the cells' threshold-voltage implant layers, which the abstract
writer lists too (about 12,000 rectangles that change with every placed
cell), are left out.

Around each signal pin the M5 obstruction is cut back from the pin out to
the die edge, so that a chip router that honours obstructions can reach
every pin on M5. The technology LEF sets USEMINSPACING OBS OFF, so a router
spaces a wire from an obstruction by the obstruction's own width, and M5's
spacing table asks 0.072 um beside a shape 0.025 um wide or wider and
0.024 um beside narrower ones (LEF/DEF 5.8 Language Reference, LEF Syntax:
Use Min Spacing, Macro Obstruction Statement and Layer (Routing)). The
obstruction is therefore written in two parts. The plain M5 obstruction,
which a router reads as wide metal, is cut back 0.072 um from each pin and
its path to the edge: each cut is 0.168 x 0.456 um, and 0.024 um of it
stays between neighbouring cuts at the 0.192 um pin pitch. The strip from
0.024 to 0.072 um around each cut is an M5 obstruction with DESIGNRULEWIDTH
0.024, which a router spaces at 0.024 um: the block's own M5 wires beside
some pins lie in it, all of them 0.024 um wide, so it stays obstructed and
the pin keeps its clearance to both parts. Together the two parts cover
exactly what the single obstruction of earlier issues covered. make handoff
fails when a signal pin comes within 0.072 um of a plain obstruction or
0.024 um of a DESIGNRULEWIDTH one on its layer, or when its cut does not
reach the die edge.

Releases 1.0 to 1.2 first delivered the abstract with a single obstruction
cut back by 0.024 um alone, which a router reading the obstruction as wide
metal finds 0.048 um short of its spacing beside every pin; the abstracts
of every release are issued again with the two-part cut and are equal to
each other (make compare-abstract-releases, compare-abstract-grades and
compare-abstract-spares). The abstract delivered with release 1.0 at first
lacked the cuts: there the writer counted each pin's own shape into the M5
obstruction, so the M5 pins lay inside it. The cut has not been tried with
a chip-level route.

1.3 Timing views
----------------

Each timing view is written from the routed top with its extracted
parasitics, in functional mode, at one corner a session: SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The inputs have no driving
cell, since the chip drives them with its own cells. One view serves every
mode. scan_en and test_mode are free in the views and carry setup and hold
arcs against core_clk and reg_clk. Each scan_in and scan_out has setup,
hold and clock-to-output arcs against the clock of its chain, reg_clk for
chain 32 and core_clk for the others. core_rst_n and reg_rst_n have setup
arcs only, because their hold is not checked. The BIST's own paths lie
inside the tiles and are part of the views, since the collar select is free
in functional mode. The header of each view gives its corner's voltage and
temperature, and the outline's area.

1.4 Netlists, parasitics and constraints
----------------------------------------

tcam_top.v holds the top with its four tiles as instances of module
tcam_tile, which tcam_tile.v defines. Both netlists also hold the tap, fill
and decap cells of the layout. The constraints are written from the routed
database of each level, one mode a file, with every port budget resolved to
a number, and read or source no other file. Their port budgets refer to a
register clock pin inside the block, so they serve timing of the netlists
with their parasitics, not of the timing views. The top's func and mbist
constraints are equal, because the BIST's collar select is held inside the
tiles.

1.5 Scan and BIST
-----------------

tcam_top_scan_chains.txt is written from the routed databases and describes
its own format at its head. It gives the level of scan_en and test_mode in
shift mode (both 1), and for each chain its ports, clock, edge, length and
inversion parity from scan_in to scan_out, then its flops from scan_in on,
each with the parity of the bit that it captures. Chains 0 to 23 run
through the tiles' chains and name those flops by tile instance.

2. Placement and floorplan
==========================

The block is 521.10 x 225.99 um. The key, register port, clock, reset and
test pins are on the south edge at the spine, and the result pins on the
north edge west of the monitor keep-out. The chip's thermal and process
monitor takes the 25 x 25 um area at the north edge from 1 um to 26 um east
of the spine's centre line; the block places no cell there and routes no
signal on M1 to M7. The block routes its signals on M1 to M7. M8 and M9
carry its power grid and may be crossed by the chip's M8 and M9 straps.

3. Power
========

The block is fed on its M9 straps, which are its VDD and VSS pins. In
releases 1.0 to 1.3.1 each rail has 11 straps, 47.74 um apart, in pairs of
a VSS and a VDD strap centred on each tile's centre line, on the spine's
and between them. The chip must feed each strap from 16 um bumps every
50 um, with the two rails' rows staggered by 25 um so that the bumps of a
pair's two straps, 2.6 um apart, never touch. The rows are centred on the
straps, so the feed of each release is the one given in the following
table, with heights above the block's south edge. Release 2.0 has its own
outline and grid (section 10).

=============== ============================== ============================== ==============
Releases        VDD bump rows                  VSS bump rows                  Bumps a rail
=============== ============================== ============================== ==============
1.0 to 1.3.1    4 a strap, from 17.5 um        4 a strap, from 42.5 um        44
2.0             4 a strap, from 11.0 um        4 a strap, from 36.0 um        44
=============== ============================== ============================== ==============

The static drop allowed is 2.0% at the top and 1.0% in each tile, and 3% in
all, on each rail. The drops of every top on this feed are given in the
following table, each for the worse rail, from the feed study (run record
bump_feed) and for release 2.0 from run compact_closure. They rest on the memories' typical-only Liberty and are
estimates.

=============== ================== ================== ===================
Release         Functional, top    BIST run, top      BIST run, in all
=============== ================== ================== ===================
1.0, 1.1        1.19% (VSS)        1.67% (VSS)        2.36% (VSS)
1.2             1.39% (VSS)        1.98% (VSS)        2.66% (VSS)
1.3, 1.3.1      1.39% (VSS)        1.98% (VSS)        2.63% (VSS)
2.0             0.93% (VDD)        1.33% (VDD)        1.94% (VDD)
=============== ================== ================== ===================

A chip whose bump grid does not line up with the block's rows moves them.
With both rails' rows moved up by half the pitch (25 um), the BIST drop of
the 1.0 GHz top rose to 2.02% (VDD) and that of the 1.2 GHz tops to 2.39%
(VDD), 3.03% in all for release 1.2, over the limits. At a quarter and
three quarters of the pitch, a quarter either way, every top stayed within
them, and the functional drops stayed within their limits at every offset. A chip must therefore place the bumps of releases 1.0 to 1.3.1 at the
heights given above, and no further than a quarter of the pitch from them.
Release 2.0 stays within its limits at every offset tried.

4. Clocks and resets
====================

core_clk (1.0 GHz) and reg_clk (250 MHz) are asynchronous to each other and
enter at the south edge. The block's port budgets count from the mean clock
arrival at its port registers, so the chip's clock tree must deliver
core_clk to the pin with the latency that the chip's own timing assumes for
the key builder and the result's consumer. In the routed block that mean
arrival, the clock latency that the port budgets assume, is 434 ps at SS,
321 ps at TT and 257 ps at FF from the core_clk pin (run top_closure).
The timing views include this latency in their arcs. The chip's clock
should therefore reach the block's core_clk pin that much ahead of the
clock at the key builder's and the consumer's registers, or the chip's
timing must use the views as they stand.

Both resets are asynchronous, active low, and synchronized inside. At
power-up both must be low together, each for at least its minimum time
(Mafikeng-TCAM Interface Specification, section 2). A reset of one domain alone is allowed at any time, with the outcomes
that the interface specification gives.

5. Key builder
==============

The key builder must leave at least one cycle in every 32 with key_valid
low. The block writes its active memories only in those cycles, so a key
stream with no idle cycle stops rule writes, repairs and unfences until an
idle cycle comes.

6. Test
=======

In functional operation scan_en and test_mode must be held low. In shift
mode (scan_en and test_mode high) both clocks run at 5 ns and the 33 chains
of at most 400 flops shift from scan_in[k] to scan_out[k], with the chain
order of the interface specification. Each chain inverts at every flop that
has only an inverted output, so its inversion count is listed in the scan
description. In test_mode the reset synchronizers are
bypassed and the resets act directly.

The memory BIST is started by software through BIST_CONTROL and reports one
fail bit per macro in BIST_RESULT, and its run length, as the interface
specification gives them in section 3.5.

7. Changes between releases
===========================

Release 1.1 adds the register ERROR_COUNT at word address 0x0007, which
counts the results that leave with result_error 1 by cause (Mafikeng-TCAM
Interface Specification, section 3.7). In release 1.0 that address is
outside the map and reads 0. The ports, their timing budgets and the reset
behaviour are unchanged, and the tiles are the tiles of release 1.0. What
changes for the chip is given in the following table.

============ =============================================================
View         Change from release 1.0 to release 1.1
============ =============================================================
Layout       the spine holds the change's cells; the tiles are unchanged
Abstract     pins, outline and obstructions equal to release 1.0's when both
             are written by the release 1.1 writer (make
             compare-abstract-releases); the M5 obstruction is cut back
             around every signal pin and the implant layers are left out
             (section 1.2), which the abstract delivered with release 1.0
             lacked
Timing       new views of the changed top; arcs at the ports are unchanged
             in kind
Netlists     the changed top's netlist; the tile's netlist is unchanged
Scan chains  chain 31 holds 359 flops in place of 326 and chain 28 326
             in place of 325 (section 1.5 and the scan description)
============ =============================================================

8. Speed grades
===============

The block is built in two speed grades. Release 1.1 is the 1.0 GHz grade
and release 1.2 the 1.2 GHz grade, synthesized and laid out afresh from the
same RTL at a core_clk period of 0.833 ns (Mafikeng-TCAM Design
Specification, section 13). Either grade fits the same place in the chip.

8.1 What stays the same
-----------------------

The outline (521.10 x 225.99 um), the pins, their order and the abstract are
equal in both grades. make compare-abstract-grades builds the views of both
and fails unless release 1.2's abstract equals release 1.1's in pins, pin
order, outline and obstructions. The monitor keep-out, the routing layers
and the power pins are those of section 2 and section 3.

The function and the register map are those of release 1.1, ERROR_COUNT
included (Mafikeng-TCAM Interface Specification). The latency is 11 cycles,
the key builder leaves one idle cycle in every 32, and every bound that the
interface specification gives in cycles holds in cycles in both grades, such
as the 100-cycle repair and the BIST run. The core reset's minimum also
covers two reg_clk cycles, so it is 10 cycles at 0.833 ns (Mafikeng-TCAM
Interface Specification, section 2). The 33 scan chains keep their ports and clocks, shift at
5.0 ns and take at most 400 flops each. The BIST description, the
Mafikeng-TCAM Memory BIST, is the same.

The port budgets at the block are the same in picoseconds, because the key
builder, the result's receiver and the register port's requester do not get
faster. The key input delay stays 400 ps, the result output delay 450 ps,
the register port's delays 1.8 ns at 250 MHz and the scan ports' 2.0 ns in
shift. The block's share of the key and result cycles falls from 570
and 520 ps to 403 and 353 ps. The chip feeds both grades in the same way,
with the bumps of section 3 and the same drop limits.

8.2 What differs
----------------

What differs for the chip between the grades is given in the following
table.

============================= =============================== ===============================
Item                          Release 1.1, 1.0 GHz            Release 1.2, 1.2 GHz
============================= =============================== ===============================
core_clk period               1.0 ns                          0.833 ns
timing views                  Liberty at SS, TT and FF of     Liberty at SS, TT and FF of
                              release 1.1                     release 1.2
mean clock arrival at the      412 ps at SS, 305 ps at TT,     373 ps at SS, 275 ps at TT,
registers                     245 ps at FF (run release_1.1)  218 ps at FF (run grade_closure)
power, functional workload    108.8 mW (run release_1.1)      127.3 mW (run grade_closure)
power, BIST workload          131.8 mW (run release_1.1)      154.4 mW (run grade_closure)
layout, netlists, parasitics  release 1.1's                   a new layout of both levels
scan chain lengths and order  release 1.1's scan description  release 1.2's scan description
latency in time               11 ns                           9.17 ns
BIST run in time              5.13 us                         4.27 us
============================= =============================== ===============================

Each grade must be timed with its own views, since the arcs of the views
hold the grade's layout and clock latency. The views of both grades are
written from the routed top with its extracted parasitics in the same way
(section 1.3) and carry the same file names. The constraints of release 1.2
state the 0.833 ns period. The clock latency that the port budgets assume
changes with the new clock tree, so the chip's clock must reach the block's
core_clk pin ahead of the neighbours' registers by the figure of that grade
(section 4).

The dynamic power rises with the clock. As an estimate from the macro power
of the specification (4.2 mW a macro accessed in every cycle against
3.5 mW), the power of release 1.2 is about 1.2 times that of release 1.1,
and its drop is judged against the same limits of 2.0% at the top and 1.0%
in each tile. Both the estimate and the measured power rest on the
memories' typical-only Liberty.

The sign-off of release 1.2 is at 0.833 ns only. At a 1.0 ns period each
setup check would gain 167 ps and no hold check would change, but that use
is not covered by its sign-off.

8.3 Views of each grade
-----------------------

make handoff writes the views of release 1.1 into build/handoff/, make
handoff-1.0 those of release 1.0 into build/handoff_1.0/, and make
handoff-1200 those of release 1.2 into build/grade_1200/handoff/. Each folder
holds the files of section 1.

9. Spare cells and release 1.3.1
================================

Release 1.3 is the 1.2 GHz grade with spare cells in both levels, so that a
logic fault found after the first silicon can be corrected by a change of
the metal and via masks alone (Mafikeng-TCAM Design Specification, section
14). Release 1.3.1 is the first such change: it adds the SLOTS field to
SHADOW_ERROR (Mafikeng-TCAM Interface Specification, section 3.8) from
release 1.3's spares, with every base layer kept (specification section 15).

9.1 What the chip sees
----------------------

The outline, the pins, their order and the abstract of releases 1.3 and
1.3.1 equal those of releases 1.1 and 1.2 (make compare-abstract-spares and
the change's own comparison in make slots-checks). The spares stand inside
the outline under the block's obstructions and take no routing resource of
the chip. The port budgets, the clocks, the power feed and the drop limits
are those of the 1.2 GHz grade (section 8).

The spares are named spare_CLUSTER_KIND followed by a number, at both
levels: 17 clusters in each tile and 15 in the spine, each of 20 cells
(21 in the spine, which holds a second AO21). An unused spare has its
inputs on its cluster's TIELO cell and its output open; its function is a
constant and it draws leakage only. The spare flops are scan flops on the
chains: the tile's chains hold 317 to 325 flops in release 1.3 in place of
315 and 316, the spine's core_clk chains up to 344, and the register port's
chain 89 in place of 87, each within the limit of 400. The scan
description of each release lists every flop, spares included, and counts
them in its header. The spare flops take no part in the BIST.

9.2 What a metal-only change keeps
----------------------------------

A change built on release 1.3 adds, removes, moves and resizes no cell and
keeps the fill, so the base layers, the placement and the clock tree's
cells, places and sinks are those of release 1.3, together with the M8 and
M9 power grid and the V7 and V8 vias. It rewires spare cells and the nets
that it touches on M1 to M7 and V1 to V6 only. Release 1.3.1 touched and
routed again 50 nets and no other (its sign-off configuration's frozen
table holds it to that). For the chip, a metal-only change therefore keeps
the block's base layers and the abstract, and brings new netlists,
parasitics and timing views of the top, which must be used in place of
release 1.3's. The tiles of releases 1.3 and 1.3.1 are the same.

9.3 Views
---------

make handoff-1.3 writes the views of release 1.3 into
build/spares_1200/handoff/ and make handoff-1.3.1 those of release 1.3.1
into build/spares_1200/handoff_1.3.1/, each with the files of section 1.

10. Compact derivative
======================

Release 2.0 is release 1.3.1's function in a smaller outline, for a chip
that carries the block sixteen times (Mafikeng-TCAM Design Specification,
section 16). It is the 1.2 GHz grade with spare cells, and its ports, their
order along each edge, the clocks, resets, modes, the register map and the
latency of 11 cycles are those of release 1.3.1. What differs for the chip
is given in the following table, with release 1.3.1's figures from run
release_1.3, its drops from run bump_feed, and release 2.0's from run
compact_closure.

============================= ================================ ================================
Item                          Release 1.3.1                    Release 2.0
============================= ================================ ================================
outline                       521.10 x 225.99 um (117,763 um2) 451.12 x 213.03 um (96,101 um2)
tile                          230.36 x 104.76 um               196.40 x 98.28 um
spine centre line             x = 260.55 um                    x = 225.56 um
south pins (220)              at 0.192 um in five groups       the same pitch and groups,
                              about the centre line            x = 202.43 to 247.93 um
north pins (30, results)      west of the keep-out             the same, x = 209.29 to 214.86 um
monitor keep-out              1 to 26 um east of the centre    the same, x = 226.56 to 251.56 um,
                              line, 25 um at the north edge    the top 25 um
M9 supply straps              11 a rail, 47.74 um apart        11 a rail, 41.73 um apart,
                                                               M7 and M8 pitches halved
bump feed assumed             16 um bumps every 50 um along    16 um bumps every 50 um along
                              each strap, four a strap, VDD    each strap, four a strap, VDD
                              rows from 17.5 um and VSS rows   rows from 11.0 um and VSS rows
                              from 42.5 um up (section 3)      from 36.0 um up
mean clock arrival at the     382 ps at SS (run spare_cells)   407.0 ps at SS (run compact_closure)
registers (core_clk)
power, functional workload    128.1 mW                         129.9 mW
static drop, functional       top 1.39% (VSS) (run bump_feed)  top 0.93% (VDD)
static drop, BIST, March      top 1.98% (VSS) (run bump_feed)  top 1.33% (VDD)
============================= ================================ ================================

The pin positions are given from the die's south-west corner. The chip's
bump array must feed each M9 strap with a 16 um bump every 50 um, the VDD
bumps from 11.0 um and the VSS bumps from 36.0 um above the block's south
edge, so that the bumps of the two straps of a pair stand 25 um apart; the
drop figures hold for that feed. With the rows moved by a quarter to three
quarters of the pitch the top's BIST drop was 1.62% to 1.76% in study runs
(run compact_floorplan), within its 2.0%, so a chip whose bump grid does
not line up with every copy keeps the limit but loses margin. The views of
release 2.0 differ in every layout-dependent figure, so the chip must be
timed with them. make handoff-2.0 writes them into
build/compact_1200/handoff, each with the files of section 1.

11. Five-slot derivative
========================

Release 3.0 holds 5,120 rules in 40 macros, five entry slots a bucket, for
a chip that needs 25% more rules in each block (Mafikeng-TCAM Design
Specification, section 17). It is the 1.2 GHz grade with spare cells, and
its ports, their edges and their order along each edge, the clocks,
resets, modes and the latency of 11 cycles are those of release 2.0. What
differs for the chip is given in the following table, with release 2.0's
figures from run compact_closure and release 3.0's from runs
slots5_closure and slots5_floorplan.

============================= ================================ ================================
Item                          Release 2.0                      Release 3.0
============================= ================================ ================================
outline                       451.12 x 213.03 um (96,101 um2)  542.27 x 264.87 um (143,631 um2)
tile                          196.40 x 98.28 um                241.97 x 124.20 um
spine centre line             x = 225.56 um                    x = 271.13 um
south pins (220) and north    at 0.192 um in five groups about the same pitch, groups and order
pins (30)                     the centre line; results west of about the centre line
                              the keep-out
monitor keep-out              1 to 26 um east of the centre    the same, the top 25 um
                              line, the top 25 um
M9 supply straps              11 a rail, 41.73 um apart        15 a rail, 37.00 um apart
bump feed assumed             four bumps a strap, VDD rows     five bumps a strap, VDD rows
                              from 11.0 um, VSS rows from      from 11.9 um, VSS rows from
                              36.0 um up                       36.9 um up, 75 a rail
register map                  section 3 of the Interface       BIST_RESULT_HIGH at 0x0008,
                              Specification                    CONFIG 5 and 10, SHADOW_ERROR
                                                               slots in [24:20] (Interface
                                                               Specification, section 7)
scan chains                   33, at most 344 flops            33, at most 389 flops
mean clock arrival at the     407.0 ps at SS                   429.7 ps at SS
registers (core_clk)
power, functional workload    129.9 mW                         157.5 mW
power, BIST workload          182.0 mW                         223.3 mW
static drop, functional       top 0.93% (VDD)                  top 0.94% (VDD)
static drop, BIST, March      top 1.33% (VDD)                  top 1.35% (VDD)
============================= ================================ ================================

The pin positions are given from the die's south-west corner. The chip's
bump array must feed each M9 strap with a 16 um bump every 50 um, the VDD
bumps from 11.9 um and the VSS bumps from 36.9 um above the block's south
edge; the drop figures hold for that feed (signoff/tcam_top_slots5.power.toml).
With the rows moved by a quarter, a half and three quarters of the pitch
the top's BIST drop stayed within 1.41% (VDD) and the sum of both levels
within 2.05%, so the limits hold at any offset tried. Software that reads
the BIST result of all 40 macros reads BIST_RESULT_HIGH as well. The
repair's bound of 100 cycles holds in every case of the specification's
section 17.5, with no cycle of margin in the worst one. The views differ in
every layout-dependent figure, so the chip must be timed with them. make
handoff-3.0 writes them into build/slots5_1200/handoff, each with the files
of section 1.
