# =============================================================================
# shadow_slots.tcl  Metal-only change settings: SHADOW_ERROR slots
# =============================================================================

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

set eco_name   $::env(FLOW_ECO)
set eco_start  $::env(FLOW_ECO_START)
set eco_delta  $::env(FLOW_ECO_DELTA)
set eco_prefix ${eco_name}_

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Input ports of the delta module and the register pins whose nets they
# join: port, register, pin. The kit's flops give QN only.
set eco_taps {
  record_load      u_spine.u_repair.shadow_parity      D
  failed_qn[0]     u_spine.u_spill.failed_q[0]         QN
  failed_qn[1]     u_spine.u_spill.failed_q[1]         QN
  failed_qn[2]     u_spine.u_spill.failed_q[2]         QN
  state_qn[0]      u_spine.u_reg_core.state_q[0]       QN
  state_qn[1]      u_spine.u_reg_core.state_q[1]       QN
  state_qn[2]      u_spine.u_reg_core.state_q[2]       QN
  write_qn         u_spine.u_reg_core.write_q          QN
  target_qn[0]     u_spine.u_reg_core.target_q[0]      QN
  target_qn[1]     u_spine.u_reg_core.target_q[1]      QN
  target_qn[2]     u_spine.u_reg_core.target_q[2]      QN
  target_qn[3]     u_spine.u_reg_core.target_q[3]      QN
  shadow_valid_qn  u_spine.u_repair.shadow_valid       QN
  read_data_d[0]   u_spine.u_reg_core.read_data[20]    D
  read_data_d[1]   u_spine.u_reg_core.read_data[21]    D
  read_data_d[2]   u_spine.u_reg_core.read_data[22]    D
  read_data_d[3]   u_spine.u_reg_core.read_data[23]    D
}

# The spill's word_fail is combinational and has no name in the netlist. It
# is traced as the net nearest to the failed_q D pins that all of them read
# and the record load (rst_n & load_error) does not, so that the reset and
# the load's enables drop out. Its cone must reach the parity registers.
set eco_word_fail_port    word_fail
set eco_word_fail_sinks   {u_spine.u_spill.failed_q[0] u_spine.u_spill.failed_q[1] u_spine.u_spill.failed_q[2]}
set eco_word_fail_exclude u_spine.u_repair.shadow_parity
set eco_word_fail_reaches u_spine.u_spill.parity_q*
set eco_trace_depth       12

# The new flops' clock, as the registers beside them in the repair unit
set eco_flop_clock core_clk

# New flops: D and QN ports of each in the delta, and the register of the
# patched RTL that it is
set eco_flops {
  slots_d[0] slots_qn[0] u_spine.u_repair.shadow_slots[0]
  slots_d[1] slots_qn[1] u_spine.u_repair.shadow_slots[1]
  slots_d[2] slots_qn[2] u_spine.u_repair.shadow_slots[2]
  slots_d[3] slots_qn[3] u_spine.u_repair.shadow_slots[3]
}

# Register inputs moved to the delta's outputs: register, pin, port. Their
# present nets stay as the taps read_data_d.
set eco_moved {
  u_spine.u_reg_core.read_data[20] D read_data_next[0]
  u_spine.u_reg_core.read_data[21] D read_data_next[1]
  u_spine.u_reg_core.read_data[22] D read_data_next[2]
  u_spine.u_reg_core.read_data[23] D read_data_next[3]
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# A delta gate or flop takes the free spare of its master nearest to the
# mean of its pins. The limit keeps each new wire within one cluster pitch.
set eco_spare_pattern  spare_*
set eco_spare_distance 40.0
set eco_refine_rounds  3

# The read data register's present D logic is the spine's slowest path at
# SS (about 56 ps of slack in the release), so the OR behind it weighs most
# when spares are swapped: net pattern, weight
set eco_net_weights {
  read_data_d*    8
  read_data_next* 8
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The change's endpoints, reported in every mode at SS and FF
set eco_path_groups {
  "slot flops"      {}
  "read-data bits"  {u_spine.u_reg_core.read_data[20] u_spine.u_reg_core.read_data[21]
                     u_spine.u_reg_core.read_data[22] u_spine.u_reg_core.read_data[23]}
}
