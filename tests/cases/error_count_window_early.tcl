# ============================================================================
# error_count_window_early.tcl  Bench whose ERROR_COUNT clear comes early
# ============================================================================

# The copy's model takes the clear of ERROR_COUNT the given number of core
# edges earlier than the bench allows, at both ends of the window
lassign $argv input output edges

set channel [open $input r]
set text    [read $channel]
close $channel

set original {error_counts.clear(reg_request_core_edge + 1, reg_ack_act_bound + 1);}
if {[regexp -all -- [string map {( \\( ) \\) + \\+ . \\.} $original] $text] != 1} {
  puts stderr "error_count_window_early: no single clear window in $input"
  exit 1
}
set moved "error_counts.clear(reg_request_core_edge + 1 - $edges, reg_ack_act_bound + 1 - $edges);"
set text  [string map [list $original $moved] $text]

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
