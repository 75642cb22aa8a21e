# =============================================================================
# eco.tcl  Change settings of the lookup block top
# =============================================================================

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

set eco_name       $::env(FLOW_ECO)
set eco_start      $::env(FLOW_ECO_START)
set eco_netlist    $::flow_results/synth.v
set eco_prefix     ${eco_name}_

# Registers that the change adds or whose next state it changes
set eco_registers {
  u_spine.u_error_count.*
  u_spine.u_merge.bist_edge9_q
  u_spine.u_reg_core.error_clear
  u_spine.u_reg_core.target_q*
  u_spine.u_reg_core.read_data*
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Areas of the spine by unit, first match taken. The count unit stands
# beside the merge's edge-9 registers below the output registers' fence,
# and the rest of the change between the register core and the merge.
set eco_areas {
  u_spine.u_error_count.*          {236.0 186.0 268.0 210.0}
  u_spine.u_merge.*                {236.0 186.0 268.0 210.0}
  u_spine.u_reg_core.error_clear*  {234.0 4.0 286.0 50.0}
  u_spine.*                        {234.0 4.0 286.0 200.0}
}
set eco_fill_window  2.5

# The change's loads on a release net go behind a buffer of their own from
# four loads on. Without it the target decode put 12 loads on target_q[2],
# and a release path from it into the command unit lost 132 ps at SS.
set eco_tap_loads    4
set eco_tap_buffer   BUFx2_ASAP7_75t_R
set eco_unit_pattern u_spine.*

# The count flops and the edge-9 flag stand together and get a clock leaf
# and a scan-enable leaf of their own, the clock leaf of the master that
# most of the release's leaves have; the clear pulse joins the nearest leaf
# of the register core
set eco_leaf_registers    {u_spine.u_error_count.* u_spine.u_merge.bist_edge9_q*}
set eco_clock_leaf_buffer BUFx12f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Margins on the extracted wires, for the change's cells alone. The copied
# read multiplexer comes from synthesis unsized and first read 14.5 ps short
# at SS. Repaired to 40 ps, it was the top's worst path at sign-off
# (+64.6 ps against the release's +204.2 ps), so it is repaired to 100 ps.
set eco_setup_margin 100
set eco_hold_margin  10

# Slew and load margin in percent. Without it, the flow read five pins of
# the read legs across the spine within the kit's 320 ps at SS, and the
# sign-off timer up to 327.5 ps.
set eco_slew_margin  20
