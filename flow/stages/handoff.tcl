# =============================================================================
# handoff.tcl  Constraints of one mode as plain SDC for the chip
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start handoff

# One mode a session, so that the SDC written holds that mode alone with
# its port budgets resolved to numbers
set modes   [list $env(FLOW_MODE)]
set corners {ss}
set ::clock_tree_built 1
flow_read_stage 5_final

set handoff $env(FLOW_HANDOFF)
file mkdir $handoff
write_sdc $handoff/${design}_$env(FLOW_MODE).sdc
