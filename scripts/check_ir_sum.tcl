# ============================================================================
# check_ir_sum.tcl  Static IR drop of the levels summed per rail
# ============================================================================

set check_name "ir sum"
set here [file dirname [file normalize [info script]]]
source [file join $here signoff_outputs.tcl]

set arguments [check_arguments {
  limit 3
} {levels}]
dict with arguments {}

if {![string is double -strict $limit]} {
  check_fail "limit '$limit' is not a number"
}
set root [pwd]

# -----------------------------------------------------------------------------
# Drops as the sign-off command measured them
# -----------------------------------------------------------------------------

# Each level's report gives one item drop/RAIL a rail, whose text opens
# with the drop in percent of the supply, then in mV
set failures 0
set drops    [dict create]
set rails    {}
foreach level $levels {
  if {![dict exists $arguments report_$level]} {
    check_fail "argument report_$level is missing"
  }
  set folder [dict get $arguments report_$level]
  set report [signoff_report $folder reason]
  if {$report eq ""} {
    puts "  $level: $reason"
    incr failures
    continue
  }
  if {[dict exists $report not_run] && "ir" in [dict get $report not_run]} {
    puts "  $level: the run in $folder left the check ir out"
    incr failures
    continue
  }
  if {![dict exists $report checks ir items]} {
    puts "  $level: $folder/report.json has no ir items"
    incr failures
    continue
  }
  foreach stale [signoff_stale $report $root] {
    puts "  $level: $folder/report.json measured another layout, $stale"
    incr failures
  }
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
      continue
    }
    if {$rail ni $rails} {
      lappend rails $rail
    }
    set text [dict get $item text]
    if {![regexp {^\s*([0-9.eE+-]+)\s*%[^,]*,\s*([0-9.eE+-]+)\s*mV} $text -> percent millivolts] \
        || ![string is double -strict $percent] || ![string is double -strict $millivolts]} {
      puts "  $level: drop/$rail reads '$text', no figure in % and mV"
      incr failures
      continue
    }
    dict set drops $level $rail [list $percent $millivolts]
  }
  if {![dict exists $drops $level]} {
    puts "  $level: $folder/report.json gives no drop figure"
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------

# Both figures are shares of the same supply at the power corner, so the
# shares add
set format "%-6s"
set header [list rail]
foreach level $levels {
  append format " %12s"
  lappend header "$level %"
}
append format " %10s %10s %8s  %s"
lappend header "sum %" "sum mV" "limit %" verdict
puts [format $format {*}$header]
foreach rail $rails {
  set row     [list $rail]
  set percent 0.0
  set volts   0.0
  set missing {}
  foreach level $levels {
    if {[dict exists $drops $level $rail]} {
      lassign [dict get $drops $level $rail] share millivolts
      set percent [expr {$percent + $share}]
      set volts   [expr {$volts + $millivolts}]
      lappend row $share
    } else {
      lappend missing $level
      lappend row -
    }
  }
  set verdict pass
  foreach level $missing {
    if {[dict exists $drops $level]} {
      puts "  $level: no drop figure for $rail"
      incr failures
    }
    set verdict FAIL
  }
  if {![llength $missing] && $percent > $limit} {
    puts [format "  %s: %.3f %% in all (%s), over %s %%" $rail $percent [join [lrange $row 1 end] " + "] $limit]
    incr failures
    set verdict FAIL
  }
  if {[llength $missing]} {
    lappend row - - $limit $verdict
  } else {
    lappend row [format %.3f $percent] [format %.2f $volts] $limit $verdict
  }
  puts [format $format {*}$row]
}

if {$failures} {
  puts "FAIL  $check_name: $failures problems"
  exit 1
}
puts "PASS  $check_name: every rail of [join $levels { and }] at most $limit % in all"
