# ============================================================================
# bist_window_changed.tcl  BIST run copy with its March window changed
# ============================================================================

# The copy keeps the run's report and takes its bench log with the window
# figures removed, or with the window's end moved 100 ns later
lassign $argv source output change

set log [file join $source activity run.log]
foreach file [list [file join $source report.json] $log] {
  if {![file readable $file]} {
    puts stderr "bist_window_changed: cannot read $file"
    exit 1
  }
}

set channel [open $log r]
set lines   [split [read $channel] "\n"]
close $channel

set changed 0
set kept    {}
foreach line $lines {
  if {[regexp {^FIGURE march_(start|end)_ns ([0-9.]+)\s*$} $line -> end value]} {
    incr changed
    if {$change eq "removed"} {
      continue
    }
    if {$change eq "moved" && $end eq "end"} {
      set line [format "FIGURE march_end_ns %.3f" [expr {$value + 100.0}]]
    }
  }
  lappend kept $line
}
if {$changed != 2 || $change ni {removed moved}} {
  puts stderr "bist_window_changed: $log holds $changed window figures, or '$change' is not removed or moved"
  exit 1
}

file mkdir [file join $output activity]
file copy -force [file join $source report.json] [file join $output report.json]
set channel [open [file join $output activity run.log] w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "bist_window_changed: $log to $output, window figures $change"
