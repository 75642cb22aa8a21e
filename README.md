# Mafikeng-TCAM

Mafikeng-TCAM is the algorithmic TCAM lookup of a switch ASIC, built in ASAP7. A 52-bit key with a 12-bit tag enters
on the south edge every cycle, is looked up in four tiles of SRAM buckets (4,096 rules in 32 macros of 256 x 128
bits, or 5,120 rules in 40 macros in release 3.0), and the lowest matching rule ID leaves on the north edge exactly 11
cycles later. A parity error fences its bucket, which the spine then serves from a spill table of two buckets while
it rewrites the bucket from a shadow copy. Each tile has a March C- memory BIST and scan chains of its own. The tile
is one hardened block, placed twice as drawn and twice mirrored about the spine, and the design is signed off at two
levels, tcam_tile and tcam_top. The chip takes tcam_top as one hard macro.

![Routed top level of release 3.0.2, five slots](doc/images/top_slots5_final.png)

The picture shows the routed top level of release 3.0.2's five-slot configuration from run `release_3.0.2` (`make
GRADE=1200 SPARES=1 SLOTS=5 doc/images/top_slots5_final.png`): the four tiles about the spine, the west pair mirrored,
the spine's wiring on M1 to M7, and the monitor keep-out at the north edge east of the spine, which no wire enters. The
other pictures are named in the Mafikeng-TCAM Release Notes.

## Status

Release 3.0.2 mends a fault of the parity repair in every release: when one lookup reported parity errors in two tiles,
the higher tile's report was dropped, and its bucket carried result_error for up to 122 cycles against 100. Two
pending registers now keep both reports, the lower tile's repair starting first (Design Specification, section 4.3).
The mend stands in release 1.0's RTL, which every four-slot release is built from, and in release 3.0's patch set, and
every top was laid out again: releases 1.0, 1.2, 1.3, 2.0 and 3.0 by new runs, release 1.1 by its change and release
1.3.1 by its metal-only change on the new tops. The tiles are unchanged, byte for byte. The testbench's multi run fails
on the fault, and its new case was seen to fail on the design before the mend.

A clean `make signoff` from a fresh clone of commit 51e4aac, which differs from the design commit 59bf7cc only in
documents, built every release's layouts and ran the sign-off of every release with every check of the project's own,
in 4 hours 13 minutes at 8 threads on 2026-12-27 (run release_3.0.2): SIGNOFF PASS for tcam_tile, tcam_tile_1200,
tcam_tile_spares, tcam_tile_compact, tcam_tile_slots5 and tcam_top_slots5, and SIGNOFF OPEN for tcam_top,
tcam_top_error_count, tcam_top_1200, tcam_top_spares, tcam_top_shadow_slots and tcam_top_compact on the goals that
`signoff/pending` lists.

Each four-slot top misses the repair bound: a software fence and its unfence ahead of a second repair hold that bucket
unserved for 145 cycles against 100 (Design Review, section 9, R1 and R2), which release 3.0's five-slot order mends.
Release 1.3.1's metal-only change also rewires 54 nets where it touches 50, since the router wired four neighbours
again. No script or patch of a change became unneeded: release 1.1's change and release 1.3.1's metal-only change run
on the new tops in `make signoff`.

## Targets and results

The following table compares the specification's targets with release 3.0.2's layout of each line: release 1.1 at 1.0
GHz, release 1.3.1 at 1.2 GHz with spare cells, release 2.0 in the compact outline and release 3.0 with five slots,
all from run release_3.0.2 unless a row names another run. SO marks the sign-off command's figures. Each drop is the
worse rail's, and the sum is taken per rail. Power and drop rest on the memories' typical-only Liberty, so they are
estimates. The tiles did not change in release 3.0.2.

| Target | Limit | 1.1 (1.0 ns) | 1.3.1 (0.833 ns) | 2.0 (0.833 ns) | 3.0 (0.833 ns) |
|---|---|---|---|---|---|
| Setup at SS, func and mbist | 0 ps | tile +44.7, top +51.5 ps (SO) | tile +27.9, top +51.4 ps (SO) | tile +29.7, top +71.8 ps (SO) | tile +41.4, top +54.3 ps (SO) |
| Setup in shift mode at SS | 0 ps | tile +2,110, top +777.5 ps (SO) | tile +2,253, top +603.9 ps (SO) | tile +2,145, top +611.3 ps (SO) | tile +2,221, top +598.4 ps (SO) |
| Hold at SS and FF | 0 ps | tile +10.8, top +14.8 ps (SO) | tile +16.8, top +18.2 ps (SO) | tile +15.9, top +18.4 ps (SO) | tile +17.2, top +17.3 ps (SO) |
| Flat timing, both levels | 0 ps | +51.4 ps, hold +8.9 ps | +51.4 ps, hold +16.8 ps | +66.3 ps, hold +15.9 ps | +54.2 ps, hold +14.2 ps |
| Lookup rate | 0.96875 or 1.1625 G/s | 0.96875 (SO) | 1.16297 (SO) | 1.16297 (SO) | 1.16297 (SO) |
| Latency, key to result | 11 cycles, equal for all | 11 (SO) | 11 (SO) | 11 (SO) | 11 (SO) |
| Parity error to fenced, loaded bucket | 100 cycles | 145, miss (SO) | 145, miss (SO) | 145, miss (SO) | 100 (SO) |
| Lookups after a rule write's acknowledge see it | no old entry | 0 old (SO) | 0 old (SO) | 0 old (SO) | 0 old (SO) |
| Register accesses behind repeating failed loads | acknowledged within the stated waits | met (SO) | met (SO) | met (SO) | met (SO) |
| March C-, two backgrounds, all macros | 6,000 cycles | 5,126 (SO) | 5,126 (SO) | 5,126 (SO) | 5,126 on 40 macros (SO) |
| Static drop, functional | 1.0% tile, 2.0% top, 3% | 0.43%, 1.19%, 1.61% | 0.50%, 1.39%, 1.89% | 0.48%, 0.93%, 1.41% | 0.52%, 0.94%, 1.46% |
| Static drop, BIST, March window | 1.0% tile, 2.0% top, 3% | 0.69%, 1.67%, 2.36% | 0.65%, 1.98%, 2.63% | 0.62%, 1.33%, 1.93% | 0.64%, 1.35%, 1.98% |
| Mutants caught, top | 26 of 30, 14 of 20 | 26, 18 (SO) | 26, 18 (SO) | 26, 18 (SO) | 27, 18 (SO) |
| SLVT share | 35% | tile 2.68%, top 0.65% | tile 5.13%, top 2.76% | tile 5.35%, top 0.35% | tile 8.54%, top 2.23% |
| Collar cells from macro pins | 15 um | 7.6 um | 8.79 um | 7.26 um | 7.25 um |
| Tile utilization | 54% | 55.1% (SO) | 55.34% (SO) | 69.41% (SO), a miss | 55.14% (SO) |
| Outline, tile and die | 24,140 and 117,770 um2; 20,000 and 100,000; 30,200 and 147,200 | 24,133, 117,763 um2 (SO) | 24,133, 117,763 um2 (SO) | 19,302, 96,101 um2 (SO) | 30,053, 143,631 um2 (SO) |
| Cells after synthesis | 40,000 or 50,000 tile, 24,000 or 26,000 spine | 8,327, 10,816 (SO) | 8,331, 10,858 (SO) | 8,331, 10,858 (SO) | 10,227, 12,036 (SO) |
| Spare cells within 30 um | every logic cell | \- | tile 25.91, top 26.57 um | tile 24.24, top 25.14 um | tile 23.89, top 25.95 um |

The drops are those of the BIST runs and drop sums of each release in run release_3.0.2. The drop with the bump rows
moved stands in run bump_feed for the earlier layouts and was not repeated on the new tops. The collar, utilization
and outline rows are the unchanged tiles' (runs release_1.1, spare_cells, compact_closure and slots5_closure). Release
2.0's tile utilization departs from the 54% (Known weaknesses).

## Releases

The following table names each release by its design commit and the run record of its clean `make signoff`, or for
release 3.0.1 of its sign-off in the working build.

| Release | Commit | Run record | Make target |
|---|---|---|---|
| 3.0.2, both parity reports of one lookup kept in every release; every top laid out again, the tiles unchanged | 59bf7cc | release_3.0.2 | as for each release below |
| 3.0.1, register port and repair mends in every release; every top laid out again, the tiles unchanged | 2206a4b | release_3.0.1 (no clean `make signoff`) | as for each release below |
| 3.0, the five-slot derivative | 30b8917 | release_3.0 (plan and review: specification section 17, Design Review section 9; repair: slots5_repair; floorplan: slots5_floorplan; closure: slots5_closure; clock: slots5_clock) | `make GRADE=1200 SPARES=1 SLOTS=5 TARGET`, `make handoff-3.0` |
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
| `make signoff` | the layouts and hand-off views of every release in four chains side by side (releases 1.0, 1.1 and 1.2; releases 1.3 and 1.3.1; release 2.0; release 3.0), then the sign-off command on tcam_tile, tcam_top and tcam_top_error_count, tcam_tile_1200 and tcam_top_1200, tcam_tile_spares and tcam_top_spares, tcam_top_shadow_slots, tcam_tile_compact and tcam_top_compact, and tcam_tile_slots5 and tcam_top_slots5, one at a time, each release's BIST workload and every check of the project's own with its seen-to-fail case, and the comparisons of the abstracts |
| `make tcam_tile`, `make tcam_top`; `make final-tcam_tile`, `make final-tcam_top` | synthesis, floorplan and placement of a level, and its picture; with `final-`, on through clock tree, routing, extraction and GDS |
| `make GRADE=1200 TARGET`, `make GRADE=1200 SPARES=1 TARGET`, `make GRADE=1200 SPARES=1 OUTLINE=compact TARGET`, `make GRADE=1200 SPARES=1 SLOTS=5 TARGET` | any level target for the 1.2 GHz grade in `build/grade_1200`, for release 1.3 in `build/spares_1200`, for release 2.0 in `build/compact_1200`, or for release 3.0 in `build/slots5_1200` |
| `make handoff-1.0`, `make handoff`, `make handoff-1200`, `make handoff-1.3.1`, `make handoff-2.0`, `make handoff-3.0` | the hand-off views of releases 1.0 (`build/handoff_1.0/`), 1.1 (`build/handoff/`), 1.2 (`build/grade_1200/handoff/`), 1.3.1 (`build/spares_1200/handoff_1.3.1`), 2.0 (`build/compact_1200/handoff/`) and 3.0 (`build/slots5_1200/handoff/`) |
| `make signoff-bist-drop`, `make ir-by-instance` | the drop of both levels on the BIST workload, the top with the tiles at their BIST power, and the drop of each tile instance and of the spine |
| `make check-flat-timing` | flat timing of both levels, with the slack by tile instance |
| `make check-scan-tcam_top` | shifts patterns through every chain of the top's final netlist |
| `make path-classes-LEVEL PATH_STAGE=STAGE` | worst setup slack at SS by class of path on a stage's database |
| `make report-port-arrival-tcam_tile ARRIVAL_STAGE=STAGE` | the clock arrival of each tile port register against the median and mean sink at SS |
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
checks and lock, design and bench of tcam_top_shadow_slots, for release 2.0 the compact tile through its spare stage
with its early sign-off, floorplan and spare checks and lock, design and bench of tcam_top_compact, and for release 3.0
the five-slot tile through its spare stage with the same checks and lock, design, bench and mutants of
tcam_top_slots5.

## Known weaknesses

- The four-slot releases miss one target that the testbench's repair races found (Status above): a software fence
  and its unfence ahead of a second repair hold that bucket unserved for 145 cycles against 100 (Design Review,
  section 9, R1 and R2), and their tops give SIGNOFF OPEN. The tiles' configurations include no repair goal, so the
  tiles' sign-off does not judge it.
- Release 1.3.1's metal-only change rewires 54 nets against its goal of 50, the nets that it touches: clearing the
  router's first-pass spacing faults wired four neighbouring nets again. The miss stands in `signoff/pending`, and
  tcam_top_shadow_slots gives SIGNOFF OPEN on it as well as on the repair bound.
- The release runs (`--release`) of the five-slot configuration, the feed study with the bump rows moved and the port
  arrival report were not run on release 3.0.2's tops (run release_3.0.2, section 5).
- The longest waits of a readback, a SELECT read, a fence and an unfence behind repeating failed loads (Interface
  Specification, sections 1.3 and 7) are sums of steps read from the RTL, checked by the testbench and by random
  stress, not proofs. A readback or SELECT read that one repair load has passed holds the next load for its own beats
  (up to 10 cycles at four slots, 8 at five); the 100-cycle repair bound's cases include no such read.
- The testbench's register accesses after power-up run with the memories' power-up words; the sign-off's gate-level
  run starts them at all ones, which has no parity error, so that case tests nothing there. The directed case of a
  rule write requested just before its bucket's first report meets the old design's fault at only some of its eight
  leads in a given seed.
- Release 3.0's worst repair race takes exactly the 100 cycles, with no margin (R15); a 128-bit response would gain
  15 cycles for 64 more tile pins and was not taken.
- Release 3.0's tile chains hold up to 387 flops and, in release 3.0.2, its spine's 391, within 400 but without the
  15% reserve of the specification's chain rule, which would ask for seven tile chains and more top scan ports (R6).
- Release 3.0's near inputs are the tile's tightest class (+29.4 ps routed in the flow); splitting the port budgets
  again moved slack between the port classes but did not raise the worst one (run slots5_floorplan).
- Four mutants of every four-slot top's first set and two of its control set survive, and three and two of the
  five-slot top's, as the bar allows (run release_3.0.2, section 6). The four-slot tops' survivor 10, a constant bit of
  the tile's shadow read-back multiplexer, has no written answer. The control set's survivor 104, the second pending
  register's failed-load match stuck at 0, has no test that catches it. By a reading of the RTL, not a proof, it can
  lose a report only if a rule write to a bucket, leaving its failed slot unwritten, ends between a software fence's
  failed load of that bucket while its report waits in the second register and the next repair load's grant. No case
  makes that meeting, and whether a legal input can was not settled (run release_3.0.2, section 6). Every tile leaves
  100 and 106, which are unobservable at the ports by simulation and reading, not by proof (run record release_3.0,
  section 5). Survivor 97 of the four-slot tiles' control set, a bit of the BIST engine's element register, is set
  aside by the sign-off only when its proof ends within the command's time limit; which tiles leave it changes from
  run to run on the same inputs (tcam_tile_1200, tcam_tile_spares and tcam_tile_compact in run release_3.0.2).
- The testbench's memory pin checks leave open what the Design Review, section 8, lists: a bucket's repair window
  reopens with every lookup that can meet its planted error (B1), judgement pauses over a BIST run until its end is
  read (B10), and the workload's only quiet stretch is 19 to 20 edges against the 16 required (B11). The check of
  enables at X or Z can only fire in a four-state simulator, not in the sign-off's.
- The sign-off's simulator (Verilator 5.046) does not re-evaluate the tiles' test enable when the testbench's class
  writes test_mode, so the testbench applies test_mode from module processes (Design Review, section 8, B7).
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
- The tile's port paths lose about 40 ps at SS and 25 ps at FF to the sign-off's derate on the tree that the budget's
  reference register and the capture register share, which it does not credit; the port registers themselves stand at
  the median sink (run slots5_clock). Release 3.0's budgets count it; the earlier releases keep theirs.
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
- Code repeats: the spare mix table stands in both levels' plans, the metal-only stage repeats the final stage's
  extraction and timing steps, and release 3.0's make file repeats release 2.0's picture and floorplan-check rules, to
  keep the released stages unchanged; the testbench's repair races repeat their set-up steps, its rule write
  meeting a copy repeats the REPAIR_ACTIVE check's calibration of the copy's wait (13 lines), its rule write
  tests choose their bucket with the same six lines, and its case of two reports from one lookup repeats a repair race's
  check of the joint lookup's first report (10 lines).
