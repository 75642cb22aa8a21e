# ============================================================================
# scan_connection_fault.tcl  Netlist with two scan inputs swapped or one open
# ============================================================================

# swap: the last flops of chains first and second take each other's scan
# input. open: the last flop of chain first loses its scan input.
lassign $argv mode input report output first second

# Last flop of a chain, from the chain report
proc last_flop {report chain} {
  set stream [open $report]
  set text   [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^\s*chain\s+(\d+)\s.*\slast\s+(\S+)\s*$} $line -> index name] && $index == $chain} {
      return $name
    }
  }
  puts stderr "scan_connection_fault: no chain $chain in $report"
  exit 1
}

set stream [open $input]
set lines  [split [read $stream] "\n"]
close $stream

# Line of the instance's scan input connection
proc scan_input_line {lines name} {
  set start [lsearch -regexp $lines "^\\s*SDF\\S+\\s+\\\\?[regsub -all {[][$.\\]} $name {\\&}]\\s"]
  if {$start < 0} {
    puts stderr "scan_connection_fault: no scan flop $name"
    exit 1
  }
  for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[regexp {\.SI\(} [lindex $lines $index]]} {
      return $index
    }
    if {[string match *\;* [lindex $lines $index]]} {
      break
    }
  }
  puts stderr "scan_connection_fault: $name has no SI pin"
  exit 1
}

set flop_a [last_flop $report $first]
set line_a [scan_input_line $lines $flop_a]
regexp {\.SI\(([^()]*)\)} [lindex $lines $line_a] -> net_a

switch $mode {
  swap {
    set flop_b [last_flop $report $second]
    set line_b [scan_input_line $lines $flop_b]
    regexp {\.SI\(([^()]*)\)} [lindex $lines $line_b] -> net_b
    lset lines $line_a [string map [list ".SI($net_a)" ".SI($net_b)"] [lindex $lines $line_a]]
    lset lines $line_b [string map [list ".SI($net_b)" ".SI($net_a)"] [lindex $lines $line_b]]
    set change "$flop_a (chain $first) and $flop_b (chain $second) swap SI nets [string trim $net_a] and [string trim $net_b]"
  }
  open {
    lset lines $line_a [string map [list ".SI($net_a)" ".SI()"] [lindex $lines $line_a]]
    set change "$flop_a (chain $first) loses SI net [string trim $net_a]"
  }
  default {
    puts stderr "scan_connection_fault: mode $mode is neither swap nor open"
    exit 1
  }
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "scan_connection_fault: $change"
