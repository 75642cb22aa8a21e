.. ============================================================================
.. shadow_slots.rst  SHADOW_ERROR slots as a metal-only change on release 1.3
.. ============================================================================

===============================
Shadow slots as a metal change
===============================

Release 1.3.1 adds SHADOW_ERROR[23:20] SLOTS (Mafikeng-TCAM Interface
Specification, section 3.8) as a change of release 1.3's routed top that
uses its spare cells and alters metal and via masks only (Mafikeng-TCAM
Design Specification, section 15). The figures below are those of the
change's stage (make GRADE=1200 SPARES=1 final-slots) on release 1.3 as
released and of its sign-off run with --record on 2026-12-24 (run
shadow_slots), unless a step names an earlier run.

1. The change's logic
=====================

The RTL patch (eco/shadow_slots/rtl.patch) adds four flops to the repair
unit, loaded with the load's failed-word mask with every record, and the
read of [23:20] while the record is valid. Its synthesis, files.synth of
the release, holds 10,531 cells for the spine against release 1.3's
10,472; most of the difference is synthesis choosing other gates in units
that the patch does not touch, and none of it reaches the layout. The
layout takes only the delta module eco/shadow_slots/delta.sv, which states
the new logic between the tapped nets of the routed top, synthesized onto
the spare masters: 23 gates (3 OAI22 and an AO22 as the slots' hold
multiplexers, 7 inverters, 4 NAND2, 2 NOR2, an AND2 and an OR2 for the
access and target decode, 4 AO21 for the ORs into read_data[20..23]) and 4
flops. The traced word_fail tap is u_spine._0747_, an OR3 at depth 1 of
the failed_q D logic, which reads 8 parity registers.

2. First run on release 1.3
===========================

The first run on release 1.3 as first built, with one AO21 a cluster, took
the ORs from the register core, west0, east0 and repair clusters, up to
34.6 um from their aims, and stopped on its own timing check::

  read-data bits   func_ss         -5.7     109.8  u_spine.u_reg_core.state_q[2]$_SDFF_PP0_/QN

The failing path ends in the present read multiplexer's AO32 (arrival
1,119.6 ps), which then drives the spare AO21 of the repair cluster, 29 um
away, and back (71.2 ps at an 82 ps slew), against 1,186.9 ps required.
This was a finding about the spare plan (Mafikeng-TCAM Design Review,
section 6, S4 and M2): the plan was revised for the general case, and
release 1.3 was built again (run record spare_cells, section 2).

3. Run on release 1.3 as released
=================================

The stage took 27 spares from five clusters, read_data (10), reg_core (6),
repair (5), west1 (4) and west0 (2 gates), each at most 28.1 um from its
aim, and touched 50 nets::

  metal_eco: 28 free spares of SDFHx1_ASAP7_75t_L
  metal_eco: 33 moves and swaps of spares kept
  metal_eco: 27 spares taken, at most 28.08 um from their aims
  metal_eco: 50 nets touched, 27 unrouted, 0 without pins removed

The 28 free spare flops are the core_clk ones; the two on reg_clk are not
offered to a core_clk register. The worst paths into the change's
endpoints on the extracted layout are given in the following table, in ps.

=============== ======== ======== ======== ======== =========================================
Endpoints       Setup SS Hold SS  Setup FF Hold FF  Worst setup start
=============== ======== ======== ======== ======== =========================================
slot flops      82.3     73.9     424.7    30.6     u_spine.u_command.rsp_data_q[15]
read-data bits  83.5     105.3    440.7    44.4     u_spine.u_reg_core.target_q[1]
=============== ======== ======== ======== ======== =========================================

The same figures hold in the mbist mode, and in shift mode the setup slack
is above 4,249 ps. The changed top's worst paths in the flow are release
1.3's: +60.6 ps of setup at SS (+60.7 ps before the change) and +18.9 ps of
hold at FF.

4. Frozen layout and masks
==========================

The sign-off frozen check compared the change's final DEF with release
1.3's and passed with these figures, against goals of 0 cells added,
removed, moved and resized and at most 50 nets rerouted::

  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 50

The 50 rerouted nets are the 50 that the stage touched, so the router moved
no other net. make changed-masks-slots lists the layers on which the
change's wiring differs from release 1.3's::

  changed_masks: 50 nets with changed wiring, 0 cells changed in master or place
    M1 50 nets, M2 50, M3 50, M4 35, M5 15, M6 8, M7 7

The masks that changed are therefore M1 to M7 and the vias between them;
the base layers, V7, M8, V8 and M9 are those of release 1.3.

5. Proofs
=========

The project's equivalence job of release 1.1 proved the final netlist
against the patched RTL (make equiv-slots). A first attempt, on a
development copy, ended without an answer (exit 2): the spare flops that
the change took carry spare names, and the proof found no relation between
them and the RTL's shadow_slots registers. The proof's copy now gives each
the name of its register from the stage's record
(reports/metal_eco/registers.txt), and drops the 26 idle spare flops::

  functional_netlist: tcam_top without ports scan_out, 45166 physical cells
    and 26 idle spare flops dropped, 4 spare flops renamed
  Verdict: EQUIVALENT (exit 0)

The same job on a copy whose slot 3 reads u_spine.u_spill._2174_, a
partial term of the parity OR, in place of word_fail (make
test-equiv-slots)::

  slots_wrong_tap: spare_repair_mux0 reads \u_spine.u_spill._2174_ in place of u_spine._0747_
  Verdict: NOT-EQUIVALENT (exit 1)
