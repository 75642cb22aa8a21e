# =============================================================================
# metal_eco.tcl  Metal-only change on spare cells of the routed top
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start metal_eco
set corners {ss ff}
set ::clock_tree_built 1
source $flow_root/flow/$flow_level/$::env(FLOW_ECO).tcl

flow_read_lefs
flow_read_liberty
read_db $eco_start/5_final.odb
flow_read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [flow_block]

# -----------------------------------------------------------------------------
# Nets and pins
# -----------------------------------------------------------------------------

proc pin_of {register pin} {
  set iterm [[eco_register_inst $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $register has no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string map {. _ [ _ ] _ $ _ \\ {}} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set net [odb::dbNet_create [flow_block] $::eco_prefix$name]
    $iterm connect $net
  }
  return $net
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the fan-in of a net, with their depth, down to registers, blocks
# and ports
proc fan_in {net depth_limit} {
  set depths [dict create [$net getName] 0]
  set front  [list $net]
  set registers {}
  for {set depth 1} {$depth <= $depth_limit && [llength $front] > 0} {incr depth} {
    set next {}
    foreach current $front {
      set driver [net_driver $current]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[eco_is_register $master] || [[$inst getMaster] isBlock]} {
        lappend registers [flow_plain_name $inst]
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL" || [dict exists $depths [$input getName]]} {
          continue
        }
        dict set depths [$input getName] $depth
        lappend next $input
      }
    }
    set front $next
  }
  return [list $depths $registers]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_nets [dict create]
foreach {port register pin} $eco_taps {
  dict set tap_nets $port [net_of [pin_of $register $pin]]
}

# word_fail: the nearest net shared by the failed_q D cones that reads the
# parity registers and that the record load's cone does not hold
set shared ""
foreach register $eco_word_fail_sinks {
  set depths [lindex [fan_in [[pin_of $register D] getNet] $eco_trace_depth] 0]
  if {$shared eq ""} {
    set shared $depths
    continue
  }
  set kept [dict create]
  dict for {name depth} $depths {
    if {[dict exists $shared $name]} {
      dict set kept $name [expr {max($depth, [dict get $shared $name])}]
    }
  }
  set shared $kept
}
set excluded [lindex [fan_in [[pin_of $eco_word_fail_exclude D] getNet] $eco_trace_depth] 0]

# Buffered copies of nets that every cone shares, such as the core reset,
# can stand nearer than word_fail
set nearest {}
set least   0
dict for {name depth} $shared {
  if {$depth == 0 || [dict exists $excluded $name]} {
    continue
  }
  if {$nearest ne "" && $depth > $least} {
    continue
  }
  set reading 0
  foreach register [lindex [fan_in [$block findNet $name] $eco_trace_depth] 1] {
    if {[string match $eco_word_fail_reaches $register]} {
      set reading 1
      break
    }
  }
  if {!$reading} {
    continue
  }
  if {$nearest eq "" || $depth < $least} {
    set nearest [list $name]
    set least $depth
  } else {
    lappend nearest $name
  }
}
if {[llength $nearest] != 1} {
  error "metal_eco: word_fail traced to [llength $nearest] nets at depth $least: $nearest"
}
set word_fail [$block findNet [lindex $nearest 0]]
set reached 0
foreach register [lindex [fan_in $word_fail $eco_trace_depth] 1] {
  if {[string match $eco_word_fail_reaches $register]} {
    incr reached
  }
}
dict set tap_nets $eco_word_fail_port $word_fail
puts "metal_eco: word_fail is [$word_fail getName] at depth $least, reading $reached parity registers"

# -----------------------------------------------------------------------------
# Delta and free spares
# -----------------------------------------------------------------------------

set delta [eco_read_netlist $eco_delta]
set gates [dict get $delta cells]

# A spare is free while every input hangs on a tie cell and a gate's output
# drives nothing
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc spare_is_free {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 0
  }
  if {[eco_is_register $master]} {
    return [tie_driven [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![tie_driven $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# The clock port that reaches a flop through the tree's buffers and
# inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A spare flop serves only in the clock domain of the change's registers
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match $eco_spare_pattern [$inst getName]] || ![spare_is_free $inst]} {
    continue
  }
  if {[eco_is_register [[$inst getMaster] getName]] && [clock_port $inst] ne $eco_flop_clock} {
    continue
  }
  dict lappend free [[$inst getMaster] getName] $inst
}
set flop_master ""
dict for {master insts} $free {
  if {[eco_is_register $master]} {
    set flop_master $master
  }
  puts "metal_eco: [llength $insts] free spares of $master"
}

# Objects to map: every delta gate, and each new flop under its D port
set objects [dict create]
dict for {cell data} $gates {
  dict set objects $cell master [dict get $data master]
  dict set objects $cell pins   [dict get $data pins]
}
foreach {d_port qn_port register} $eco_flops {
  dict set objects $d_port master $flop_master
  dict set objects $d_port pins   [dict create D $d_port QN $qn_port]
}

# Members of each delta net: objects, and fixed places where a tap or a
# moved pin stands
set members [dict create]
dict for {object data} $objects {
  dict for {pin net} [dict get $data pins] {
    dict lappend members $net [list object $object]
  }
}
dict for {port net} $tap_nets {
  foreach iterm [$net getITerms] {
    dict lappend members $port [list fixed {*}[iterm_location $iterm]]
  }
}
foreach {register pin port} $eco_moved {
  dict lappend members $port [list fixed {*}[iterm_location [pin_of $register $pin]]]
}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# The aim of an object is the mean of the other members of its nets: fixed
# pins, and other objects at their spare or their own aim
proc object_aim {object} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {pin net} [dict get $::objects $object pins] {
    foreach member [dict get $::members $net] {
      lassign $member kind name_or_x y
      if {$kind eq "fixed"} {
        set x $name_or_x
      } elseif {$name_or_x eq $object || ![dict exists $::place $name_or_x]} {
        continue
      } else {
        lassign [dict get $::place $name_or_x] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc nearest_spare {master x y} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $master] {
    if {[dict exists $::taken [$inst getName]]} {
      continue
    }
    lassign [flow_inst_location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free spare of $master left"
  }
  return $best
}

# Half-perimeter length of the delta nets that an object's pins join, with
# every object at its spare, each net by its weight
proc net_length {objects_here} {
  set nets [dict create]
  foreach object $objects_here {
    dict for {pin net} [dict get $::objects $object pins] {
      dict set nets $net 1
    }
  }
  set length 0
  foreach net [dict keys $nets] {
    set xs {}
    set ys {}
    foreach member [dict get $::members $net] {
      lassign $member kind name_or_x y
      if {$kind eq "object"} {
        lassign [dict get $::place $name_or_x] name_or_x y
      }
      lappend xs $name_or_x
      lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set weight 1
    foreach {pattern factor} $::eco_net_weights {
      if {[string match $pattern $net]} {
        set weight $factor
      }
    }
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set length [expr {$length + $weight * $span}]
  }
  return $length
}

proc assign {object spare} {
  dict set ::chosen $object $spare
  dict set ::taken [$spare getName] $object
  dict set ::place $object [flow_inst_location $spare]
}

# Aims settle first with the objects unplaced, and each object then takes
# the free spare nearest to its aim
set place [dict create]
for {set round 0} {$round < $eco_refine_rounds} {incr round} {
  dict for {object data} $objects {
    set aim [object_aim $object]
    if {$aim ne ""} {
      dict set place $object $aim
    }
  }
}
set chosen [dict create]
set taken  [dict create]
dict for {object data} $objects {
  lassign [object_aim $object] x y
  assign $object [nearest_spare [dict get $data master] $x $y]
}

# Moves to a free spare and swaps of like spares are then kept while they
# shorten the delta nets, since a cluster has few cells of each master
set moves 0
for {set round 0} {$round < 20} {incr round} {
  set improved 0
  dict for {object data} $objects {
    set own [dict get $chosen $object]
    foreach spare [dict get $free [dict get $data master]] {
      if {$spare eq $own} {
        continue
      }
      set other [expr {[dict exists $taken [$spare getName]] ? [dict get $taken [$spare getName]] : ""}]
      set group [concat [list $object] [expr {$other eq "" ? {} : [list $other]}]]
      set before [net_length $group]
      dict unset taken [$own getName]
      assign $object $spare
      if {$other ne ""} {
        assign $other $own
      }
      if {[net_length $group] < $before} {
        set own $spare
        set improved 1
        incr moves
        continue
      }
      dict unset taken [$spare getName]
      if {$other ne ""} {
        assign $other $spare
      }
      assign $object $own
    }
  }
  if {!$improved} {
    break
  }
}
puts "metal_eco: $moves moves and swaps of spares kept"

set record [open $flow_reports/spares.txt w]
puts $record [format "%-14s %-22s %-28s %9s %9s %9s" object master spare x_um y_um from_aim_um]
set worst 0.0
dict for {object spare} $chosen {
  lassign [object_aim $object] x y
  lassign [flow_inst_location $spare] spare_x spare_y
  set distance [flow_microns [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
  set worst [expr {max($worst, $distance)}]
  puts $record [format "%-14s %-22s %-28s %9.2f %9.2f %9.2f" $object [[$spare getMaster] getName] [$spare getName] \
    [flow_microns $spare_x] [flow_microns $spare_y] $distance]
  if {$distance > $eco_spare_distance} {
    error "metal_eco: $object takes [$spare getName], $distance um from its aim"
  }
}
close $record
puts "metal_eco: [dict size $chosen] spares taken, at most [format %.2f $worst] um from their aims"

# The spares taken, for the spare check, and the register of the patched RTL
# that each spare flop becomes, for the equivalence proof's copy
set record [open $flow_reports/spares_used.txt w]
dict for {object spare} $chosen {
  puts $record [$spare getName]
}
close $record
set record [open $flow_reports/registers.txt w]
foreach {d_port qn_port register} $eco_flops {
  puts $record "[[dict get $chosen $d_port] getName] $register"
}
close $record

# -----------------------------------------------------------------------------
# Connection
# -----------------------------------------------------------------------------

# Every net whose pins change is routed again, the ties that lose loads
# among them
set touched [dict create]
global_route -start_incremental

# Delta nets: taps, the new flops' outputs on their scan nets, and new nets
set nets [dict create]
dict for {port net} $tap_nets {
  dict set nets $port $net
}
foreach {d_port qn_port register} $eco_flops {
  dict set nets $qn_port [net_of [[dict get $chosen $d_port] findITerm QN]]
}
dict for {name entries} $members {
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $eco_prefix[string map {[ _ ] {}} $name]]
  }
}

# Used spares and their ties are dont_touch in the release. The hold is
# lifted for the edit and put back, so that no later repair sizes them.
set held {}
dict for {object spare} $chosen {
  if {[$spare isDoNotTouch]} {
    lappend held $spare
  }
  $spare setDoNotTouch 0
  dict for {pin name} [dict get $objects $object pins] {
    set iterm [$spare findITerm $pin]
    if {$pin eq "QN"} {
      dict set touched [[$iterm getNet] getName] 1
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        lappend held $old
      }
      $old setDoNotTouch 0
      $iterm disconnect
      dict set touched [$old getName] 1
    }
    set net [dict get $nets $name]
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# Moved register inputs
set record [open $flow_reports/taps.txt w]
foreach {register pin port} $eco_moved {
  set iterm [pin_of $register $pin]
  $iterm disconnect
  $iterm connect [dict get $nets $port]
  puts $record [format "%-18s %s" $port "$register/$pin"]
}
dict for {port net} $tap_nets {
  dict set touched [$net getName] 1
  puts $record [format "%-18s %s" $port [$net getName]]
}
close $record

# Open outputs of the used spares leave nets without pins, which go; a tie
# whose loads are gone keeps its net
set unrouted 0
set emptied  0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "metal_eco: [dict size $touched] nets touched, $unrouted unrouted, $emptied without pins removed"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $flow_reports/congestion.rpt
detailed_route -output_drc $flow_reports/drc_route.rpt -verbose 1

drt::check_drc -output_file $flow_reports/drc.rpt
check_antennas -report_file $flow_reports/antennas.rpt
if {![design_is_routed]} {
  error "$design has nets without routes"
}
flow_check_stage

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
flow_save 5_final

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_results/5_final.spef
read_spef $flow_results/5_final.spef
foreach mode $modes {
  read_sdc -mode $mode [flow_mode_sdc $mode]
}

set stage_reports $flow_reports
foreach corner $corners {
  set ::flow_reports $stage_reports/$corner
  file mkdir $::flow_reports
  flow_report_timing $corner
}
set ::flow_reports $stage_reports

# The change's endpoints in every mode and corner, slacks in ps. The new
# flops are found by their spares.
set slot_flops {}
foreach {d_port qn_port register} $eco_flops {
  lappend slot_flops [[dict get $chosen $d_port] getName]
}
set missed {}
set report [open $flow_reports/change_paths.rpt w]
puts $report [format "%-16s %-10s %9s %9s  %s" endpoints scene setup_ps hold_ps "worst setup path from"]
foreach {name registers} $eco_path_groups {
  if {[llength $registers] == 0} {
    set registers $slot_flops
  }
  set pins {}
  foreach register $registers {
    set inst [expr {[string match $eco_spare_pattern $register] ? [$block findInst $register] : \
      [eco_register_inst $register]}]
    lappend pins [get_pins [string map {[ ? ] ? \\ {}} [$inst getName]]/D]
  }
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set setup [lindex [find_timing_paths -scenes $scene -to $pins -path_delay max -group_path_count 1] 0]
      set hold  [lindex [find_timing_paths -scenes $scene -to $pins -path_delay min -group_path_count 1] 0]
      set setup_slack [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}]
      set hold_slack  [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]
      set start       [expr {$setup eq "" ? "(untimed)" : [get_full_name [get_property $setup startpoint]]}]
      puts $report [format "%-16s %-10s %9s %9s  %s" $name $scene $setup_slack $hold_slack $start]
      foreach slack [list $setup_slack $hold_slack] {
        if {$slack ne "-" && $slack < 0} {
          lappend missed "$name $scene $slack ps"
        }
      }
    }
  }
}
close $report

# A miss on the change's paths is mended with spares alone, a spare buffer
# or inverter pair as delay, and never by new cells
if {[llength $missed] > 0} {
  error "metal_eco: the change's paths miss: [join $missed {, }]"
}
