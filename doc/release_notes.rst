.. ============================================================================
.. release_notes.rst  Releases of the lookup block
.. ============================================================================

===========================
Mafikeng-TCAM Release Notes
===========================

Mafikeng-TCAM is the algorithmic TCAM lookup of a switch ASIC in ASAP7,
delivered as one hard block, tcam_top, that holds four copies of the
hardened tile tcam_tile about the spine. Each release is named by its
design commit and by the run record of its clean make signoff, and no tag
is kept in the repository. The releases are given newest first.

Figures marked SO come from the sign-off command, and every other result
names its run. The limits of the 1.2 GHz grade are those of the 1.0 GHz
grade at a core period of 0.833 ns, and each table gives the limits of its
release. The static drop limit holds on each rail, so every drop is given
for the worse rail of its level, which is named, and the sum of both levels
is taken rail by rail. The power and drop figures rest on the memories' typical-only
Liberty and on the specification's 3.5 pJ a macro access (3.5 mW when
clocked at 1.0 GHz, 4.2 mW at 1.2 GHz), so they are estimates. The fakeram
macros have no layout in the kit and are empty cells in the GDS.

1. Release 3.0.2
================

Release 3.0.2 mends a fault of the parity repair in every release, in
release 1.0's RTL and in release 3.0's patch set, and lays out every
release's top again, at design commit 59bf7cc (run record release_3.0.2).
The tiles did not change. A clean make signoff from a fresh clone of
commit 51e4aac, which differs from 59bf7cc only in documents, signed off
every release: the five tiles and tcam_top_slots5 gave SIGNOFF PASS, and
the six four-slot tops SIGNOFF OPEN on the goals that signoff/pending
lists.

1.1 Changes
-----------

When one lookup reported parity errors in two tiles, the repair kept only
the lower tile's report, and the other bucket waited for its next lookup: up
to 122 cycles at four slots and 116 at five, against 100. The repair now
holds reports in two pending registers. While no repair load runs both can
hold one, the first to start its repair and the second to wait for it, and
while a load runs one report waits, as before. Two reports from one lookup
are therefore both kept, and the lower tile's repair starts first
(Mafikeng-TCAM Design Specification, section 4.3).

The testbench's multi run fails on the fault. Its new case looks up one
bucket in each of two tiles with one key, in every pair of tiles and with
either bucket looked up first from 90 cycles on, and judges each bucket's
cycles to its first lookup served from the spill slot. On the design before
the mend the higher tile's bucket took 121 to 122 cycles at four slots and
114 to 116 at five; after it every bucket takes 90 to 92. A second new case
puts a report into the second register in a later cycle, behind a software
fence's load, and checks REPAIR_COUNT and each bucket's service.

Every top was laid out again by its release's own flow: releases 1.0, 1.2,
1.3, 2.0 and 3.0 by a new run, release 1.1 by its change on the new release
1.0 top, and release 1.3.1 by its metal-only change on the new release 1.3
top. The metal-only stage now takes as word_fail the nearest shared net
that reads the spill's parity registers, since a buffered copy of the core
reset stood nearer on the new top. A spare flop pair of the tops now joins
a register only within 7 um of its cluster's place, as release 3.0's did,
since on the new release 1.3 top a pair ended 7.7 um from its cluster's
centre, beyond the 7.2 um rule (Mafikeng-TCAM Design Specification,
section 14.3). The tiles' final DEFs are byte for byte those of run
release_3.0.

1.2 Sign-off
------------

The clean make signoff of commit 51e4aac built every layout and ran the
sign-off command on the twelve configurations, with their BIST workloads
and every check of the project's own, in 4 hours 13 minutes at 8 threads
(run record release_3.0.2, sections 1 and 5). The six four-slot tops are
open on the repair bound, 145 cycles against 100 (Mafikeng-TCAM Design
Review, section 9, R1 and R2), and tcam_top_shadow_slots also on its
rerouted nets: the metal-only change touches 50 nets on the new release
1.3 top, and the router wired four more again while it cleared its first
pass's spacing faults, 54 against 50. Both stand in signoff/pending. No
lookup after a rule write's acknowledge returned the old entry in any
configuration, and the five-slot top's repair races took at most 100
cycles.

The tops' figures are given in the following table, with release 3.0.1's
figures of each configuration (run release_3.0.1) in parentheses.

===================== ============== ============= =============== =============== ====== =============
Configuration         Setup (ps)     Hold (ps)     Cells           Mutants         Repair Stale lookups
===================== ============== ============= =============== =============== ====== =============
tcam_top              +71.5 (+108.0) +16.1 (+17.4) 10,557 (10,380) 26, 18 (26, 19) 145    0
tcam_top_error_count  +51.5 (+93.6)  +14.8 (+15.6) 10,816 (10,573) 26, 18 (26, 19) 145    0
tcam_top_1200         +69.0 (+95.2)  +17.9 (+17.8) 10,910 (10,611) 26, 18 (26, 19) 145    0
tcam_top_spares       +51.5 (+87.9)  +18.2 (+18.8) 10,910 (10,611) 26, 18 (26, 19) 145    0
tcam_top_shadow_slots +51.4 (+81.8)  +18.2 (+18.8) 10,858 (10,578) 26, 18 (26, 19) 145    0
tcam_top_compact      +71.8 (+44.2)  +18.4 (+17.6) 10,858 (10,578) 26, 18 (26, 19) 145    0
tcam_top_slots5       +54.3 (+40.7)  +17.3 (+18.1) 12,036 (11,886) 27, 18 (27, 19) 100    0
===================== ============== ============= =============== =============== ====== =============

2. Release 3.0.1
================

Release 3.0.1 mends four faults of the register port and the parity repair
in every release, in release 1.0's RTL and in release 3.0's patch set, and
lays out every release's top again, at design commit 2206a4b (run record
release_3.0.1). The tiles did not change. The sign-off command ran on every
configuration in the working build at that commit; no clean make signoff
from a fresh clone of it has been run.

2.1 Changes
-----------

A register port reset withdraws the access in progress, and the reg_clk side
now turns the core's acknowledge into reg_ack only while its reset
synchronizer's retimed output is high, which is low from the second reg_clk
edge after reg_rst_n falls, so a withdrawn access is never acknowledged
(Mafikeng-TCAM Design Specification, section 4.4). A new repair load goes
ahead of a waiting READBACK_COMMAND, SELECT read, fence or unfence only
once, so repeating failed loads no longer hold these off without end. Their
longest waits beyond a plain access are given in the Mafikeng-TCAM Interface
Specification, sections 1.3 and 7: 149, 51, 101 and 119 core cycles at four
slots, 141, 39, 150 and 182 at five. The repair's pending register takes a
new report in the cycle in which the load of its own report is granted, so a
report in the key cycle after another is no longer dropped. At four slots a
repair load of the bucket that the rule write on the bus is writing now
waits for the write's WRITE beat, and the rule write's hold covers a load
granted in the same cycle, as release 3.0 already did, so no lookup after a
rule write's acknowledge returns the old entry (Mafikeng-TCAM Design Review,
section 9, R14).

The testbench fails a run on each of the four faults, and each new case
failed on the design before the mends: a register port reset during a rule
write that waits for its idle key cycle, register accesses timed against
their bounds while failed loads repeat after power-up and with six buckets
of bad shadow words, a report in the key cycle after another, and at four
slots any lookup after a rule write's acknowledge that returns the old
entry, with a directed case of a write requested just before its bucket's
first report. Where the testbench holds the core reset for its stated
minimum, it now holds it for 8 core_clk cycles and at least two reg_clk
cycles (Mafikeng-TCAM Interface Specification, section 2).

Every top was laid out again by its release's own flow: releases 1.0, 1.2,
1.3, 2.0 and 3.0 by a new run from the mended RTL, release 1.1 by its change
on the new release 1.0 top, and release 1.3.1 by its metal-only change on
the new release 1.3 top. Where two nets tie as word_fail's tap, the
metal-only stage now takes the one that reads the spill's parity registers.
Release 1.1's change now puts its loads on a release net behind a buffer of
its own from four loads on (18 nets), since its target decode otherwise cost
a release path 132 ps at SS. The tiles' final DEFs are byte for byte those
of run release_3.0.

2.2 Sign-off
------------

The sign-off command gave SIGNOFF PASS for the five tiles and for
tcam_top_slots5, and SIGNOFF OPEN for the six four-slot tops, on the goals
that signoff/pending lists. Each misses the repair bound: a software fence
and its unfence ahead of a second repair hold that bucket unserved for 145
cycles against 100 (Mafikeng-TCAM Design Review, section 9, R1 and R2),
which release 3.0's order mends at five slots. Release 1.3.1's metal-only
change also rewires 53 nets where it touches 51. No lookup returns an old
entry in any configuration, and the rows of signoff/pending for it were
removed.

The tops' figures are given in the following table, with release
3.0's figures of each configuration (run release_3.0) in parentheses.

===================== =============== ============= =============== ======= ====== =============
Configuration         Setup (ps)      Hold (ps)     Cells           Mutants Repair Stale lookups
===================== =============== ============= =============== ======= ====== =============
tcam_top              +108.0 (+204.2) +17.4 (+13.7) 10,380 (10,250) 26, 19  145    0 (509)
tcam_top_error_count  +93.6 (+110.7)  +15.6 (+13.8) 10,573 (10,442) 26, 19  145    0 (509)
tcam_top_1200         +95.2 (+67.3)   +17.8 (+18.7) 10,611 (10,468) 26, 19  145    0 (507)
tcam_top_spares       +87.9 (+77.0)   +18.8 (+18.6) 10,611 (10,468) 26, 19  145    0 (507)
tcam_top_shadow_slots +81.8 (+74.7)   +18.8 (+18.6) 10,578 (10,527) 26, 19  145    0 (507)
tcam_top_compact      +44.2 (+40.1)   +17.6 (+18.2) 10,578 (10,527) 26, 19  145    0 (507)
tcam_top_slots5       +40.7 (+104.4)  +18.1 (+17.6) 11,886 (11,794) 27, 19  100    0 (0)
===================== =============== ============= =============== ======= ====== =============

The project's floorplan, scan, reset, flat timing, SLVT, spare cell and drop
sum checks that were run passed on the new tops, and the equivalence checker
proved release 1.1's and release 1.3.1's changed netlists and release 1.2's
top equal to their RTL (run record release_3.0.1, section 5, which also
names the checks that were not run). The top pictures
doc/images/top_final.png, top_1200_final.png, top_compact_final.png,
spine_change.png and spine_spares.png show the layouts of the runs that they
name, not release 3.0.1's, and doc/images/top_slots5_final.png shows
release 3.0.2's top (section 1.2).

3. Release 3.0
==============

Release 3.0 is the five-slot derivative: release 2.0's function at five
entry slots a bucket, 5,120 rules in 40 macros, with a spill table of two
buckets of five, at the 1.2 GHz grade with spare cells, in an outline of its
own (Mafikeng-TCAM Design Specification, section 17). The clean make
signoff from a fresh clone of commit 30b8917 (run record release_3.0) gave
SIGNOFF PASS for tcam_tile_slots5 and tcam_top_slots5, and signoff run
--release gave SIGNOFF PASS for both in the same build. Every earlier
configuration's tile passed, and each four-slot top was open only on the
two goals that section 3.2 names. The final DEFs of releases 1.0 to 2.0
were byte for byte those of run release_2.0.1.

3.1 Changes
-----------

The RTL is release 1.3.1's with the patch set of eco/slots5: SLOTS = 5, a
10-entry spill table, a 64-bit response bus from each tile to the spine,
the register BIST_RESULT_HIGH for the fail bits of macros 32 to 39, and a
new order of the spine's command jobs, in which a new repair load goes
ahead of a software fence, an unfence and a waiting rule or select write,
and waits only for a rule write to its own bucket that is on the bus
(Mafikeng-TCAM Interface Specification, section 7). The tile is 241.97 x
124.20 um (30,053 um2) and the die 542.27 x 264.87 um (143,631 um2), with
the requirements' 54% tile utilization (55.14% routed). The tile's port
budgets are split again from the derivative's distances (450, 310 and
350 ps outside). The plan was reviewed before the RTL changed
(Mafikeng-TCAM Design Review, section 9). make GRADE=1200 SPARES=1 SLOTS=5
builds it in build/slots5_1200, and make handoff-3.0 writes its views.

3.2 Releases 1.0 to 2.0.1 no longer signed off
----------------------------------------------

The testbench now races register commands against the parity repair
(run slots5_repair), and two of its cases find misses of the four-slot
design in every release from 1.0 to 2.0.1. A software fence loaded just
before two parity reports, and its unfence while the second repair waits,
keep the second bucket unserved for 145 cycles against the requirements'
100. A rule write that meets the repair of its own bucket lets the spill
slot serve the old entry after the new one was seen and after the write's
acknowledge, 509 lookups at 1.0 ns and 507 at 0.833 ns in the repair run
(Mafikeng-TCAM Design Review, section 9, R1, R2 and R14). signoff/pending
lists both goals for the six four-slot tops, which therefore give SIGNOFF
OPEN, and releases 1.0, 1.1, 1.2, 1.3, 1.3.1, 2.0 and 2.0.1 are not
signed off. Their layouts were not changed. Release 3.0 mends both: its
races take at most 100 cycles and no lookup sees an old entry.

3.3 Figures
-----------

The figures of release 3.0 are given in the following table, from run
release_3.0, whose layouts were byte for byte those of run slots5_closure,
with the drops on the worse rail.

=============================== ================== ==================== ====================
Figure                          Limit              tcam_tile_slots5     tcam_top_slots5
=============================== ================== ==================== ====================
setup slack, worst mode at SS   at least 0 ps      +41.4 ps (SO)        +104.4 ps (SO)
hold slack, worst corner        at least 0 ps      +17.2 ps (SO)        +17.6 ps (SO)
static drop, functional         1.0%, 2.0%         0.52% (VDD) (SO)     0.94% (VDD) (SO)
static drop, BIST, March window 1.0%, 2.0%         0.64% (VDD) (SO)     1.35% (VDD) (SO)
drop sum, BIST                  3%                 1.98% (VDD)          \-
power, functional and BIST                         37.4 mW, 53.8 mW     157.5 mW, 223.3 mW
parity error to fenced bucket   at most 100 cycles \-                   100 (SO)
mutants caught                  26 of 30, 14 of 20 28, 17 (SO)          26, 19 (SO)
=============================== ================== ==================== ====================

With the bump rows moved by a quarter, a half and three quarters of the
pitch the top's BIST drop stays within 1.41% (VDD) and the sum within
2.05%. The repair's worst race takes exactly the 100 cycles, with no margin
(Mafikeng-TCAM Design Review, section 9, R15). The top's 26 of 30 mutants
is exactly the bar. Two commits after the release change only the
testbench: b38d5fe fails a run at five slots on a stale lookup or a repair
race over 100 cycles, and catches 27; d53f6f7 adds a rule write while a
repair's copy waits and a read-back after the BIST, and the tile then
catches 30 of 30 and 18 of 20. Their release runs and the survivors left
are given in run record release_3.0, section 5; their clean make signoff
has not been run. The picture of the routed
tile is doc/images/tile_slots5_final.png, and the congestion maps
doc/images/tile_slots5_congestion.png and doc/images/top_slots5_congestion.png,
drawn from run slots5_closure's layouts; doc/images/top_slots5_final.png
shows release 3.0.2's top (section 1.2).

4. Release 2.0.1
================

Release 2.0.1 changes the testbench and the sign-off inputs of releases 1.0
to 2.0, and no layout: every final DEF is byte for byte that of run
release_2.0. Its testbench and its checks are recorded in run record
memory_enables and the feed of releases 1.0 to 1.3.1 in run record
bump_feed.

4.1 Changes
-----------

The testbench checks the pins of the 32 macros in every run, as the
Mafikeng-TCAM Design Specification, section 3.2, states their use: every
active macro read at edge 3 of every lookup and at no other edge, written
only by a rule write or a copy, and every shadow macro clocked only for its
own accesses, each register command giving exactly its own accesses in its
own tile, and a BIST run giving each macro its March accesses. Every run
holds a quiet stretch in which no macro may be enabled. Eleven runs gained
a closing stretch of 40 idle cycles, and no run, check, seed or assertion
of release 2.0's testbench was removed or loosened (Mafikeng-TCAM Design
Review, section 8). The specification's section 3.2 now states that the
shadow macros' clocks run in every cycle in test mode, and that an active
macro is enabled at no edge but those it names. make
test-bench-ram-enables shows the testbench failing on four memory pin
mutants, in every release. The earlier check-ram-idle-mutants targets were
removed.

The feed file of releases 1.0 to 1.3.1, signoff/tcam_top.power.toml, put a
VDD and a VSS bump at the same heights on straps 2.6 um apart. It now holds
the staggered feed of release 2.0's rule, four bumps a strap, the VDD rows
from 17.5 um and the VSS rows from 42.5 um (Mafikeng-TCAM Integration
Notes, section 3). make check-bump-sources compares it with each top's
final DEF in every release, and make feed-study gives each top's drop with
the rows moved by a quarter, a half and three quarters of the pitch.

4.2 Sign-off
------------

The clean make signoff from a fresh clone of commit 37d098e (run record
release_2.0.1) gave SIGNOFF PASS for all ten configurations of releases
1.0 to 2.0 with signoff/pending empty, and every check of the project's
own passed with its seen-to-fail case. signoff run --release gave SIGNOFF
PASS for tcam_tile_compact and tcam_top_compact. Every final DEF was byte
for byte that of run release_2.0. The mutant check of every top catches 26 of 30 mutants and 19 of 20 in
control logic, so the mutant rows of signoff/pending were removed. On the
staggered feed the tops of releases 1.0 to 1.3.1 drop at most 1.39% (VSS)
on the functional workload and 1.98% (VSS) on the BIST workload, 2.66%
(VSS) in all, within the limits. With the rows moved by half the pitch the
BIST drop exceeds 2.0% at every top of releases 1.0 to 1.3.1, so the chip
must place the bumps as the Integration Notes give them.

5. Release 2.0
==============

Release 2.0 (commit 2d77e10, run record release_2.0) is the compact
derivative: release 1.3.1's function, SHADOW_ERROR SLOTS included, built
from RTL at the 1.2 GHz grade with spare cells in a smaller outline, for a
chip that carries the block sixteen times (Mafikeng-TCAM Design
Specification, section 16). Its floorplan iterations are recorded in run
record compact_floorplan and its sign-off in run record compact_closure.

5.1 Changes
-----------

make GRADE=1200 SPARES=1 OUTLINE=compact builds the derivative in
build/compact_1200. The outline's settings stand in one file a level
(flow/tcam_tile/outline_compact.tcl, flow/tcam_top/outline_compact.tcl),
which the flow reads after the grade's, and the level's scripts derive
every position from them. The RTL is release 1.0's with the patches of
releases 1.1 and 1.3.1, synthesized and placed with the spine. The tile is
196.40 x 98.28 um (19,302 um2) against 230.36 x 104.76 um, the die 451.12 x
213.03 um (96,101 um2) against 521.10 x 225.99 um, with the slot channel,
the pin column and the south band each 12 um and the spine channel 54 um.
The top's grid halves the M7 and M8 pitches, and the feed staggers the two
rails' bump rows so that no bumps touch (Mafikeng-TCAM Integration Notes,
section 10). The spare flops join the clock tree after it is built and
their scan chains by both steps. make handoff-2.0 writes the views to
build/compact_1200/handoff.

The pictures doc/images/tile_compact_final.png and top_compact_final.png
show the routed tile and top, and tile_compact_congestion.png and
top_compact_congestion.png the congestion of their global routes (run
record compact_floorplan for the tile, compact_closure for the top).

5.2 Sign-off
------------

The configurations signoff/tcam_tile_compact.toml and
signoff/tcam_top_compact.toml hold the 1.2 GHz grade's limits with the die
at most 20,000 and 100,000 um2. tcam_tile_compact gives SIGNOFF PASS. The
top passes every check of the sign-off command but the mutant score
(section 10.2), with release 1.3.1's six survivors, and make GRADE=1200
SPARES=1 OUTLINE=compact check-ram-idle-mutants-grade stands in for the two
memory enables. Every check of the project's own passes.

5.3 Figures
-----------

The release's figures are given in the following table.

====================================== ====================== ========================================== ========================
Target                                 Limit                  Result                                     Run
====================================== ====================== ========================================== ========================
Setup at SS, 5% OCV, func and mbist    0.833 ns               tile +29.7 ps, top +40.1 ps (SO)           compact_closure
Hold, worst corner                     0 ps                   tile +15.9 ps, top +18.2 ps (SO)           compact_closure
Flat timing across both levels         0 ps                   setup +40.0 ps at SS, hold +8.2 ps at FF   compact_closure
Static IR drop, functional workload    1.0% tile, 2.0% top,   tile 0.48% (VDD), top 0.93% (VDD) (SO),    compact_closure
                                       3% in all              1.41% (VDD) in all
Static IR drop, BIST workload          1.0% tile, 2.0% top,   over the March window: tile 0.61% (VDD),   compact_closure
                                       3% in all              top 1.33% (VDD) (SO), 1.94% (VDD) in all
Outline                                20,000 um2 tile,       19,302 um2 and 96,101 um2 (SO)             compact_closure
                                       100,000 um2 die
Tile utilization                       54% (requirements)     69.41% (SO), not met: 54% needs about      compact_closure
                                                              24,000 um2 of core
SLVT share                             at most 35%            tile 5.35%, top 0.53%                      compact_closure
Cells, ceiling                         40,000 tile, 24,000    8,331 tile, 10,527 spine (SO)              compact_closure
                                       spine
Bench at 0.833 ns                      latency 11, 1.1625     latency 11, 1.16297, repair 95 cycles,     compact_closure
                                       G/s, 100 and 6,000     March 5,126 cycles (SO)
                                       cycles
====================================== ====================== ========================================== ========================

6. Release 1.3.1
================

Release 1.3.1 (commit ef67f56, run record release_1.3) adds the field
SHADOW_ERROR[23:20] SLOTS, the entry slots whose shadow word failed parity
in the load that set the record (Mafikeng-TCAM Interface Specification,
section 3.8). It is the first metal-only change of release 1.3's routed
top, and the change itself is recorded in run record shadow_slots.

6.1 Changes
-----------

The RTL and bench changes stand as patches in eco/shadow_slots/, which
are applied after those of the error count. The change's logic
(eco/shadow_slots/delta.sv) is synthesized onto the spare masters. The
stage flow/stages/metal_eco.tcl, with its settings in
flow/tcam_top/shadow_slots.tcl, gives each gate and flop a free spare of
release 1.3, rewires it and routes the 50 nets that it touches alone. No
cell is added, removed, moved or resized, and only M1 to M7 and their vias
are changed. make GRADE=1200 SPARES=1 final-slots builds the change on
release 1.3's routed top through GDS, and make handoff-1.3.1 writes its
views to build/spares_1200/handoff_1.3.1 (Mafikeng-TCAM Integration Notes,
section 9).

The picture doc/images/spine_spares.png shows the spine of release 1.3.1
with release 1.3's spare clusters named and the 27 spares that the change
took marked (run record shadow_slots).

6.2 Sign-off
------------

The configuration signoff/tcam_top_shadow_slots.toml holds the grade's
limits and a frozen table against release 1.3's top (ports, pins, pin
order, outline, clock tree, base layers, V7 to M9, and no cell added,
removed, moved or resized). make GRADE=1200 SPARES=1 slots-signoff runs the
change's sign-off run, its BIST drop and its own checks, among them the
frozen masks and the proof with its failing case. The frozen check of the
change passes. The top tcam_top_shadow_slots passes every check of the
sign-off command but the mutant score (section 10.2), and make GRADE=1200
SPARES=1 check-ram-idle-mutants-slots stands in for the undecided analysis
of the two memory enables. The tile is that of release 1.3.

6.3 Figures
-----------

The figures in which release 1.3.1 differs from release 1.3 are given in
the following table. Every other figure of section 7.3 holds for both
releases, the SLVT share having been counted on release 1.3. The abstract
of release 1.3.1 equals release 1.3's in 252 pins, the outline and
obstructions on 10 layers (run record release_1.3, section 4).

====================================== ====================== ========================================== ========================
Target                                 Limit                  Result                                     Run
====================================== ====================== ========================================== ========================
Setup at SS, 5% OCV, func and mbist    0.833 ns               top +74.7 ps (SO)                          shadow_slots
Flat timing across both levels         0 ps                   setup +74.6 ps at SS, hold +11.7 ps at FF  shadow_slots
Static IR drop, functional workload    1.0% tile, 2.0% top,   tile 0.50% (VSS), top 1.29% (VDD) (SO),    release_1.3
                                       3% in all              1.79% (VSS) in all, as release 1.3
Static IR drop, BIST workload          1.0% tile, 2.0% top,   over the March window: tile 0.65% (VSS),   release_1.3
                                       3% in all              top 1.83% (VDD) (SO), 2.48% (VSS) in all,
                                                              as release 1.3
Cells, ceiling                         40,000 tile, 24,000    8,324 tile, 10,516 spine (SO)              shadow_slots
                                       spine
Frozen ports, pins, outline, placement unchanged              1.3.1 on 1.3: 0 cells added, removed,      shadow_slots
                                                              moved and resized, 50 nets rerouted, base
                                                              layers and V7 to M9 unchanged (SO)
====================================== ====================== ========================================== ========================

7. Release 1.3
==============

Release 1.3 (commit ef67f56, run record release_1.3) is the 1.2 GHz grade
with spare cells in both levels for metal-only changes. Its plan and build
are recorded in run record spare_cells.

7.1 Changes
-----------

Release 1.1's RTL is built at 0.833 ns by the same flow as release 1.2,
with the spare stage between placement and the clock tree (make GRADE=1200
SPARES=1, in build/spares_1200), to the plan of the Mafikeng-TCAM Design
Specification, section 14. make GRADE=1200 SPARES=1 report-spares-LEVEL
holds a level's spares to the plan, and test-report-spares shows seven
rules fail. make handoff-1.3 writes its views, and make
compare-abstract-spares compares its abstract with release 1.2's.

Releases 1.0, 1.1 and 1.2 keep their RTL, flow and layouts. The clean run
of release 1.3 rebuilt them with the flow of release 1.3 (run record
release_1.3). Their hand-off views are issued again with the abstract's
two-part M5 cut (Mafikeng-TCAM Integration Notes, section 1.2), and their
BIST drop is now taken over the March window (sections 3.3, 4.3 and 5.3).

The following weaknesses of earlier releases were closed in release 1.3:

- The bench clocks at the period asked for and takes the rate from
  simulated time (Mafikeng-TCAM Design Review, section 5, G11).
- The BIST power and drop are taken over the March window (Mafikeng-TCAM
  Design Review, section 5, G4).
- The ERROR_COUNT clear window fails when moved six edges early.
- The abstract's M5 cut meets the wide-metal spacing with a
  DESIGNRULEWIDTH strip.
- Every record counts the SLVT share one way.

7.2 Sign-off
------------

The clean make signoff of commit ef67f56 took 144 minutes at 8 threads
and ended with exit 0 (run record release_1.3). It rebuilt every release
and ran the sign-off of each, and the commits after it change documents and
run records only. The
configurations signoff/tcam_tile_spares.toml and
signoff/tcam_top_spares.toml hold the grade's locked limits. Release 1.3
meets every target of the grade that its sign-off and the project's checks
judge, with its spare cells. The tile tcam_tile_spares gives SIGNOFF PASS,
and the top tcam_top_spares passes every check of the sign-off command but
the mutant score (section 10.2), for which make GRADE=1200 SPARES=1
check-ram-idle-mutants-grade stands in.

7.3 Figures
-----------

The figures of release 1.3 are given in the following table. The drops
come from the clean run of release 1.3, and the other figures from run
spare_cells.

========================================== ====================== ========================================== ========================
Target                                     Limit                  Result                                     Run
========================================== ====================== ========================================== ========================
Setup at SS, 5% OCV, func and mbist        0.833 ns               tile +27.9 ps; top +77.0 ps (SO)           spare_cells
Setup in shift mode at SS                  5.0 ns                 tile +2,253 ps, top +602.1 ps (SO)         spare_cells
Hold at SS and FF                          0 ps                   tile +16.8 ps, top +18.6 ps, worst corner  spare_cells
                                                                  (SO)
Flat timing across both levels             0 ps                   setup +76.8 ps at SS, hold +12.2 ps at FF  spare_cells
Mirrored and drawn tiles alike             both close             paths inside a tile equal in all four      spare_cells
Lookup rate                                1.1625 G/s             1.16297 over simulated time at 0.833 ns    spare_cells
                                                                  (SO)
Latency, key to result                     at most 11 cycles,     11 on every result (SO)                    spare_cells
                                           equal for all
Parity error to fenced, loaded bucket      at most 100 cycles     95 (SO)                                    spare_cells
March C-, 32 macros, two backgrounds       at most 6,000 cycles   5,126 (SO)                                 spare_cells
Static IR drop, functional workload        1.0% tile, 2.0% top,   tile 0.50% (VSS), top 1.29% (VDD) (SO),    spare_cells, release_1.3
                                           3% in all              1.79% (VSS) in all
Static IR drop, BIST workload              1.0% tile, 2.0% top,   over the March window: tile 0.65% (VSS),   release_1.3
                                           3% in all              top 1.83% (VDD) (SO), 2.48% (VSS) in all
Mutants caught                             26 of 30, 14 of 20     tile passes; top 24 of 30 (open), 19 of 20 spare_cells
                                                                  (SO)
SLVT share                                 at most 35% of cells   tile 5.13%, top 2.18%                      spare_cells
BIST collar cells from macro pins          at most 15 um          8.79 um worst, placed                      spare_cells
Macro read in one cycle, BIST mux included one cycle              met: write data +79.3 ps, read +474.1 ps   spare_cells
Scan chain length                          at most 400 flops      tile 327; spine 344; register port 89      spare_cells
Tile utilization                           54% (outcome in the    55.34% final (SO)                          spare_cells
                                           grade)
Outline                                    tile 24,140 um2, die   24,133 um2 and 117,763 um2 (SO); abstract  spare_cells
                                           117,770 um2            compared with release 1.2's
Cells, ceiling                             40,000 tile, 24,000    8,324 tile, 10,457 spine (SO)              spare_cells
                                           spine
Spare cells, specification section 14      every kind in every    tile 340 (2.85% of cells), top 315         spare_cells
                                           cluster, every logic   (2.12%); furthest logic cell 25.9 um
                                           cell within 30 um      (tile), 26.9 um (top)
========================================== ====================== ========================================== ========================

8. Release 1.2
==============

Release 1.2 (commit f292b66, run record release_1.2) is the 1.2 GHz speed
grade, which the chip can place where release 1.1 stands. Its closure is
recorded in run record grade_closure.

8.1 Changes
-----------

Release 1.1's RTL, ERROR_COUNT included, is synthesized and laid out
afresh at a core_clk period of 0.833 ns, with the same outline, pins, pin
order and 11-cycle latency. make GRADE=1200 builds it in build/grade_1200
by the same flow. The grade's period and tile port budgets stand in
constraints/grades/1200.sdc, and its layout settings in
flow/LEVEL/grade_1200.tcl (Mafikeng-TCAM Design Specification, section
13). The grade adds a timing repair on the routed database and repeaters on
slow clock nets above the leaves of the tile's tree. make handoff-1200
writes its views to build/grade_1200/handoff, and make
compare-abstract-grades proves its abstract equal to release 1.1's in pins,
pin order, outline and obstructions. What differs for the chip between the
grades is given in the Mafikeng-TCAM Integration Notes, section 8.

Releases 1.0 and 1.1 are unchanged by the grade. Their databases rebuilt
after the grade's flow changes were byte for byte those of their release
runs (run record grade_closure, section 5).

The pictures doc/images/tile_1200_final.png and
doc/images/top_1200_final.png show the routed tile and top of the grade
(run record grade_closure).

8.2 Sign-off
------------

The configurations signoff/tcam_tile_1200.toml and
signoff/tcam_top_1200.toml hold the grade's locked limits. make GRADE=1200
grade-signoff runs the grade's sign-off runs and its own checks as make
signoff runs them, and make GRADE=1200 equiv-grade-tcam_top proves the
grade's final top equal to release 1.1's patched RTL. Release 1.2 meets
every target of the grade that its sign-off and the project's checks
judge, in the same outline, pins and pin order as release 1.1. The tile
tcam_tile_1200 gives SIGNOFF PASS, and the top tcam_top_1200 passes every
check of the sign-off command but the mutant score (section 10.2), for which
make GRADE=1200 check-ram-idle-mutants-grade stands in. The commits after
f292b66 change run records and documents, and add the equivalence proofs
of the grade's levels to its own checks (run record release_1.2, section
3).

8.3 Figures
-----------

The figures of release 1.2 are given in the following table. Its BIST drop
was taken over the whole BIST run.

========================================== ====================== ========================================== ========================
Target                                     Limit                  Result                                     Run
========================================== ====================== ========================================== ========================
Setup at SS, 5% OCV, func and mbist        0.833 ns               tile +43.6 ps; top +67.3 ps (SO)           grade_closure
Setup in shift mode at SS                  5.0 ns                 tile +2,216 ps, top +603.9 ps (SO)         grade_closure
Hold at SS and FF                          0 ps                   tile +16.1 ps, top +18.7 ps, worst corner  grade_closure
                                                                  (SO)
Flat timing across both levels             0 ps                   setup +67.2 ps at SS, hold +13.1 ps at FF  grade_closure
Mirrored and drawn tiles alike             both close             paths inside a tile equal in all four;     grade_closure
                                                                  drop within 0.03 mV
Lookup rate                                1.1625 G/s             1.16297 (SO; in the run of release 1.2 the bench test=workload
                                                                  bench clocked at 0.834 ns, Mafikeng-TCAM
                                                                  Design Review, section 5, G11)
Latency, key to result                     at most 11 cycles,     11 on every result (SO)                    bench, every run
                                           equal for all
Parity error to fenced, loaded bucket      at most 100 cycles     95 (SO)                                    bench test=multi
March C-, 32 macros, two backgrounds       at most 6,000 cycles   5,126 (SO)                                 bench test=bist
Static IR drop, functional workload        1.0% tile, 2.0% top,   tile 0.64% (VDD), top 1.28% (VDD) (SO),    grade_closure,
                                           3% in all              1.92% (VDD) in all                         release_1.2
Static IR drop, BIST workload              1.0% tile, 2.0% top,   tile 0.64% (VDD), top 1.57% (VDD) with the grade_closure,
                                           3% in all              tiles at 36.8 mW (SO), 2.21% (VDD) in all  release_1.2
Mutants caught                             26 of 30, 14 of 20     tile passes; top 24 of 30 (open), 19 of 20 grade_closure
                                                                  (SO)
SLVT share                                 at most 35% of cells   tile 8.69%, top 2.49%                      grade_closure
BIST collar cells from macro pins          at most 15 um          8.79 um worst, placed                      grade_closure
Macro read in one cycle, BIST mux included one cycle              met: write data +96.0 ps, address +152.8   grade_closure
                                                                  ps, read +486.2 ps
Scan chain length                          at most 400 flops      tile 316; spine 330; register port 87      grade_closure
Tile utilization                           54% (outcome in the    55.07% final (SO), 54.48% placed           grade_closure
                                           grade)
Outline                                    tile 24,140 um2, die   24,133 um2 and 117,763 um2 (SO); abstract  grade_closure
                                           117,770 um2            equal to release 1.1's
Cells, ceiling                             40,000 tile, 24,000    8,331 tile, 10,468 spine (SO)              grade_closure
                                           spine
Frozen ports, pins, outline, placement     unchanged              not a change                               \-
========================================== ====================== ========================================== ========================

In the clean run of release 1.3 (run record release_1.3), which takes the
BIST drop over the March window, release 1.2 drops 0.68% (VSS) at the tile,
1.83% (VDD) at the top and 2.51% (VSS) in all on the BIST workload. Its
functional drops there are those of the table.

9. Release 1.1
==============

Release 1.1 (commit c77a1b0, run record release_1.1) adds the register
ERROR_COUNT at address 0x0007, which counts the results that leave with
result_error 1 by cause, a parity error or the BIST (Mafikeng-TCAM
Interface Specification, section 3.7). It runs at the 1.0 GHz core clock of
release 1.0.

9.1 Changes
-----------

Release 1.1 is built as a change on the routed release 1.0 database of
tcam_top. The RTL and testbench change stand as patches in eco/error_count/,
which make applies to a copy. The change stage (flow/stages/eco.tcl, with
its settings in flow/tcam_top/eco.tcl) copies the new logic from synthesis
of the patched RTL into the routed top, places it in free sites of the
spine, joins the new flops to the scan chains, reroutes and repairs timing.
The tiles are those of release 1.0. make final-eco builds the change on the
routed release top through GDS.

The abstract of release 1.1 also opens an access path on M5 to every signal
pin, which the abstract delivered with release 1.0 lacked (Mafikeng-TCAM
Integration Notes, section 7). make handoff writes the views that the chip
takes of release 1.1 to build/handoff/: the GDS of tcam_top with the tiles
merged in, its abstract LEF, its Liberty at SS, TT and FF, the netlist,
SPEF and plain constraints of each mode of both levels, the scan
description of the 33 chains and the BIST description. The Mafikeng-TCAM
Integration Notes, section 1, describe each of them, the power feed that
the drop figures assume and the clock latency that the port budgets assume.
make compare-abstract-releases compares the abstracts of releases 1.0 and
1.1 in pins, outline and obstructions.

The picture doc/images/spine_change.png shows the spine of release 1.1 with
the change's cells in colour (run record eco_error_count).

9.2 Sign-off
------------

The configuration signoff/tcam_top_error_count.toml holds the top's
limits, a frozen table against the release database and the change's own
goals. make equiv-eco proves the changed top equal to the patched RTL, and
make check-error-count-proof runs the proof of the count unit. The tile is
release 1.0's and gives SIGNOFF PASS. The top tcam_top_error_count passes
every check of the sign-off command but the mutant score (section 10.2), for
which make check-ram-idle-mutants-eco stands in.

9.3 Figures
-----------

The figures of release 1.1 from its clean run, which also rebuilt and
signed release 1.0, are given in the following table. Its BIST drop was
taken over the whole BIST run.

========================================== ====================== ========================================== ========================
Target                                     Limit                  Result                                     Run
========================================== ====================== ========================================== ========================
Setup at SS, 5% OCV, func and mbist        1.0 ns                 tile +44.7 ps; top +110.8 ps (SO)          release_1.1
Setup in shift mode at SS                  5.0 ns                 tile +2,110 ps, top +777.8 ps (SO)         release_1.0
Hold at SS and FF                          0 ps                   tile +10.8 ps; top +13.8 ps, worst corner  release_1.1
                                                                  (SO)
Flat timing across both levels             0 ps                   setup +102.2 ps at SS, hold +10.7 ps at FF release_1.1
Mirrored and drawn tiles alike             both close             paths inside a tile equal in all four;     release_1.1
                                                                  drop within 0.03 mV
Lookup rate                                0.96875 G/s            0.96875 (SO)                               bench test=workload
Latency, key to result                     at most 11 cycles,     11 on every result (SO)                    bench, every run
                                           equal for all
Parity error to fenced, loaded bucket      at most 100 cycles     95 (SO)                                    bench test=multi
March C-, 32 macros, two backgrounds       at most 6,000 cycles   5,126 (SO)                                 bench test=bist
Static IR drop, functional workload        1.0% tile, 2.0% top,   tile 0.43% (VSS), top 1.10% (VDD) (SO),    release_1.1
                                           3% in all              1.52% (VSS) in all
Static IR drop, BIST workload              1.0% tile, 2.0% top,   tile 0.49% (VSS), top 1.34% (VDD) with the release_1.1
                                           3% in all              tiles at 31.5 mW (SO), 1.83% (VSS) in all
Mutants caught                             26 of 30, 14 of 20     tile passes; top 24 of 30 (open), 19 of 20 release_1.1
                                                                  (SO)
SLVT share                                 at most 35% of cells   tile 2.7%; top 1.15% of the final netlists release_1.1
BIST collar cells from macro pins          at most 15 um          7.6 um worst                               trial_place
Macro read in one cycle, BIST mux included one cycle              met                                        \-
Scan chain length                          at most 400 flops      tile 316; spine 359; register port 87      release_1.1
Tile utilization                           54%                    55.1% final (SO), 54.6% placed             tile_signoff
Outline                                    tile 24,140 um2, die   24,133 um2 and 117,763 um2 (SO)            release_1.1
                                           117,770 um2
Cells, ceiling                             40,000 tile, 24,000    8,327 tile; 10,442 spine (SO)              release_1.1
                                           spine
Frozen ports, pins, outline, placement     unchanged              unchanged; 627 cells added, 346 removed, 0 eco_error_count
                                                                  moved, 1,721 nets rerouted (SO)
========================================== ====================== ========================================== ========================

In the clean run of release 1.3 (run record release_1.3), which takes the
BIST drop over the March window, release 1.1 drops 0.69% (VSS) at the tile,
1.55% (VDD) at the top and 2.23% (VSS) in all on the BIST workload, and
0.43% (VSS), 1.10% (VDD) and 1.52% (VSS) in all on the functional workload.

10. Release 1.0
===============

Release 1.0 (commit c3be22d, run record release_1.0) is the frozen design,
run at a 1.0 GHz core clock.

10.1 Design
-----------

RTL freeze is declared at commit 70aa9fd, with the tiles' reset taken from
R2. rtl/, tb/, constraints/ and the release flow are as released, so make
final-tcam_tile final-tcam_top rebuilds its databases and make handoff-1.0
its views in build/handoff_1.0/, with the abstract writer of release 1.1.
The commits after c3be22d up to release 1.1's work changed only documents
and run records.

The picture doc/images/top_final.png shows the routed top level of run
top_closure, doc/images/spine_place.png the placed spine by unit and
doc/images/tile_final_collars.png the routed tile with its BIST collars by
slot (make doc-images).

The cell ceilings are twice the first estimate of 20,000 cells a tile and
12,000 for the spine, 92,000 in all. The first synthesis counted 8,335
cells a tile and 10,289 for the spine at SLOTS = 4, 43,629 in all, and
36,251 at SLOTS = 3. SLOTS = 4 comes nearest the estimate with the full
function and no added logic. SLOTS = 5 was excluded, because its 8-entry
spill table holds one bucket and a software fence could then never leave
room for a repair. The planned size is the counted one.

10.2 Sign-off
-------------

The tile tcam_tile gives SIGNOFF PASS. The top tcam_top passes every check
of the sign-off command but one, the mutant score, with 24 of 30 mutants
caught against 26. The item stands in signoff/pending with a reason that
starts with 'tool:'. The six survivors change nothing at the ports, and
the same six remain in the tops of every later release. Four are
unreachable from the ports (two redundant guards, a memory slot that the
register core rejects, and a reset that a second clock edge clears), and
two are memory enables of the command's "set aside" class, which its
analysis cannot decide on this design within its fixed time, whatever the
patience setting (run record top_closure, section 3). The analysis was
tried again for every release, last on 2026-12-24 for the grade. make
check-ram-idle-mutants stands in for the undecided analysis of the two
memory enables.

10.3 Figures
------------

The figures of release 1.0 are given in the following table, from the
clean run of release 1.1, which rebuilt and signed it, and from its own
(run record release_1.0). Its BIST drop was taken over the whole BIST run.

========================================== ====================== ========================================== ========================
Target                                     Limit                  Result                                     Run
========================================== ====================== ========================================== ========================
Setup at SS, 5% OCV, func and mbist        1.0 ns                 tile +44.7 ps; top +204.2 ps (SO)          release_1.1
Setup in shift mode at SS                  5.0 ns                 tile +2,110 ps, top +777.8 ps (SO)         release_1.0
Hold at SS and FF                          0 ps                   tile +10.8 ps; top +13.7 ps, worst corner  release_1.1
                                                                  (SO)
Flat timing across both levels             0 ps                   setup +102.2 ps at SS, hold +10.4 ps at FF release_1.1
Mirrored and drawn tiles alike             both close             paths inside a tile equal in all four;     release_1.1
                                                                  drop within 0.03 mV
Lookup rate                                0.96875 G/s            0.96875 (SO)                               bench test=workload
Latency, key to result                     at most 11 cycles,     11 on every result (SO)                    bench, every run
                                           equal for all
Parity error to fenced, loaded bucket      at most 100 cycles     95 (SO)                                    bench test=multi
March C-, 32 macros, two backgrounds       at most 6,000 cycles   5,126 (SO)                                 bench test=bist
Static IR drop, functional workload        1.0% tile, 2.0% top,   tile 0.43% (VSS), top 1.10% (VDD) (SO),    release_1.0, release_1.1
                                           3% in all              1.52% (VSS) in all
Static IR drop, BIST workload              1.0% tile, 2.0% top,   tile 0.49% (VSS), top 1.34% (VDD) with the release_1.0, release_1.1
                                           3% in all              tiles at 31.5 mW (SO), 1.83% (VSS) in all
Mutants caught                             26 of 30, 14 of 20     tile passes; top 24 of 30 (open), 19 of 20 release_1.1
                                                                  (SO)
SLVT share                                 at most 35% of cells   tile 2.7%; top 1.16% of the final netlists release_1.1
BIST collar cells from macro pins          at most 15 um          7.6 um worst                               trial_place
Macro read in one cycle, BIST mux included one cycle              met                                        \-
Scan chain length                          at most 400 flops      tile 316; spine 326; register port 87      release_1.1
Tile utilization                           54%                    55.1% final (SO), 54.6% placed             tile_signoff
Outline                                    tile 24,140 um2, die   24,133 um2 and 117,763 um2 (SO)            release_1.1
                                           117,770 um2
Cells, ceiling                             40,000 tile, 24,000    8,327 tile; 10,250 spine (SO)              release_1.1
                                           spine
========================================== ====================== ========================================== ========================

In the clean run of release 1.3 (run record release_1.3), which takes the
BIST drop over the March window, release 1.0 drops 0.69% (VSS) at the tile,
1.55% (VDD) at the top and 2.23% (VSS) in all on the BIST workload, and
0.43% (VSS), 1.10% (VDD) and 1.52% (VSS) in all on the functional workload.
