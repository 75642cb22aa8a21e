# Mafikeng-TCAM

Mafikeng-TCAM is the algorithmic TCAM lookup of a switch ASIC, built in ASAP7. A 52-bit key with a 12-bit tag enters
on the south edge every cycle, is looked up in four tiles of SRAM buckets (4,096 rules in 32 macros of 256 x 128
bits), and the lowest matching rule ID leaves on the north edge exactly 11 cycles later. A parity error fences its
bucket, which the spine then serves from an 8-entry spill table while it rewrites the bucket from a shadow copy. Each
tile has a March C- memory BIST and scan chains of its own. The tile is one hardened block, placed twice as drawn and
twice mirrored about the spine, and the design is signed off at two levels, tcam_tile and tcam_top. The chip takes
tcam_top as one hard macro.

![Routed top level of release 2.0](doc/images/top_compact_final.png)

The picture shows the routed top level of release 2.0 from the run `compact_closure` (`make doc-images`): the four
tiles about the spine, the west pair mirrored, the spine's wiring on M1 to M7, and the monitor keep-out at the north
edge east of the spine, which no wire enters. The other pictures are named in the Mafikeng-TCAM Release Notes.

## Status

Every level of every release is signed off. The clean `make signoff` of release 2.0.1 from a fresh clone of commit
37d098e (run record release_2.0.1) gave SIGNOFF PASS for all ten configurations, the tiles (tcam_tile, tcam_tile_1200,
tcam_tile_spares, tcam_tile_compact) and the tops (tcam_top, tcam_top_error_count, tcam_top_1200, tcam_top_spares,
tcam_top_shadow_slots, tcam_top_compact), with `signoff/pending` empty, and `signoff run --release` gave SIGNOFF PASS
for tcam_tile_compact and tcam_top_compact. Release 2.0.1 changed the testbench and the sign-off inputs, not the
layouts: the testbench checks the 32 macros' enables, which lifts the mutant score of every top from 24 to 26 of 30
(run memory_enables), and releases 1.0 to 1.3.1 are judged on a bump feed that a chip can build (run bump_feed).
Releases 1.0 to 1.3.1 share one outline, the tile of 230.36 x 104.76 um and the die of 521.10 x 225.99 um (117,763
um2). Release 2.0, the compact derivative, lays out release 1.3.1's function at 1.2 GHz in a tile of 196.40 x 98.28 um
(19,302 um2) and a die of 451.12 x 213.03 um (96,101 um2), and meets every target of the grade that its sign-off and
the project's checks judge, apart from the requirements' 54% tile utilization, which its outline cannot hold (Known
weaknesses). Release 1.0's RTL, frozen at commit 70aa9fd, is changed only by the patches of releases 1.1 and 1.3.1.

## Targets and results

The following table compares the specification's targets with the latest release of each outline. Release 1.3.1's
figures come from runs shadow_slots and spare_cells (where it keeps release 1.3's) and its drops from run bump_feed on
the staggered feed. Release 2.0's figures come from run compact_closure, which the clean runs release_2.0 and
release_2.0.1 repeat. SO marks the sign-off
command's figures. Each drop is the worse rail's, named, and the sum is taken per rail, as the limit. Power and drop
rest on the memories' typical-only Liberty and 3.5 pJ a macro access, so they are estimates. The fakeram macros have
no layout in the kit and are empty in the GDS.

| Target | Limit (1.2 GHz grade) | Release 1.3.1 (1.2 GHz, spare cells) | Release 2.0 (compact) | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, func and mbist | 0.833 ns | tile +27.9 ps; top +74.7 ps (SO) | tile +29.7 ps; top +40.1 ps (SO) | spare_cells, shadow_slots, compact_closure |
| Setup in shift mode at SS | 5.0 ns | tile +2,253 ps, top +602.1 ps (SO) | tile +2,145 ps, top +606.9 ps (SO) | spare_cells, compact_closure |
| Hold at SS and FF | 0 ps | tile +16.8 ps, top +18.6 ps, worst corner (SO) | tile +15.9 ps, top +18.2 ps, worst corner (SO) | spare_cells, shadow_slots, compact_closure |
| Flat timing across both levels; mirrored and drawn tiles alike | 0 ps; both close | setup +74.6 ps at SS, hold +11.7 ps at FF; paths inside a tile equal in all four | setup +40.0 ps at SS, hold +8.2 ps at FF; paths inside a tile equal in all four | shadow_slots, spare_cells, compact_closure |
| Lookup rate | 1.1625 G/s | 1.16297 over simulated time at 0.833 ns (SO) | 1.16297 at 0.833 ns (SO) | bench test=workload, spare_cells, compact_closure |
| Latency, key to result | at most 11 cycles, equal for all | 11 on every result (SO) | 11 on every result (SO) | bench, every run, spare_cells, compact_closure |
| Parity error to fenced, loaded bucket | at most 100 cycles | 95 (SO) | 95 (SO) | bench test=multi, spare_cells, compact_closure |
| March C-, 32 macros, two backgrounds | at most 6,000 cycles | 5,126 (SO) | 5,126 (SO) | bench test=bist, spare_cells, compact_closure |
| Static IR drop, functional workload | 1.0% tile, 2.0% top, 3% in all, per rail | tile 0.50% (VSS), top 1.39% (VSS) (SO), 1.89% (VSS) in all | tile 0.48% (VDD), top 0.93% (VDD) (SO), 1.41% (VDD) in all | bump_feed, compact_closure |
| Static IR drop, BIST workload | 1.0% tile, 2.0% top, 3% in all, per rail | over the March window: tile 0.65% (VSS), top 1.98% (VSS) (SO), 2.63% (VSS) in all | over the March window: tile 0.61% (VDD), top 1.33% (VDD) (SO), 1.94% (VDD) in all | bump_feed, compact_closure |
| Mutants caught | 26 of 30, 14 of 20 | tile passes; top 26 of 30, 19 of 20 (SO) | tile passes; top 26 of 30, 19 of 20 (SO) | memory_enables, release_2.0.1 |
| SLVT share | at most 35% of cells | tile 5.13%, top 2.18% (counted on release 1.3) | tile 5.35%, top 0.53% | spare_cells, compact_closure |
| BIST collar cells from macro pins | at most 15 um | 8.79 um worst, placed | 7.26 um worst, placed | spare_cells, compact_closure |
| Macro read in one cycle, BIST mux included | one cycle | met: write data +79.3 ps, read +474.1 ps | met: write data +83.2 ps, read +485.3 ps | spare_cells, compact_closure |
| Scan chain length | at most 400 flops | tile 327; spine 344; register port 89 | tile 325; spine 344; register port 89 | spare_cells, compact_closure |
| Tile utilization | 54% (outcome in the grade) | 55.34% final (SO) | 69.41% final (SO); the requirements' 54% cannot fit in 20,000 um2 (Known weaknesses) | spare_cells, compact_closure |
| Outline | tile 24,140 um2, die 117,770 um2 | 24,133 um2 and 117,763 um2 (SO); abstract equal to release 1.3's | limits 20,000 and 100,000 um2: 19,302 um2 and 96,101 um2 (SO) | spare_cells, release_1.3, compact_closure |
| Cells, ceiling | 40,000 tile, 24,000 spine | 8,324 tile, 10,516 spine (SO) | 8,331 tile, 10,527 spine (SO) | spare_cells, shadow_slots, compact_closure |
| Change: frozen ports, pins, outline, placement | unchanged | 1.3.1 on 1.3: 0 cells added, removed, moved and resized, 50 nets rerouted, base layers and V7 to M9 unchanged (SO) | not a change: new layout of both levels from RTL | shadow_slots, compact_closure |
| Spare cells, plan of specification section 14 | every kind in every cluster, every logic cell within 30 um | tile 340 (2.85% of cells), top 315 (2.12%); furthest logic cell 25.9 um (tile), 26.9 um (top) | tile 340 (2.84% of cells), top 315 (2.16%); furthest logic cell 24.2 um (tile), 25.1 um (top) | spare_cells, compact_closure |

## Releases

The following table names each release by its design commit and the run record of its clean `make signoff`.

| Release | Commit | Run record | Make target |
|---|---|---|---|
| 2.0.1, macro enable checks and a buildable feed; the layouts of 1.0 to 2.0 unchanged | 37d098e | release_2.0.1 (testbench: memory_enables, feed: bump_feed) | as for each release below |
| 2.0, the compact derivative | 2d77e10 | release_2.0 (floorplan: compact_floorplan, closure: compact_closure) | `make GRADE=1200 SPARES=1 OUTLINE=compact TARGET`, `make handoff-2.0` |
| 1.3.1, SHADOW_ERROR SLOTS as a metal-only change | ef67f56 | release_1.3 (change: shadow_slots) | `make GRADE=1200 SPARES=1 final-slots`, `make handoff-1.3.1` |
| 1.3, the 1.2 GHz grade with spare cells | ef67f56 | release_1.3 (plan and build: spare_cells) | `make GRADE=1200 SPARES=1 TARGET`, `make handoff-1.3` |
| 1.2, the 1.2 GHz speed grade | f292b66 | release_1.2 (closure: grade_closure) | `make GRADE=1200 TARGET`, `make handoff-1200` |
| 1.1, ERROR_COUNT as a change | c77a1b0 | release_1.1 (change: eco_error_count) | `make final-eco`, `make handoff` |
| 1.0, the frozen design | c3be22d | release_1.0 | `make final-tcam_tile final-tcam_top`, `make handoff-1.0` |

## Use

The installed sign-off command `signoff` is required, and only its verdict SIGNOFF PASS counts as signed off. The
team's synthesis, layout, simulation and equivalence tools, with versions and steps, are described in the Tools
document in `tools/`, which holds all that names a tool. OpenROAD draws the pictures, KLayout writes the GDS.

| Command | What it does |
|---|---|
| `make signoff` | the layouts and hand-off views of every release in three chains side by side (releases 1.0, 1.1 and 1.2; releases 1.3 and 1.3.1; release 2.0), then the sign-off command on tcam_tile, tcam_top and tcam_top_error_count, tcam_tile_1200 and tcam_top_1200, tcam_tile_spares and tcam_top_spares, tcam_top_shadow_slots, and tcam_tile_compact and tcam_top_compact, one at a time, each release's BIST workload and every check of the project's own with its seen-to-fail case, and the comparisons of the abstracts |
| `make tcam_tile`, `make tcam_top`; `make final-tcam_tile`, `make final-tcam_top` | synthesis, floorplan and placement of a level, and its picture; with `final-`, on through clock tree, routing, extraction and GDS |
| `make GRADE=1200 TARGET`, `make GRADE=1200 SPARES=1 TARGET`, `make GRADE=1200 SPARES=1 OUTLINE=compact TARGET` | any level target for the 1.2 GHz grade in `build/grade_1200`, for release 1.3 in `build/spares_1200`, or for release 2.0 in `build/compact_1200` |
| `make handoff-1.0`, `make handoff`, `make handoff-1200`, `make handoff-1.3.1`, `make handoff-2.0` | the hand-off views of releases 1.0 (`build/handoff_1.0/`), 1.1 (`build/handoff/`), 1.2 (`build/grade_1200/handoff/`), 1.3.1 (`build/spares_1200/handoff_1.3.1`) and 2.0 (`build/compact_1200/handoff/`) |
| `make signoff-bist-drop`, `make ir-by-instance` | the drop of both levels on the BIST workload, the top with the tiles at their BIST power, and the drop of each tile instance and of the spine |
| `make check-flat-timing` | flat timing of both levels, with the slack by tile instance |
| `make check-scan-tcam_top` | shifts patterns through every chain of the top's final netlist |
| `make path-classes-LEVEL PATH_STAGE=STAGE` | worst setup slack at SS by class of path on a stage's database |
| `make GRADE=1200 SPARES=1 OUTLINE=compact ir-estimate` | release 2.0's drop estimate on the placed top for both workloads |
| `make feed-study`, `make check-bump-sources` (with a release's GRADE, SPARES and OUTLINE) | the drop of each top of the release with the bump rows moved by a quarter, a half and three quarters of the pitch, on both workloads; the check that the feed file is the final DEF's |
| `make test-bench-ram-enables` | the testbench seen to fail on four memory pin mutants, and to pass on the design |

The test command is `make ci THREADS=8`, which `.ci/run` calls once make, python3, python3-docutils and git are
installed. It runs the sign-off command's lock, design, bench and mutant checks, the testbench's memory pin checks
seen to fail, both levels through placement, the
equivalence of the placed tile and the floorplan check, each with its seen-to-fail case, the early sign-off of each
placed level, and lock, design and bench of release 1.1's patched RTL and testbench. For the 1.2 GHz grade it runs
lock, design and bench of tcam_top_1200 at 0.833 ns and the grade's tile through placement with its early sign-off and
floorplan check, and for release 1.3 the tile through its spare stage with its early sign-off, floorplan and spare
checks and lock, design and bench of tcam_top_shadow_slots, and for release 2.0 the compact tile through its spare stage
with its early sign-off, floorplan and spare checks and lock, design and bench of tcam_top_compact.

## Known weaknesses

- Four mutants of every top survive, as the bar allows: three are unreachable from the ports and one is redundant
  (run record top_closure, section 3). The testbench's memory pin checks leave open what the Design Review, section 8,
  lists: a bucket's repair window reopens with every lookup that can meet its planted error (B1), judgement pauses
  over a BIST run until its end is read (B10), and the workload's only quiet stretch is 19 to 20 edges against the
  16 required (B11). The check of enables at X or Z can only fire in a four-state simulator, not in the sign-off's.
- In the sign-off's simulator test_mode does not reach the tiles' test enable, so test=test_mode does not exercise
  the clock gates' test enable there (Design Review, section 8, B7); it was not pursued.
- Release 2.0's tile holds 69.41% of its core, against the requirements' 54%, which would need about 24,000 um2 of
  tile core within the 20,000 um2 tile. The floorplan check holds it to 69 +/- 2% (design review C1).
- Release 2.0's drop estimate (`make ir-estimate`) found about 40% of the drop that the sign-off reads at the tiles,
  because it spreads a tile's current over all its supply pins; the grid was chosen from the sign-off's own runs on
  routed layouts (run compact_floorplan, design review C4).
- Releases 1.0 to 1.3.1 meet their drop limits only with the bump rows where the Integration Notes, section 3, put
  them: with both rails' rows moved by half the pitch the BIST drop reached 2.02% (VDD) at the 1.0 GHz top and 2.39%
  (VDD) at the 1.2 GHz tops, and 3.03% in all for release 1.2 (run bump_feed). At their own rows the 1.2 GHz tops
  drop 1.98% (VSS) on the BIST workload, 0.02% below the limit. Release 2.0 holds its 2.0% at four offsets, at most
  1.76%. No drop on a chip's own bump map is known (design review C5).
- Release 2.0's tile keeps the grade's port budgets although its port registers stand up to about 60 um from their
  pins; the ports are its tightest paths (+26.3 ps), while the spine keeps +79.7 ps and more on its side. Evening the
  split was not done (design review C6).
- The tile's port-input capture registers stand 30 to 47 ps before the mean clock arrival at SS in every build, and
  hold repair buffers their paths at FF. Joining the spare flops after the tree (release 2.0) costs the compact tile
  no setup margin and gave release 1.3's own tile +41.9 ps in a study build, but the early capture clock itself is not
  mended (run compact_floorplan, section 5).
- Release 2.0 chooses each spare flop's scan join by both steps; its longest step into a spare flop is 87.2 um in the
  top, where it splits a 90.6 um step from scan_in[28], and no join adds more than 48.5 um of wire. Release 1.3 keeps
  its rule, whose step into a spare flop reaches 87.8 um (design review S7).
- In the compact top the latest clock sink is a spare flop that joined a leaf 30.8 um away (423.6 ps at SS).
- The clear-window check still passes with the window moved up to three edges early at 1.0 ns and two at 0.833 ns; the
  exact meeting outcome rests on the proof of the count unit.
- The abstract's two-part cut has not been tried with a chip-level route.
- The grade's locked macro power adder of 0.82 mW scales Liberty's leakage with the clock, so an accessed macro counts
  4.19 mW against 4.2 mW, under 0.5% of the block's power (design review G5); the limit was not changed.
- In the grade's flat timing the paths out of the mirrored tiles keep less setup slack than the drawn tiles', because
  the west responses pass one more gate of the spine's response multiplexer; no bound is set on the spread.
- The flow does not mend a metal-only change's setup miss (its stage stops, and its mapping takes no AO22 with a TIEHI
  input as an AO21, design review M2). A hold miss would need a spare buffer or inverter pair by hand.
- The change's word_fail tap is found by structure; the proof decides that it is right (design review M5).
- Code repeats: the spare mix table stands in both levels' plans, and the metal-only stage repeats the final stage's
  extraction and timing steps, to keep the released stages unchanged.
