# ============================================================================
# sdc_changed.tcl  Constraint copy with a period cut or a line added
# ============================================================================

# period CLOCK VALUE: the clock's create_clock takes the new period;
# line TEXT: the text is added at the end
lassign $argv input output change
set arguments [lrange $argv 3 end]

set stream [open $input]
set text   [read $stream]
close $stream

switch $change {
  period {
    lassign $arguments clock period
    set pattern "(create_clock\\s+-name\\s+$clock\\s+-period\\s+)(\\S+)"
    if {![regexp -line -- $pattern $text -> head old]} {
      puts stderr "sdc_changed: $input has no create_clock for $clock"
      exit 1
    }
    set text   [regsub -line -- $pattern $text "\\1$period"]
    set report "$clock period $old changed to $period"
  }
  line {
    append text "\n[join $arguments]\n"
    set report "added '[join $arguments]'"
  }
  default {
    puts stderr "sdc_changed: change '$change' is neither period nor line"
    exit 1
  }
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "sdc_changed: $output, $report"
