# =============================================================================
# spares.tcl  Spare cell stage: clusters, ties, clock and scan
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start spares
flow_read_stage 2_place

set spare_clusters {}
source $flow_root/flow/$flow_level/spares.tcl

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

spare_create
spare_legalize
global_connect

spare_tie
spare_hold_gates
spare_clock

# The flops are placed first, so that each joins the chain that passes
# where it actually stands
spare_scan_insert
spare_write_chains

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing
flow_report_utilization
spare_report
flow_report_congestion
flow_check_stage
flow_save 2_spares
