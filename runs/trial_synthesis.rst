.. ============================================================================
.. trial_synthesis.rst  First synthesis of both levels and its counts
.. ============================================================================

===============
Trial synthesis
===============

The first synthesis of both levels was run on 2026-12-23 with
``make synth-tcam_tile synth-tcam_top`` at SLOTS = 4, SS Liberty in LVT and
RVT, 4 threads. It decides the entry slots per bucket and the scan chain
counts. The estimate met the clock at both levels.

::

  tcam_tile: [FLOW-040] 8335 cells, 1891 of them registers, area 12167.8;
             the clock of 1000 ps is met with 4 ps to spare
  tcam_top:  [FLOW-040] 10293 cells, 2698 of them registers, area 1471.5;
             the clock of 1000 ps is met with 4 ps to spare

1. Cells by level
=================

The counts of ``build/LEVEL/reports/synth/counts.txt`` are given in the
following table. The tile's cells hold its 8 macros and 8 clock gates, and
the top's four tile instances are left out of the spine's figure.

============ ======= ======= ============ ======= ======= ========
Level        Cells   Flops   Clock gates  Macros  LVT     RVT
============ ======= ======= ============ ======= ======= ========
tcam_tile    8,335   1,891   8            8       1,939   6,388
spine        10,289  2,698   0            0       2,977   7,312
============ ======= ======= ============ ======= ======= ========

No cell is SLVT. Every flop is LVT, with 48 LVT logic cells in the tile and
279 in the spine. LVT is 23% of the tile's cells and 29% of the spine's.

2. Cells by unit
================

The cells of each tile unit are given in the following table, each slot's
to within 7 cells. Each slot holds an active and a shadow collar with
their macros.

==================== ======= ======= ================================
Tile unit            Flops   Cells   Of which
==================== ======= ======= ================================
u_index              310     1,023
g_slot[0] to [3]     300     1,420   in each slot the active collar
                                     510, the shadow collar 517 and
                                     the compare 400
u_control            273     1,110
u_priority           61      319
u_bist               46      176
tile top             1       24
==================== ======= ======= ================================

The cells of each spine unit are given in the following table.

==================== ======= =======
Spine unit           Flops   Cells
==================== ======= =======
u_spill              1,133   4,107
u_reg_core           386     1,608
u_repair             180     1,571
u_key_input          468     944
u_merge              235     882
u_command            128     622
u_reg_port           86      261
u_bist_sequencer     70      253
reset synchronizers  8       20
spine and block top  4       21
==================== ======= =======

3. Entry slots
==============

At SLOTS = 4 the block counts 4 x 8,335 + 10,289 = 43,629 cells. A build
of the same RTL at SLOTS = 3 gave 6,789 cells a tile and 9,095 for the
spine, 36,251 in all. Both lie far below 92,000, so SLOTS = 4, the largest
value allowed, comes nearest. The tile is at 42% and the spine at 86% of
their planned sizes of 20,000 and 12,000 cells. At SLOTS = 3 the tile
would need 5 chains and the spine 7 core_clk chains.

4. Scan chains
==============

The chains are sized at 400 flops with 15% margin, as the flops times 1.15
over 400, rounded up. Reset synchronizers (4 flops each) and the first
stages of the two data synchronizers stay off the chains. The counts are
given in the following table.

================ ======= ======= =============
Chains           Flops   Chains  Flops a chain
================ ======= ======= =============
tile, core_clk   1,891   6       316
spine, core_clk  2,601   8       326
spine, reg_clk   87      1       87
================ ======= ======= =============

The package held 5 tile and 6 spine core_clk chains before this run. The
spine's six chains would have held 434 flops each, over the limit of 400,
and the tile's five 379 each, within the limit but short of the margin. The
package now holds TILE_CHAINS = 6 and SPINE_CHAINS = 8, so the top has
4 x 6 + 8 + 1 = 33 scan ports.

5. Not checked
==============

The counts come before scan, clock tree and repair, which add cells.
Timing is the synthesis estimate with ideal clocks. The top was built
without a timing view of the tile, which takes the tile's outputs at 40% and
its inputs at 60% of the period.
