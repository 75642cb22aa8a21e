# =============================================================================
# path_classes.tcl  Worst setup slack of each class of path
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start path_classes

set stage   $env(FLOW_PATH_STAGE)
set modes   {func mbist}

# Both corners stand, as in the final stage, because the port budgets take
# their reference register over every corner; setup is read at SS
set corners {ss ff}
set corner  ss

# Behind the clock tree the constraints take the port budgets from the mean
# clock arrival
if {[scan $stage %d] >= 3} {
  set ::clock_tree_built 1
}
flow_read_stage $stage

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
set guided 0
foreach net [[flow_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
  if {$routed && $guided} {
    break
  }
}

# A routed stage takes its own SPEF, or else the final one, as long as the
# file is not older than the database
set spef ""
if {$stage eq "5_final" || $routed} {
  foreach candidate [list $flow_results/$stage.spef $flow_results/5_final.spef] {
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $flow_results/$stage.odb]} {
      set spef $candidate
      break
    }
  }
  if {$stage eq "5_final" && $spef eq ""} {
    error "$flow_results/5_final.spef is missing or older than 5_final.odb"
  }
}

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The constraints are read again, so that the port budgets count from the
# mean clock arrival on these wires
foreach mode $modes {
  read_sdc -mode $mode [flow_mode_sdc $mode]
}

# -----------------------------------------------------------------------------
# Class table
# -----------------------------------------------------------------------------

# FLOW_PATH_CLASSES names another table, whose reports then carry its name
set table $flow_root/flow/$flow_level/path_classes.tcl
set report_name $stage
if {[info exists env(FLOW_PATH_CLASSES)]} {
  set table $env(FLOW_PATH_CLASSES)
  append report_name _[file rootname [file tail $table]]
}
source $table

set faults {}

# Objects of one option's patterns: ports, else instances, and pins where the
# pattern has a slash. A pattern that matches nothing is a fault.
proc path_class_objects {class option patterns} {
  set objects {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      set found [get_pins -quiet $pattern]
    } else {
      set found [get_ports -quiet $pattern]
      if {[llength $found] == 0} {
        set found [get_cells -quiet $pattern]
      }
    }
    if {[llength $found] == 0} {
      lappend ::faults "$class: $option $pattern matches no port, instance or pin"
    }
    lappend objects {*}$found
  }
  return $objects
}

# -----------------------------------------------------------------------------
# Worst path of each class and mode
# -----------------------------------------------------------------------------

# More paths than the level has endpoints, so every failing endpoint counts
set endpoint_limit 1000000

set report_file $flow_reports/$report_name.rpt
set paths_file  $flow_reports/${report_name}_paths.rpt
file delete $report_file $paths_file

set rows  {}
set paths {}
foreach {class definition} $path_classes {
  set filters {}
  set class_modes $modes
  set matched 1
  foreach {option patterns} $definition {
    switch -- $option {
      -from - -through - -to {
        set objects [path_class_objects $class $option $patterns]
        if {[llength $objects] == 0} {
          set matched 0
        }
        lappend filters $option $objects
      }
      -modes {
        set class_modes $patterns
      }
      default {
        lappend faults "$class: $option is no option of a class"
        set matched 0
      }
    }
  }
  if {!$matched} {
    continue
  }

  foreach mode $class_modes {
    if {$mode ni $modes} {
      lappend faults "$class: mode $mode is not timed here"
      continue
    }
    set scene ${mode}_$corner

    set ends [find_timing_paths {*}$filters -scenes $scene -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend faults "$class: no timed path in $mode"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set start_pin [get_property $worst startpoint]
    set end_pin   [get_property $worst endpoint]

    set failing {}
    foreach end [find_timing_paths {*}$filters -scenes $scene -path_delay max \
                   -group_path_count $endpoint_limit -endpoint_path_count 1 -slack_max 0] {
      if {[get_property $end slack] < 0} {
        dict set failing [get_full_name [get_property $end endpoint]] 1
      }
    }

    lappend rows [list $class $mode [format %.1f [get_property $worst slack]] [dict size $failing] \
      [get_full_name $start_pin] [get_full_name $end_pin]]

    # The worst path again in full, through the class's own pins
    set through {}
    foreach {option objects} $filters {
      if {$option eq "-through"} {
        lappend through $option $objects
      }
    }
    with_output_to_variable text {
      report_checks -from $start_pin {*}$through -to $end_pin -scenes $scene -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
    }
    lappend paths "$class, $mode" $text
  }
}

# A class that matches no path leaves no report
if {[llength $faults] > 0} {
  error "path classes of $flow_level $stage fail:\n  [join $faults "\n  "]"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open $paths_file w]
foreach {title text} $paths {
  puts $report [string repeat = 79]
  puts $report $title
  puts $report [string repeat = 79]
  puts -nonewline $report $text
}
close $report

# Every column but the last is as wide as its widest entry
set heads {class mode setup_ps failing worst_start worst_end}
set widths {}
foreach column {0 1 2 3 4} {
  set width [string length [lindex $heads $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set line [format "%%-%ds  %%-%ds  %%%ds  %%%ds  %%-%ds  %%s" {*}$widths]

set report [open $report_file w]
puts $report "$flow_level $stage, grade $flow_grade, setup at [string toupper $corner], parasitics $parasitics"
puts $report ""
puts $report [format $line {*}$heads]
foreach row $rows {
  puts $report [format $line {*}$row]
  puts "path class [format $line {*}$row]"
}
close $report
