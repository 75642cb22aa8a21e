# =============================================================================
# unit_image.tcl  Picture of a layout with its units in colour
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start image
flow_read_lefs
read_def $flow_results/$::env(FLOW_IMAGE_STAGE).def

set block [flow_block]
set kind  $::env(FLOW_IMAGE_KIND)
set width $::env(FLOW_IMAGE_WIDTH)
set note  #c0c0c0

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Each unit is a highlight group of the viewer, the colour that the viewer
# gives that group, a name and the prefixes of its cells' instance names,
# or patterns where they hold a *
set palette {
  0  #00ff00
  1  #ffff00
  2  #00ffff
  3  #ff00ff
  4  #ff0000
  8  #ffa500
  7  #0000ff
}

switch $kind {
  spine {
    set unit_names {
      "key input"       {u_spine.u_key_input.}
      "merge"           {u_spine.u_merge.}
      "spill"           {u_spine.u_spill.}
      "repair"          {u_spine.u_repair.}
      "register port"   {u_spine.u_reg_core. u_spine.u_reg_port. u_spine.u_reg_reset_sync.}
      "BIST sequencer"  {u_spine.u_bist_sequencer.}
      "command"         {u_spine.u_command.}
    }
  }
  change {
    set unit_names {
      "count unit"             {u_spine.u_error_count.}
      "copied gates"           {*.error_count_* error_count_*}
      "edge-9 flag and clear"  {u_spine.u_merge.bist_edge9_q* u_spine.u_reg_core.error_clear*}
    }
  }
  spares {
    # The spares that a change took are listed in a file, and come first so
    # that the other spares of their clusters take the second colour
    set used {}
    if {[info exists ::env(FLOW_IMAGE_USED)]} {
      set stream [open $::env(FLOW_IMAGE_USED)]
      set used   [split [string trim [read $stream]]]
      close $stream
    }
    set unit_names [list "spares taken by the change" $used "other spare cells" {spare_*}]
  }
  collars {
    set unit_names {}
    set slots [expr {[llength [flow_macros $macro_master]] / 2}]
    for {set slot 0} {$slot < $slots} {incr slot} {
      lappend unit_names "slot $slot collars" [list g_slot\[$slot\].u_active. g_slot\[$slot\].u_shadow.]
    }
  }
  default {
    error "unknown picture kind $kind"
  }
}

if {[llength $unit_names] > [llength $palette]} {
  error "$kind has more units than the picture has colours"
}
set units {}
foreach {group colour} $palette {name prefixes} $unit_names {
  if {$name ne ""} {
    lappend units $group $colour $name $prefixes
  }
}

# Macros and tiles are left as outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  # A cell takes the colour of the first unit that names it
  set plain_name [flow_plain_name $inst]
  set found      0
  foreach {group colour name prefixes} $units {
    foreach prefix $prefixes {
      if {[string first * $prefix] >= 0 ? [string match $prefix $plain_name] : [string first $prefix $plain_name] == 0} {
        gui::highlight_inst [$inst getName] $group
        incr cells($name)
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
}
foreach {group colour name prefixes} $units {
  if {![info exists cells($name)]} {
    error "no cells of $name ($prefixes)"
  }
  puts "$name: $cells($name) cells"
}

# -----------------------------------------------------------------------------
# Area and notes
# -----------------------------------------------------------------------------

set die    [$block getDieArea]
set die_x0 [flow_microns [$die xMin]]
set die_y0 [flow_microns [$die yMin]]
set die_x1 [flow_microns [$die xMax]]
set die_y1 [flow_microns [$die yMax]]
set extra_entries {}

# Spine channel and a strip of each tile column as wide as the channel,
# with the legend in a column in the north-west strip
if {$kind in {spine change spares}} {
  set centre [expr {($die_x0 + $die_x1) / 2}]
  set west   $die_x0
  set east   $die_x1
  foreach tile [flow_macros $macro_master] {
    set box [$tile getBBox]
    if {[flow_microns [$box xMax]] < $centre} {
      set west [expr {max($west, [flow_microns [$box xMax]])}]
    } else {
      set east [expr {min($east, [flow_microns [$box xMin]])}]
    }
  }
  set strip [expr {$east - $west}]
  set area  [list [expr {$west - $strip}] $die_y0 [expr {$east + $strip}] $die_y1]
  set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]

  foreach tile [flow_macros $macro_master] {
    set box [$tile getBBox]
    set x   [expr {[flow_microns [$box xMax]] < $centre ? $west - $strip / 2 : $east + $strip / 2}]
    set y   [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [$tile getName] center $note 16
  }

  # The monitor keep-out has one routing obstruction on each of its layers
  set keep_outs {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set x   [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set keep_outs "$x $y" 1
  }
  foreach point [dict keys $keep_outs] {
    gui::add_label {*}$point "keep-out" center $note 14
  }


  # Each spare cluster is named at its centre, and each spare that the
  # change took is marked, since a single cell is small at this scale
  if {$kind eq "spares"} {
    foreach inst [$block getInsts] {
      if {![regexp {^spare_(.+)_[a-z]+\d+$} [$inst getName] -> cluster]} {
        continue
      }
      lassign [flow_inst_location $inst] x y
      dict lappend places $cluster [list [flow_microns $x] [flow_microns $y]]
      if {[$inst getName] in $used} {
        gui::add_label [flow_microns $x] [flow_microns $y] "\u25cf" center #00ff00 14
      }
    }
    dict for {cluster points} $places {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      gui::add_label [expr {$x + 4}] $y $cluster "left center" $note 13
    }
  }

  lappend extra_entries #505050 "\u25a0" "register fences"
  set legend_x  [expr {$west - $strip + 2}]
  set legend_y  [expr {$die_y1 - 4}]
  set legend_dx 0
  set legend_dy [expr {-26 * $pixel}]
}

# Tile and a band below it for the legend in a row
if {$kind eq "collars"} {
  set band  [expr {0.12 * ($die_y1 - $die_y0)}]
  set area  [list $die_x0 [expr {$die_y0 - $band}] $die_x1 $die_y1]
  set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]

  foreach inst [flow_macros $macro_master] {
    regexp {^g_slot\[(\d+)\]\..*u_(active|shadow)\.} [flow_plain_name $inst] -> slot copy
    set box [$inst getBBox]
    set x   [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set top [flow_microns [$box yMax]]
    gui::add_label $x [expr {$top - 24 * $pixel}] "$copy $slot" center $note 14
  }

  set legend_x  [expr {$die_x0 + 2}]
  set legend_y  [expr {$die_y0 - $band / 2}]
  set legend_dx [expr {260 * $pixel}]
  set legend_dy 0
}

# -----------------------------------------------------------------------------
# Legend and picture
# -----------------------------------------------------------------------------

set entries {}
foreach {group colour name prefixes} $units {
  lappend entries $colour "\u25a0" $name
}
lappend entries $note "\u25a1" "other cells" {*}$extra_entries
foreach {colour swatch name} $entries {
  gui::add_label $legend_x $legend_y $swatch "left center" $colour 18
  gui::add_label [expr {$legend_x + 30 * $pixel}] $legend_y $name "left center" $note 18
  set legend_x [expr {$legend_x + $legend_dx}]
  set legend_y [expr {$legend_y + $legend_dy}]
}

# Routing, pins, obstructions and physical cells are left out. Only the
# spine's register fences are drawn; the tile's collar fences would hide
# the colours.
save_image -area $area -width $width \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/Placement false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option [list Misc/Regions [expr {$kind in {spine change}}]] \
  $::env(FLOW_IMAGE)
