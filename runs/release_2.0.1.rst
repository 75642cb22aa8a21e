.. ============================================================================
.. release_2.0.1.rst  Clean sign-off run of release 2.0.1
.. ============================================================================

=============
Release 2.0.1
=============

``make signoff THREADS=8`` was run on 2026-12-25 from a fresh clone of
commit 37d098e, placed beside the working checkout so that the sign-off
command compared the locked limits, with an empty build folder and HOME
unset. It took 169 minutes at 8 threads (11:59 to 14:49) and ended
with exit 0. It built the layouts and hand-off views of every release in
three chains side by side and then ran the sign-off command on the ten
configurations one at a time, the BIST workload of every release and every
check of the project's own. `signoff run --release` then ran on
tcam_tile_compact and tcam_top_compact in the same build. The continuous
integration (``.ci/run``) passed from fresh clones of commits cf30034 and
37d098e in 11.9 and 13.1 minutes (712 s and 784 s), each beside other runs,
and from a fresh clone of a6a8f1d, which holds this record, in 10.6
minutes (634 s).

1. Verdicts
===========

The sign-off command gave the following verdicts::

  SIGNOFF PASS tcam_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcam_top_error_count: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcam_top_shadow_slots: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tcam_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every configuration is signed off, and signoff/pending holds no row. Every
run compared its figures with runs/signoff.csv in its record check.

The release runs gave the following verdicts::

  SIGNOFF PASS tcam_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcam_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 5 and 11 minutes at 8 threads, while the functional runs of the
feed study (run bump_feed) ran beside them in the same build.

2. Rebuilt databases
====================

The final DEFs of every release were byte for byte those of run
release_2.0 (sha256 bdec5d63..., d915488a... and 482d5abd... for release
1.0's tile and top and release 1.1's changed top, e2c45d35... and
4874ae9b... for release 1.2, cd3e1be2..., f9249e7d... and 62ce3090... for
releases 1.3 and 1.3.1, a9c5c671... and 9c158739... for release 2.0), so
every figure of timing, area and power is unchanged.

3. Figures that moved
=====================

The mutant check of every top caught 26 of 30 mutants over all modules
(86.7%, by the design's own testbench alone) and 19 of 20 in control logic,
against 24 of 30 in run release_2.0, and every tile 27 of 30 and 16 or
17 of 20. The tops of
releases 1.0 to 1.3.1 took the staggered feed, and their drops are given in
the following excerpt of check-ir-sum for release 1.2 on the BIST workload
over the March window, the closest to its limits::

  rail    tcam_tile %   tcam_top %      sum %     sum mV  limit %  verdict
  VDD         0.64243       1.8399      2.482      17.40        3  pass
  VSS         0.68057       1.9777      2.658      18.56        3  pass

The drops of every top are those of run bump_feed at its feed: on the
functional workload 1.10% (VDD) and 1.19% (VSS) at release 1.0's top and
1.29% and 1.39% at the 1.2 GHz tops, on the BIST workload 1.55% and 1.67%,
and 1.84% and 1.98%. Release 2.0's figures are those of run
compact_closure. The record check passed in every run. runs/signoff.csv
was not renewed: its figures differ from this run's by rounding and, for
power, by at most 0.28% (tcam_tile_1200, 30.02 against 30.10 mW), as they
did in run release_2.0, and none of them is a drop.

The sign-off command's bench check took 165 to 344 s in this run, with its
simulator build and beside the command's other checks at 8 threads,
against 33 to 38 s alone (run memory_enables); its twelve runs took about
3 s together.

4. Checks of the project's own
==============================

Every check of every release passed, and each seen-to-fail case failed on
its rule (86 of them in this run's log). New in this release are the
feed check of every release with its failing case, and the testbench's
memory pin checks seen to fail on four mutants in every release, which
replace the check-ram-idle-mutants targets.
