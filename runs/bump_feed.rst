.. ============================================================================
.. bump_feed.rst  Drop of releases 1.0 to 1.3.1 on a buildable feed
.. ============================================================================

=============================
Feed of releases 1.0 to 1.3.1
=============================

The sign-off configurations of releases 1.0 to 1.3.1 took the top's feed
from signoff/tcam_top.power.toml, which put a 16 um VDD bump and a 16 um
VSS bump at the same heights, from 4.5 um up, on the two straps of each M9
pair, 2.6 um apart. Those bumps overlap, so no chip can build that feed
(Mafikeng-TCAM Design Review, section 7, C5). The figures below are those
of sign-off runs with --only power,ir on 2026-12-25 (run bump_feed), made
by make feed-study in each release's build on layouts whose final DEFs are
byte for byte those of run release_2.0.

1. Feed
=======

The feed file was written again by scripts/bump_sources.py --staggered from
release 1.0's final DEF, by the rule that release 2.0 uses: each strap
holds a 16 um bump every 50 um, the two rails' rows alternate every 25 um,
and the rows of a pair stand centred on the strap. In the 226 um die that
gives four bumps a strap, the VDD rows from 17.5 um and the VSS rows from
42.5 um up, 44 bumps a rail against the 55 of the old file. The five tops
of releases 1.0 to 1.3.1 have the same straps, and each one's final DEF
gives the same file (make check-bump-sources, which now runs in every
release's checks). make feed-study also moves both rails' rows up by a
quarter, a half and three quarters of the pitch. A row that then leaves the
strap comes back one pitch lower where it fits, so the rows number four or
five.

2. Before and after
===================

Each run took the top's power on the functional workload over the whole
run and on the BIST workload over the March window, each tile at the power
of its own run (its functional sign-off run, or its BIST run), as the
release's sign-off does. A top's run with --only takes no tile power from
the tile's own run, so make feed-study gives it to the functional runs by
hand (scripts/feed_table.py func-config). The study's first functional
runs, before that was known, had tiles of no power and read about half the
drop, and were run again in the clean run's build (run release_2.0.1) on
2026-12-25. The following table gives the top's drop on both rails with
the old file and with the staggered feed, all with today's sign-off
command.

===================== ========= ============== ============== ============== ==============
Top                   Feed      Func, VDD      Func, VSS      BIST, VDD      BIST, VSS
===================== ========= ============== ============== ============== ==============
tcam_top              old       1.10%          1.09%          1.55%          1.54%
tcam_top              staggered 1.10%          1.19%          1.55%          1.67%
tcam_top_error_count  old       1.10%          1.09%          1.55%          1.54%
tcam_top_error_count  staggered 1.10%          1.19%          1.55%          1.67%
tcam_top_1200         old       1.28%          1.28%          1.83%          1.82%
tcam_top_1200         staggered 1.29%          1.39%          1.84%          1.98%
tcam_top_spares       old       1.29%          1.28%          1.83%          1.83%
tcam_top_spares       staggered 1.29%          1.39%          1.84%          1.98%
tcam_top_shadow_slots old       1.29%          1.28%          1.83%          1.83%
tcam_top_shadow_slots staggered 1.29%          1.39%          1.84%          1.98%
===================== ========= ============== ============== ============== ==============

The staggered feed raises the VSS drop by about 0.1% and leaves the VDD
drop nearly as it was. The worst point of the BIST runs lies in u_tile_sw
or u_tile_nw at (117.3, 52.4 to 52.7) or (117.3, 169.1 to 169.5) um in
every run of release 1.0. Every top stays within 2.0%, the 1.2 GHz tops at
1.98% (VSS) on the BIST workload, 0.02% below the limit. With the tiles'
own drops every sum stays within 3%, at most 2.66% (VSS) for release 1.2
on the BIST workload and 1.94% (VSS) on the functional one. The clean run
release_2.0.1 gave the same figures at the feed with every check. No
release misses its share, so no row was added to signoff/pending, and
every release keeps its layout.

3. Offsets
==========

The following table gives the worse rail's drop of each top with the rows
moved, on both workloads, and the sum with the tile on the same rail.
Release 1.1's top gives release 1.0's figures within 0.01%, and release
1.3.1's gives release 1.3's, so they are not repeated.

=============== ======= ============= =========== =========== =========== ===========
Top             Moved   Rows, VDD/VSS Func, top   Func, sum   BIST, top   BIST, sum
=============== ======= ============= =========== =========== =========== ===========
tcam_top        0 um    4 and 4       1.19% (VSS) 1.61% (VSS) 1.67% (VSS) 2.36% (VSS)
tcam_top        12.5 um 4 and 5       1.15% (VDD) 1.56% (VDD) 1.62% (VDD) 2.23% (VDD)
tcam_top        25 um   4 and 4       1.43% (VDD) 1.84% (VDD) 2.02% (VDD) 2.63% (VDD)
tcam_top        37.5 um 5 and 4       1.13% (VSS) 1.55% (VSS) 1.59% (VSS) 2.28% (VSS)
tcam_top_1200   0 um    4 and 4       1.39% (VSS) 1.94% (VSS) 1.98% (VSS) 2.66% (VSS)
tcam_top_1200   12.5 um 4 and 5       1.34% (VDD) 1.98% (VDD) 1.91% (VDD) 2.56% (VDD)
tcam_top_1200   25 um   4 and 4       1.68% (VDD) 2.32% (VDD) 2.39% (VDD) 3.03% (VDD)
tcam_top_1200   37.5 um 5 and 4       1.32% (VSS) 1.87% (VSS) 1.88% (VSS) 2.56% (VSS)
tcam_top_spares 0 um    4 and 4       1.39% (VSS) 1.89% (VSS) 1.98% (VSS) 2.63% (VSS)
tcam_top_spares 12.5 um 4 and 5       1.35% (VDD) 1.74% (VDD) 1.92% (VDD) 2.51% (VDD)
tcam_top_spares 25 um   4 and 4       1.68% (VDD) 2.08% (VDD) 2.39% (VDD) 2.99% (VDD)
tcam_top_spares 37.5 um 5 and 4       1.32% (VSS) 1.83% (VSS) 1.88% (VSS) 2.54% (VSS)
=============== ======= ============= =========== =========== =========== ===========

With the rows moved by half the pitch every top misses its 2.0% on the BIST
workload, the 1.0 GHz top by 0.02% and the 1.2 GHz tops by 0.39%, and
release 1.2's BIST sum reaches 3.03%. The functional drops stay within
their limits at every offset, at most 1.68% (VDD) at the top and 2.32%
(VDD) in all. The cause was not analysed further. The sign-off holds the
feed of section 1, so the Mafikeng-TCAM Integration Notes, section 3, ask
the chip to place its bumps at those heights, no further than a quarter of
the pitch from them. Release 2.0, with its halved M7 and M8 pitches, stays
within its limits at every offset (run compact_floorplan).

4. Not checked
==============

The study runs the sign-off command's power and ir checks only; the clean
run release_2.0.1 repeats the feed of section 1 with every check and gave
the same figures. Offsets
between the four tried were not run, and no chip's own bump map was
available.
