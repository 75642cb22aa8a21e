# Mafikeng-TCAM

Mafikeng-TCAM is the algorithmic TCAM lookup of a switch ASIC, built in
ASAP7 for a 1.0 GHz core clock (releases 1.0 and 1.1) and as a 1.2 GHz
speed grade (release 1.2) that the chip can place where release 1.1 stands;
release 1.3 is that grade with spare cells for metal-only changes, and
release 1.3.1 the first such change. A 52-bit key with a 12-bit tag enters on the
south edge every cycle, is looked up in four tiles of SRAM buckets (4,096
rules in 32 macros of 256 x 128 bits), and the lowest matching rule ID
leaves on the north edge exactly 11 cycles later. A parity error fences its
bucket, which the spine then serves from an 8-entry spill table while it
rewrites the bucket from a shadow copy. Each tile has a March C- memory BIST
and scan chains of its own. The tile is one hardened block, placed twice as
drawn and twice mirrored about the spine, and the design is signed off at
two levels, tcam_tile and tcam_top. The chip takes tcam_top as one hard
macro.

![Routed top level](doc/images/top_final.png)

The picture shows the routed top level of the run `top_closure`
(`make doc-images`): the four tiles about the spine, the west pair mirrored,
the spine's wiring on M1 to M7, and the monitor keep-out at the north edge
east of the spine, which no wire enters. `doc/images/spine_place.png` shows
the placed spine by unit, `doc/images/tile_final_collars.png` the routed
tile with its BIST collars by slot, and `doc/images/spine_change.png` the
spine of release 1.1 with the change's cells in colour (the run record
eco_error_count), and `doc/images/tile_1200_final.png` and
`doc/images/top_1200_final.png` the routed tile and top of the 1.2 GHz
grade (the run record grade_closure), and `doc/images/spine_spares.png`
the spine of release 1.3.1 with release 1.3's spare clusters named and the
27 spares that the change took marked (the run record shadow_slots).

## Status

The design is not signed off. The tiles of every release, tcam_tile, the
1.2 GHz tcam_tile_1200 and release 1.3's tcam_tile_spares, give SIGNOFF
PASS. The tops of releases 1.0, 1.1, 1.2, 1.3 and 1.3.1 (tcam_top,
tcam_top_error_count, tcam_top_1200, tcam_top_spares and
tcam_top_shadow_slots) pass every check of the sign-off command but one,
the mutant score, which stands in `signoff/pending` for all five: 24 of 30
mutants are caught against 26. The six survivors, the same in all five,
change nothing at the ports. Four are unreachable from the ports (two
redundant guards, a memory slot that the register core rejects, and a
reset that a second clock edge clears), and two are memory enables of the
command's "set aside" class, which its analysis cannot decide on this
design within its fixed time, whatever the patience setting (the run
record top_closure, section 3; tried again for every release, last on
2026-12-24 for the grade). The item's reason starts with 'tool:'.
`make check-ram-idle-mutants`, `make check-ram-idle-mutants-eco`,
`make GRADE=1200 check-ram-idle-mutants-grade` (also with `SPARES=1`) and
`make GRADE=1200 SPARES=1 check-ram-idle-mutants-slots` stand in for the
undecided analysis of the two memory enables.

Release 1.2 meets every target of the 1.2 GHz grade that its sign-off and
the project's checks judge, in the same outline, pins and pin order as
release 1.1. Release 1.3 meets them with its spare cells, and release 1.3.1
adds SHADOW_ERROR[23:20] from those spares with no cell added, removed,
moved or resized and only M1 to M7 and their vias changed; the frozen
check of the change passes. The mutant score stays open as above.
Weaknesses that no check fails are listed under Known weaknesses.

RTL freeze is declared at commit 70aa9fd (the tiles' reset taken from R2).
Release 1.0's RTL is frozen; release 1.1 changes it only through its patch,
releases 1.2 and 1.3 take release 1.1's RTL unchanged, and release 1.3.1
adds its own patch. The outline is fixed: the tile is 230.36 x 104.76 um
and the die 521.10 x 225.99 um (117,763 um2), in every release.

## Targets and results

The targets of the specification are compared with the results of the
clean `make signoff` run of release 1.1 (run record release_1.1), which also
rebuilt and signed release 1.0, and with those of the 1.2 GHz grade from
its clean `make signoff` run (run record release_1.2, which repeats the
figures of its closure, run record grade_closure), and with those of
releases 1.3 and 1.3.1 from their sign-off runs (run records spare_cells and
shadow_slots; the clean run of all releases is run record release_1.3) in
the following table. Where releases 1.0 and
1.1 differ, release 1.0's figure stands first and release 1.1's second. The
grade's limits are those of the 1.0 GHz grade at a core period of 0.833 ns,
except where the limit column names both. Figures marked SO come from the
sign-off command; each other result names its run in `runs/`.

| Target | Limit | Releases 1.0 and 1.1 (1.0 GHz) | Release 1.2 (1.2 GHz) | Releases 1.3 and 1.3.1 (1.2 GHz, spare cells) | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, func and mbist | 1.0 ns; 0.833 ns | tile +44.7 ps; top +204.2 ps (1.0), +110.8 ps (1.1) (SO) | tile +43.6 ps; top +67.3 ps (SO) | tile +27.9 ps; top +77.0 ps (1.3), +74.7 ps (1.3.1) (SO) | release_1.1, grade_closure, spare_cells, shadow_slots |
| Setup in shift mode at SS | 5.0 ns | tile +2,110 ps, top +777.8 ps (SO) | tile +2,216 ps, top +603.9 ps (SO) | tile +2,253 ps, top +602.1 ps in both (SO) | release_1.0, grade_closure, spare_cells |
| Hold at SS and FF | 0 ps | tile +10.8 ps; top +13.7 ps (1.0), +13.8 ps (1.1), worst corner (SO) | tile +16.1 ps, top +18.7 ps, worst corner (SO) | tile +16.8 ps, top +18.6 ps in both, worst corner (SO) | release_1.1, grade_closure, spare_cells, shadow_slots |
| Flat timing across both levels | 0 ps | setup +102.2 ps at SS, hold +10.4 ps (1.0), +10.7 ps (1.1) at FF | setup +67.2 ps at SS, hold +13.1 ps at FF | setup +76.8 ps (1.3), +74.6 ps (1.3.1) at SS, hold +12.2 ps (1.3), +11.7 ps (1.3.1) at FF | release_1.1, grade_closure, spare_cells, shadow_slots |
| Mirrored and drawn tiles alike | both close | paths inside a tile equal in all four; drop within 0.03 mV | the same | paths inside a tile equal in all four | release_1.1, grade_closure, spare_cells |
| Lookup rate | 0.96875 G/s; 1.1625 G/s | 0.96875 (SO) | 1.16297 (SO; in the run of release 1.2 the bench clocked at 0.834 ns, Mafikeng-TCAM Design Review, section 5, G11) | 1.16297 over simulated time at 0.833 ns (SO) | bench test=workload, spare_cells |
| Latency, key to result | at most 11 cycles, equal for all | 11 on every result (SO) | 11 on every result (SO) | 11 on every result (SO) | bench, every run, spare_cells |
| Parity error to fenced, loaded bucket | at most 100 cycles | 95 (SO) | 95 (SO) | 95 (SO) | bench test=multi, spare_cells |
| March C-, 32 macros, two backgrounds | at most 6,000 cycles | 5,126 (SO) | 5,126 (SO) | 5,126 (SO) | bench test=bist, spare_cells |
| Static IR drop, functional workload | 1.0% tile, 2.0% top, 3% in all | tile 0.43%, top 1.10% in both releases (SO), 1.53% in all | tile 0.64%, top 1.28% (SO), 1.92% in all | tile 0.50%, top 1.29% in both (SO), 1.79% in all | release_1.1, grade_closure, spare_cells |
| Static IR drop, BIST workload | 1.0% tile, 2.0% top, 3% in all | tile 0.49%, top 1.34% in both releases with the tiles at 31.5 mW (SO), 1.83% in all | tile 0.64%, top 1.57% with the tiles at 36.8 mW (SO), 2.21% in all | over the March window: tile 0.60%, top 1.83% in both (SO), 2.43% in all | release_1.1, grade_closure, spare_cells |
| Mutants caught | 26 of 30, 14 of 20 | tile passes; top 24 of 30 (open), 19 of 20 in both releases (SO) | tile passes; top 24 of 30 (open), 19 of 20 (SO) | tile passes; top 24 of 30 (open), 19 of 20 in both (SO) | release_1.1, grade_closure, spare_cells |
| SLVT share | at most 35% of cells | tile 2.7%; top 1.16% (1.0), 1.15% (1.1) of the final netlists | tile 8.69%, top 2.49% | tile 5.13%, top 2.18% (1.3) | release_1.1, grade_closure, spare_cells |
| BIST collar cells from macro pins | at most 15 um | 7.6 um worst | 8.79 um worst, placed | 8.79 um worst, placed | trial_place, grade_closure, spare_cells |
| Macro read in one cycle, BIST mux included | one cycle | met | met: write data +96.0 ps, address +152.8 ps, read +486.2 ps | met: write data +79.3 ps, read +474.1 ps | grade_closure, spare_cells |
| Scan chain length | at most 400 flops | tile 316; spine 326 (1.0), 359 (1.1); register port 87 | tile 316; spine 330; register port 87 | tile 327; spine 344; register port 89 | release_1.1, grade_closure, spare_cells |
| Tile utilization | 54% (outcome in the grade) | 55.1% final (SO), 54.6% placed | 55.07% final (SO), 54.48% placed | 55.34% final (SO) | tile_signoff, grade_closure, spare_cells |
| Outline | tile 24,140 um2, die 117,770 um2 | 24,133 um2 and 117,763 um2 in both releases (SO) | 24,133 um2 and 117,763 um2 (SO); abstract equal to release 1.1's | 24,133 um2 and 117,763 um2 (SO); abstract compared with release 1.2's | release_1.1, grade_closure, spare_cells |
| Cells, ceiling | 40,000 tile, 24,000 spine | 8,327 tile; 10,250 (1.0), 10,442 (1.1) spine (SO) | 8,331 tile, 10,468 spine (SO) | 8,324 tile, 10,457 (1.3), 10,516 (1.3.1) spine (SO) | release_1.1, grade_closure, spare_cells, shadow_slots |
| Change: frozen ports, pins, outline, placement | unchanged | unchanged; 627 cells added, 346 removed, 0 moved, 1,721 nets rerouted (SO) | not a change | 1.3.1 on 1.3: 0 cells added, removed, moved and resized, 50 nets rerouted, base layers and V7 to M9 unchanged (SO) | eco_error_count, shadow_slots |
| Spare cells, plan of specification section 14 | every kind in every cluster, every logic cell within 30 um | \- | \- | tile 340 (2.85% of cells), top 315 (2.12%); furthest logic cell 25.9 um (tile), 26.9 um (top) | spare_cells |

The cell ceilings are twice the first estimate of 20,000 cells a tile and
12,000 for the spine, 92,000 in all. The first synthesis counted 8,335 cells
a tile and 10,289 for the spine at SLOTS = 4, 43,629 in all, and 36,251 at
SLOTS = 3. SLOTS = 4 comes nearest the estimate with the full function and
no added logic; SLOTS = 5 was excluded, because its 8-entry spill table
holds one bucket and a software fence could then never leave room for a
repair. The planned size is the counted one.

The power and drop figures rest on the memories' typical-only Liberty and
on the specification's 3.5 pJ a macro access (3.5 mW when clocked at
1.0 GHz, 4.2 mW at 1.2 GHz), so they are estimates.
The fakeram macros have no layout in the kit and are empty cells in the
GDS.

## Releases

Each release is named by its design commit and by the run record of its
clean `make signoff`; no tag is kept in the repository.

**Release 1.3.1** (commit ef67f56, run record release_1.3; the change in
run record shadow_slots) adds SHADOW_ERROR[23:20] SLOTS, the entry slots
whose shadow word failed parity in the load that set the record
(Mafikeng-TCAM Interface Specification, section 3.8). It is a metal-only
change of release 1.3's routed top: the RTL and bench changes stand as
patches in `eco/shadow_slots/`, applied after the error count's; the
change's logic (`eco/shadow_slots/delta.sv`) is synthesized onto the spare
masters, and the stage `flow/stages/metal_eco.tcl` (settings in
`flow/tcam_top/shadow_slots.tcl`) gives each gate and flop a free spare of
release 1.3, rewires it and routes the 50 nets that it touches alone. Its
configuration `signoff/tcam_top_shadow_slots.toml` holds the grade's limits
and a frozen table against release 1.3's top (ports, pins, pin order,
outline, clock tree, base layers, V7 to M9; no cell added, removed, moved
or resized). `make handoff-1.3.1` writes its views to
`build/spares_1200/handoff_1.3.1` (Mafikeng-TCAM Integration Notes,
section 9).

**Release 1.3** (commit ef67f56, run record release_1.3; its plan and build
in run record spare_cells) is the 1.2 GHz grade with spare cells in both
levels: release 1.1's RTL at 0.833 ns, built by the same flow with the
spare stage between placement and the clock tree (`make GRADE=1200
SPARES=1`, in `build/spares_1200`; plan in Mafikeng-TCAM Design
Specification, section 14). Its configurations are
`signoff/tcam_tile_spares.toml` and `signoff/tcam_top_spares.toml`, with
the grade's locked limits. `make handoff-1.3` writes its views, and `make
compare-abstract-spares` compares its abstract with release 1.2's.

The clean `make signoff` of commit ef67f56 took 144 minutes at 8 threads
and ended with exit 0 (run record release_1.3); the commits after it change
documents and run records only.

Releases 1.0, 1.1 and 1.2 keep their RTL, flow and layouts; the clean run
of release 1.3 rebuilt them with the flow of release 1.3 (run record
release_1.3). Their hand-off views are issued again with the abstract's
two-part M5 cut (Mafikeng-TCAM Integration Notes, section 1.2), and their
BIST drop is now taken over the March window.

**Release 1.2** (commit f292b66, run record release_1.2; its closure in
run record grade_closure) is the 1.2 GHz speed grade: release
1.1's RTL, ERROR_COUNT included, synthesized and laid out afresh at a
core_clk period of 0.833 ns with the same outline, pins, pin order and
11-cycle latency. `make GRADE=1200` builds it in `build/grade_1200` by the
same flow; the grade's period and tile port budgets stand in
`constraints/grades/1200.sdc` and its layout settings in
`flow/LEVEL/grade_1200.tcl` (Mafikeng-TCAM Design Specification, section 13).
Its sign-off configurations are `signoff/tcam_tile_1200.toml` and
`signoff/tcam_top_1200.toml`, with the grade's locked limits. The grade adds
a timing repair on the routed database and repeaters on slow clock nets
above the leaves of the tile's tree. `make handoff-1200` writes its views to
`build/grade_1200/handoff`, and `make compare-abstract-grades` proves its
abstract equal to release 1.1's. What differs for the chip between the
grades is given in the Mafikeng-TCAM Integration Notes, section 8. The
commits after f292b66 change run records and documents, and add the
equivalence proofs of the grade's levels to its own checks (run record
release_1.2, section 3).

Releases 1.0 and 1.1 are unchanged by the grade: their databases rebuilt
after the grade's flow changes were byte for byte those of their release
runs (run record grade_closure, section 5).

**Release 1.1** (commit c77a1b0, run record release_1.1) adds the
register ERROR_COUNT at address 0x0007, which counts the results that leave
with result_error 1 by cause, a parity error or the BIST (Mafikeng-TCAM
Interface Specification, section 3.7). It is built as a change on the routed
release 1.0 database of tcam_top: the RTL and testbench change stand as
patches in `eco/error_count/`, which make applies to a copy, and the change
stage (`flow/stages/eco.tcl`, settings in `flow/tcam_top/eco.tcl`) copies the
new logic from synthesis of the patched RTL into the routed top, places it
in free sites of the spine, joins the new flops to the scan chains, reroutes
and repairs timing. The tiles are those of release 1.0. Its sign-off
configuration `signoff/tcam_top_error_count.toml` holds the top's limits, a
frozen table against the release database and the change's own goals. The
abstract of release 1.1 also opens an access path on M5 to every signal pin,
which the abstract delivered with release 1.0 lacked (Mafikeng-TCAM
Integration Notes, section 7). `make handoff` writes release 1.1's views.

**Release 1.0** (commit c3be22d, run record release_1.0) is the frozen
design: rtl/, tb/, constraints/ and the release flow are as released, so
`make final-tcam_tile final-tcam_top` rebuilds its databases and
`make handoff-1.0` its views, with the abstract writer of release 1.1. The
commits after c3be22d up to release 1.1's work changed only documents and
run records.

## Use

The sign-off command `signoff` is a required tool; only its verdict SIGNOFF
PASS counts as signed off. The team's synthesis, layout, simulation and
equivalence tools, with their versions and the steps they run, are given in
`tools/README.rst`. OpenROAD draws the pictures and KLayout writes the GDS.

| Command | What it does |
|---|---|
| `make signoff` | the layouts and hand-off views of every release in two chains side by side (releases 1.0, 1.1 and 1.2; releases 1.3 and 1.3.1), then the sign-off command on tcam_tile, tcam_top and tcam_top_error_count, tcam_tile_1200 and tcam_top_1200, tcam_tile_spares and tcam_top_spares, and tcam_top_shadow_slots, one at a time, each release's BIST workload and every check of the project's own with its seen-to-fail case, and the comparisons of the abstracts |
| `make GRADE=1200 SPARES=1 TARGET` | any level target for release 1.3, in `build/spares_1200` |
| `make handoff-1.3`, `make handoff-1.3.1` | the hand-off views of releases 1.3 and 1.3.1 |
| `make GRADE=1200 SPARES=1 report-spares-LEVEL` | a level's spares held to the plan; `test-report-spares` shows seven rules fail |
| `make GRADE=1200 SPARES=1 final-slots` | release 1.3.1's metal-only change on release 1.3's routed top, through GDS |
| `make GRADE=1200 SPARES=1 slots-signoff` | the change's sign-off run, BIST drop and own checks (frozen masks, proof and its failing case among them) |
| `make compare-abstract-spares` | release 1.3's abstract against release 1.2's |
| `make GRADE=1200 TARGET` | any level target below for the 1.2 GHz grade, in `build/grade_1200` |
| `make handoff-1200` | release 1.2's hand-off views in `build/grade_1200/handoff/` |
| `make compare-abstract-grades` | release 1.2's abstract against release 1.1's in pins, pin order, outline and obstructions |
| `make GRADE=1200 grade-signoff` | the grade's sign-off runs and its own checks, as `make signoff` runs them |
| `make GRADE=1200 equiv-grade-tcam_top` | the grade's final top proved equal to release 1.1's patched RTL |
| `make path-classes-LEVEL PATH_STAGE=STAGE` | worst setup slack at SS by class of path on a stage's database |
| `make handoff` | release 1.1's hand-off views in `build/handoff/` |
| `make handoff-1.0` | release 1.0's hand-off views in `build/handoff_1.0/` |
| `make final-eco` | the change of release 1.1 on the routed release top, through GDS |
| `make equiv-eco`, `make check-error-count-proof` | the changed top proved equal to the patched RTL, and the proof of the count unit |
| `make compare-abstract-releases` | the abstracts of both releases compared in pins, outline and obstructions |
| `make tcam_tile`, `make tcam_top` | synthesis, floorplan and placement of a level, and its picture |
| `make final-tcam_tile`, `make final-tcam_top` | on through clock tree, routing, extraction and GDS |
| `make signoff-bist-drop` | the drop of both levels on the BIST workload, the top with the tiles at their BIST power |
| `make check-flat-timing` | flat timing of both levels, with the slack by tile instance |
| `make ir-by-instance` | the drop of each tile instance and of the spine |
| `make check-scan-tcam_top` | shifts patterns through every chain of the top's final netlist |
| `make ci` | the test command: what continuous integration runs |

`make handoff` writes the views that the chip takes of release 1.1: the GDS
of tcam_top with the tiles merged in, its abstract LEF, its Liberty at SS,
TT and FF, the netlist, SPEF and plain constraints of each mode of both
levels, the scan description of the 33 chains and the BIST description. The integration
notes (Mafikeng-TCAM Integration Notes, section 1) describe each of them, the power feed that
the drop figures assume and the clock latency that the port budgets assume.

`make ci`, which `.ci/run` calls, runs the sign-off command's lock, design,
bench and mutant checks, both levels through placement, the equivalence of
the placed tile and its seen-to-fail case, the early sign-off of each placed
level, the floorplan check with its seen-to-fail case, lock, design and
bench of release 1.1's patched RTL and testbench, and for the 1.2 GHz grade
lock, design and bench of tcam_top_1200 at 0.833 ns and the grade's tile
through placement with its early sign-off and floorplan check, and release
1.3's tile through its spare stage with its early sign-off, floorplan and
spare checks and lock, design and bench of tcam_top_shadow_slots.

## Known weaknesses

- Closed in release 1.3: the bench clocks at the period asked for and takes
  the rate from simulated time (review G11); the BIST power and drop are
  taken over the March window (review G4); the ERROR_COUNT clear window
  fails when moved six edges early; the abstract's M5 cut meets the
  wide-metal spacing with a DESIGNRULEWIDTH strip; every record counts the
  SLVT share one way.
- The clear-window check still passes with the window moved three edges
  early or fewer at 1.0 ns, and two at 0.833 ns; the exact meeting outcome
  rests on the proof of the count unit.
- The abstract's two-part cut has not been tried with a chip-level route.
- The top's BIST drop over the March window is 1.83% against the 2.0% limit
  in release 1.3 (2.43% of 3% in all).
- The grade's locked macro power adder of 0.82 mW scales Liberty's macro
  leakage with the clock, so an accessed macro counts 4.19 mW against the
  specification's 4.2 mW, under 0.5% of the block's power (design review
  G5). The limit was not changed.
- In the grade's flat timing the paths out of the mirrored tiles keep less
  setup slack than those of the drawn tiles, because the west tiles'
  responses pass one more gate of the spine's response multiplexer; the
  flat check judges every path but sets no bound on the spread.
- Release 1.3's tile keeps +27.9 ps of setup against +43.6 ps in release
  1.2: its worst path, the near input cmd_valid into the tile control, has
  a capture register clocked 46.7 ps before the mean in the tree rebuilt
  around the spare flops.
- A metal-only change's setup miss is not mended by the flow: its stage
  stops on a miss at the change's endpoints, and its mapping does not take
  an AO22 with a TIEHI input as an AO21 (design review M2). A hold miss
  would need a spare buffer or inverter pair placed by hand.
- The step from a chain flop into a spare flop is not chosen and reaches
  87.8 um in the top (design review S7); the spare check reports it.
- The spare check has no seen-to-fail case for a missing kind alone or for
  the 400-flop chain limit.
- The change's word_fail tap is found by structure; the proof decides that
  it is right (design review M5).
- Code that repeats: the spare mix table stands in both levels' plans, and
  the metal-only stage repeats the final stage's extraction and timing
  steps; both were left as they are to keep the released stages unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patches to the RTL and testbench of releases 1.1 and 1.3.1, the proof of the count unit and the 1.3.1 change's logic on spares |
| `tb/` | the testbench, the reference model and the memory model |
| `constraints/` | constraints by level and mode, and each speed grade's period and budgets |
| `flow/` | the layout flow library, its stages and each level's settings |
| `tools/` | the synthesis script and everything that names a tool |
| `signoff/` | the sign-off configurations, limits, feed points and open items |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, interface, integration notes, BIST, design review |
| `runs/` | the run table and a record of each run that decided something |
