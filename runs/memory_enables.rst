.. ============================================================================
.. memory_enables.rst  Macro enable checks in the testbench
.. ============================================================================

===================
Macro enable checks
===================

Every top of releases 1.0 to 2.0 ended SIGNOFF OPEN on the mutant score
alone, 24 of 30 caught against 26 (run release_2.0). Two of the six
survivors were memory enables: the chip enable of u_tile_ne's slot 2
active macro stuck at 1 (mutant 18 in tcam_top, 19 in the later tops) and
the enable of the clock gate of u_tile_sw's slot 2 shadow macro stuck at 1
(19, and 20 in the later tops). Either fault leaves every result as it was
and costs about 3.2 mW a macro, and the testbench did not look at the
macros' pins. The sign-off command's analysis of such a survivor as
touching only a memory's idle pins did not end in its fixed time on this
design (run top_closure, section 3), so both stood as survivors. The
figures below are those of sign-off runs with --only design,bench,mutants
on 2026-12-25 with the testbench of this record (run memory_enables).

1. Checks added
===============

The rule is that of the Mafikeng-TCAM Design Specification, section 3.2:
the active macro is enabled at every edge 3 that carries a lookup and
written only at one that carries none, and the shadow macro's clock runs
only in cycles with a shadow access or a BIST run. The memory model counts
each macro's rising clock edges, those with ce_in high, those with we_in
high as well, and those with ce_in, or we_in while ce_in is not low, at X
or Z, in the package that the testbench already uses to plant faults. The
testbench maps the counts to the 32 macros by instance path, reads them at
every falling edge of core_clk and judges them from its own stimulus, never
from the design's internal signals:

- At every edge 3 of a lookup that the testbench sent, every active macro
  of every tile is read once. No active macro is read at an edge without a
  lookup.
- Each register command opens a window for its own accesses in its own
  tile, read from the testbench's own request: a one-slot shadow and
  active write of the slot for RULE_COMMAND, a one-slot shadow read for
  READBACK_COMMAND, a whole-bucket shadow read for a fence, and that read
  and a copy into the active macros for an unfence. The window closes at
  the acknowledge (Interface Specification, sections 3.3 and 3.4), or 179
  edges after a request withdrawn without one.
- A lookup that can meet a planted parity error opens a repair window in
  its tile for the repair's whole-bucket read and copy, of 143 edges: the
  error report at edge 9, the 91 cycles of section 4.3, the copy's wait of
  33 cycles for an idle cycle, and 8 edges of margin.
- Any other access fails, as does a shadow macro's clock edge with ce_in
  low outside test mode, and an enable at X or Z.
- Each register command gives exactly its own accesses and none of the
  other kinds. A BIST run gives every macro 2,560 writes, and 5,120
  accesses to every shadow macro, and to every active macro when no key
  was sent during it.
- Every run holds at least one stretch of 16 edges with no key, no
  register access, no BIST run and no repair, in which no macro is
  enabled and no gated clock runs.

The workload run already held such a stretch, 19 to 20 edges after reset,
and is unchanged. The other eleven runs of the design's own testbench and
the extra run test=reset_error gained a closing stretch of 40 idle cycles
after their last check. All twelve runs took 3.0 s together (2.0 s
before), and the sign-off's bench check 33 to 38 s with its build, within
the 40 s that the design description gives. The checks were first written
with one window for every command and a repair window of 256 edges over
all tiles. A review of the testbench against release 2.0's found that these
let most faults inside a command or a repair pass (Mafikeng-TCAM Design
Review, section 8), and the windows were narrowed to those given above
before the release. Nothing of release 2.0's testbench was removed or
loosened. The patches of releases 1.1 and 1.3.1 apply to the testbench
with their last hunk's context renewed.

2. Test mode
============

With test_mode high the clock gates' test enable holds every gate open, so
each shadow macro's clock runs in every cycle with ce_in low. The
four-state simulator counted 41,568 such edges in test=test_mode (16
macros, 2,598 edges each) with the testbench of releases 1.1 to 2.0, and
40,192 with release 1.0's. The specification's sentence did not allow for this. It now
says that the rule holds except while scan_en or test_mode is high, and
the clock rule leaves test mode out. The design was not changed.

3. Mutant scores
================

The mutant check of every top was run with the testbench before its
windows were narrowed (section 1), and the clean run release_2.0.1 repeats
it with the final one. The scores before are those of run release_2.0, and
the memory enable mutants are named by their number in each top's draw.
The following table gives them.

===================== ============= ============= =============== ================
Top                   Before (all)  After (all)   Control, after  Enable mutants
===================== ============= ============= =============== ================
tcam_top              24 of 30      26 of 30      19 of 20        18, 19 caught
tcam_top_error_count  24 of 30      26 of 30      19 of 20        19, 20 caught
tcam_top_1200         24 of 30      26 of 30      19 of 20        19, 20 caught
tcam_top_spares       24 of 30      26 of 30      19 of 20        19, 20 caught
tcam_top_shadow_slots 24 of 30      26 of 30       19 of 20        19, 20 caught
tcam_top_compact      24 of 30      26 of 30      19 of 20        19, 20 caught
===================== ============= ============= =============== ================

Both enable mutants fail every run of the testbench at edge 8, the first
judged edge after reset, which the check lists under the run that it
names (test=test_mode in each top)::

  BENCH ERROR at 8.000 ns (test_mode): memory enable: u_tile_ne.g_slot[2].u_active read at edge 8, which carries no lookup
  BENCH ERROR at 8.000 ns (test_mode): memory clock: u_tile_sw.g_slot[2].u_shadow clocked at edge 8 without a shadow access or a BIST run

The four survivors that are left are those that run top_closure shows to
be unreachable from the ports or redundant: the guards in tcam_repair
(mutant 3) and of REPAIR_ACTIVE (25, or 26), the constant of a slot that
the register core rejects (10), and a reset refilled at its second edge
(23, or 24). The control draw keeps its one survivor (94, the readback
wait). The bars allow for them, and the rows of signoff/pending for the
mutant score were removed.

4. Seen to fail
===============

make test-bench-ram-enables applies each mutant of
scripts/ram_idle_mutants.tcl and two test cases to a copy of the RTL, runs
the twelve runs and the configuration's extra run on each with the
sign-off's simulator options, and passes only when the design passes every
run and each mutant fails with its own message::

  design: 13 of 13 runs pass, 1 of them the extra runs of signoff/tcam_top.toml
  seen to fail: ... (active_enable, ...): 13 of 13 runs, first BENCH ERROR at 8.000 ns (workload)
  seen to fail: ... (shadow_clock, ...): 13 of 13 runs, first BENCH ERROR at 8.000 ns (workload)
  seen to fail: ... (active_write, ...): 13 of 13 runs, first BENCH ERROR at 12844.000 ns (workload)
  seen to fail: ... (readback_bucket, ...): 5 of 13 runs, first BENCH ERROR at 13956.000 ns (workload)
  PASS  bench-ram-enables: the design passes, and the bench fails on active_enable, shadow_clock,
        active_write, readback_bucket (72 s)

The active macro's write enable stuck at 1 (tests/cases/bench_ram_write_stuck.tcl)
fails at the first lookup after a rule write. A readback that enables every
shadow macro of the bucket (tests/cases/bench_readback_whole_bucket.tcl)
can only show in runs that read back a slot, so it must fail at least one
run and fails five. Each release runs the target on its own RTL (-eco,
-grade and -slots targets), and the continuous integration runs it on
release 1.0's. The earlier check-ram-idle-mutants targets, which showed
that the two enable mutants changed no output, stood in only while the
testbench could not catch them, and were removed with their trace module
and test case.

5. Not checked
==============

The gate-level runs of the sign-off's gatesim check passed with the final
testbench on every configuration in probe runs (--only
design,bench,gatesim), and in the clean run release_2.0.1. The testbench
never raises scan_en, so scan shift is not judged by these checks. The
sign-off runs the testbench in a two-state simulator, where the X and Z
check cannot fire; it was seen to fail only in the team's four-state
simulator, with an active macro's ce_in driven to X. In probe runs under
the sign-off's simulator, test_mode written by the testbench reached the
tiles' ports but not the tiles' test enable, so test=test_mode does not
exercise the clock gates' test enable there; this was not pursued.

Corrected on 2026-12-25: the count of section 2 came from the four-state
simulator. In the sign-off's simulator (Verilator 5.046) the tiles' test
enable, which only the testbench's class writes through test_mode, was
evaluated at time 0 and never again, so it counted no such edge; the
design and its netlists connect every gate's test enable to scan_en or
test_mode. The testbench now applies test_mode from module processes
(Mafikeng-TCAM Design Review, section 8, B7). A
bucket stays under suspicion for the rest of a run once a lookup can meet
its planted error, so its repair window reopens with each such lookup. No
mutant has shown an access in the wrong tile.
