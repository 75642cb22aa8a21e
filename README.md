# Mafikeng-TCAM

Mafikeng-TCAM is the algorithmic TCAM lookup of a switch ASIC, built in
ASAP7 for a 1.0 GHz core clock. A 52-bit key with a 12-bit tag enters on the
south edge every cycle, is looked up in four tiles of SRAM buckets (4,096
rules in 32 macros of 256 x 128 bits), and the lowest matching rule ID
leaves on the north edge exactly 11 cycles later. A parity error fences its
bucket, which the spine then serves from an 8-entry spill table while it
rewrites the bucket from a shadow copy. Each tile has a March C- memory BIST
and scan chains of its own. The tile is one hardened block, placed twice as
drawn and twice mirrored about the spine, and the design is signed off at
two levels, tcam_tile and tcam_top.

![Routed top level](doc/images/top_final.png)

The picture shows the routed top level of the run `top_signoff`
(`make doc-images`): the four tiles about the spine, the west pair mirrored,
the spine's wiring on M1 to M7, and the monitor keep-out at the north edge
east of the spine, which no wire enters.

The design is not signed off. The tile gives SIGNOFF PASS. The top passes
every check of the sign-off command but two, which stand in
`signoff/pending` with their figures: the static drop, 2.23% against the
top's 2.0% share, and the mutant score, 24 of 30 against 26. Its latest run
gave SIGNOFF OPEN (`runs/top_signoff.rst`).

RTL freeze is declared at commit 70aa9fd (the tiles' reset taken from R2).
After it, an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed with it: the tile is 230.36 x 104.76 um and the
die 521.10 x 225.99 um (117,763 um2).

## Targets and results

The targets of the specification are compared with the latest results in
the following table. Each result names the run that measured it, recorded
in `runs/`. Figures marked SO come from the sign-off command.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, func and mbist | 1.0 ns | tile +44.7 ps, top +149.0 ps (SO) | tile_signoff, top_signoff |
| Setup in shift mode at SS | 5.0 ns | tile +2,110 ps (SO) | tile_signoff |
| Hold at SS and FF | 0 ps | tile +10.8 ps, top +16.5 ps, worst corner (SO) | tile_signoff, top_signoff |
| Lookup rate | at least 0.96875 G/s | 0.96875 (SO) | bench test=workload |
| Latency, key to result | at most 11 cycles, equal for all | 11 on every result (SO) | bench, every run |
| Parity error to fenced, loaded bucket | at most 100 cycles | 95 (SO) | bench test=multi |
| March C-, 32 macros, two backgrounds | at most 6,000 cycles | 5,126 (SO) | bench test=bist |
| SLVT share | at most 35% of cells | tile 2.7%, top 0.6% of the final netlists | make check-slvt |
| BIST collar cells from macro pins | at most 15 um | 7.6 um worst | trial_place |
| Scan chain length | at most 400 flops | tile 316, spine 326 and 87 | trial_place |
| Tile utilization | 54% | 55.1% final (SO), 54.6% placed | tile_signoff |
| Static IR drop, functional workload | 1.0% tile, 2.0% top, 3% in all | tile 0.43%, top 2.23% (SO), 2.66% in all | tile_signoff, top_signoff |
| Static IR drop, BIST workload | 1.0% tile, 2.0% top | tile 0.49% (SO); top 2.23% with the tiles at their functional power | top_signoff |
| Mutants caught | 26 of 30, 14 of 20 | tile passes; top 24 of 30, 19 of 20 (SO) | tile_signoff, top_signoff |
| Flat timing across both levels | 0 ps | setup +102.2 ps at SS, hold +10.8 ps at FF | make check-flat-timing |
| Cells | 40,000 tile, 24,000 spine | 8,327 tile, 10,250 spine (SO) | tile_signoff, top_signoff |

The power and drop figures rest on the memories' typical-only Liberty and
on the specification's 0.7 mW a macro, so they are estimates. Flat timing
of the top with both levels' netlists and parasitics, the project's own
check, gave +102.2 ps of setup at SS and +10.8 ps of hold at FF in every
mode.

## Status

Closed: the specification, the interface, the integration notes and the
review table in `doc/`; the full-size RTL of both levels; the testbench with
its reference model, passing all twelve runs in the sign-off command's
simulator and in the team simulator; constraints for the three modes at
both levels; both levels through synthesis, floorplan, power grid, scan,
placement, clock tree, routing, extraction and GDS at 1.0 GHz; the
equivalence of the placed tile with its RTL; the floorplan, scan shift and
four-state reset checks.

Open: the top's static drop (2.23% against its 2.0% share) and mutant score
(24 of 30 against 26; the six survivors change nothing at the ports).
`signoff/pending` lists each open item with its reason.

## Use

The sign-off command `signoff` is a required tool; only its verdict SIGNOFF
PASS counts as signed off. The team's synthesis, layout, simulation and
equivalence tools, with their versions and the steps they run, are given in
`tools/README.rst`. OpenROAD draws the pictures and KLayout writes the GDS.

| Command | What it does |
|---|---|
| `make tcam_tile`, `make tcam_top` | synthesis, floorplan and placement of a level, and its picture |
| `make final-tcam_tile`, `make final-tcam_top` | on through clock tree, routing, extraction and GDS |
| `make views-tcam_tile` | the tile's abstract and one timing view a corner |
| `make check-floorplan-tcam_tile` | holds the placed tile to the floorplan and scan targets |
| `make check-scan-tcam_top` | shifts patterns through every chain of the top's netlist |
| `make check-reset-x-tcam_top` | four-state reset check of the top |
| `make equiv-place-tcam_tile` | proves the placed tile netlist equal to its RTL |
| `make ci` | the test command: what continuous integration runs |

`make ci`, which `.ci/run` calls, runs the sign-off command's lock, design,
bench and mutant checks, both levels through placement, the equivalence of
the placed tile and its seen-to-fail case, the early sign-off of each placed
level and the floorplan check with its seen-to-fail case. It took 5 minutes
from a fresh clone on 8 threads. `make signoff` builds both levels and the
hand-off views (`make handoff`: GDS, netlist, SPEF, LEF, Liberty for each
corner, constraints for each mode and the scan chains) and runs the
sign-off command and the project's own checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the memory model |
| `constraints/` | constraints by level and mode |
| `flow/` | the layout flow library, its stages and each level's settings |
| `tools/` | the synthesis script and everything that names a tool |
| `signoff/` | the sign-off configurations, limits and open items |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
