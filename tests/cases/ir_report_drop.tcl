# ============================================================================
# ir_report_drop.tcl  Sign-off report copy with rail drops changed
# ============================================================================

# Each RAIL=VALUE gives the copy's drop/RAIL item of the ir check a new drop
# in percent, with the millivolts scaled alike; RAIL=remove takes it out
lassign $argv source output
set changes [lrange $argv 2 end]
source [file join [file dirname [file normalize [info script]]] .. .. scripts signoff_outputs.tcl]
set check_name ir_report_drop

set input [file join $source report.json]
check_require [list $input]
set lines [split [file_text $input] "\n"]

set done {}
foreach change $changes {
  if {![regexp {^([^=]+)=(.+)$} $change -> rail value]} {
    check_fail "change '$change' is not RAIL=VALUE"
  }

  # The item's lines, from its opening to its closing brace
  set at [lsearch -regexp $lines "^\\s*\"name\": \"drop/$rail\",\\s*$"]
  if {$at < 0} {
    check_fail "$input has no item drop/$rail"
  }
  set first [expr {$at - 1}]
  set last  $at
  while {$last < [llength $lines] && ![regexp {^\s*\},?\s*$} [lindex $lines $last]]} {
    incr last
  }
  if {![regexp {^\s*\{\s*$} [lindex $lines $first]] || $last >= [llength $lines]} {
    check_fail "drop/$rail in $input is not laid out one key a line"
  }

  if {$value eq "remove"} {
    # The item before takes over the closing line's lack of a comma
    if {![string match *, [string trim [lindex $lines $last]]] && [string match *\}, [string trim [lindex $lines $first-1]]]} {
      lset lines $first-1 [string range [lindex $lines $first-1] 0 end-1]
    }
    set lines [lreplace $lines $first $last]
    lappend done "drop/$rail removed"
    continue
  }
  if {![string is double -strict $value]} {
    check_fail "drop '$value' for $rail is not a number"
  }
  set text_at [lsearch -start $first -regexp [lrange $lines 0 $last] {^\s*"text": }]
  set pattern {^(\s*"text": ")([0-9.]+) %([^"]*?), ([0-9.]+) mV(.*)$}
  if {$text_at < 0 || ![regexp $pattern [lindex $lines $text_at] -> head percent middle millivolts tail]} {
    check_fail "drop/$rail in $input has no text with % and mV"
  }
  set scaled [format %.2f [expr {$millivolts * $value / $percent}]]
  lset lines $text_at "$head$value %$middle, $scaled mV$tail"
  lappend done "drop/$rail from $percent % to $value % ($scaled mV)"
}

# The copy stands for the layouts as they are now, so that a rebuild since
# the run does not hide the change under a stale report
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[regexp {^(\s*"([^"]+\.def)": ")[0-9a-f]{64}(".*)$} [lindex $lines $index] -> head path tail]} {
    check_require [list $path]
    lset lines $index "$head[file_sha256 $path]$tail"
  }
}

# The copy must still read as a report
set text [join $lines "\n"]
if {[catch {json::json2dict $text} message]} {
  check_fail "the changed copy is no JSON: $message"
}
file mkdir $output
set stream [open [file join $output report.json] w]
puts -nonewline $stream $text
close $stream
puts "ir_report_drop: $input to $output, [join $done {, }]"
