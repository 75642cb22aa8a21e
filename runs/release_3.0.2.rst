.. ============================================================================
.. release_3.0.2.rst  Sign-off of release 3.0.2
.. ============================================================================

=============
Release 3.0.2
=============

Release 3.0.2 keeps both parity reports of one lookup in every release and
lays out every release's top again (Mafikeng-TCAM Release Notes, section
1). Its design commit is 59bf7cc. Its clean make signoff is that of
commit 51e4aac, which differs from 59bf7cc only in documents: from a
fresh clone, at 8 threads, it started on 2026-12-27 at 04:54 UTC, built
every layout, ran the sign-off of the twelve configurations with their
BIST workloads and every check of the project's own, and ended after
4 hours 13 minutes with make's status 0.

Two earlier clean runs from fresh clones, at 8 threads, stopped before the
end, on layouts that are byte for byte the same (section 3):

- Commit 431eea8, which differs from 59bf7cc only in signoff/pending,
  started on 2026-12-26 at 22:45 UTC. It built every layout, signed off
  the eight configurations of releases 1.0 to 1.3.1 with their BIST
  workloads and the project's checks of releases 1.0 to 1.3, and stopped
  after 2 hours 21 minutes when tcam_top_shadow_slots failed its
  rerouted-net goal (section 1).
- Commit 59bf7cc started on 2026-12-27 at 01:24 UTC. It built every
  layout, signed off the same eight configurations with every check of
  releases 1.0 to 1.3.1 and release 1.3's abstract comparison, and was
  stopped after 2 hours 41 minutes, at the start of release 2.0's
  sign-off, for the session's time.

Where the runs gave a figure, it was the same, but for the mutant 97 of
section 6. The continuous integration (``.ci/run``) passed from a fresh
clone of ae262b5, which records this run, in 20.8 minutes (1,250 s) with
HOME unset.

1. Verdicts
===========

The sign-off command gave the following verdicts in the clean run of
51e4aac::

  SIGNOFF PASS tcam_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tcam_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN tcam_top_error_count (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tcam_top_1200 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tcam_top_spares (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN tcam_top_shadow_slots (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tcam_top_compact (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_slots5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_slots5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The five tiles and tcam_top_slots5 pass. The six four-slot tops are open
on the goal bench_max_repair_worst_cycles (145 cycles against 100) that
signoff/pending lists for each, and tcam_top_shadow_slots also on
nets_rerouted (54 against 50), listed in signoff/pending at commit
59bf7cc. In the run of 431eea8, without that row, the same figure failed
the goal and make stopped::

  FAIL  goals        9 of 11 items passed, 0 s
          fail nets_rerouted: 54 (at most 50)
          fail bench_max_repair_worst_cycles: 145 (at most 100) [open: 145 cycles against 100: ...]
  SIGNOFF FAIL tcam_top_shadow_slots (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

2. The fault and its tests
==========================

When one lookup reported parity errors in two tiles, the repair unit took
the lowest tile's report into its one pending register, which also held the
report whose load was about to be granted, and the other report was
dropped. Its bucket then waited for its next flagged lookup. The mend and
its outcome are stated in the Mafikeng-TCAM Design Specification, section
4.3: two pending registers hold reports while no repair load runs, and one
while a load runs.

Two cases were added to the testbench's multi run. They are given in the
following table, with the failure seen at commit 08b45de, whose testbench held
the first case and whose RTL was still release 3.0.1's, in runs of the
sign-off command with --only design,bench for tcam_top and
tcam_top_slots5.

====================== ================================================ ================================ ======================
Case                   Input                                            Before the mend                  After
====================== ================================================ ================================ ======================
reports_of_one_lookup  one key selects a bad bucket in each of two      the higher tile's bucket served  every bucket served
                       tiles; in every pair of tiles, either bucket     from the spill table 121 to 122  90 to 92 cycles after
                       looked up first from 90 cycles on, both          cycles after the joint lookup    the joint lookup
                       alternately in every key cycle                   at four slots, 114 to 116 at
                                                                        five, against 100
reports_behind_fence   an even tile's report at edge n and an odd       not run on the old design        each bucket repaired
                       tile's at n + 1, both held behind a software                                      once and served within
                       fence's load, the second entering the second                                      100 cycles at five
                       register a cycle after the first                                                  slots
====================== ================================================ ================================ ======================

The second case was written when the mutant checks showed that a second
register which kept the even tile's bucket index in place of the odd
tile's survived the first: it now fails that mutant on REPAIR_COUNT.
The multi run grows from 103 to 104 us.

3. Layouts
==========

Every layout was built by the clean make signoff from the committed
files. The tiles' RTL did not change, and their final DEFs are byte for
byte those of run release_3.0 (sha256 bdec5d63..., e2c45d35...,
cd3e1be2..., a9c5c671... and 2ac01e9a...). Each top was built by its
release's own flow, releases 1.1 and 1.3.1 by their change and metal-only
change on the new release 1.0 and 1.3 tops. The tops' final DEFs (sha256
0606c761... for release 1.0, 402075a0... for 1.1, 39b6b39f... for 1.2,
791e710f... for 1.3, 11f68b05... for 1.3.1, 2eb17374... for 2.0 and
7d61b3bc... for 3.0) were the same in the three clean runs, as far as
each got.

Four things had to be mended on the way, each found by a run:

- Release 1.1's change's frozen table was written again by make eco-frozen
  for the new release 1.0 top (350 removed gates).
- On the new release 1.3 top a buffered copy of the core reset stood at
  depth 1 of the failed_q cones, nearer than word_fail at depth 2, and the
  metal-only stage stopped. The stage now takes as word_fail the nearest
  shared net that reads the spill's parity registers, u_spine._0756_,
  which reads eight of them.
- The first clean run of this work (commit 63701b9) stopped after 105
  minutes at release 1.3's spare check of the top: the merge cluster's
  spare flop pair, joined to a register within the old 10 um reach, ended
  7.7 and 7.5 um from the cluster's centre, beyond the 7.2 um rule. The
  tops' spare flops now join a register only within 7 um of the cluster's
  place at every release, as release 3.0's did (Mafikeng-TCAM Design
  Specification, section 14.3), and the figures of releases 1.3, 1.3.1
  and 2.0 were recorded again (commit 431eea8).
- Release 1.3.1's change touches 50 nets on the release 1.3 top. Before
  the spare reach changed, the sign-off counted 50 rerouted nets there, and
  the pending row of run release_3.0.1 was removed (commit 63701b9). On the
  top of the 7 um reach the router's first pass left six spacing and short
  faults beside the change, and clearing them wired four more nets again:
  the clean run of 431eea8 failed the goal with 54, and the row stands in
  signoff/pending again at 59bf7cc. The goal keeps the change's own count.
  The project's changed-mask report counts the same 54 nets.

4. Figures
==========

The figures of every configuration are given in the following table, with
those of run release_3.0.1 in parentheses. Setup is the worst of the func
and mbist modes at SS, and hold the worst over the modes and corners.

===================== ============== ============= =============== =============== ====== =============
Configuration         Setup (ps)     Hold (ps)     Cells           Mutants         Repair Stale lookups
===================== ============== ============= =============== =============== ====== =============
tcam_tile             +44.7 (+44.7)  +10.8 (+10.8) 8,327 (8,327)   30, 18 (30, 18) 145    0
tcam_top              +71.5 (+108.0) +16.1 (+17.4) 10,557 (10,380) 26, 18 (26, 19) 145    0
tcam_top_error_count  +51.5 (+93.6)  +14.8 (+15.6) 10,816 (10,573) 26, 18 (26, 19) 145    0
tcam_tile_1200        +43.6 (+43.6)  +16.1 (+16.1) 8,331 (8,331)   30, 17 (30, 18) 145    0
tcam_top_1200         +69.0 (+95.2)  +17.9 (+17.8) 10,910 (10,611) 26, 18 (26, 19) 145    0
tcam_tile_spares      +27.9 (+27.9)  +16.8 (+16.8) 8,331 (8,331)   30, 17 (30, 18) 145    0
tcam_top_spares       +51.5 (+87.9)  +18.2 (+18.8) 10,910 (10,611) 26, 18 (26, 19) 145    0
tcam_top_shadow_slots +51.4 (+81.8)  +18.2 (+18.8) 10,858 (10,578) 26, 18 (26, 19) 145    0
tcam_tile_compact     +29.7 (+29.7)  +15.9 (+15.9) 8,331 (8,331)   30, 17 (30, 18) 145    0
tcam_top_compact      +71.8 (+44.2)  +18.4 (+17.6) 10,858 (10,578) 26, 18 (26, 19) 145    0
tcam_tile_slots5      +41.4 (+41.4)  +17.2 (+17.2) 10,227 (10,227) 30, 18 (30, 18) 100    0
tcam_top_slots5       +54.3 (+40.7)  +17.3 (+18.1) 12,036 (11,886) 27, 18 (27, 19) 100    0
===================== ============== ============= =============== =============== ====== =============

The figures are those of the clean run of 51e4aac. Every tile's figures
but the mutant counts are those of run release_3.0.1. The control set of
tcam_tile_1200, tcam_tile_spares and tcam_tile_compact caught 17 of 20,
with survivor 97 (section 6). With the new spine the four-slot tops of
releases 1.0 to 1.3.1 keep 26 to 42 ps less setup slack than in run
release_3.0.1, and the tops of releases 2.0 and 3.0 keep 28 and 14 ps
more. The flow's repair race figures of the bench stayed as they were: 145
cycles at four slots, in exactly the race that signoff/pending lists, and
100 at five.

5. Checks of the project's own
==============================

Every check of the project's own that make signoff runs passed on the
new tops, each with its seen-to-fail case: the floorplan, scan shift,
reset-X (RTL and netlist), flat timing and SLVT checks of every release,
the spare cell reports of releases 1.3, 1.3.1, 2.0 and 3.0, the BIST drop
runs and drop sums and the drop by instance of every release, the memory
pin checks of the testbench, release 1.3.1's changed-mask report, the
abstract comparisons of releases 1.0, 1.1, 1.2, 1.3 and 1.3.1, and the
proof of release 1.1's count unit, and the equivalence with their RTL of
release 1.1's change, release 1.3.1's metal-only change, the tops of
releases 1.2, 1.3, 2.0 and 3.0 and the tiles of releases 1.2, 1.3 and 3.0,
with release 1.1's and 1.3.1's seen-to-fail case of a wrong gate.
All of them ran in the clean run of 51e4aac::

  PASS  flat timing: 3 modes at SS, FF, no negative slack, every endpoint constrained, every loaded net annotated
  PASS  scan tcam_top: every chain shifts its own pattern, with the length of the chain report and the parity of its inversions
  PASS  reset-x tcam_top: control outputs known and data outputs 0 without their valid after every reset (2464 core and 612 reg_clk samples, 76 reads; 0.8 s)
  PASS  ir sum: every rail of tcam_tile and tcam_top at most 3 % in all
  pass  every logic cell within 30.0 um of a cluster centre (furthest 26.57 um)
  changed_masks: 54 nets with changed wiring, 0 cells changed in master or place
  compare abstracts: build/spares_1200/handoff_1.3.1/tcam_top.lef equals build/spares_1200/handoff/tcam_top.lef in 252 pins, the outline and obstructions on 10 layers
  Verdict: EQUIVALENT (exit 0) [release 1.3.1's change]
  Verdict: NOT-EQUIVALENT (exit 1) [release 1.3.1's change with a wrong gate, seen to fail]

The changed-mask report now counts the same 54 nets as the sign-off.
Release 1.3.1's spare chain check found its longest chain, chain 31, at
341 flops; release 3.0's spine chain 31 holds 391 flops in the spare
stage's chain report, within 400.

Flat timing across both levels gave the following worst slacks at SS
(setup, func and mbist) and over the corners (hold).

============================== ============ ===========
Top                            Setup (ps)   Hold (ps)
============================== ============ ===========
tcam_top (release 1.0)         +71.5        +7.0
tcam_top_error_count (1.1)     +51.4        +8.9
tcam_top_1200 (1.2)            +69.0        +6.6
tcam_top_spares (1.3)          +51.4        +16.8
tcam_top_shadow_slots (1.3.1)  +51.4        +16.8
tcam_top_compact (2.0)         +66.3        +15.9
tcam_top_slots5 (3.0)          +54.2        +14.2
============================== ============ ===========

The drop sums on the BIST workload over the March window and on the
functional workload are given in the following table, on the worse rail
of each level, summed rail by rail.

================= ========================= ==========================
Release           BIST: tile, top, sum      Functional: tile, top, sum
================= ========================= ==========================
1.0 and 1.1       0.69%, 1.67%, 2.36% (VSS) 0.43%, 1.19%, 1.61% (VSS)
1.2               0.68%, 1.98%, 2.65% (VSS) 0.64%, 1.39%, 1.93% (VDD)
1.3 and 1.3.1     0.65%, 1.98%, 2.63% (VSS) 0.50%, 1.39%, 1.89% (VSS)
2.0               0.62%, 1.33%, 1.93% (VDD) 0.48%, 0.93%, 1.41% (VDD)
3.0               0.64%, 1.35%, 1.98% (VDD) 0.52%, 0.94%, 1.46% (VDD)
================= ========================= ==========================

The SLVT shares were 2.68% (tile) and 0.64% (top) at release 1.0, 0.65%
at the top of release 1.1, 8.69% and 2.92% at release 1.2, 5.13% and
2.76% at releases 1.3 and 1.3.1, 5.35% and 0.35% at release 2.0, and
8.54% and 2.23% at release 3.0, against 35%. The spare cell reports found
every logic cell within 25.91 um (tile) and 26.57 um (top) of a cluster
centre at releases 1.3 and 1.3.1, 24.24 and 25.14 um at release 2.0, and
23.89 and 25.95 um at release 3.0, against 30 um.

Not run for release 3.0.2: the release runs (--release) of the five-slot
configuration, the feed study with the bump rows moved, the check of the
bump sources against each final DEF beyond the make signoff's seen-to-fail
case, and the port arrival report.

6. Mutant survivors
===================

The mutant checks of the tops caught 26 of 30 and 18 of 20 at four
slots and 27 of 30 and 18 of 20 at five; every tile caught 30 of 30, and
18 of 20 but for tcam_tile_1200, tcam_tile_spares and tcam_tile_compact,
which caught 17.
The survivors are given in the following table, with their numbers in
tcam_top, in the other four-slot tops (one higher from 21 on) and in
tcam_top_slots5.

======================= ============================================== ==============================================
Configurations          Survivor                                       Answer
======================= ============================================== ==============================================
four-slot tops (21, 22) request_unfence guard ~copy_pending stuck at 1 redundant, as five-slot survivor 4 (run
five-slot top (23)                                                     release_3.0, section 5)
four-slot tops (26, 27) merge error_edge9_q without its reset          refilled at the second edge of any reset (run
five-slot top (28)                                                     top_closure)
four-slot tops (28, 29) REPAIR_ACTIVE without copy_wanted_q[1]         redundant (run release_3.0, section 5)
five-slot top (30)
every top (96)          readback_q ignoring wait_q == WAIT_JOB         as release 1.0's survivor 94 (run top_closure)
four-slot tops (10)     bit 10 of a constant in the tile's shadow      none written
                        read-back multiplexer (tile_control beat_data)
every top (104)         the second pending register's failed-load      none; see below
                        match (bad_second) stuck at 0
every tile (100, 106)   priority's ~bist_q[2] and result_fenced reset  unobservable at the ports (run release_3.0,
                                                                       section 5)
four-slot tiles (97)    bit 1 of u_bist.element_q inverted in its next set aside by the sign-off when its proof ends
                        value                                          in time (see below)
======================= ============================================== ==============================================

Survivor 97 is not repeatable. The sign-off sets it aside, as a change of
a memory's pins while idle, when the proof of that ends within the
command's time limit, and leaves it a survivor when it does not. In the
clean run of 51e4aac tcam_tile_1200, tcam_tile_spares and
tcam_tile_compact left it and tcam_tile set it aside; in the run of
59bf7cc tcam_tile_1200 set it aside and tcam_tile_spares left it, and in
the run of 431eea8 tcam_tile_1200 left it and tcam_tile_spares did not.
The log of tcam_tile_1200's proof in the build of 59bf7cc ends in a proof
after 6.5 s; in the build of 51e4aac it stops unfinished after 7.9 s at
the same step, where the earlier run had reached 4.3 s.

Survivor 104 is of the mend's own logic. A reading of the RTL, not a
proof, finds that the match changes what the repair does only while the
bucket in the second register is in the failed-load table and
SHADOW_ERROR names another bucket. The bucket enters the table only when a
software fence loads it while its report waits there and that load fails,
and the failure names it in SHADOW_ERROR at the same edge. The report moves
to the first register when the other waiting report's load is granted, and
since that load holds the loader, the first register's own match drops the
bucket in the next cycle. With the match stuck at 0 the first register
stays full for that one cycle, and a report that arrives in exactly that
cycle is lost. For SHADOW_ERROR to name another bucket by then, a rule
write to the failed bucket that leaves a failed slot unwritten must end
between the fence's end and the next repair load's grant; a write of
SHADOW_ERROR also empties the table. No case of the testbench makes this
meeting, and whether a legal input can was not settled.

A mutant that a mutant check of the five-slot top in the working build
left, a second register that kept the even tile's bucket index, is caught
by the case reports_behind_fence (commit 54cb39f).
