# ============================================================================
# netlist_reset_removed.tcl  Netlist whose output flop holds its own value
# ============================================================================

# The flop that drives the named output port, through buffers or inverters,
# takes its own QN as D, so no reset reaches it and it keeps its unknown
# start value
lassign $argv input output port module
source [file join [file dirname [file normalize [info script]]] .. .. scripts netlist_chains.tcl]

netlist_read [list $input]
set bit $port
while {1} {
  if {![dict exists $netlist_driver $module $bit]} {
    puts stderr "netlist_reset_removed: no flop drives $port"
    exit 1
  }
  lassign [dict get $netlist_driver $module $bit] cell instance pin inputs
  if {[regexp {^(SDF|DFF)} $cell]} {
    break
  }
  if {![regexp {^(BUF|HB|INV)} $cell] || ![dict exists $inputs A]} {
    puts stderr "netlist_reset_removed: $port is driven through $cell $instance"
    exit 1
  }
  set bit [dict get $inputs A]
}
if {$pin ne "QN"} {
  puts stderr "netlist_reset_removed: $instance drives $port from $pin"
  exit 1
}

set stream [open $input]
set lines  [split [read $stream] "\n"]
close $stream

# The instance's D connection, within its statement
set escaped [regsub -all {[][$.\\]} [string trimleft $instance \\] {\\&}]
set start   [lsearch -regexp $lines "^\\s*$cell\\s+\\\\?$escaped\\s"]
set changed -1
for {set index $start} {$start >= 0 && $index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {\.D\(([^()]*)\)} $line -> net]} {
    set name [expr {[string index $bit 0] eq "\\" ? "$bit " : $bit}]
    lset lines $index [string map [list ".D($net)" ".D($name)"] $line]
    set changed $index
    break
  }
  if {[string match *\;* $line]} {
    break
  }
}
if {$changed < 0} {
  puts stderr "netlist_reset_removed: no D connection of $instance"
  exit 1
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "netlist_reset_removed: $instance, which drives $port, takes D from its own QN [string trim $name]"
