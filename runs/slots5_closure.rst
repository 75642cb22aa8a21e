.. ============================================================================
.. slots5_closure.rst  Sign-off of the 5-slot derivative's layout
.. ============================================================================

==============
Slots5 closure
==============

The second iteration of run slots5_floorplan was signed off on 2026-12-25
in build/slots5_1200 at THREADS=4: the sign-off command on
signoff/tcam_tile_slots5.toml and signoff/tcam_top_slots5.toml, make
GRADE=1200 SPARES=1 SLOTS=5 signoff-bist-drop, and the checks of make
GRADE=1200 SPARES=1 SLOTS=5 grade-checks. The layouts did not change
between the runs.

1. Verdicts
===========

The first run of each level failed on one item. The tile's record check
found no row for tcam_tile_slots5 in runs/signoff.csv. The top, run with
--record, then failed its levels check on the tile's failed report. The
tile was run again with --record and the top once more, which gave the
following verdicts::

  SIGNOFF PASS tcam_tile_slots5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcam_top_slots5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's record check is not applicable in the run that wrote its
figures; the top's last run compared its figures with the rows that its
second run wrote.

With the final testbench (the repair races and the stale-lookup count),
signoff run --release on the same layouts then gave::

  SIGNOFF PASS tcam_tile_slots5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_slots5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Figures
==========

The main figures are given in the following table, from the runs' reports
(SO) and the project's checks, with the drops on the worse rail.

=============================== ================== ==================== ====================
Figure                          Limit              tcam_tile_slots5     tcam_top_slots5
=============================== ================== ==================== ====================
setup slack, worst mode at SS   at least 0 ps      +41.4 ps (SO)        +104.4 ps (SO)
hold slack, worst corner        at least 0 ps      +17.2 ps (SO)        +17.6 ps (SO)
flat timing                     at least 0 ps      \-                   setup +91.9 ps at
                                                                        SS, hold +13.7 ps
                                                                        at FF
static drop, functional         1.0%, 2.0%         0.52% (VDD) (SO)     0.94% (VDD) (SO)
static drop, BIST, March window 1.0%, 2.0%         0.64% (VDD) (SO)     1.35% (VDD) (SO)
drop sum, functional and BIST   3%                 1.46% (VDD) and      \-
                                                   1.98% (VDD)
power, functional and BIST                         37.4 mW, 53.8 mW     157.5 mW, 223.3 mW
                                                   (SO)                 (SO)
SLVT share                      at most 35%        8.54%                0.86%
die                             30,200, 147,200    30,053 um2 (SO)      143,630 um2 (SO)
                                um2
utilization after routing       54 +/- 2%          55.14%               \-
cells after synthesis           50,000, 26,000     10,227 (SO)          11,794 (SO)
bench at 0.833 ns                                  latency 11, rate     the same (SO)
                                                   1.163, repair 100
                                                   cycles, March 5,126
                                                   cycles (SO)
=============================== ================== ==================== ====================

The drop by tile instance (make ir-by-instance) is given in the following
excerpt of its report::

  rail  figure     u_tile_sw  u_tile_nw  u_tile_se  u_tile_ne      spine    MY - R0
  VDD   %              0.819      0.935      0.812      0.929      0.548      0.006
  VSS   %              0.849      0.685      0.857      0.692      0.582     -0.008

The BIST drop sum from check-ir-sum::

  rail    tcam_tile %   tcam_top %      sum %     sum mV  limit %  verdict
  VDD         0.63686       1.3454      1.982      13.88        3  pass
  VSS         0.61757       1.2329      1.850      12.95        3  pass

The drop with both rails' bump rows moved up the straps (make GRADE=1200
SPARES=1 SLOTS=5 feed-study) is given in the following excerpt of its
table. The top stays within its 2.0% at every offset, and the sum with
the tile within 3%::

  offset  rows VDD/VSS               func VDD  func VSS  func sum    bist VDD  bist VSS  bist sum
  0       5 from 11.9 /5 from 36.9      0.94%     0.86%  1.46% VDD      1.35%     1.23%  1.98% VDD
  12.5    5 from 24.4 /4 from 49.4      0.93%     0.94%  1.45% VDD      1.34%     1.35%  1.97% VDD
  25      5 from 36.9 /5 from 11.9      0.98%     0.81%  1.50% VDD      1.41%     1.16%  2.05% VDD
  37.5    4 from 49.4 /5 from 24.4      0.98%     0.84%  1.50% VDD      1.41%     1.21%  2.05% VDD

3. Checks of the project's own
==============================

The floorplan checks of both levels, the scan shift through every chain of
both final netlists, the four-state reset checks on RTL and netlist, flat
timing, the SLVT share, the drop sum, the feed check, the spare checks of
both levels with their seen-to-fail cases, the memory enable checks of the
bench, and the equivalence of the synthesized and placed tile and of the
final top with the 5-slot RTL (equiv-tcam_tile, equiv-place-tcam_tile,
equiv-grade-tcam_top) passed. make handoff-3.0 wrote every view into
build/slots5_1200/handoff, and the scan description traced every chain.

4. Paths
========

The worst setup path of each class of the routed top at SS (path classes)
are given in the following excerpt::

  BIST sequencer count   func      160.1
  spill to merge         func      104.7
  key inputs             func      112.0
  spine to tiles         func      114.4
  tiles to spine         func      114.8
  result outputs         func      201.1

The tile's tightest class is the near inputs, +29.4 ps in the flow's final
timing, against the derivative's budget of 310 ps outside (specification
section 17.9).

5. Not checked
==============

The repair's worst case reads 100 cycles in the bench, at the limit and
with no margin. The tile's port budgets are not judged at the top, which
times the tile by its timing view.
