# ============================================================================
# signoff_outputs.tcl  Arguments, verdicts and sign-off outputs of the checks
# ============================================================================

package require json

# Arguments as name=value; a name without a default must be given
proc check_arguments {defaults required} {
  set arguments $defaults
  foreach argument $::argv {
    if {![regexp {^(\w+)=(.*)$} $argument -> name value]} {
      check_fail "argument '$argument' is not name=value"
    }
    dict set arguments $name $value
  }
  foreach name $required {
    if {![dict exists $arguments $name] || [string trim [dict get $arguments $name]] eq ""} {
      check_fail "argument $name is missing"
    }
  }
  return $arguments
}

proc check_fail {reason} {
  puts "FAIL  $::check_name: $reason"
  exit 1
}

proc check_require {files} {
  foreach file $files {
    if {![file readable $file]} {
      check_fail "cannot read $file"
    }
  }
}

proc file_text {file} {
  set stream [open $file]
  set text   [read $stream]
  close $stream
  return $text
}

proc file_sha256 {file} {
  lindex [exec sha256sum $file] 0
}

# -----------------------------------------------------------------------------
# Sign-off reports
# -----------------------------------------------------------------------------

# The report of an output folder as a dictionary, or "" with the reason in
# the variable named by why
proc signoff_report {folder why} {
  upvar 1 $why reason
  set file [file join $folder report.json]
  if {![file readable $file]} {
    set reason "$file is missing"
    return ""
  }
  if {[catch {json::json2dict [file_text $file]} report]} {
    set reason "$file is not JSON: $report"
    return ""
  }
  return $report
}

# A whole run leaves no check out
proc signoff_whole {report} {
  expr {[dict exists $report not_run] && [llength [dict get $report not_run]] == 0 && [dict exists $report checks]}
}

# Layout files that the report measured and that have changed since, as
# "path: reason" lines
proc signoff_stale {report root} {
  set stale {}
  if {![dict exists $report inputs]} {
    return [list "the report lists no inputs"]
  }
  dict for {path digest} [dict get $report inputs] {
    if {![string match *.def $path]} {
      continue
    }
    set file [file join $root $path]
    if {![file readable $file]} {
      lappend stale "$path: missing now"
    } elseif {[file_sha256 $file] ne $digest} {
      lappend stale "$path: changed since the run"
    }
  }
  return $stale
}

# Final netlist and parasitics of a level: those of the sign-off command's
# last whole run in folder signoff, if it measured the layout as it stands,
# else the layout flow's in folder flow, whose one extraction stands for
# every corner. Returns a dictionary with source, netlist, note and
# parasitics (by corner).
proc level_outputs {signoff flow corners} {
  set report [signoff_report $signoff reason]
  if {$report ne "" && [signoff_whole $report]} {
    set files [dict create source signoff netlist [file join $signoff layout final.v] parasitics {}]
    foreach corner $corners {
      dict set files parasitics $corner [file join $signoff parasitics $corner.spef]
    }
    set missing {}
    foreach file [concat [dict get $files netlist] [dict values [dict get $files parasitics]]] {
      if {![file readable $file]} {
        lappend missing $file
      }
    }
    set stale [signoff_stale $report [pwd]]
    if {![llength $missing] && ![llength $stale]} {
      dict set files note "the sign-off command's whole run in $signoff"
      return $files
    }
    set reason [expr {[llength $missing] ? "its whole run left no [join $missing {, }]" : [join $stale {, }]}]
  } elseif {$report ne ""} {
    set reason "$signoff holds a partial run"
  }
  set files [dict create source flow netlist [file join $flow 5_final.v] parasitics {}]
  foreach corner $corners {
    dict set files parasitics $corner [file join $flow 5_final.spef]
  }
  dict set files note "the layout flow's final files in $flow, one extraction for every corner ($reason)"
  return $files
}
