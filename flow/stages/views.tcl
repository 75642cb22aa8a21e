# =============================================================================
# views.tcl  Abstract and timing view of a routed level, one corner
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start views

# One corner a session: with two corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top
set corner  $env(FLOW_CORNER)
set corners [list $corner]
set modes   {func}
set ::clock_tree_built 1

# The top drives the tile pins with its own cells. A driving cell in the
# constraints would go into every arc of the view, the clock's 25 ps too, so
# the constraints are read without it.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
flow_read_stage 5_final
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# One view serves every mode of the top: with scan_en and test_mode free and
# the scan ports timed against core_clk, it holds the functional arcs and
# those of the scan ports. The collar select is free in func, so the BIST
# paths are in it too.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_input_delay  0 -clock core_clk [get_ports {scan_in* scan_en test_mode}]
set_output_delay 0 -clock core_clk [get_ports scan_out*]

read_spef $flow_results/5_final.spef

set views $flow_results/views
file mkdir $views
write_timing_model -scene func_$corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
if {[info exists env(FLOW_WRITE_LEF)] && $env(FLOW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
