# ============================================================================
# check_scan.tcl  Shift simulation through every scan chain of a netlist
# ============================================================================

set check_name scan
set here [file dirname [file normalize [info script]]]
source [file join $here simulation.tcl]
source [file join $here netlist_chains.tcl]

set arguments [simulation_arguments {
  tile_report  ""
  tiles        ""
  limit        400
  seconds      900
  library_flag ""
} {level bench netlists report package sources libraries command run}]
dict with arguments {}
set check_name "scan $level"

simulation_require [concat $netlists $report $tile_report $package $sources $libraries]

# -----------------------------------------------------------------------------
# Expected chains
# -----------------------------------------------------------------------------

# Integer parameter of the package, its expression worked out
proc package_value {name} {
  if {![regexp "localparam int $name\\s*=\\s*(\[^;\]+);" $::package_text -> value]} {
    simulation_fail "the package has no $name"
  }
  foreach word [lsort -unique [regexp -all -inline {[A-Z_][A-Z0-9_]*} $value]] {
    set value [regsub -all "\\m$word\\M" $value [package_value $word]]
  }
  return [expr $value]
}

set stream       [open $package]
set package_text [read $stream]
close $stream
set tile_chains [package_value TILE_CHAINS]
set tile_count  [package_value TILES]
set chains      [expr {$level eq "tcam_tile" ? $tile_chains : [package_value SCAN_CHAINS]}]

# Chain lengths from a chain report, by chain index
proc report_lengths {file} {
  set lengths [dict create]
  set stream  [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*chain\s+(\d+)\s+\S+\s+(\d+)\s+flops} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $stream
  return $lengths
}

# A top takes the lengths of the chains through its tiles from the tile's
# report, and its own from its report
set expected [report_lengths $report]
if {$tile_report ne ""} {
  set tile_lengths [report_lengths $tile_report]
  for {set chain 0} {$chain < $tile_count * $tile_chains} {incr chain} {
    if {[dict exists $tile_lengths [expr {$chain % $tile_chains}]]} {
      dict set expected $chain [dict get $tile_lengths [expr {$chain % $tile_chains}]]
    }
  }
}

# -----------------------------------------------------------------------------
# Chains in the netlist
# -----------------------------------------------------------------------------

set started [clock milliseconds]
netlist_read $netlists
if {![dict exists $netlist_port $level]} {
  simulation_fail "no module $level in [join $netlists {, }]"
}
foreach port {scan_in scan_out} {
  set width($port) 0
  if {[dict exists $netlist_range $level $port]} {
    lassign [dict get $netlist_range $level $port] high low
    set width($port) [expr {abs($high - $low) + 1}]
  }
}

set failures {}
if {$width(scan_in) != $chains || $width(scan_out) != $chains} {
  lappend failures "$level has $width(scan_in) scan inputs and $width(scan_out) scan outputs, the package $chains chains"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set trace($chain) [dict create flops 0 inversions 0 inverters 0 error "no scan_out\[$chain\]"]
  if {[dict exists $netlist_port $level "scan_out\[$chain\]"]} {
    set trace($chain) [netlist_trace $level "scan_out\[$chain\]"]
  }
}
set trace_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

file delete -force $run
set copies [simulation_netlist_copies $run $netlists]

# Stimulus of each chain: a walking one, alternating bits, a pseudo-random
# run seeded by the chain index, then ones, each phase longer than any
# chain. Only the random run tells one chain's pattern from another's.
set longest $limit
foreach chain [array names trace] {
  set longest [expr {max($longest, [dict get $trace($chain) flops])}]
}
foreach length [dict values $expected] {
  set longest [expr {max($longest, $length)}]
}
set window [expr {$longest + 8}]
set cycles [expr {4 * $window}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set lfsr [expr {(($chain + 1) * 40503) & 0xffff}]
  set bits {}
  for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set phase [expr {$cycle / $window}]
    set step  [expr {$cycle % $window}]
    switch $phase {
      0 { lappend bits [expr {$step == 0}] }
      1 { lappend bits [expr {($step + 1) % 2}] }
      2 {
        lappend bits [expr {$lfsr & 1}]
        set lfsr [expr {($lfsr >> 1) ^ (($lfsr & 1) ? 0xb400 : 0)}]
      }
      default { lappend bits 1 }
    }
  }
  set stimulus($chain) $bits
}

set stream [open [file join $run scan_in.txt] w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set line ""
  for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    append line [lindex $stimulus($chain) $cycle]
  }
  puts $stream $line
}
close $stream

set status [simulation_run $run $command $bench [concat $sources $copies] $libraries $library_flag $seconds]
if {$status == 124} {
  simulation_fail "the simulation did not end within $seconds s"
}
if {$status != 0} {
  simulation_fail "the simulator ended with status $status:\n[simulation_tail $run 15]"
}

set response {}
if {[file readable [file join $run scan_out.txt]]} {
  set stream   [open [file join $run scan_out.txt]]
  set response [split [string trim [read $stream]] "\n"]
  close $stream
}
if {[llength $response] != $cycles + 1} {
  simulation_fail "scan_out.txt has [llength $response] lines, [expr {$cycles + 1}] expected:\n[simulation_tail $run 15]"
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Cycles, from cycle length on, at which the output of a chain differs
# from the given input stream delayed by length and inverted by parity
proc mismatches {output input length parity} {
  set count 0
  set first -1
  for {set cycle $length} {$cycle < [llength $output]} {incr cycle} {
    set bit [lindex $output $cycle]
    if {$bit ne ([lindex $input [expr {$cycle - $length}]] ^ $parity)} {
      if {$first < 0} {
        set first $cycle
      }
      incr count
    }
  }
  return [list $count $first]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set column [expr {$chains - 1 - $chain}]
  set bits {}
  foreach line $response {
    lappend bits [string index $line $column]
  }
  set observed($chain) $bits
}

set header [format "%-6s %-7s %-8s %-10s %-11s %-10s %-7s %s" \
  chain report netlist simulated inversions inverters parity through]
puts $header
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set problems {}
  set flops    [dict get $trace($chain) flops]
  set parity   [expr {[dict get $trace($chain) inversions] % 2}]
  set length   [expr {[dict exists $expected $chain] ? [dict get $expected $chain] : "none"}]
  incr total $flops

  # Structure
  if {[dict exists $trace($chain) error]} {
    lappend problems "netlist: [dict get $trace($chain) error]"
  } elseif {[dict get $trace($chain) end] ne "scan_in\[$chain\]"} {
    lappend problems "netlist: scan_out\[$chain\] is reached from [dict get $trace($chain) end]"
  }
  set through [dict get $trace($chain) through]
  if {$tiles ne "" && ![dict exists $trace($chain) error]} {
    set want {}
    if {$chain < $tile_count * $tile_chains} {
      set local [expr {$chain % $tile_chains}]
      set want  [list [list [lindex $tiles [expr {$chain / $tile_chains}]] "scan_out\[$local\]" "scan_in\[$local\]"]]
    }
    if {$through ne $want} {
      lappend problems "netlist: runs through {$through}, the interface gives {$want}"
    }
  }
  if {$length eq "none"} {
    lappend problems "the chain report has no chain $chain"
  } elseif {$flops != $length} {
    lappend problems "netlist: $flops flops, the chain report $length"
  }
  if {$length ne "none" && $length > $limit} {
    lappend problems "$length flops, over the limit of $limit"
  }

  # Simulation
  set output $observed($chain)
  set known  [lsearch -regexp $output {^[01]$}]
  set measured [expr {$known < 0 ? "none" : $known}]
  if {$known < 0} {
    lappend problems "scan_out\[$chain\] is never known"
  } else {
    set loaded [expr {$length eq "none" ? $known : $length}]
    set unknown [lsearch -start $loaded -not -regexp $output {^[01]$}]
    if {$unknown >= 0} {
      lappend problems "scan_out\[$chain\] is [lindex $output $unknown] in cycle $unknown, after the chain is loaded"
    }
    if {$length ne "none" && $known != $length} {
      lappend problems "simulation: first known output in cycle $known, so $known flops"
    }
    set seen [expr {[lindex $output $known] ^ [lindex $stimulus($chain) 0]}]
    if {$seen != $parity} {
      lappend problems "simulation: inversion parity $seen, the netlist $parity"
    }
    lassign [mismatches $output $stimulus($chain) $known $seen] count first
    if {$count > 0} {
      set source ""
      for {set other 0} {$other < $chains} {incr other} {
        foreach polarity {0 1} {
          if {$other != $chain && [lindex [mismatches $output $stimulus($other) $known $polarity] 0] == 0} {
            set source ", and carries scan_in\[$other\]"
          }
        }
      }
      lappend problems "simulation: $count cycles differ from scan_in\[$chain\], first $first$source"
    }
  }

  set names {}
  foreach step $through {
    lappend names "[lindex $step 0].[lindex $step 1]"
  }
  puts [format "%-6s %-7s %-8s %-10s %-11s %-10s %-7s %s" $chain $length $flops $measured \
    [dict get $trace($chain) inversions] [dict get $trace($chain) inverters] \
    [expr {$parity ? "odd" : "even"}] [join $names " "]]
  foreach problem $problems {
    lappend failures "chain $chain: $problem"
  }
}

puts "$chains chains, $total flops, $cycles shift cycles; trace [format %.1f $trace_seconds] s,\
  simulation [format %.1f $simulation_seconds] s"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  set count [llength $failures]
  set broken [llength [lsort -unique [regexp -all -inline {chain \d+:} $failures]]]
  simulation_fail "$count [expr {$count == 1 ? "problem" : "problems"}] in $broken [expr {$broken == 1 ? "chain" : "chains"}]"
}
puts "PASS  $check_name: every chain shifts its own pattern, with the length of the chain report\
  and the parity of its inversions"
