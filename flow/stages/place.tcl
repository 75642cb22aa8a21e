# =============================================================================
# place.tcl  Placement stage: scan stitching, timing-driven placement, repair
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start place
flow_read_stage 1_floorplan

# First placement for the chain order only
global_placement -density $place_density -skip_routability
flow_scan_stitch

global_placement -timing_driven -density $place_density
flow_scan_enable_tree
estimate_parasitics -placement
repair_design

# Cell moves and buffer removal carry fenced cells out of their fences, and
# legalizing then pulls them back by up to 120 um, after the timing was judged
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal
flow_join_fences
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_timing
flow_report_utilization
if {[info exists collar_distance]} {
  flow_report_collars
}
flow_report_congestion
flow_check_stage
flow_save 2_place
