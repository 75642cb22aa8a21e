.. ============================================================================
.. trial_place.rst  First placement of both levels at 1.0 GHz
.. ============================================================================

===========
Trial place
===========

The first placement of both levels was run on 2026-12-23 with
``make tcam_tile tcam_top`` on 4 threads, from the trial synthesis at
SLOTS = 4. It decides the tile and die size and shows that both levels meet
setup at SS after placement, with scan flops, chains, clock gates, 5% OCV
and 30 ps of uncertainty, before any clock tree. A rerun on 8 threads gave
the same tile.

1. Sizes
========

The tile is 230.04 x 104.76 um. Its width is the 14 um pin column and four
slot pairs (macro, 20 um channel, macro) back to back on the site grid. Its
height follows from the 54% rule: (11,235.8 um2 of macros + 1,298.2 um2 of
cells after the scan swap + 104.3 um2 of taps) / 0.54 over a core width of
227.88 um gives 102.7 um, set as 380 rows. The die of the top is
520.45 x 225.99 um, with a 56.05 um spine channel and a 11.98 um channel
between the north and south tiles. It is 226 um tall rather than the plan's
240 um, because the tile holds 8,335 cells against the 20,000 planned.

2. Results
==========

The placed figures at SS are given in the following table.

=========== ===== ========== ========== ========== ========= =============
Level       Mode  Setup WNS  Setup TNS  Hold WNS   Hold TNS  Utilization
=========== ===== ========== ========== ========== ========= =============
tcam_tile   func  +31.9 ps   0          -8.0 ps    -402.9 ps 54.57%
tcam_tile   mbist +31.9 ps   0          -8.0 ps    -402.9 ps
tcam_tile   shift +2228.3 ps 0          -8.0 ps    -402.9 ps
tcam_top    func  +126.4 ps  0          -6.6 ps    -282.2 ps
tcam_top    mbist +126.4 ps  0          -6.6 ps    -282.2 ps
tcam_top    shift +792.3 ps  0          -6.6 ps    -282.2 ps
=========== ===== ========== ========== ========== ========= =============

The tile's worst setup path runs from the sticky fail bit of slot 3's shadow
collar, about 210 um from the pins, to the port ``bist_fail[7]``, against
its 270 ps output budget::

  Startpoint: g_slot[3].u_shadow.bist_fail$_SDFFE_PP0P_
  Endpoint: bist_fail[7] (output port clocked by core_clk)

Hold fails only on paths from input ports with a 0 ps minimum delay into
first-rank registers under ideal clocks, which the repair after the clock
tree is to mend. The routability estimate of the tile peaks at 120% next to
the west edge of active slot 0, where pin-column registers reach channel 0
over the macro on M5 and M6 only, and 4% of the tile is over 100%. The top
peaks at 78%.

3. Decisions
============

Three changes came out of this run.

1. Without fences, 297 collar cells sat 15 to 210 um from their macros. Each
   collar now has an exclusive 7 um fence along its macro's pin edge, and
   the worst collar cell is 7.6 um from its macro's pins.
2. Fencing the whole of the index, control and priority logic in the pin
   column left write-data paths 300 ps short, so only their registers are
   fenced there.
3. Timing-driven placement turned scan_en into a 16-level buffer chain. The
   net is now left out until placement ends, and a two-level tree of 6 root
   and 84 leaf buffers is built afterwards.

Routing, hold at FF, IR drop and DRC were not run in this run.
