.. ============================================================================
.. slots5_floorplan.rst  Floorplan iterations of the 5-slot derivative
.. ============================================================================

================
Slots5 floorplan
================

Release 3.0 lays out release 2.0's function at five entry slots a bucket in
the outline of the Mafikeng-TCAM Design Specification, section 17, by make
GRADE=1200 SPARES=1 SLOTS=5 in build/slots5_1200 at THREADS=4. Each
iteration was judged at placement and global route by the congestion map,
the layout picture, the spare and floorplan checks and the worst setup path
of each class (make path-classes-LEVEL PATH_STAGE=2_place and 4_global)
before its detailed route. Slacks at placement are with ideal clocks, later
ones with the tree built; setup is at SS in func mode and hold at FF. The
builds ran on 2026-12-25 from the RTL patch set of eco/slots5 as committed
(5888f73), unless a trial is named.

1. Trial
========

A trial with a package-only patch (SLOTS = 5 and ten spill entries, 32-bit
responses) placed the tile of section 17.7 and routed it globally with no
overflow. Its worst path kept +5.5 ps, the near inputs +4.4 ps and the
priority +27.3 ps. The trial top, on estimates, chose M9 at 8 pitches of
37.00 um, since the drop estimate with the tiles at 55 mW over the March
window read 0.81% at 6 pitches and 0.69% at 8. The spare check of the
trial tile failed, with 8 cells 30.52 um from the nearest cluster centre
against 30 um, all at the north end of the pin column and along the top
of the band::

  dist  11827 logic cells, furthest 30.52 um from the nearest cluster centre (rebuffer879), 8 beyond 30.0 um
  FAIL  every logic cell within 30.0 um of a cluster centre (furthest 30.52 um)

2. First iteration
==================

The committed RTL was placed with the spare plan of section 3 below and the
1.2 GHz grade's port budgets (533, 433 and 533 ps), in a working copy of
the repository, to measure the port paths before their budgets were split
again. Synthesis gave 10,037 cells with 2,235 registers. Placement covered
54.23% of the core. The first global routes overflowed 46,375 tracks on
11,505 gcell edges, and after repair one M2 edge stayed a track short. The
worst class at global route was the priority (+12.7 ps), then the compare
(+20.0 ps), the macro write data (+16.6 ps) and the near inputs
(+20.6 ps). Routed, the tile kept +35.7 ps (near inputs), the far inputs
+38.9 ps and the outputs +64.0 ps, with +17.3 ps of hold at FF.

3. Second iteration
===================

The port budgets were split again from the derivative's distances
(specification section 17.9): 450 ps outside for the key and the reset,
310 ps for commands and BIST start, 350 ps for outputs. The spare plan of
the tile takes two rows of five clusters in the 38 um band, a quarter and
three quarters up it, and three clusters in the 122 um pin column, at a
sixth, a half and five sixths of its height (flow/tcam_tile/outline_slots5.tcl).
Synthesis reads the budgets and gave 10,237 cells.

The tile's placement covered 54.40% of the core and the spare stage added
500 cells in 25 clusters (54.62%). The spare check passed::

  dist  11693 logic cells, furthest 24.10 um from the nearest cluster centre (rebuffer760), 0 beyond 30.0 um
  cost  500 spares of 12194 cells (4.10 %), 63.8 um2 of 1804.4 um2 cell area (3.54 %)
  pass  every chain at most 400 flops (longest chain 5, 387 flops)

The floorplan check passed at 54.40% (target 54 +/- 2), with every collar
cell within 7.25 um of its macro's pins. The six tile chains hold 372 or
373 flops, and 376 to 387 with the 50 spare flops, within 400 (Mafikeng-TCAM Design
Review, section 9, R6). The global route's report is
given in the following excerpt.

::

   M2  10.90%   M3  20.74%   M4  15.78%   M5  11.09%   M6  19.99%
   Tightest area (16.0, 115.1) (18.2, 117.4) um: 119% of what detailed
   routing can fill; 3.5% of the die is above 100%.

The first routes overflowed 37,815 tracks on 11,235 edges, and the final
routes none. The tightest place lies over the north end of slot 0's active
macro, where only M5 and M6 pass, as in release 2.0. The congestion map
(doc/images/tile_slots5_congestion.png, drawn from this iteration) is dark
in the slot channels, and the band under the macros is light. 540 nets
have M6 guides over slot 0's active macro, against 941 in release 2.0's
tile, so the nets between the pin column and the slots do not crowd M6 there
(Mafikeng-TCAM Design Review, section 9, R8): the deeper band takes them
under the macros.

The worst setup path of each class at each stage is given in the following
table.

========= ============== ================================================
Level     Stage          Worst classes
========= ============== ================================================
tile      global route   near inputs +10.1 ps, compare +35.4 ps, priority
                         +39.4 ps, write parity +51.9 ps
tile      routed         near inputs +29.4 ps, write parity +82.7 ps,
                         priority +87.4 ps, far inputs +104.3 ps
top       placement      BIST sequencer count +46.4 ps, spill to merge
                         +107.7 ps, spine to tiles +136.2 ps
top       global route   tiles to spine +69.5 ps, spine to tiles
                         +79.7 ps, spill to merge +94.9 ps
top       routed         spill to merge +104.7 ps, key inputs +112.0 ps,
                         spine to tiles +114.4 ps, tiles to spine
                         +114.8 ps
========= ============== ================================================

The split moved the tile's slack between its classes. Against the first
iteration the far inputs went from +38.9 to +104.3 ps and the outputs from
+64.0 to +160.0 ps, while the near inputs went from +35.7 to +29.4 ps,
because synthesis and repair took the longer inside time of the command
decode. The near inputs remain the tightest class: cmd_opcode[0] to
read_slot_q[0] runs 288 ps of decode and 118 ps of hold buffers.

The routed tile came out with no violation from the detailed router,
+29.4 ps of setup at SS and +17.8 ps of hold at FF, 14,451 cells and 55.14%
of the core. The picture of the routed tile is
doc/images/tile_slots5_final.png.

4. Top
======

The top was first placed with release 2.0's spare plan, five grid rows in
the spine channel and a flop reach of 10 um. The spare check failed on the
placed top, and its furthest cell stood 29.18 um from a centre::

  FAIL  every spare within 7.2 um of its cluster's centre (1 beyond: spare_west4_flop1 7.3 um)
  dist  12773 logic cells, furthest 29.18 um from the nearest cluster centre (rebuffer179), 0 beyond 30.0 um

Five rows in the 265 um die stand 52.5 um apart. The derivative's top takes
six rows, 43.8 um apart as in release 2.0's die, and a flop pair joins a
register only within 7 um of its place (flow/tcam_top/outline_slots5.tcl).
The check then passed with the furthest cell 25.06 um from a centre and
357 spares (2.72% of the cells).

The top's global route left no overflow, with the tightest place in the
spine at 86% and no layer above 12%. Routed, the top kept +89.9 ps of
setup and +18.3 ps of hold at FF, with no violation from the detailed
router, 16,962 cells and 86.46% of its core. The flow's own drop analysis,
with every macro accessed in every cycle at SS and each tile's cells at
15.1 mW at 1.0 GHz (report_power of the routed tile at SS), read 1.34% on
VDD and 1.37% on VSS. The committed feed (signoff/tcam_top_slots5.power.toml)
is that of the final DEF (make check-bump-sources). The picture of the
routed top is doc/images/top_slots5_final.png.

5. Not checked
==============

The top's drop estimate (make ir-estimate) was not run again on this
placement, since the sign-off's drop was run on the routed top (run
slots5_closure). The outside distances of specification section 17.9 were
measured on the trial top.
