# ============================================================================
# tile_changed_gate.tcl  Placed tile netlist with one AND made OR
# ============================================================================

lassign $argv input output

set channel [open $input r]
set lines   [split [read $channel] "\n"]
close $channel

# First two-input AND of the netlist; OR2x2 has the same pins
set changed ""
set index   0
foreach line $lines {
  if {[regexp {^(\s*)AND2x2_(ASAP7_75t_\w+)(\s+)(\S+)(.*)$} $line -> indent flavour space name rest]} {
    lset lines $index "${indent}OR2x2_$flavour$space$name$rest"
    set changed [string trimleft $name \\]
    break
  }
  incr index
}
if {$changed eq ""} {
  puts stderr "tile_changed_gate: no AND2x2 cell in $input"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
close $channel

puts "tile_changed_gate: $changed changed from AND2x2 to OR2x2"
