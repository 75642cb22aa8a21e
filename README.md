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

![Placed top level](doc/images/top_place.png)

The picture shows the placed top level of the run `trial_place`
(`make doc-images`): the four tiles about the spine, the west pair mirrored,
and the monitor keep-out at the north edge east of the spine.

The design is not signed off. It has been placed at both levels; clock
trees, routing and the sign-off run are the next work.

## Targets and results

The targets of the specification are compared with the latest results in
the following table. Each result names the run that measured it, recorded
in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, func and mbist | 1.0 ns | tile +31.9 ps, top +126.4 ps after placement, ideal clocks | trial_place |
| Setup in shift mode at SS | 5.0 ns | tile +2228 ps, top +792 ps after placement | trial_place |
| Hold at SS and FF | 0 ps | not met before the clock tree (-8.0 ps), not yet judged at FF | trial_place |
| Lookup rate | at least 0.96875 G/s | 0.96875 (team simulator only) | bench test=workload |
| Latency, key to result | at most 11 cycles, equal for all | 11 on every result (team simulator only) | bench, every run |
| Parity error to fenced, loaded bucket | at most 100 cycles | 95 to 97 over 16 seeds (team simulator only) | bench test=multi |
| March C-, 32 macros, two backgrounds | at most 6,000 cycles | 5,126 (team simulator only) | bench test=bist |
| SLVT share | at most 35% of cells | tile 3.3%, top 0.2% (tap cells left out) | trial_place |
| BIST collar cells from macro pins | at most 15 um | 7.6 um worst | trial_place |
| Scan chain length | at most 400 flops | tile 316, spine 326 and 87 | trial_place |
| Tile utilization | 54% | 54.6% | trial_place |
| Static IR drop | 1.0% tile, 2.0% top | not run | |
| Cells | 40,000 tile, 24,000 spine | 8,335 tile, 10,289 spine | trial_synthesis |

The bench passes in the team simulator, but every run fails in the
sign-off command's simulator after the power-up BIST, which reports every
shadow memory as failed. That fault is open and listed in
`signoff/pending`. The figures marked "team simulator only" are therefore
not yet sign-off figures.

## Status

Closed: the specification, the interface and the review table in `doc/`,
the full-size RTL of both levels, the testbench with its reference model,
constraints for the three modes at both levels, synthesis, the floorplans
and power grids, scan insertion, placement of both levels at 1.0 GHz, the
equivalence of the placed tile with its RTL, and the floorplan check.

Open: the bench under the sign-off command's simulator, mutants and
coverage, clock trees, routing, GDS, the hand-off views and every sign-off
check that needs a routed layout. `signoff/pending` lists each open item
with its reason.

## Use

The sign-off command `signoff` is a required tool; only its verdict SIGNOFF
PASS counts as signed off. The team's synthesis, layout, simulation and
equivalence tools, with their versions and the steps they run, are given in
`tools/README.rst`. OpenROAD draws the pictures.

| Command | What it does |
|---|---|
| `make tcam_tile`, `make tcam_top` | synthesis, floorplan and placement of a level, and its picture |
| `make check-floorplan-tcam_tile` | holds the placed tile to the floorplan and scan targets |
| `make equiv-place-tcam_tile` | proves the placed tile netlist equal to its RTL |
| `make ci` | the test command: what continuous integration runs |

`make ci`, which `.ci/run` calls, runs the sign-off command's lock, design,
bench and mutant checks, both levels through placement, the equivalence of
the placed tile and its seen-to-fail case, the early sign-off of each placed
level and the floorplan check with its seen-to-fail case.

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
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
