# =============================================================================
# timing_eco.tcl  Timing repair on the routed database
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start timing_eco

set corners {ss ff}
set ::clock_tree_built 1
flow_read_stage 4_route
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The extracted wires, read back from their SPEF as the final stage reads
# them
eco_extract_and_report routed

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup first with the cells kept in place, then hold. Only the cells that
# repair adds or resizes move in legalization; the rest stay locked.
set block  [flow_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

set ::eco_touched      {}
set ::eco_fill_removed {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend ::eco_touched [$net getName]
      }
    }
  }
}
puts "timing eco: repair added or resized [llength $changed] cells"

set record [open $flow_reports/changed_cells.txt w]
foreach inst $changed {
  set name [$inst getName]
  set old  [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}]
  puts $record [format "%-60s %-24s %s" [flow_plain_name $inst] $old [[$inst getMaster] getName]]
}
close $record

if {[llength $changed] > 0} {
  eco_legalize $changed 0.0
  eco_unroute
}
global_route -end_incremental -congestion_report_file $flow_reports/congestion.rpt
if {[llength $changed] > 0} {
  detailed_route -output_drc $flow_reports/drc.rpt -verbose 1
}
check_antennas -report_file $flow_reports/antennas.rpt

eco_extract_and_report repaired
flow_save 4_eco
