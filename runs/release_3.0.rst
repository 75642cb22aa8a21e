.. ============================================================================
.. release_3.0.rst  Clean sign-off run of release 3.0
.. ============================================================================

===========
Release 3.0
===========

``make signoff THREADS=8`` was run from a fresh clone of commit 30b8917,
placed beside the working checkout so that the sign-off command compared the
locked limits, with an empty build folder and HOME unset. It took 214
minutes at 8 threads (2026-12-25 21:39 to 2026-12-26 01:14 UTC) and ended
with exit 0. It built the layouts and hand-off views of every release in
four chains side by side (releases 1.0, 1.1 and 1.2; releases 1.3 and 1.3.1;
release 2.0; release 3.0), and then ran the sign-off command on the twelve
configurations one at a time, the BIST workload of every release and every
check of the project's own. `signoff run --release` then ran on
tcam_tile_slots5 and tcam_top_slots5 in the same build. The continuous
integration (``.ci/run``) passed from a fresh clone of commit 8cd55ce, which
holds this record and both testbench commits, in 14.3 minutes (859 s) with
HOME unset.

1. Verdicts
===========

The sign-off command gave the following verdicts::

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

Release 3.0 is signed off at both levels. Each of the six four-slot tops
is open on exactly the two goals that signoff/pending lists for it, and on
nothing else; their items read from each run's report are given in the
following table.

===================== ====================================== =================================================
Configuration         bench_max_repair_worst_cycles (<= 100) bench_max_write_repair_stale_lookups (<= 0)
===================== ====================================== =================================================
tcam_top              145                                    509
tcam_top_error_count  145                                    509
tcam_top_1200         145                                    507
tcam_top_spares       145                                    507
tcam_top_shadow_slots 145                                    507
tcam_top_compact      145                                    507
===================== ====================================== =================================================

The release runs gave the following verdicts::

  SIGNOFF PASS tcam_tile_slots5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_slots5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 6 and 17 minutes at 8 threads.

2. Rebuilt databases
====================

The final DEFs of releases 1.0 to 2.0 were byte for byte those of run
release_2.0.1 (sha256 bdec5d63..., d915488a... and 482d5abd... for release
1.0's tile and top and release 1.1's changed top, e2c45d35... and
4874ae9b... for release 1.2, cd3e1be2..., f9249e7d... and 62ce3090... for
releases 1.3 and 1.3.1, a9c5c671... and 9c158739... for release 2.0), and
release 3.0's were those of the working build that run slots5_closure
records (2ac01e9a... for tcam_tile_slots5 and 4c399296... for
tcam_top_slots5), built there at 4 threads. Every figure of timing, area
and power is therefore that of the runs named in the README.

3. Release 3.0's figures
========================

The figures of release 3.0 in this run are given in the following table,
with the drops on the worse rail.

=============================== ================== ==================== ====================
Figure                          Limit              tcam_tile_slots5     tcam_top_slots5
=============================== ================== ==================== ====================
setup slack, worst mode at SS   at least 0 ps      +41.4 ps             +104.4 ps
hold slack, worst corner        at least 0 ps      +17.2 ps             +17.6 ps
static drop, functional         1.0%, 2.0%         0.52% (VDD)          0.94% (VDD)
static drop, BIST, March window 1.0%, 2.0%         0.64% (VDD)          1.35% (VDD)
drop sum, BIST                  3%                 1.98% (VDD)          \-
synthesized cells               50,000, 26,000     10,227               11,794
die                             30,200, 147,200    30,053 um2           143,631 um2
lines and branches covered      90%                100%, 100%           99.3%, 99.0%
mutants caught                  26 of 30, 14 of 20 28, 17                26, 19
repair, worst race              at most 100 cycles \-                   100 cycles
stale lookups after a write     0                  \-                   0
=============================== ================== ==================== ====================

The drop sum is that of check-ir-sum on the BIST workload over the March
window::

  rail    tcam_tile %   tcam_top %      sum %     sum mV  limit %  verdict
  VDD         0.63686       1.3454      1.982      13.88        3  pass
  VSS         0.61757       1.2329      1.850      12.95        3  pass

The top's mutant check caught 26 of 30, exactly its bar, where the working
build's run of slots5_closure, with an earlier state of the testbench,
caught 27: the rule write that meets a repair is counted as a figure
(write_repair_stale_lookups) and failed no run, so the mutant that removes
the five-slot design's wait for that write (rule_meets_load stuck at 0)
survived the testbench. The survivors are given in section 5.

4. Checks of the project's own
==============================

Every check of every release passed, and each seen-to-fail case failed on
its rule (106 of them in this run's log). New in this release are release
3.0's runs of the floorplan, spare, feed and memory pin checks, each with
its failing cases. The port arrival report (make
report-port-arrival-tcam_tile) and its failing case are not part of make
signoff; they were run in run slots5_clock.

5. Mutant survivors of release 3.0
==================================

The mutant checks of this run left the survivors given in the following
table. Two commits after the run answer four of them with new checks of the
testbench; neither changes the RTL, a constraint or a layout input.

====== ======= ================================================ ====================================================
Level  Number  Change                                           Answer
====== ======= ================================================ ====================================================
top    25      rule_meets_load stuck at 0: a repair load no     b38d5fe: at five slots a stale lookup after a rule
               longer waits for a rule write to its own bucket  write fails the repair run (392 stale lookups in 17
                                                                rounds with the mutant on)
top    4       request_unfence guard ~copy_pending stuck at 1   Redundant at five slots too: the command unit
                                                                grants no copy-clear while the tile's copy is
                                                                pending, so the early unfence is chosen but never
                                                                granted (chosen 1,306 cycles in the fence run,
                                                                granted in none; all twelve logs unchanged)
top    28      REPAIR_ACTIVE without copy_wanted_q[1]           Redundant: copy_wanted is set on the edge that sets
                                                                the repair bit and cleared before it (590 cycles
                                                                high, the repair bit high in each)
top    26      merge error_edge9_q without its reset            As release 1.0's survivor 23: refilled at the
                                                                second edge of any reset (run top_closure)
top    94      readback_q ignoring wait_q == WAIT_JOB           As release 1.0's survivor 94 (run top_closure)
tile   8       shadow read gate's test enable stuck at 1        d53f6f7: a rule write to another bucket while a
                                                                repair's copy waits; the copy then took the written
                                                                macro's word (shadow run, lookup gave rule 7 where
                                                                rule 6 was allowed)
tile   96      shadow macro_enable stuck at 1 in read_q         d53f6f7: the same check, same failure
tile   12      BIST element_q[0] inverted (backgrounds          d53f6f7: every slot of one bucket a tile read back
               swapped)                                         after the March, which leaves all-zero words
                                                                (READBACK_0 gave ffffffff)
tile   100     ~bist_q[2] stuck at 1 in the priority's          Unobservable at the block's ports: the spine drops
               counted                                          hit and rule of BIST-marked results, ORs the mark
                                                                into the error, counts them as BIST errors whatever
                                                                their parity, and holds and clears their repair
                                                                reports; about 4,960 a tile were seen, none loaded
tile   106     priority's result_fenced without its reset       Differs for one cycle at a reset's first edge,
                                                                when lookup_valid is already 0; nothing reaches a
                                                                port or a macro pin
====== ======= ================================================ ====================================================

The four-slot tiles left 12, 100 and 106 as well, and tcam_tile_1200 also 97
(bit 1 of u_bist.element_q inverted in its next value), which has no answer
but the sign-off's own set-aside in tcam_tile_compact. The reasons of 4, 28, 100 and 106 rest on simulation with
monitors added in scratch copies and on reading the RTL; they are not
proofs. A check at the tile's own pins caught 100 but reaches inside the
design, which the sign-off's design check forbids, so it was not kept.

At commit b38d5fe the testbench of tcam_top_slots5 caught 27 of 30 and
19 of 20, and `signoff run --release` gave::

  SIGNOFF PASS tcam_tile_slots5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_slots5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At commit d53f6f7 the release runs caught 30 of 30 and 18 of 20 mutants in
the tile and 27 of 30 and 19 of 20 in the top, with the survivors 100 and
106 (tile) and 4, 26, 28 and 94 (top), and gave::

  SIGNOFF PASS tcam_tile_slots5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_slots5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run took 6 and 16 or 17 minutes at 8 threads, and the slacks,
drops and repair figures were those of section 3.

At d53f6f7 lock, design, bench and record passed for all twelve
configurations (--only lock,design,bench,record, in the working build),
with the figures of runs/signoff.csv. The mutant checks of tcam_tile_1200
and tcam_tile_compact (--only lock,design,bench,mutants, in the working
build) caught 30 of 30 and 17 and 18 of 20: the new read-back catches 12
at four slots too, and 100, 106 and, at tcam_tile_1200, 97 survive. The
sign-off set the same mutant 97 aside in tcam_tile_compact, as a change
that no output sees, and did not decide it in tcam_tile_1200. The mutant
checks of the other eight configurations of releases 1.0 to 2.0 were not
run again at either commit, and neither commit had a clean make signoff. The release runs of both
commits ran in this run's build, with its clone moved to each commit and
only the testbench's copy made again.
