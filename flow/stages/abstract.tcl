# =============================================================================
# abstract.tcl  Abstract and timing view of the placed block, one corner
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start abstract

# One corner a session: with two corners loaded, a view takes the slow
# clock-to-output into the fast corner too
set corner  $env(FLOW_CORNER)
set corners [list $corner]
set modes   {func}

# The top drives the tile pins with its own cells. The constraints' driving
# cell would go into every arc of the view (25 ps on the clock), so it is
# skipped while they are read.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
flow_read_stage 2_place
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# One view serves every mode of the top: with scan_en and test_mode free, and
# the scan ports timed against core_clk, it holds the functional arcs and
# those of the scan ports
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_input_delay  0 -clock core_clk [get_ports {scan_in* scan_en test_mode}]
set_output_delay 0 -clock core_clk [get_ports scan_out*]
estimate_parasitics -placement

set views $flow_results/views
file mkdir $views
write_timing_model -scene func_$corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
