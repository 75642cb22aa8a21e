# =============================================================================
# image.tcl  Picture of the placed layout
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start place
flow_read_lefs
read_def $flow_results/2_place.def

# The documents take a smaller copy under their own name
if {[info exists ::env(FLOW_IMAGE)]} {
  flow_save_image $::env(FLOW_IMAGE) $::env(FLOW_IMAGE_WIDTH)
} else {
  flow_save_image $flow_reports/[string map {tcam_ {}} $flow_level].png
}
