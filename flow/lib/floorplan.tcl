# =============================================================================
# floorplan.tcl  Grids, macros, pins, keep-outs and fences of a floorplan
# =============================================================================

# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------

# Value on the grid origin + n * pitch, rounded up or down
proc flow_snap {value origin pitch {direction up}} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

# Origin and pitch in microns of a layer's tracks across its direction
proc flow_track_pattern {layer_name} {
  set block [flow_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [flow_microns [lindex $lines 0]] \
    [flow_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc flow_place_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc flow_macro_size {inst} {
  set master [$inst getMaster]
  return [list [flow_microns [$master getWidth]] [flow_microns [$master getHeight]]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Port names that match a pattern, buses in bit order
proc flow_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins of a group along one die edge, from start upwards or eastwards, each
# on a track of its layer; returns the next free position
proc flow_place_edge_pins {pins edge start pitch layer length} {
  lassign [flow_track_pattern $layer] origin step
  set die [[flow_block] getDieArea]
  switch $edge {
    west  { set fixed [expr {[flow_microns [$die xMin]] + $length / 2.0}] }
    east  { set fixed [expr {[flow_microns [$die xMax]] - $length / 2.0}] }
    south { set fixed [expr {[flow_microns [$die yMin]] + $length / 2.0}] }
    north { set fixed [expr {[flow_microns [$die yMax]] - $length / 2.0}] }
  }
  set width    [flow_pin_width $layer]
  set position $start
  foreach pin $pins {
    set track [flow_snap $position $origin $step up]
    if {$edge in {west east}} {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $track] -pin_size [list $length $width]
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $track $fixed] -pin_size [list $width $length]
    }
    set position [expr {$track + $pitch}]
  }
  return $position
}

proc flow_pin_width {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [flow_microns [$layer getWidth]]
}

proc flow_find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name is in no library"
}

# Centre of a macro pin across its edge, from the master's origin
proc flow_pin_offset {master_name pin} {
  set master [[ord::get_db] findMaster $master_name]
  set box    [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  return [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Placement blockage over a box, with the rows under it cut, so that neither
# cells nor the taps and endcaps placed later stand in it
proc flow_keep_out {x0 y0 x1 y1} {
  set block [flow_block]
  set box   [odb::Rect [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set left    [expr {max(0, ([$box xMin] - $origin_x) / $spacing)}]
    set right   [expr {min($sites, ([$box xMax] - $origin_x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
    }
    if {$right < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $right}] $spacing
    }
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

# Exclusive region over a box, holding the standard cells whose names start
# with one of the prefixes, or only their registers; returns the number of cells
proc flow_fence {name prefixes x0 y0 x1 y1 {cells all}} {
  set block  [flow_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]
  set group  [odb::dbGroup_create $region $name]
  set count  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ($cells eq "registers" && ![regexp {^(DFF|SDF)} [$master getName]])} {
      continue
    }
    set cell [flow_plain_name $inst]
    foreach prefix $prefixes {
      if {[string first $prefix $cell] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  return $count
}

# Cells that repair put inside a fence, mostly buffers, join its group, so
# that legalizing leaves them where they stand instead of moving them out
proc flow_join_fences {} {
  set block  [flow_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [flow_inst_location $inst] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "fences joined by $joined cells"
}
