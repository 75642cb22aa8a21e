# =============================================================================
# floorplan.tcl  Floorplan stage: outline, macros, pins, scan swap, grid
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start floorplan
flow_read_netlist

source $flow_root/flow/$flow_level/floorplan.tcl
flow_scan_swap
source $flow_root/flow/$flow_level/pdn.tcl

flow_report_utilization
flow_save 1_floorplan
