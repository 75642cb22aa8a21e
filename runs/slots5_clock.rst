.. ============================================================================
.. slots5_clock.rst  Clock arrival of the 5-slot tile's port registers
.. ============================================================================

============
Slots5 clock
============

Section 16.8 of the Mafikeng-TCAM Design Specification reads the tile's
port-input capture registers as clocked 30 to 47 ps before the mean sink
arrival at SS in every build. This run measured where they stand on the
clock tree, in release 2.0's tile and in both iterations of the 5-slot tile
(run slots5_floorplan), by make report-port-arrival-tcam_tile
ARRIVAL_STAGE=5_final on the routed tiles with their extracted parasitics,
on 2026-12-25. Each arrival is midway between the early and the late one.
Release 2.0's tile was read in a working copy of its build whose final DEF
is byte for byte that of build/compact_1200.

1. Arrivals
===========

The arrivals of the port registers less the median sink arrival are given
in the following table, in ps at SS.

================================= ======== ======== ================= ================= ===========
Tile                              Median   Mean     key\_ registers   cmd\_ registers   bist_start,
                                                    (53)              (56 or 57)        core_rst_n
================================= ======== ======== ================= ================= ===========
release 2.0                       277.6    278.5    -5.2 to +0.6      -5.2 to +5.1      -1.8, +0.2
5-slot, grade's budgets           286.9    287.4    -1.5 to +2.4      -8.7 to +11.2     -2.2, -2.2
5-slot, derivative's budgets      274.7    275.4    -13.1 to -10.2    -12.8 to +1.4     +10.6, -0.2
================================= ======== ======== ================= ================= ===========

The port registers stand at the median sink arrival, within the tree's own
spread (skew 23.3 to 36.2 ps over all sinks). None is clocked 30 to 47 ps
early.

2. Cause
========

The 30 to 47 ps comes from how a port budget is timed. The input delay
counts from a reference register at the mean arrival, and the sign-off
times that register's clock late and the capture register's clock early,
5% either way, with no credit for the tree that both share. In the routed
5-slot tile the mean early arrival is 254.2 ps and the mean late one
296.7 ps, 42.5 ps apart. The worst near input at global route shows it::

  331.7  331.7   clock network delay (propagated)
  310.0  641.7 v input external delay
  ...
  278.1 1111.1   clock network delay (propagated)

At FF the same derates put the reference about 25 to 33 ps before the
capture register for hold, and hold repair puts two to five buffers on
every input whose own path is shorter (118 ps at SS on the worst near
input). No change to the tree removes either, so the derivative counts
both on the tile's side of the port budgets (specification section 17.9)
and the tree was left as built.

3. Not done
===========

The key registers of the second iteration stand 10 to 13 ps before the
median, against 0 in the first. Moving their leaves later would add that
much to the far inputs, which keep +104.3 ps, so it was not done.
