# =============================================================================
# check_floorplan.tcl  Placed layout held to the floorplan and scan targets
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start check

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target(utilization)     0.54
set target(tolerance)       0.02
set target(pin_clearance)   27.0
set target(collar)          15.0
set target(chain_length)    400
set target(pin_column)      14.0
set target(slot_channel)    20.0
set target(pair_spacing)    0.072
set target(spine)           56.0
set target(tile_channel)    12.0
set target(monitor)         {1.0 25.0}
set target(monitor_layers)  {M1 M2 M3 M4 M5 M6 M7}
set target(aspect)          {1.6 2.4}
set target(top_layer)       [dict get {tcam_tile M6 tcam_top M7} $flow_level]
set target(supply_layer)    M9

# The compact derivative's plan (Mafikeng-TCAM Design Specification,
# section 16). Its tile utilization is an outcome of the outline: 54% would
# need about 24,000 um2 of core. It is held to the outcome of its first
# build, 69 +/- 2%, so that a change to the outline or the cells shows.
if {$flow_outline eq "compact"} {
  set target(utilization)   0.69
  set target(outcome)       1
  set target(pin_column)    12.0
  set target(slot_channel)  12.0
  set target(spine)         54.0
}

# The 5-slot derivative's plan (Mafikeng-TCAM Design Specification,
# section 17) keeps release 2.0's widths and holds the tile to the
# requirements' 54%, for which its south band is set
if {$flow_outline eq "slots5"} {
  set target(pin_column)    12.0
  set target(slot_channel)  12.0
  set target(spine)         54.0
}

set failures {}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend ::failures $message
  }
}

proc microns {dbu} {
  return [format %.3f [flow_microns $dbu]]
}

proc is_std_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

proc covers {a b} {
  return [expr {[$a xMin] <= [$b xMin] && [$a xMax] >= [$b xMax] && [$a yMin] <= [$b yMin] && [$a yMax] >= [$b yMax]}]
}

# Signal pin boxes of the design, as {port box}
proc signal_pins {} {
  set pins {}
  foreach bterm [[flow_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] $box]
      }
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set input $flow_results/2_place.odb
if {[info exists ::env(FLOW_CHECK_INPUT)]} {
  set input $::env(FLOW_CHECK_INPUT)
}
puts "checking $input"
if {[file extension $input] eq ".def"} {
  flow_read_lefs
  read_def $input
} else {
  read_db $input
}

set block [flow_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------

if {$flow_level eq "tcam_tile"} {
  set figure [dict get [flow_utilization] utilization]
  check {abs($figure - $target(utilization)) <= $target(tolerance)} \
    "utilization [format %.2f [expr {100 * $figure}]] % of the core,\
    target [format %.0f [expr {100 * $target(utilization)}]] +/- 2"
  if {![info exists target(outcome)]} {
    check {$target_utilization == $target(utilization)} "flow setting target_utilization $target_utilization"
  }
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check {$aspect >= [lindex $target(aspect) 0] && $aspect <= [lindex $target(aspect) 1]} \
    "die [microns [$die dx]] x [microns [$die dy]] um, [format %.2f $aspect] times as wide as tall"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  }
}
set blocked 0
set close   0
set halo    [flow_dbu $macro_halo]
set macros  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [odb::Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  if {![is_std_cell $inst]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $hard {
    if {[overlaps $cell $box]} {
      incr blocked
      break
    }
  }
  foreach box $macros {
    if {[overlaps $cell $box]} {
      incr close
      break
    }
  }
}
check {$blocked == 0} "no cell over a placement blockage ($blocked found)"
check {$close == 0} "no cell within the $macro_halo um macro halo ($close found)"

if {$flow_level eq "tcam_tile"} {
  lassign [flow_collar_distance $target(collar)] cells beyond worst cell
  check {$cells > 0 && $beyond == 0} \
    "$cells collar cells within $target(collar) um of their macro's pins ($beyond beyond, worst [format %.2f $worst] um)"
}

# -----------------------------------------------------------------------------
# Tile: pins and slot pairs
# -----------------------------------------------------------------------------

if {$flow_level eq "tcam_tile"} {
  set limit    [expr {[$die yMax] - [flow_dbu $target(pin_clearance)]}]
  set off_edge {}
  set too_high {}
  foreach pin [signal_pins] {
    lassign $pin name box
    if {[$box xMin] != [$die xMin]} {
      lappend off_edge $name
    }
    if {[$box yMax] >= $limit} {
      lappend too_high $name
    }
  }
  check {[llength $off_edge] == 0} "every tile pin on the west edge ([llength $off_edge] off: [lrange $off_edge 0 4])"
  check {[llength $too_high] == 0} \
    "every tile pin more than $target(pin_clearance) um below the north edge ([llength $too_high] above: [lrange $too_high 0 4])"
  check {$pin_north_clearance > $target(pin_clearance)} "flow setting pin_north_clearance $pin_north_clearance"

  foreach inst [flow_macros $macro_master] {
    regexp {g_slot\[(\d+)\]\..*u_(active|shadow)\.} [flow_plain_name $inst] -> slot copy
    set macro($copy,$slot) $inst
  }
  set slots [flow_package_value SLOTS]
  check {[array size macro] == 2 * $slots} "[array size macro] slot macros for SLOTS = $slots"

  set previous [$core xMin]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set active $macro(active,$slot)
    set shadow $macro(shadow,$slot)
    check {[$active getOrient] eq "MY"} "slot $slot active macro orientation [$active getOrient], MY"
    check {[$shadow getOrient] eq "R0"} "slot $slot shadow macro orientation [$shadow getOrient], R0"

    set channel [flow_microns [expr {[[$shadow getBBox] xMin] - [[$active getBBox] xMax]}]]
    check {$channel >= $target(slot_channel) && $channel < $target(slot_channel) + 0.1} \
      "slot $slot channel [format %.3f $channel] um between its active and shadow macro"

    set gap [flow_microns [expr {[[$active getBBox] xMin] - $previous}]]
    if {$slot == 0} {
      check {$gap >= $target(pin_column) && $gap < $target(pin_column) + 0.1} \
        "pin column [format %.3f $gap] um west of slot 0"
    } else {
      check {$gap >= $target(pair_spacing) && $gap < $target(pair_spacing) + 0.1} \
        "slot $slot stands [format %.3f $gap] um from slot [expr {$slot - 1}]"
    }
    set previous [[$shadow getBBox] xMax]
  }
}

# -----------------------------------------------------------------------------
# Top: tiles, monitor keep-out and pins
# -----------------------------------------------------------------------------

if {$flow_level eq "tcam_top"} {
  foreach inst [flow_macros $macro_master] {
    regexp {^u_tile_(\w\w)$} [flow_plain_name $inst] -> place
    set tile($place) $inst
  }
  check {[array size tile] == [flow_package_value TILES]} "[array size tile] tiles"
  foreach place {sw nw} {
    check {[$tile($place) getOrient] eq "MY"} "u_tile_$place orientation [$tile($place) getOrient], MY"
  }
  foreach place {se ne} {
    check {[$tile($place) getOrient] eq "R0"} "u_tile_$place orientation [$tile($place) getOrient], R0"
  }

  set spine_west [[$tile(sw) getBBox] xMax]
  set spine_east [[$tile(se) getBBox] xMin]
  set centre     [expr {($spine_west + $spine_east) / 2}]
  set spine      [flow_microns [expr {$spine_east - $spine_west}]]
  check {$spine >= $target(spine) && $spine < $target(spine) + 0.1} "spine channel [format %.3f $spine] um"
  check {[[$tile(nw) getBBox] xMax] == $spine_west && [[$tile(ne) getBBox] xMin] == $spine_east} \
    "both tile columns face the spine at the same edges"
  foreach column {w e} {
    set channel [flow_microns [expr {[[$tile(n$column) getBBox] yMin] - [[$tile(s$column) getBBox] yMax]}]]
    check {$channel > 0 && $channel <= $target(tile_channel)} \
      "channel [format %.3f $channel] um between the $column tiles, at most $target(tile_channel)"
  }

  lassign $target(monitor) offset size
  set monitor [odb::Rect [expr {$centre + [flow_dbu $offset]}] [expr {[$die yMax] - [flow_dbu $size]}] \
    [expr {$centre + [flow_dbu [expr {$offset + $size}]]}] [$die yMax]]
  set blocked 0
  foreach box $hard {
    if {[covers $box $monitor]} {
      set blocked 1
    }
  }
  check {$blocked} "placement blockage over the monitor keep-out"
  foreach layer $target(monitor_layers) {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers $box $monitor]} {
        set covered 1
      }
    }
    check {$covered} "routing blockage on $layer over the monitor keep-out"
  }

  set misplaced {}
  foreach pin [signal_pins] {
    lassign $pin name box
    if {[string match result_* $name]} {
      set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $spine_west && [$box xMax] <= [$monitor xMin]}]
    } else {
      set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $spine_west && [$box xMax] <= $spine_east}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  check {[llength $misplaced] == 0} \
    "results on the north edge west of the monitor, all else on the south edge at the spine ([llength $misplaced] off: [lrange $misplaced 0 4])"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Loads reached from a net through buffers and inverters: scan inputs of
# flops, scan inputs of tiles and scan_out ports, as {kind object}
proc chain_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend loads [list port $index]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list tile $iterm]
        }
      } elseif {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Flops from a chain's input net to the scan_out port that it reaches; a
# tile's scan input on the way ends it as crossing
proc trace_chain {net} {
  set flops   0
  set visited {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops [expr {[llength $loads] == 0 ? "nothing" : "several"}] $visited]
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port  { return [list $flops $object $visited] }
      tile  { return [list $flops crossing $visited] }
    }
    if {[dict exists $visited $object]} {
      return [list $flops loop $visited]
    }
    dict set visited $object 1
    incr flops
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops nothing $visited]
    }
  }
}

proc port_net {name} {
  set port [[flow_block] findBTerm $name]
  if {$port eq "NULL"} {
    return NULL
  }
  return [$port getNet]
}

# Chains traced from these scan ports hold flops of this level alone
if {$flow_level eq "tcam_tile"} {
  set first_chain 0
  set chains      [flow_package_value TILE_CHAINS]
} else {
  set tile_chains [flow_package_value TILE_CHAINS]
  set first_chain [expr {[flow_package_value TILES] * $tile_chains}]
  set chains      [expr {[flow_package_value SPINE_CHAINS] + [flow_package_value REG_CHAINS]}]

  # Tile chains run straight from a top port to the tile and back, in the
  # order u_tile_sw, u_tile_nw, u_tile_se, u_tile_ne
  set index 0
  foreach place {sw nw se ne} {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set in    [port_net scan_in\[$index\]]
      set loads [expr {$in eq "NULL" ? {} : [chain_loads $in]}]
      set ok    0
      if {[llength $loads] == 1 && [lindex $loads 0 0] eq "tile"} {
        set iterm [lindex $loads 0 1]
        set ok    [expr {[$iterm getInst] eq $tile($place) && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"}]
      }
      set out [[$tile($place) findITerm scan_out\[$chain\]] getNet]
      set ok  [expr {$ok && $out ne "NULL" && [chain_loads $out] eq [list [list port $index]]}]
      check {$ok} "top chain $index runs straight through u_tile_$place chain $chain"
      incr index
    }
  }
}

set on_chain {}
for {set index $first_chain} {$index < $first_chain + $chains} {incr index} {
  set net [port_net scan_in\[$index\]]
  if {$net eq "NULL"} {
    check 0 "chain $index has an input port"
    continue
  }
  lassign [trace_chain $net] flops end visited
  set on_chain [dict merge $on_chain $visited]
  check {$end eq $index} "chain $index from scan_in\[$index\] ends at scan_out\[$end\]"
  check {$flops > 0 && $flops <= $target(chain_length)} "chain $index holds $flops flops, at most $target(chain_length)"
}

set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    incr off_chain
  }
}
check {$off_chain == 0} "every scan flop of the level on one of its chains ($off_chain off)"
check {$scan_chain_limit <= $target(chain_length)} "flow setting scan_chain_limit $scan_chain_limit"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
check {[lindex [split $signal_layers -] end] eq $target(top_layer)} "flow setting signal_layers $signal_layers"
check {[lindex [split $clock_layers -] end] eq $target(top_layer)} "flow setting clock_layers $clock_layers"
check {[$block getMaxRoutingLayer] == $top_level} \
  "database routing layers end at level [$block getMaxRoutingLayer], $target(top_layer) is $top_level"

set high_pins {}
foreach pin [signal_pins] {
  lassign $pin name box
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend high_pins $name
  }
}
check {[llength $high_pins] == 0} "no signal pin above $target(top_layer) ([llength $high_pins] found)"

if {$flow_level eq "tcam_top"} {
  set highest 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  set supply_level [[$tech findLayer $target(supply_layer)] getRoutingLevel]
  check {$highest == $supply_level} "power grid reaches $target(supply_layer) and no higher (level $highest)"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "floorplan check FAILED: [llength $failures] of the targets missed"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "floorplan check passed"
