.. ============================================================================
.. tile_route.rst  First clock tree, routing and sign-off run of the tile
.. ============================================================================

==========
Tile route
==========

The tile was taken from its placement to GDS on 2026-12-23 with
``make final-tcam_tile views-tcam_tile THREADS=8`` (75 s, 1.4 GB at most),
and judged by a whole run of the sign-off command. It decides the clock
structure of the tile, the spacing of its slot pairs and the fault planting
of the testbench in netlists.

1. Clock tree and repair
========================

Clock wires are priced on M5. The active macros are taken off the clock net
while the tree is built and then hung on the collar leaf nearest their clock
pin (9 to 12 um away), so that each read path sees little skew; the shadow
macros stay behind their clock gates. After the tree the constraints are
read again with the tree marked as built, setup is repaired at SS and hold
at FF with a 10 ps margin, which covers the memories' 50 ps hold. The
figures after each stage are given in the following table (func and mbist
are equal).

================ ============ ============ ============ ========== ===========
Stage            Setup at SS  Hold at SS   Hold at FF   Cell area  Utilization
================ ============ ============ ============ ========== ===========
placement        +31.9 ps     -8.0 ps      \-           1,417 um2  54.6%
clock tree       +1.8 ps      +23.2 ps     +10.2 ps     1,488 um2  54.9%
global route     +15.7 ps     +39.3 ps     +12.4 ps     1,566 um2  55.2%
final, extracted +38.6 ps     +37.5 ps     +12.0 ps     1,566 um2  55.1%
================ ============ ============ ============ ========== ===========

The tree is 8 to 9 levels deep with 141 buffers, 326 to 340 ps of insertion
at SS and 13.5 ps of skew. Repair added 799 hold buffers in all. Clock pin
slew at the final stage is 62.9 ps at SS and 43.6 ps at FF; the sign-off
limit is 60 ps at TT, where it read 43.4 ps.

2. Routing
==========

Global routing leaves 2 gcell edges one track over capacity at the north
corners of slot 0's active macro, where the nets from the pin column to the
slot's control pins cross the macro on M6, the only horizontal layer over
it. The detailed router closed them, with 0 violations and 0 antenna
violations.

The first detailed route left 3 violations and the router's check 1,317
markers on M4 between neighbouring slot pairs, which stood 0.02 um apart,
where the M4 spacing of wide metal at the macros' supply pins is 0.072 um.
The pairs now stand 0.128 um apart (0.072 um rounded up to the site grid),
and the tile is 230.36 um wide. The next route had no violation.

3. Sign-off
===========

The first whole run of the sign-off command passed every check of the tile
except the netlist simulation and the record::

  OPEN  gatesim      14 of 22 items passed, 468 s
        fail synth/test=repair,seed=2: ... repairs not finished after 3000 cycles
  figures: setup_slack_ns=0.04469 hold_slack_ns=0.010818 power_mw=25.697

The bench plants its parity errors and stuck bits by instance pattern, and
the netlists rename g_slot[0] to u_g_slot[0], so no fault reached a memory.
The memory model now matches each part of a pattern in order, and the
netlist simulation passed 22 of 22 items in the next run. The other checks
reported only pending rows that had become stale, which were removed.

The memories have no layout in the kit, so they are empty cells in the GDS,
and the power of the memories is what their Liberty and the specification's
0.7 mW state, so power and IR drop are estimates.
