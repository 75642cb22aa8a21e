.. ============================================================================
.. slots5_repair.rst  Repair budget at four and five slots
.. ============================================================================

=============
Repair budget
=============

The requirements bound the time from a parity error's first report to a
fenced bucket served from the spill table at 100 cycles. Section 4.3 of
the Mafikeng-TCAM Design Specification budgets 91 cycles for a second
repair that waits for a first while software holds the other slot and a
rule write holds the command bus, and the testbench measured 95 for that
case in every release. The five-slot plan (section 17.5) and its review
(Mafikeng-TCAM Design Review, section 9, R1 to R3) found cases that the
budget left out, in which a software fence or unfence takes the loader or
the tile first. The testbench was given those cases as races and the
derivative a new order of the command unit's jobs. The figures below are
from sign-off runs with --only lock,design,bench,goals on 2026-12-25 (build
folder build/bench5), at 1.0 ns for release 1.0's top and 0.833 ns for the
others.

1. Races
========

Each race plants parity errors in a bucket of tile 1 (X) and of tile 2
(Y), steered so that one lookup reports both at the same edge, and times a
register command against it at the core. The testbench scans the
command's arrival over a range of core cycles and the key builder's
32-cycle frame over every position that moves the copy's idle cycle, and
takes the worst round. The time is counted at the ports from the first
flagged lookup to the first lookup served from the spill table.

- Fence ahead (test=multi): a FENCE write to a bucket of tile 0, from 4
  cycles before the reports to 1 after, 186 rounds.
- Rule write ahead (test=multi): at the fence-ahead race's worst setting, a
  rule write to Y's tile from 14 cycles before Y's load to 2 after.
- Fence and unfence (test=multi): the fence on a bucket of Y's tile, and
  its unfence from 12 cycles before X's copy to 10 after.
- Unfence (test=fence): software holds a fence in Y's tile before the
  reports, and its unfence is scanned around X's copy.
- Section 4.3's case (test=multi): software holds a fence, two repairs and
  a rule write, over 11 head starts.

Each scan fails if none of its commands landed in the window that it aims
at. The 100-cycle limit of the four races is judged by the sign-off's goal
bench_max_repair_worst_cycles on the figure that each run prints, so that
the listed miss at four slots leaves the rest of the run judged.

2. Figures
==========

The following table gives the worst round of each race in cycles.

======================= =============== ============= ========= =========
Race                    Steps, four     Four slots    Steps,    Five
                        slots           (measured)    five      slots
                                                      slots     (measured)
======================= =============== ============= ========= =========
section 4.3's case      91              95            74        84
fence ahead             107             119           89        100
rule write ahead        113             119           89        100
fence and unfence       131             145           89        100
unfence                 109             122           73        85
======================= =============== ============= ========= =========

The same figures came out for tcam_top, tcam_top_error_count,
tcam_top_1200 and tcam_top_compact, and in the four-state simulator at
four and at five slots. The following excerpts are from the multi run of
tcam_top and tcam_top_slots5::

  FIGURE fence_ahead_repair_cycles 119
  FIGURE write_ahead_repair_cycles 119
  FIGURE fence_unfence_repair_cycles 145
  FIGURE repair_worst_cycles 145

  FIGURE fence_ahead_repair_cycles 100
  FIGURE write_ahead_repair_cycles 100
  FIGURE fence_unfence_repair_cycles 100
  FIGURE repair_worst_cycles 100

and the goal of the four-slot top::

  fail bench_max_repair_worst_cycles: 145 (at most 100) [open: 145 cycles
       against 100: fence and unfence ahead of the second repair]

3. Diagnosis and fix
====================

At four slots a fence in progress holds off every new repair load, and a
software fence's load is chosen ahead of a repair's, so a fence that
reaches the core two cycles before the reports loads first. An unfence
then holds off the waiting repair until its own copy has taken an idle
cycle, and its COPY_CLEAR keeps Y's tile from any READ_BUCKET meanwhile.
The testbench measures 11 to 14 cycles more than the steps, because it
counts at the ports. Releases 1.0 to 2.0.1 keep their order, since their
layouts are not changed, and miss the bound by 45 cycles; signoff/pending
lists the goal of their six tops.

The derivative takes a load in 16 cycles in place of 26 over a 64-bit
response, and a new repair load goes ahead of a software fence, an unfence
and a waiting rule or select write; an unfence waits while a repair report
of its tile waits. Only a fence load that was granted before the reports
still comes first. The three races that contain one measure exactly 100
cycles, which meets the bound with no margin (Design Review R15); the RTL
takes 91 cycles from the first report to Y's FENCE_SET, 2 more than the
steps. A 128-bit response would take 15 cycles off those races for 64 more
tile pins, and was not taken.

4. Not checked
==============

The races use one fence, one unfence and one rule write each; a stream of
software commands was not raced. A rule write that meets a repair of its
own bucket is a case of its own (Design Review R14).
