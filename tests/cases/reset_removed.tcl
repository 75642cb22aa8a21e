# ============================================================================
# reset_removed.tcl  RTL copy with the reset of one flop taken out
# ============================================================================

# Deletes the one reset assignment of the named flop, so that the flop keeps
# its unknown start value through reset
lassign $argv input output flop

set stream [open $input]
set lines  [split [read $stream] "\n"]
close $stream

set found [lsearch -all -regexp $lines "^\\s*$flop\\s*<=\\s*(1'b0|'0)\\s*;"]
if {[llength $found] != 1} {
  puts stderr "reset_removed: [llength $found] reset assignments of $flop in $input, one expected"
  exit 1
}
set lines [lreplace $lines $found $found]

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "reset_removed: $flop of [file tail $input] keeps no reset (line [expr {$found + 1}])"
