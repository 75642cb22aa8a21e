# ============================================================================
# common.sdc  Tile constraints shared by every mode
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# core_clk margins and variation
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# A timing view of the level is characterized with no driving cell, since
# the level above drives these ports with its own cells
if {![info exists ::characterize_view] || !$::characterize_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface on core_clk
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers and split each
# core cycle between spine and tile by distance (Mafikeng-TCAM Design
# Specification, section 11). Key and reset come from the spine's south end,
# commands and BIST start from its centre, where the results also go.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set far_inputs    [get_ports {core_rst_n key_valid key_value*}]
set near_inputs   [get_ports {cmd_valid cmd_opcode* cmd_data* bist_start}]
set spine_outputs [get_ports {lookup_* rsp_* bist_done bist_fail*}]

set_input_delay  {*}$core_outside -max $tile_far_input $far_inputs
set_input_delay  {*}$core_outside -min 0   $far_inputs
set_input_delay  {*}$core_outside -max $tile_near_input $near_inputs
set_input_delay  {*}$core_outside -min 0   $near_inputs
set_output_delay {*}$core_outside -max $tile_output $spine_outputs
set_output_delay {*}$core_outside -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The top's 2.0 ns scan budget plus 0.5 ns for up to 250 um of top wiring
# to the tile pins. The same delays stand in every mode.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 2500 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 2500 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs
