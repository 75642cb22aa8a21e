# ============================================================================
# netlist_changed.tcl  Level netlist copy with SLVT cells or a fault
# ============================================================================

# The copy is of the netlist that the checks read for the level: every cell
# made SLVT, a broken declaration added, or the module renamed
lassign $argv change signoff flow output
source [file join [file dirname [file normalize [info script]]] .. .. scripts signoff_outputs.tcl]
set check_name netlist_changed

set input [dict get [level_outputs $signoff $flow {}] netlist]
check_require [list $input]
set text [file_text $input]

switch $change {
  slvt {
    # Every cell of the kit takes the SLVT flavour of its name
    set count [regsub -all {(_ASAP7_75t)_(L|R)\M} $text {\1_SL} text]
    set report "$count cell names made SLVT"
  }
  garble {
    # A declaration of two names without a comma after the first wire
    set lines [split $text "\n"]
    set index [lsearch -regexp $lines {^\s*wire\s}]
    if {$index < 0} {
      check_fail "$input declares no wire"
    }
    set lines  [linsert $lines [expr {$index + 1}] " wire broken net;"]
    set text   [join $lines "\n"]
    set report "line [expr {$index + 2}] made a broken declaration"
  }
  rename {
    if {![regexp -line {^module\s+(\S+)\s*\(} $text -> module]} {
      check_fail "$input defines no module"
    }
    set text   [regsub -line "^module\\s+$module\\M" $text "module ${module}_renamed"]
    set report "module $module renamed ${module}_renamed"
  }
  default {
    check_fail "change '$change' is not slvt, garble or rename"
  }
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "netlist_changed: $input to $output, $report"
