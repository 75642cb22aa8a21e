# =============================================================================
# image.tcl  Picture of a placed or routed layout
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start image
flow_read_lefs
read_def $flow_results/$::env(FLOW_IMAGE_STAGE).def

flow_save_image $::env(FLOW_IMAGE) $::env(FLOW_IMAGE_WIDTH)
