# ============================================================================
# synth.tcl  Synthesis of one level of the lookup block
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the make include, as key=value words
# ----------------------------------------------------------------------------

array set setting {blackbox {} scan_exclude {}}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: '$word' is not key=value"
  }
  set setting($key) $value
}
foreach key {top out sdc threads vt libs macro_libs rtl} {
  if {![info exists setting($key)]} {
    error "synth.tcl: $key is not set"
  }
}

set top     $setting(top)
set out     $setting(out)
set reports $out/reports/synth
file mkdir $reports

set_thread_count $setting(threads)

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------

# The cells of the first flavour come first: they give the time unit, and
# every register is taken from them.
foreach lib [concat $setting(libs) $setting(macro_libs)] {
  read_liberty $lib
}

# Platform bars, plus DFFHQx4, which has no scan twin
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
array set suffix {LVT L RVT R SLVT SL}
foreach vt [lrange $setting(vt) 1 end] {
  foreach sequential {DFF* DHL* DLL* SDF* ICG*} {
    lappend barred ${sequential}_ASAP7_75t_$suffix($vt)
  }
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set blackbox_options {}
foreach module $setting(blackbox) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options $setting(rtl)

# Every module stays as a group of cells, so unit names show in the flat netlist
set_keep_hierarchy -all

# Registers keep their names and stored values, for the equivalence check
# and the sign-off comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the grade's figures from the constraints folder,
# one above the level's own
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $setting(sdc)]]] $setting(sdc)

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes the clock tree as ideal
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out/synth_stages

write_netlist -flat -paths $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record -flat $reports/registers.tsv

report_results               > $reports/results.txt
report_estimate              > $reports/estimate.txt
report_cell_usage -flat      > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt

# ----------------------------------------------------------------------------
# Cell counts by unit, kind, flavour and clock
# ----------------------------------------------------------------------------

# Names in the flat netlist begin with the instance path of their unit
proc read_instances {netlist} {
  set instances {}
  set channel [open $netlist r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_$][^ (]*)\s*\($} $line -> cell name]} {
      set current [list [string trimleft $name \\] $cell]
      set pins {}
    } elseif {[regexp {^\s+\.(CLK|GCLK)\((\\\S+|[^ )]+)\s*\)} $line -> pin net]} {
      dict set pins $pin [string trimleft $net \\]
    } elseif {[regexp {^\s+\);} $line] && [info exists current]} {
      lappend instances [concat $current [list $pins]]
      unset current
    }
  }
  close $channel
  return $instances
}

proc cell_kind {cell} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell]} {
    return "block $cell"
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $cell]} {
    return flop
  }
  if {[regexp {^(DHL|DLL)} $cell]} {
    return latch
  }
  if {[regexp {^ICG} $cell]} {
    return clock_gate
  }
  return logic
}

proc write_counts {instances exclude file} {
  set counts [dict create]

  # Gated clocks belong to the clock before the gate
  set clock_of [dict create]
  foreach instance $instances {
    lassign $instance name cell pins
    if {[cell_kind $cell] eq "clock_gate"} {
      dict set clock_of [dict get $pins GCLK] [dict get $pins CLK]
    }
  }

  foreach instance $instances {
    lassign $instance name cell pins
    set kind [cell_kind $cell]
    set path [split $name .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    set part [expr {[llength $path] > 2 ? [join [lrange $path 0 1] .] : $unit}]
    set flavour [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt] ? $vt : "-"}]

    dict incr counts [list total all]
    dict incr counts [list kind $kind]
    dict incr counts [list flavour $flavour]
    dict incr counts [list flavour_of $kind $flavour]
    dict incr counts [list unit $unit $kind]
    dict incr counts [list part $part $kind]

    if {$kind eq "flop"} {
      set clock [dict get $pins CLK]
      while {[dict exists $clock_of $clock]} {
        set clock [dict get $clock_of $clock]
      }
      dict incr counts [list clock $clock all]
      set chained 1
      foreach pattern $exclude {
        if {[string match $pattern $name]} {
          set chained 0
        }
      }
      if {$chained} {
        dict incr counts [list clock $clock chained]
      }
    }
  }

  set channel [open $file w]
  foreach {table title} {total "Cells" kind "Cells by kind" flavour "Cells by threshold flavour"
                         flavour_of "Cells by kind and flavour" unit "Cells by unit and kind"
                         part "Cells by unit part and kind" clock "Flops by clock"} {
    puts $channel "$title"
    foreach key [lsort [dict keys $counts [list $table *]]] {
      puts $channel [format "  %-44s %-24s %8d" [lindex $key 1] [lindex $key 2] [dict get $counts $key]]
    }
    puts $channel ""
  }

  # Chains of at most 400 flops with 15% margin, as the specification sizes them
  puts $channel "Scan chains by clock (flops x 1.15 / 400, rounded up)"
  foreach key [lsort [dict keys $counts [list clock * chained]]] {
    set flops [dict get $counts $key]
    puts $channel [format "  %-44s %8d flops %4d chains" [lindex $key 1] $flops \
                     [expr {($flops * 115 + 39999) / 40000}]]
  }
  close $channel
}

write_counts [read_instances $out/synth.v] $setting(scan_exclude) $reports/counts.txt
