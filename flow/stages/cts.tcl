# =============================================================================
# cts.tcl  Clock tree stage: tree, repair at SS and FF
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start cts

# Setup is judged at SS and hold at FF from here on
set corners {ss ff}
# The placed database, or the one with spare cells where the build has them
flow_read_stage [expr {[info exists env(FLOW_CTS_INPUT)] ? $env(FLOW_CTS_INPUT) : "2_place"}]

# -----------------------------------------------------------------------------
# Port buffers and limits
# -----------------------------------------------------------------------------

# Every data input meets a buffer at its pin, so that no port drives logic
# and the top sees one buffer's load on each pin
buffer_ports -inputs

# scan_en and test_mode are constant in every mode, and repair passes over
# the nets that they hold, although their slew is judged too: the test
# enable of the shadow clock gates spans the tile. They are repaired free,
# and the constraints are read again once the tree stands.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
repair_design
flow_join_fences
detailed_placement

source $flow_root/flow/$flow_level/clock.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set stage_reports $flow_reports
foreach corner $corners {
  set ::flow_reports $stage_reports/$corner
  file mkdir $::flow_reports
  flow_report_timing $corner
  report_clock_latency -scenes func_$corner -digits 1 > $::flow_reports/clock_latency.rpt
}
set ::flow_reports $stage_reports

report_cts -out_file $flow_reports/cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $flow_reports/electrical.rpt
flow_report_utilization
flow_check_stage
flow_save 3_cts
