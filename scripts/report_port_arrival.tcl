# =============================================================================
# report_port_arrival.tcl  Clock arrival of the port registers at SS
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start port_arrival

set clock_name core_clk
set corner     ss
set scene      func_$corner
set modes      {func}
set corners    [list $corner]

# Inputs by group. scan_en and test_mode are held by case analysis and
# scan_in is a false path in functional mode, so none of them is a group.
set port_groups {
  key_*       {key_valid key_value*}
  cmd_*       {cmd_valid cmd_opcode* cmd_data*}
  bist_start  {bist_start}
  core_rst_n  {core_rst_n}
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set stage $env(FLOW_ARRIVAL_STAGE)
set input $flow_results/$stage.odb
set report_name $stage
if {[info exists env(FLOW_ARRIVAL_INPUT)]} {
  set input $env(FLOW_ARRIVAL_INPUT)
  set report_name [file rootname [file tail $input]]
}
if {![file readable $input]} {
  error "port arrival: $input is missing"
}
if {[scan $stage %d] < 3} {
  error "port arrival: $stage stands before the clock tree"
}

set ::clock_tree_built 1
flow_read_lefs
flow_read_liberty
read_db $input
flow_read_constraints
set block [flow_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
  if {$routed && $guided} {
    break
  }
}

# A routed database takes its own SPEF, or else the final one, as long as the
# file is not older than the database
set spef ""
if {$stage eq "5_final" || $routed} {
  foreach candidate [list [file rootname $input].spef $flow_results/5_final.spef] {
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $input]} {
      set spef $candidate
      break
    }
  }
  if {$spef eq ""} {
    error "port arrival: the parasitics of $input are missing or older than it"
  }
}

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Read again behind the tree, so that the clock is propagated
read_sdc -mode func [flow_mode_sdc func]

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------

# The database's instance of a timing name, whose brackets the database may
# keep escaped
proc db_inst {name} {
  set inst [[flow_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[flow_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "port arrival: no instance $name in the database"
  }
  return $inst
}

# Early and late arrival of the rising edge at a clock pin, in ps
proc edge_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene $::scene -digits 3 $pin
  }
  set pattern "\\($::clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "port arrival: no rising edge of $::clock_name reads at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

# Leaf net, its driver and sink count, and the cells between the clock port
# and the pin
proc clock_path {inst_name term} {
  set iterm [[db_inst $inst_name] findITerm $term]
  set net   [$iterm getNet]
  set leaf  $net
  set level 0
  set driver ""
  while {$net ne "NULL"} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {$driver eq ""} {
      set driver [$source getName]
    }
    incr level
    set next "NULL"
    foreach candidate [$source getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set next [$candidate getNet]
      }
    }
    set net $next
  }
  return [list [$leaf getName] $driver [expr {[llength [$leaf getITerms]] - 1}] $level]
}

# Span of a net's pins, x plus y, in um
proc net_span {name} {
  set net [[flow_block] findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [flow_microns $span]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sinks as the port budgets count them: the clock pins of the rising-edge
# registers of the clock, those behind clock gates included. Macros and
# clock gates are left out and listed on their own.
set sinks   [dict create]
set others  [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set inst  [$pin instance]
  set name  [get_full_name $inst]
  set term  [regsub {^.*/} [get_full_name $pin] {}]
  set kind  register
  if {[[[db_inst $name] getMaster] isBlock]} {
    set kind macro
  } elseif {[get_property $inst is_clock_gate]} {
    set kind "clock gate"
  }
  lassign [edge_arrival $pin] early late
  set figures [dict create pin [get_full_name $pin] kind $kind early $early late $late \
    arrival [expr {($early + $late) / 2.0}] path [clock_path $name $term]]
  if {$kind eq "register"} {
    dict set sinks $name $figures
  } else {
    dict set others $name $figures
  }
}
foreach inst [get_cells -quiet -filter "is_clock_gate == 1" *] {
  set name [get_full_name $inst]
  if {[dict exists $others $name]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set term [regsub {^.*/} [get_full_name $pin] {}]
      lassign [edge_arrival $pin] early late
      dict set others $name [dict create pin [get_full_name $pin] kind "clock gate" early $early late $late \
        arrival [expr {($early + $late) / 2.0}] path [clock_path $name $term]]
    }
  }
}
if {[dict size $sinks] == 0} {
  error "port arrival: $clock_name reaches no register in $input"
}

set arrivals [lmap {name figures} $sinks {dict get $figures arrival}]
set sink_median [median $arrivals]
set sink_mean   [mean $arrivals]
set sink_early  [mean [lmap {name figures} $sinks {dict get $figures early}]]
set sink_late   [mean [lmap {name figures} $sinks {dict get $figures late}]]

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers whose data pins an input reaches through combinational cells
set port_registers [dict create]
set faults {}
foreach {group patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    lappend faults "$group: no port matches $patterns"
    continue
  }
  set count 0
  foreach pin [get_fanout -from $ports -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {![dict exists $sinks $name]} {
      continue
    }
    if {![dict exists $port_registers $name] || $group ni [dict get $port_registers $name]} {
      dict lappend port_registers $name $group
      incr count
    }
  }
  if {$count == 0} {
    lappend faults "$group: no register of $clock_name captures $patterns"
  }
}
if {[llength $faults] > 0} {
  error "port arrival of $flow_level $report_name fails:\n  [join $faults "\n  "]"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc ps {value} {
  return [format %.1f $value]
}

proc signed {value} {
  return [format %+.1f $value]
}

set lines {}
lappend lines "$flow_level $report_name, grade $flow_grade[expr {$flow_outline ne "" ? ", outline $flow_outline" : ""}],\
  $clock_name at [string toupper $corner] in func, parasitics $parasitics"
lappend lines ""
set macros [llength [lsearch -all [lmap {name figures} $others {dict get $figures kind}] macro]]
lappend lines "Sinks are the clock pins of the [dict size $sinks] rising-edge registers of $clock_name, those behind\
  clock gates included. The clock pins of $macros macros and [expr {[dict size $others] - $macros}] clock gates are\
  left out, as the port budgets leave them out. Each arrival is midway between the early and the late one."
lappend lines ""
set format "%-20s %9s"
lappend lines [format $format "sink median" "[ps $sink_median] ps"]
lappend lines [format $format "sink mean" "[ps $sink_mean] ps"]
lappend lines [format $format "earliest sink" "[ps [tcl::mathfunc::min {*}$arrivals]] ps"]
lappend lines [format $format "latest sink" "[ps [tcl::mathfunc::max {*}$arrivals]] ps"]
lappend lines [format $format "skew" "[ps [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] ps"]
lappend lines [format $format "mean early" "[ps $sink_early] ps"]
lappend lines [format $format "mean late" "[ps $sink_late] ps"]
lappend lines ""

lappend lines "Port registers by group, arrival less the sink median in ps:"
set format "%-12s %9s %9s %9s %9s"
lappend lines [format $format group registers earliest median latest]
set summary {}
foreach {group patterns} $port_groups {
  set offsets {}
  dict for {name groups} $port_registers {
    if {$group in $groups} {
      lappend offsets [expr {[dict get $sinks $name arrival] - $sink_median}]
    }
  }
  set row [list $group [llength $offsets] [signed [tcl::mathfunc::min {*}$offsets]] \
    [signed [median $offsets]] [signed [tcl::mathfunc::max {*}$offsets]]]
  lappend lines [format $format {*}$row]
  lappend summary "port arrival [format $format {*}$row]"
}
lappend lines ""

# Leaves with port registers against all leaves
set leaves [dict create]
dict for {name figures} $sinks {
  lassign [dict get $figures path] leaf driver sinks_on_leaf level
  if {![dict exists $leaves $leaf]} {
    dict set leaves $leaf [dict create driver $driver load $sinks_on_leaf level $level arrivals {} ports 0]
  }
  set entry [dict get $leaves $leaf]
  dict lappend entry arrivals [dict get $figures arrival]
  if {[dict exists $port_registers $name]} {
    dict incr entry ports
  }
  dict set leaves $leaf $entry
}
set all_spans  {}
set all_sinks  {}
set all_levels {}
set port_rows  {}
dict for {leaf figures} $leaves {
  set span [net_span $leaf]
  lappend all_spans  $span
  lappend all_sinks  [dict get $figures load]
  lappend all_levels [dict get $figures level]
  if {[dict get $figures ports] > 0} {
    lappend port_rows [list [dict get $figures driver] [dict get $figures level] [dict get $figures load] \
      [dict get $figures ports] [format %.1f $span] [signed [expr {[mean [dict get $figures arrivals]] - $sink_median}]]]
  }
}
lappend lines "Leaves that clock port registers, and the median of all [dict size $leaves] leaves (span of the\
  leaf's pins, x plus y; arrival less the sink median):"
set format "%-30s %6s %6s %6s %9s %9s"
lappend lines [format $format "leaf driver" level sinks ports span_um arrival]
foreach row [lsort -index 3 -integer -decreasing $port_rows] {
  lappend lines [format $format {*}$row]
}
lappend lines [format $format "all leaves, median" [format %g [median $all_levels]] [format %g [median $all_sinks]] - \
  [format %.1f [median $all_spans]] -]
lappend lines ""

lappend lines "Port registers, times in ps:"
set format "%-52s %-22s %8s %8s %8s %8s %8s  %-30s %s"
lappend lines [format $format register groups early late arrival -median -mean "leaf driver" level]
foreach name [lsort -dictionary [dict keys $port_registers]] {
  set figures [dict get $sinks $name]
  lassign [dict get $figures path] leaf driver sinks_on_leaf level
  set arrival [dict get $figures arrival]
  lappend lines [format $format $name [join [dict get $port_registers $name] ,] [ps [dict get $figures early]] \
    [ps [dict get $figures late]] [ps $arrival] [signed [expr {$arrival - $sink_median}]] \
    [signed [expr {$arrival - $sink_mean}]] $driver $level]
}
lappend lines ""

lappend lines "Macros and clock gates, left out of the sinks, times in ps:"
set format "%-52s %-10s %8s %8s %8s %8s  %-30s %s"
lappend lines [format $format "clock pin" kind early late arrival -median "leaf driver" level]
foreach name [lsort -dictionary [dict keys $others]] {
  set figures [dict get $others $name]
  lassign [dict get $figures path] leaf driver sinks_on_leaf level
  set arrival [dict get $figures arrival]
  lappend lines [format $format [dict get $figures pin] [dict get $figures kind] [ps [dict get $figures early]] \
    [ps [dict get $figures late]] [ps $arrival] [signed [expr {$arrival - $sink_median}]] $driver $level]
}

set report_file $flow_reports/$report_name.rpt
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report

puts "port arrival $flow_level $report_name: sink median [ps $sink_median] ps, mean [ps $sink_mean] ps,\
  [dict size $port_registers] port registers of [dict size $sinks] sinks ($parasitics)"
puts [join $summary "\n"]
puts "port arrival report $report_file"
