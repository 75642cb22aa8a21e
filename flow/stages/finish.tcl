# =============================================================================
# finish.tcl  Final stage: fill, checks, parasitics and timing
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start finish

set corners {ss ff}
set ::clock_tree_built 1
# The routed database, or the timing repair on it where the grade has one
flow_read_stage [expr {[info exists env(FLOW_FINAL_INPUT)] ? $env(FLOW_FINAL_INPUT) : "4_route"}]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The platform's fill cells, decaps among them, in every flavor of the flow
set fill_cells {}
foreach vt $vt_flavors {
  set tag [string map {VT {}} $vt]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

drt::check_drc -output_file $flow_reports/drc.rpt
check_antennas -report_file $flow_reports/antennas.rpt
if {![design_is_routed]} {
  error "$design has nets without routes"
}
flow_report_utilization
flow_check_stage

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
flow_save 5_final

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_results/5_final.spef
read_spef $flow_results/5_final.spef

# The constraints are read again, so that the port budgets count from the
# mean clock arrival on the extracted wires
foreach mode $modes {
  read_sdc -mode $mode [flow_mode_sdc $mode]
}

set stage_reports $flow_reports
foreach corner $corners {
  set ::flow_reports $stage_reports/$corner
  file mkdir $::flow_reports
  flow_report_timing $corner
  report_clock_latency -scenes func_$corner -digits 1 > $::flow_reports/clock_latency.rpt
}
set ::flow_reports $stage_reports

# Worst slew at the clock pins of registers, macros and gates, and at the
# inputs of the tree's own cells, each corner
set sink_pins {}
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend tree_pins $pin
  } else {
    lappend sink_pins $pin
  }
}
set report [open $flow_reports/clock_slew.rpt w]
foreach corner $corners {
  foreach kind {sink tree} {
    set worst     0.0
    set worst_pin ""
    foreach pin [set ${kind}_pins] {
      with_output_to_variable text {report_slews -scenes func_$corner $pin}
      foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {$value > $worst} {
          set worst     $value
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $report [format "%-4s %-5s %6.1f ps  %s" $corner $kind $worst $worst_pin]
    puts "clock slew $corner $kind [format %.1f $worst] ps at $worst_pin"
  }
}
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $flow_reports/electrical.rpt

# -----------------------------------------------------------------------------
# Steps of the level
# -----------------------------------------------------------------------------

# A level's own final steps, where it has them, follow the shared ones
set level_finish $flow_root/flow/$flow_level/finish.tcl
if {[file exists $level_finish]} {
  source $level_finish
}
