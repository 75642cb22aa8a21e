# =============================================================================
# eco.tcl  Engineering change on the routed release database
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start eco
set corners {ss ff}
set ::clock_tree_built 1
source $flow_root/flow/$flow_level/eco.tcl

flow_read_lefs
flow_read_liberty
read_db $eco_start/5_final.odb
flow_read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------

global_route -start_incremental
eco_collect $eco_start/synth.v $eco_netlist $eco_registers
eco_apply
eco_sweep

# -----------------------------------------------------------------------------
# Placement, clock and scan
# -----------------------------------------------------------------------------

eco_split_taps $eco_tap_loads $eco_tap_buffer
eco_place $eco_areas $eco_fill_window
set leaves [list [eco_new_leaf CLK core_clk clock $eco_leaf_registers $eco_clock_leaf_buffer] \
  [eco_new_leaf SE $scan_enable_port scan_enable $eco_leaf_registers]]
eco_legalize $leaves $eco_fill_window
eco_scan_insert core_clk $eco_leaf_registers

# The release's chain report with the lengths traced in the changed layout
set lengths [eco_chain_lengths]
set stream  [open $eco_start/reports/place/scan_chains.rpt r]
set lines   [split [string trim [read $stream]] "\n"]
close $stream
set report [open $flow_reports/scan_chains.rpt w]
foreach line $lines {
  if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops(.*)$} $line -> index domain release rest]} {
    error "eco: unread line in the release's chain report: $line"
  }
  set length [dict get $lengths $index]
  if {$length > $scan_chain_limit} {
    error "eco: chain $index holds $length flops, more than $scan_chain_limit"
  }
  if {$length != $release} {
    puts "eco: chain $index from $release to $length flops"
  }
  puts $report [format "chain %2d  %-10s %4d flops%s" $index $domain $length $rest]
}
close $report

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

eco_unroute
global_route -end_incremental -congestion_report_file $flow_reports/congestion.rpt
detailed_route -output_drc $flow_reports/drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Timing repair on the routed change
# -----------------------------------------------------------------------------

eco_extract_and_report routed
set ::eco_touched {}
global_route -start_incremental
set repaired [eco_repair $eco_setup_margin $eco_hold_margin]
if {[llength $repaired] > 0} {
  eco_legalize $repaired $eco_fill_window
  eco_unroute
  global_route -end_incremental -congestion_report_file $flow_reports/congestion_repaired.rpt
  detailed_route -output_drc $flow_reports/drc_repaired.rpt -verbose 1
  eco_extract_and_report repaired
}

# -----------------------------------------------------------------------------
# Records of the change
# -----------------------------------------------------------------------------

set record [open $flow_reports/changed_cells.txt w]
foreach inst $::eco_added {
  lassign [flow_inst_location $inst] x y
  puts $record [format "added    %-60s %-24s %9.3f %9.3f" [flow_plain_name $inst] \
    [[$inst getMaster] getName] [flow_microns $x] [flow_microns $y]]
}
foreach name $::eco_removed {
  puts $record [format "removed  %s" [string map {\\ {}} $name]]
}
close $record
set record [open $flow_reports/fill_removed.txt w]
puts $record [join $::eco_fill_removed "\n"]
close $record

flow_save 4_route
