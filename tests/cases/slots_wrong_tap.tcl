# ============================================================================
# slots_wrong_tap.tcl  Slots change netlist with word_fail tapped wrongly
# ============================================================================

lassign $argv input taps output

set channel [open $taps r]
set tapped  ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^word_fail\s+(\S+)$} $line -> net]} {
    set tapped $net
  }
}
close $channel
if {$tapped eq ""} {
  puts stderr "slots_wrong_tap: $taps names no word_fail net"
  exit 1
}

set channel [open $input r]
set text    [read $channel]
close $channel

# Statements of the netlist, one cell each
set statements [regexp -all -inline {[^;]*;} $text]
set tail       [string range $text [string length [join $statements ""]] end]
set pin_of_net "\\(\\\\?[string map {. \\. [ \\[ ] \\]} $tapped] ?\\)"

# The first input of the gate that drives word_fail is one partial term of
# the parity OR
set partial ""
foreach statement $statements {
  if {[regexp ".Y$pin_of_net" $statement] && [regexp {\.A\(([^)]*)\)} $statement -> net]} {
    set partial [string trim $net]
  }
}
if {$partial eq ""} {
  puts stderr "slots_wrong_tap: no gate drives $tapped in $input"
  exit 1
}

# The spare that reads word_fail reads the partial term in its place
set changed ""
set index   0
foreach statement $statements {
  if {[regexp {^\s*\w+\s+(spare_\S+)} $statement -> name] && [regexp $pin_of_net $statement]} {
    regsub $pin_of_net $statement "($partial )" statement
    lset statements $index $statement
    set changed $name
    break
  }
  incr index
}
if {$changed eq ""} {
  puts stderr "slots_wrong_tap: no spare reads $tapped in $input"
  exit 1
}
puts "slots_wrong_tap: $changed reads $partial in place of $tapped"

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $statements ""]
puts -nonewline $channel $tail
close $channel
