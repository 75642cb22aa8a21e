# ============================================================================
# eco_spares.tcl  Synthesis of a change's logic onto spare masters
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the make include, as key=value words
# ----------------------------------------------------------------------------

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "eco_spares.tcl: '$word' is not key=value"
  }
  set setting($key) $value
}
foreach key {top out threads libs cells rtl} {
  if {![info exists setting($key)]} {
    error "eco_spares.tcl: $key is not set"
  }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# ----------------------------------------------------------------------------
# Libraries: the spare masters alone
# ----------------------------------------------------------------------------

foreach lib $setting(libs) {
  read_liberty $lib
}

set allowed [dict create]
foreach cell $setting(cells) {
  dict set allowed $cell 1
}
set barred {}
set found  {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[dict exists $allowed $name]} {
    lappend found $name
  } else {
    lappend barred $name
  }
}
foreach cell $setting(cells) {
  if {$cell ni $found} {
    error "eco_spares.tcl: spare master $cell is in no library read"
  }
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The delta has no clock. A period that no path meets makes synthesis build
# the read decode as a shallow tree: built for area it came out as a chain
# of six gates, each hop of which may reach another spare cluster.
read_rtl -top $setting(top) $setting(rtl)
set_port_buffer -none
synthesize -period 60

write_netlist -flat $out/delta.v
report_cell_usage -flat > $out/cell_usage.txt
