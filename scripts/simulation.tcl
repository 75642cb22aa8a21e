# ============================================================================
# simulation.tcl  Arguments, verdicts and simulator runs of the checks
# ============================================================================

# Arguments as name=value; a name without a default must be given
proc simulation_arguments {defaults required} {
  set arguments $defaults
  foreach argument $::argv {
    if {![regexp {^(\w+)=(.*)$} $argument -> name value]} {
      simulation_fail "argument '$argument' is not name=value"
    }
    dict set arguments $name $value
  }
  foreach name $required {
    if {![dict exists $arguments $name] || [string trim [dict get $arguments $name]] eq ""} {
      simulation_fail "argument $name is missing"
    }
  }
  return $arguments
}

proc simulation_fail {reason} {
  puts "FAIL  $::check_name: $reason"
  exit 1
}

# Every file a check reads must be there
proc simulation_require {files} {
  foreach file $files {
    if {![file readable $file]} {
      simulation_fail "cannot read $file"
    }
  }
}

# The kit's cell models are of one threshold flavour and the others have the
# same function, so a run-time copy of each netlist names that flavour
proc simulation_netlist_copies {run netlists} {
  file mkdir [file join $run netlist]
  set copies {}
  foreach netlist $netlists {
    set stream [open $netlist]
    set text   [read $stream]
    close $stream
    set copy   [file join $run netlist "[llength $copies]_[file tail $netlist]"]
    set stream [open $copy w]
    puts -nonewline $stream [regsub -all {(_ASAP7_75t)_(L|SL)\M} $text {\1_R}]
    close $stream
    lappend copies $copy
  }
  return $copies
}

# Runs the simulator in folder run: the command's @TOP@ and @SOURCES@ are
# replaced by the top module and a file list of the sources, then the cell
# libraries, each behind library_flag. Returns the exit status; the output
# goes to run/simulation.log.
proc simulation_run {run command top sources libraries library_flag seconds} {
  if {![string is integer -strict $seconds] || $seconds <= 0} {
    simulation_fail "time limit '$seconds' is not a number of seconds"
  }
  file mkdir $run
  set list [file join $run sources.f]
  set stream [open $list w]
  foreach file $sources {
    puts $stream [file normalize $file]
  }
  foreach file $libraries {
    puts $stream "$library_flag [file normalize $file]"
  }
  close $stream

  set words [string map [list @TOP@ $top @SOURCES@ [file normalize $list]] $command]
  set log   [file normalize [file join $run simulation.log]]
  set here  [pwd]
  cd $run
  set started [clock milliseconds]
  set status  [catch {exec timeout $seconds {*}$words >& $log} message options]
  cd $here
  set ::simulation_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  if {$status == 0} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    return [lindex $code 2]
  }
  simulation_fail "the simulator did not start: $message"
}

# Last lines of the simulator's output, for a failure report
proc simulation_tail {run lines} {
  set stream [open [file join $run simulation.log]]
  set text   [split [string trimright [read $stream]] "\n"]
  close $stream
  return [join [lrange $text end-[expr {$lines - 1}] end] "\n"]
}
