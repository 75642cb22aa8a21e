# =============================================================================
# eco.tcl  Functional patch of a routed database from a new netlist
# =============================================================================

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# A flat netlist as written by synthesis: one instance per statement, pins
# by name, buses as concatenations. The result is a dict with the cells
# (name -> master and pins) and the driver of every net.
proc eco_read_netlist {path} {
  set cells   [dict create]
  set ports   [dict create]
  set stream  [open $path r]
  set current ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range msb lsb name]} {
      if {$range eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*assign\s} $line]} {
      error "eco: $path holds an assign statement, which the patch does not read: $line"
    } elseif {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^ (]*)\s*\($} $line -> master name]} {
      set current [string trimleft $name \\]
      dict set cells $current master $master
      dict set cells $current pins [dict create]
    } elseif {$current ne "" && [regexp {^\s+\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?\s*$} $line -> pin expression]} {
      set expression [string trim $expression]
      if {[string index $expression 0] eq "\{"} {
        set bits [split [string trim $expression "{} "] ,]
        set width [llength $bits]
        set index [expr {$width - 1}]
        foreach bit $bits {
          dict set cells $current pins "$pin\[$index\]" [eco_net_name $bit]
          incr index -1
        }
      } elseif {$expression ne ""} {
        dict set cells $current pins $pin [eco_net_name $expression]
      }
    } elseif {[regexp {^\s+\);} $line]} {
      set current ""
    }
  }
  close $stream
  return [dict create cells $cells ports $ports]
}

proc eco_net_name {text} {
  set text [string trim $text]
  if {[regexp {^\d+'[bh]} $text]} {
    error "eco: a constant ($text) on a pin, which the patch does not read"
  }
  return [string trimleft $text \\]
}

# Output pins of a master, from the database's libraries
proc eco_output_pins {master_name} {
  if {[info exists ::eco_outputs($master_name)]} {
    return $::eco_outputs($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: master $master_name is not in the libraries"
  }
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend outputs [$mterm getName]
    }
  }
  set ::eco_outputs($master_name) $outputs
  return $outputs
}

proc eco_is_register {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Register names as the RTL gives them, without the cell kind that
# synthesis appends
proc eco_register_name {name} {
  regsub {\$_.*$} $name {} name
  return $name
}

# Driver of every net: cell and pin, or an input port
proc eco_drivers {netlist} {
  set drivers [dict create]
  dict for {name direction} [dict get $netlist ports] {
    if {$direction eq "input"} {
      dict set drivers $name [list port $name]
    }
  }
  dict for {cell data} [dict get $netlist cells] {
    set master [dict get $data master]
    set outputs [eco_output_pins $master]
    dict for {pin net} [dict get $data pins] {
      regsub {\[\d+\]$} $pin {} base
      if {$pin in $outputs || $base in $outputs} {
        dict set drivers $net [list cell $cell $pin]
      }
    }
  }
  return $drivers
}

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------

# A net is named by what drives it: a port, a register's output, a block's
# pin, or a gate. A gate of the new netlist takes the name of a gate of the
# old one with the same master and the same inputs, so that logic the change
# leaves alone is found again and reused.
proc eco_signature {side net} {
  upvar #0 ::eco_$side state
  if {[dict exists $state(signature) $net]} {
    return [dict get $state(signature) $net]
  }
  if {![dict exists $state(drivers) $net]} {
    error "eco: net $net of the $side netlist has no driver"
  }
  set driver [dict get $state(drivers) $net]
  if {[lindex $driver 0] eq "port"} {
    set signature [list port [lindex $driver 1]]
  } else {
    lassign $driver - cell pin
    set master [dict get $state(cells) $cell master]
    if {[eco_is_register $master]} {
      set signature [list register [eco_register_name $cell] $pin]
    } elseif {![string match *_ASAP7_* $master]} {
      set signature [list block $cell $pin]
    } else {
      set key [eco_gate_key $side $cell]
      if {$side eq "new" && [dict exists $::eco_old(gates) $key]} {
        set signature [list gate [dict get $::eco_old(gates) $key] $pin]
      } elseif {$side eq "old"} {
        set signature [list gate $cell $pin]
      } else {
        set signature [list new $cell $pin]
      }
    }
  }
  dict set state(signature) $net $signature
  return $signature
}

proc eco_gate_key {side cell} {
  upvar #0 ::eco_$side state
  set master [dict get $state(cells) $cell master]
  set outputs [eco_output_pins $master]
  set inputs {}
  dict for {pin net} [dict get $state(cells) $cell pins] {
    if {$pin ni $outputs} {
      lappend inputs $pin [eco_signature $side $net]
    }
  }
  return [list $master {*}[lsort -stride 2 -index 0 $inputs]]
}

# The old netlist's gates by key, for those that still stand in the database
proc eco_index_old {} {
  set block [flow_block]
  set ::eco_old(gates) [dict create]
  dict for {cell data} $::eco_old(cells) {
    set master [dict get $data master]
    if {[eco_is_register $master] || ![string match *_ASAP7_* $master]} {
      continue
    }
    if {[$block findInst [eco_db_name $cell]] eq "NULL"} {
      continue
    }
    dict set ::eco_old(gates) [eco_gate_key old $cell] $cell
  }
}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# Loads both netlists and gathers, for every register of the new netlist
# whose name matches one of the patterns, the new gates in front of it
proc eco_collect {old_netlist new_netlist patterns} {
  foreach side {old new} path [list $old_netlist $new_netlist] {
    set netlist [eco_read_netlist $path]
    array unset ::eco_$side
    set ::eco_${side}(cells)     [dict get $netlist cells]
    set ::eco_${side}(drivers)   [eco_drivers $netlist]
    set ::eco_${side}(signature) [dict create]
  }
  eco_index_old

  set ::eco_registers {}
  set ::eco_gates     [dict create]
  dict for {cell data} $::eco_new(cells) {
    if {![eco_is_register [dict get $data master]]} {
      continue
    }
    set register [eco_register_name $cell]
    set chosen 0
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        set chosen 1
      }
    }
    if {!$chosen} {
      continue
    }
    lappend ::eco_registers $cell
    set pending {}
    dict for {pin net} [dict get $data pins] {
      if {$pin ne "CLK" && $pin ni [eco_output_pins [dict get $data master]]} {
        lappend pending $net
      }
    }
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      set signature [eco_signature new $net]
      if {[lindex $signature 0] ne "new" || [dict exists $::eco_gates [lindex $signature 1]]} {
        continue
      }
      set gate [lindex $signature 1]
      dict set ::eco_gates $gate 1
      set master [dict get $::eco_new(cells) $gate master]
      dict for {pin input} [dict get $::eco_new(cells) $gate pins] {
        if {$pin ni [eco_output_pins $master]} {
          lappend pending $input
        }
      }
    }
  }
  foreach pattern $patterns {
    set matched 0
    foreach cell $::eco_registers {
      if {[string match $pattern [eco_register_name $cell]]} {
        set matched 1
      }
    }
    if {!$matched} {
      error "eco: no register of the new netlist matches $pattern"
    }
  }
  puts "eco: [llength $::eco_registers] registers, [dict size $::eco_gates] new gates"
}

# Database net for a signature of the new netlist
proc eco_net_of {signature} {
  set block [flow_block]
  lassign $signature kind name pin
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: port $name is not in the database"
      }
      return [$bterm getNet]
    }
    register {
      set inst [eco_register_inst $name]
      set iterm [$inst findITerm $pin]
    }
    block - gate {
      set inst [$block findInst [eco_db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [eco_db_name $pin]]
      }
    }
    new {
      return [dict get $::eco_new_nets $name $pin]
    }
  }
  if {$iterm eq "NULL"} {
    error "eco: pin $pin of $name is not in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${::eco_prefix}[string map {. _ [ _ ] _ $ _} [[$iterm getInst] getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A register of the database by its RTL name
proc eco_register_inst {name} {
  if {![info exists ::eco_register_index]} {
    foreach inst [[flow_block] getInsts] {
      if {[eco_is_register [[$inst getMaster] getName]]} {
        dict set ::eco_register_index [eco_register_name [flow_plain_name $inst]] $inst
      }
    }
  }
  if {![dict exists $::eco_register_index $name]} {
    error "eco: register $name is not in the database"
  }
  return [dict get $::eco_register_index $name]
}

# The database escapes the brackets of bus bits in instance names
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# New gate names keep the unit path of the new netlist with the change's prefix
proc eco_new_name {name} {
  if {[regexp {^(.*)\.([^.]+)$} $name -> unit local]} {
    return "$unit.${::eco_prefix}[string trim $local _]"
  }
  return "${::eco_prefix}[string trim $name _]"
}

# Builds the new gates and registers in the database and connects the
# registers' inputs; the registers are scan flops from the start
proc eco_apply {} {
  set block [flow_block]
  set db    [ord::get_db]
  set ::eco_new_nets [dict create]
  set ::eco_added    {}
  set ::eco_rewired  {}
  set ::eco_nets     {}
  set ::eco_touched  {}

  # Outputs of new gates
  dict for {gate -} $::eco_gates {
    set master [dict get $::eco_new(cells) $gate master]
    foreach pin [eco_output_pins $master] {
      set net [odb::dbNet_create $block "[eco_new_name $gate]_$pin"]
      dict set ::eco_new_nets $gate $pin $net
      lappend ::eco_nets $net
    }
  }

  # New registers
  set new_registers {}
  foreach cell $::eco_registers {
    set name [eco_register_name $cell]
    if {[catch {eco_register_inst $name}]} {
      set master [dict get $::eco_new(cells) $cell master]
      if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        error "eco: new register $cell is a $master, which has no scan flop here"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] [eco_db_name $cell]]
      dict set ::eco_register_index $name $inst
      lappend new_registers $inst
      lappend ::eco_added $inst
      set net [odb::dbNet_create $block "${::eco_prefix}[string map {. _ [ _ ] _ $ _} $name]_QN"]
      [$inst findITerm QN] connect $net
      lappend ::eco_nets $net
    }
  }
  set ::eco_new_registers $new_registers

  # New gates
  dict for {gate -} $::eco_gates {
    set master [dict get $::eco_new(cells) $gate master]
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_db_name [eco_new_name $gate]]]
    lappend ::eco_added $inst
    dict for {pin net} [dict get $::eco_new(cells) $gate pins] {
      if {$pin in [eco_output_pins $master]} {
        [$inst findITerm $pin] connect [dict get $::eco_new_nets $gate $pin]
      } else {
        set target [eco_net_of [eco_signature new $net]]
        [$inst findITerm $pin] connect $target
        lappend ::eco_nets $target
      }
    }
  }

  # Register inputs; the clock and the scan pins are joined later
  set unchanged 0
  foreach cell $::eco_registers {
    set inst [eco_register_inst [eco_register_name $cell]]
    set master [dict get $::eco_new(cells) $cell master]
    dict for {pin net} [dict get $::eco_new(cells) $cell pins] {
      if {$pin eq "CLK" || $pin in [eco_output_pins $master]} {
        continue
      }
      set target [eco_net_of [eco_signature new $net]]
      set iterm  [$inst findITerm $pin]
      set old    [$iterm getNet]
      if {$old ne "NULL" && [$old getId] == [$target getId]} {
        incr unchanged
        continue
      }
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_nets $old
        lappend ::eco_rewired $inst
      }
      $iterm connect $target
      lappend ::eco_nets $target
    }
  }
  puts "eco: [llength $new_registers] new registers, [dict size $::eco_gates] new gates,\
    [llength [lsort -unique $::eco_rewired]] registers rewired, $unchanged register inputs unchanged"
}

# Gates that drive nothing any more go, and then those in front of them.
# Nets are held by name, since a swept net is destroyed.
proc eco_sweep {} {
  set block   [flow_block]
  set removed 0
  set ::eco_removed {}
  set pending [lsort -unique [lmap net $::eco_nets {$net getName}]]
  lappend ::eco_touched {*}$pending
  while {[llength $pending] > 0} {
    set next {}
    foreach name $pending {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [eco_is_register [$master getName]] || [$inst isDoNotTouch]} {
          continue
        }
        set used 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set driven [$output getNet]
            if {[llength [$driven getITerms]] > 1 || [llength [$driven getBTerms]] > 0} {
              set used 1
            }
          }
        }
        if {$used} {
          continue
        }
        foreach term [$inst getITerms] {
          set other [$term getNet]
          if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
            continue
          }
          lappend next [$other getName]
          lappend ::eco_touched [$other getName]
        }
        lappend ::eco_removed [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    set pending [lsort -unique $next]
  }

  # Nets left with no pin at all
  set dropped 0
  foreach name [lsort -unique $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "eco: $removed gates removed, $dropped nets dropped"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The change's loads on a release net go behind a buffer of their own once
# they number min_loads or more, so that the release's own paths keep the
# load that they were closed with. Each buffer is named in the unit of the
# net's driver and joins the change's cells.
proc eco_split_taps {min_loads buffer_cell} {
  set block [flow_block]
  set own   [dict create]
  foreach inst $::eco_added {
    dict set own [$inst getName] 1
  }
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set pins   {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dict exists $own [$inst getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$driver ne "" && ![dict exists $own [$driver getName]] && [llength $pins] >= $min_loads} {
      lappend splits [list [$driver getName] $pins]
    }
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach split $splits {
    lassign $split driver pins
    set unit [expr {[regexp {^(.*\.)[^.]+$} $driver -> prefix] ? $prefix : ""}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name ${unit}${::eco_prefix}tap
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setPlacementStatus NONE
      lappend ::eco_added $inst
    }
  }
  puts "eco: [llength $splits] release nets give the change's loads a buffer of their own"
}

# Each new cell goes to the centre of the cells it connects to, found in a
# few rounds since new cells also connect to each other, and inside the area
# of the first pattern in areas that matches its name. Fill is cleared
# around each place, and only new cells move while the rest of the design is
# locked.
proc eco_place {areas fill_window} {
  set block  [flow_block]
  set places [dict create]
  set bounds [dict create]
  foreach inst $::eco_added {
    set name [flow_plain_name $inst]
    set found 0
    foreach {pattern area} $areas {
      if {[string match $pattern $name]} {
        dict set bounds [$inst getName] [lmap value $area {flow_dbu $value}]
        set found 1
        break
      }
    }
    if {!$found} {
      error "eco: no placement area matches $name"
    }
    lassign [dict get $bounds [$inst getName]] x0 y0 x1 y1
    dict set places [$inst getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $::eco_added {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[$neighbour getId] == [$inst getId]} {
            continue
          }
          if {[dict exists $places [$neighbour getName]]} {
            lassign [dict get $places [$neighbour getName]] x y
          } else {
            lassign [flow_inst_location $neighbour] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        lassign [dict get $bounds [$inst getName]] x0 y0 x1 y1
        set x [expr {min(max($sum_x / $count, $x0), $x1)}]
        set y [expr {min(max($sum_y / $count, $y0), $y1)}]
        dict set places [$inst getName] [list $x $y]
      }
    }
  }

  # Fill around each place
  set window [flow_dbu $fill_window]
  set cleared 0
  set ::eco_fill_removed {}
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [flow_inst_location $inst] fill_x fill_y
    dict for {name place} $places {
      lassign $place x y
      if {abs($fill_x - $x) <= $window && abs($fill_y - $y) <= $window} {
        lappend ::eco_fill_removed [$inst getName]
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }

  # Only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $::eco_added {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set moved 0.0
  foreach inst $::eco_added {
    lassign [dict get $places [$inst getName]] x y
    lassign [flow_inst_location $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  puts "eco: [llength $::eco_added] cells placed, $cleared fill cells cleared,    at most [format %.2f [flow_microns $moved]] um from their aim"
}

# -----------------------------------------------------------------------------
# Clock and scan of the new registers
# -----------------------------------------------------------------------------

# Each new register takes the clock, and the scan enable, of the nearest
# register of the domain named
proc eco_nearest_register {inst domain} {
  lassign [flow_inst_location $inst] x y
  set best ""
  set best_distance 0
  foreach other [[flow_block] getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || $other in $::eco_new_registers} {
      continue
    }
    if {[flow_scan_is_excluded $other] || ![string match $::eco_unit_pattern [flow_plain_name $other]]} {
      continue
    }
    lassign [flow_inst_location $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[flow_clock_domain $other] ne $domain} {
        continue
      }
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of $domain near [$inst getName]"
  }
  return $best
}

# Driver of a net, or "" for a net driven by a port
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net reached from the port named through buffers alone, so that no
# clock gate or enable lies on the way
proc eco_buffered_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# An instance whose name matches one of the patterns
proc eco_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [flow_plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Nearest register to a place whose pin is fed from the port through
# buffers alone
proc eco_nearest_fed {x y pin port exclude} {
  set best ""
  set best_distance 0
  foreach other [[flow_block] getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || $other in $exclude} {
      continue
    }
    lassign [flow_inst_location $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || ![eco_buffered_from $net $port]} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no register near the change takes $pin from $port through buffers"
  }
  return $best
}

# The new registers whose names match the patterns take their clock (or
# scan enable) from a leaf buffer of their own, on the parent net of the
# leaf of the nearest register whose pin is fed from the port through
# buffers alone, and of the master given or else that leaf's. A leaf of the
# release loaded with all of them would be late, and its registers' hold
# would shrink. Any other new register joins the leaf of its nearest such
# register.
proc eco_new_leaf {pin port name patterns {master ""}} {
  set block  [flow_block]
  set leaves {}
  foreach inst $::eco_new_registers {
    if {[eco_matches $inst $patterns]} {
      lappend leaves $inst
    } else {
      set neighbour [eco_nearest_fed {*}[flow_inst_location $inst] $pin $port $::eco_new_registers]
      set net [[$neighbour findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      lappend ::eco_touched [$net getName]
      puts "eco: [flow_plain_name $inst] $pin from the leaf of [flow_plain_name $neighbour]"
    }
  }
  if {[llength $leaves] == 0} {
    error "eco: no new register matches $patterns"
  }

  lassign [flow_centre $leaves] x y
  set best   [eco_nearest_fed $x $y $pin $port $::eco_new_registers]
  set leaf   [[$best findITerm $pin] getNet]
  set driver [[eco_driver $leaf] getInst]
  set parent [[$driver findITerm A] getNet]
  set master [expr {$master eq "" ? [$driver getMaster] : [[ord::get_db] findMaster $master]}]

  set buffer [odb::dbInst_create $block $master "${::eco_prefix}${name}_buffer"]
  set net    [odb::dbNet_create $block "${::eco_prefix}${name}"]
  if {[$leaf getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach inst $leaves {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::eco_added $buffer
  lappend ::eco_touched [$parent getName] [$net getName]
  puts "eco: $name of [llength $leaves] registers from [$buffer getName] ([$master getName]) on the parent\
    of [flow_plain_name $driver] beside [flow_plain_name $best]"
  return $buffer
}

# The new registers whose names match the patterns join the chain that
# passes nearest to the first of them, in front of its nearest scan flop and
# in an order that walks from neighbour to neighbour. Any other new register
# goes in front of its own nearest scan flop.
proc eco_scan_insert {domain patterns} {
  set group {}
  set alone {}
  foreach inst $::eco_new_registers {
    if {[eco_matches $inst $patterns]} {
      lappend group $inst
    } else {
      lappend alone [list $inst]
    }
  }
  foreach members [concat [list $group] $alone] {
    if {[llength $members] > 0} {
      eco_scan_group $members $domain
    }
  }
}

proc eco_scan_group {remaining domain} {
  set anchor [eco_nearest_register [lindex $remaining 0] $domain]
  lassign [flow_inst_location $anchor] x y
  set order {}
  while {[llength $remaining] > 0} {
    set best ""
    set best_distance 0
    foreach inst $remaining {
      lassign [flow_inst_location $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    lassign [flow_inst_location $best] x y
  }
  set order [lreverse $order]

  set anchor_in [$anchor findITerm SI]
  set previous  [$anchor_in getNet]
  $anchor_in disconnect
  lappend ::eco_touched [$previous getName]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $anchor_in connect $previous
  puts "eco: [llength $order] scan flops in front of [flow_plain_name $anchor]"
}

# Length of every chain, traced back from its scan_out port
proc eco_chain_lengths {} {
  set block   [flow_block]
  set lengths [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net   [$bterm getNet]
    set flops 0
    for {set step 0} {$step < 10000} {incr step} {
      if {[llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "eco: chain $index breaks at net [$net getName]"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set flops -1
        break
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        set net [[$inst findITerm SI] getNet]
      } else {
        set inputs {}
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            lappend inputs $term
          }
        }
        if {[llength $inputs] != 1} {
          error "eco: chain $index passes [$inst getName], which has [llength $inputs] inputs"
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
    dict set lengths $index $flops
  }
  return $lengths
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The wires of every touched net are taken off, so that the router routes
# them again from their pins
proc eco_unroute {} {
  set block [flow_block]
  set count 0
  foreach name [lsort -unique $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: $count nets unrouted"
  return $count
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The extracted wires give the timing, read back from their SPEF as the
# final stage does: taken straight from extraction, the fast corner read
# 20 ps less hold on paths that the change does not touch. The constraints
# are read again so that the port budgets count from the clock arrival on
# the extracted wires.
proc eco_extract_and_report {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::flow_reports/$name.spef
  read_spef $::flow_reports/$name.spef
  foreach mode $::modes {
    read_sdc -mode $mode [flow_mode_sdc $mode]
  }
  set stage_reports $::flow_reports
  foreach corner $::corners {
    set ::flow_reports $stage_reports/$name/$corner
    file mkdir $::flow_reports
    flow_report_timing $corner
  }
  set ::flow_reports $stage_reports
}


# Cells and nets of the release stay as they are: only the change's own
# cells and the nets that they touch may be resized or buffered, for slew
# and load first and then for timing. Returns the cells that repair added or resized.
proc eco_repair {setup_margin hold_margin} {
  set block   [flow_block]
  set own     [dict create]
  foreach inst $::eco_added {
    dict set own [$inst getName] 1
  }
  set open [dict create]
  foreach inst $::eco_added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open [[$iterm getNet] getName] 1
      }
    }
  }
  set before  [dict create]
  set held    {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      lappend ::eco_added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend ::eco_touched [$net getName]
      }
    }
  }
  puts "eco: repair added or resized [llength $changed] cells"
  return $changed
}

# Fill around the cells given is cleared, and they are legalized with the
# rest locked
proc eco_legalize {insts fill_window} {
  set block  [flow_block]
  set window [flow_dbu $fill_window]
  set places {}
  foreach inst $insts {
    lappend places [flow_inst_location $inst]
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [flow_inst_location $inst] fill_x fill_y
    foreach place $places {
      lassign $place x y
      if {abs($fill_x - $x) <= $window && abs($fill_y - $y) <= $window} {
        lappend ::eco_fill_removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set movable [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
