# =============================================================================
# report.tcl  Timing, area, congestion and collar reports of a stage
# =============================================================================

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Worst slack and total negative slack of every scene, in ps, one line each
proc flow_report_timing {{corner ss}} {
  set summary [open $::flow_reports/timing.rpt w]
  puts $summary [format "%-12s %11s %12s %11s %12s" scene setup_slack setup_tns hold_slack hold_tns]

  foreach mode $::modes {
    set scene [sta::find_scene ${mode}_$corner]
    set row [list ${mode}_$corner]
    foreach min_max {max min} {
      set wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
      lappend row [format %.1f $wns] [format %.1f $tns]
    }
    puts $summary [format "%-12s %11s %12s %11s %12s" {*}$row]
    puts "timing [format "%-12s setup %8s ps (tns %10s)  hold %8s ps (tns %10s)" {*}$row]"

    report_checks -scene ${mode}_$corner -path_delay max -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 1 > $::flow_reports/paths_${mode}_setup.rpt
    report_checks -scene ${mode}_$corner -path_delay min -group_path_count 5 \
      -digits 1 > $::flow_reports/paths_${mode}_hold.rpt
  }
  close $summary
}

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

# Cells, taps and macros over the core, the figure that the floorplan targets
proc flow_utilization {} {
  set block [flow_block]
  set core  [$block getCoreArea]
  set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]

  set area(cells)  0.0
  set area(taps)   0.0
  set area(macros) 0.0
  set count(cells) 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set area(macros) [expr {$area(macros) + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set area(taps) [expr {$area(taps) + $size}]
    } elseif {![$master isFiller]} {
      set area(cells) [expr {$area(cells) + $size}]
      incr count(cells)
    }
  }
  set used [expr {$area(cells) + $area(taps) + $area(macros)}]
  return [dict create core $core_area cells $area(cells) cell_count $count(cells) \
    taps $area(taps) macros $area(macros) utilization [expr {$used / $core_area}]]
}

proc flow_report_utilization {} {
  set figures [flow_utilization]
  set report  [open $::flow_reports/utilization.rpt w]
  foreach key {core cells cell_count taps macros utilization} {
    set value [dict get $figures $key]
    if {$key eq "utilization"} {
      set value [format "%.2f %%" [expr {100.0 * $value}]]
    } elseif {$key ne "cell_count"} {
      set value [format "%.1f um2" $value]
    }
    puts $report [format "%-12s %14s" $key $value]
    puts "area [format "%-12s %14s" $key $value]"
  }
  close $report
}

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# Global routes of a copy of the design; the database is left as it is
proc flow_report_congestion {} {
  set clean [check_routability -allow_congestion -report_file $::flow_reports/congestion.rpt]
  set report [open $::flow_reports/congestion.txt w]
  puts $report "routable [expr {$clean ? "yes" : "no"}]"
  close $report
  puts "congestion routable [expr {$clean ? "yes" : "no"}]"
}

# -----------------------------------------------------------------------------
# Collars
# -----------------------------------------------------------------------------

# Distance of every collar cell's centre from its macro's pin edge, in um;
# returns cells, cells beyond the limit, the worst distance and its cell
proc flow_collar_distance {limit} {
  set block [flow_block]
  foreach inst [flow_macros $::macro_master] {
    regexp {^(g_slot\[\d+\]\..*u_(active|shadow))\.} [flow_plain_name $inst] -> unit
    set box  [$inst getBBox]
    set edge [expr {[string match *Y [$inst getOrient]] ? [$box xMax] : [$box xMin]}]
    set pin_edge($unit) [list $edge [$box yMin] [$box yMax]]
  }

  set cells 0
  set beyond 0
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [flow_plain_name $inst]
    if {![regexp {^(g_slot\[\d+\]\..*u_(active|shadow))\.} $name -> unit]} {
      continue
    }
    lassign [flow_inst_location $inst] x y
    lassign $pin_edge($unit) edge bottom top
    set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    set distance [flow_microns [expr {hypot($x - $edge, $dy)}]]
    incr cells
    if {$distance > $limit} {
      incr beyond
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $name
    }
  }
  return [list $cells $beyond $worst $worst_cell]
}

proc flow_report_collars {} {
  lassign [flow_collar_distance $::collar_distance] cells beyond worst cell
  set report [open $::flow_reports/collars.rpt w]
  puts $report "collar cells     $cells"
  puts $report "beyond $::collar_distance um   $beyond"
  puts $report "worst            [format %.2f $worst] um ($cell)"
  close $report
  puts "collars $cells cells, $beyond beyond $::collar_distance um, worst [format %.2f $worst] um ($cell)"
}

# -----------------------------------------------------------------------------
# Constraints and supplies
# -----------------------------------------------------------------------------

# Gaps in the constraints go to a report; a supply net that is not joined up
# stops the stage
proc flow_check_stage {} {
  check_setup -verbose > $::flow_reports/check_setup.rpt
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::flow_reports/grid_$net.rpt
  }
}
