# ============================================================================
# spef_net_removed.tcl  Parasitics copy without one loaded inner net
# ============================================================================

# The copy is of the slow corner's parasitics that the flat timing check
# reads for the level. The first net with a driver and a load inside the
# block, and no port, loses its whole section.
lassign $argv signoff flow output
source [file join [file dirname [file normalize [info script]]] .. .. scripts signoff_outputs.tcl]
set check_name spef_net_removed

set input [dict get [level_outputs $signoff $flow SS] parasitics SS]
check_require [list $input]
set lines [split [file_text $input] "\n"]

set start   -1
set removed ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
    set start $index
    set ports 0
    set loads 0
    set drivers 0
  } elseif {$start >= 0 && [regexp {^\*P\s} $line]} {
    incr ports
  } elseif {$start >= 0 && [regexp {^\*I\s+\S+\s+I\s} $line]} {
    incr loads
  } elseif {$start >= 0 && [regexp {^\*I\s+\S+\s+O\s} $line]} {
    incr drivers
  } elseif {$start >= 0 && [regexp {^\*END} $line]} {
    if {!$ports && $loads && $drivers} {
      set removed $net
      set lines   [lreplace $lines $start $index]
      break
    }
    set start -1
  }
}
if {$removed eq ""} {
  check_fail "$input has no inner net with a load"
}

# The net's name, for the report
set name $removed
foreach line $lines {
  if {[lindex [split $line] 0] eq $removed} {
    set name [lindex [split $line] 1]
    break
  }
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "spef_net_removed: $input to $output, net $removed ($name) left out"
