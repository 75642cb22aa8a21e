# =============================================================================
# package_slots5.tcl  Sizes of the 5-slot derivative's patched package
# =============================================================================

# The flow library's flow_package_value reads the release's own
# rtl/tcam_pkg.sv, which sets SLOTS = 4. Both levels' outline files of the
# 5-slot derivative define it again here to read the derivative's patched
# package.
set package_file [file dirname $::env(FLOW_RESULTS)]/eco/slots5/src/rtl/tcam_pkg.sv

proc flow_package_value {name} {
  set stream [open $::package_file]
  set text   [read $stream]
  close $stream
  if {![regexp "localparam int $name\\s*=\\s*(\\d+)" $text -> value]} {
    error "$::package_file has no $name"
  }
  return $value
}
