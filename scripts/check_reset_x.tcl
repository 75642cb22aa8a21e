# ============================================================================
# check_reset_x.tcl  Four-state run of a reset bench and its verdict
# ============================================================================

set check_name reset-x
set here [file dirname [file normalize [info script]]]
source [file join $here simulation.tcl]

set arguments [simulation_arguments {
  netlists     ""
  libraries    ""
  library_flag ""
  seconds      900
} {level bench sources command run}]
dict with arguments {}
set check_name "reset-x $level"

simulation_require [concat $sources $netlists $libraries]
file delete -force $run
set copies [simulation_netlist_copies $run $netlists]

set status [simulation_run $run $command $bench [concat $sources $copies] $libraries $library_flag $seconds]
set stream [open [file join $run simulation.log]]
set log    [read $stream]
close $stream

# The bench reports each problem on a line of its own and ends on one verdict
set problems [regexp -all -line -inline {^reset_x: FAIL at .*$} $log]
foreach line $problems {
  puts "  [string range $line 9 end]"
}
if {$status == 124} {
  simulation_fail "the simulation did not end within $seconds s"
}
if {[llength $problems] > 0 && [regexp {reset_x: FAIL, (\d+) problems} $log -> count]} {
  simulation_fail "$count [expr {$count == 1 ? "problem" : "problems"}], the first [llength $problems] above"
}
if {$status != 0 || ![regexp -line {^reset_x: PASS, (.*)$} $log -> summary]} {
  simulation_fail "the simulator ended with status $status and no verdict of the bench:\n[simulation_tail $run 15]"
}
puts "PASS  $check_name: control outputs known and data outputs 0 without their valid after every reset\
  ($summary; [format %.1f $simulation_seconds] s)"
