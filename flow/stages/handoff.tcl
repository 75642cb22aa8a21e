# =============================================================================
# handoff.tcl  Plain constraints of one mode and the block abstract
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start handoff

# One mode a session, so that the SDC written holds that mode alone with
# its port budgets resolved to numbers
set modes   [list $env(FLOW_MODE)]
set corners {ss}
set ::clock_tree_built 1
flow_read_stage 5_final

set handoff $env(FLOW_HANDOFF)
file mkdir $handoff
write_sdc $handoff/${design}_$env(FLOW_MODE).sdc

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The first session of the top also writes the abstract
if {[info exists env(FLOW_WRITE_LEF)] && $env(FLOW_WRITE_LEF)} {

  # The abstract is written from this session's copy of the design, which is
  # not saved. Its obstructions are the shapes of each layer, merged, so that
  # M8 and M9 show only the straps and the chip can use the room between them.
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  # Clock ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }

  # The monitor keep-out is held in the layout by routing obstructions. In the
  # abstract it must stay open on those layers, for the chip's monitor and its
  # wiring, so the obstructions are taken out and every other part of the
  # die is closed on those layers.
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $monitor_layers} {
      continue
    }
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set keepouts [lsort -unique $keepouts]
  if {[llength $keepouts] != 1} {
    error "$design has [llength $keepouts] routing obstructions on $monitor_layers, one monitor keep-out expected"
  }

  set keepout [lindex $keepouts 0]
  lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
  set die [$block getDieArea]
  set closed [list \
    [list [$die xMin]     [$die yMin]       [$die xMax]     $keepout_bottom] \
    [list [$die xMin]     $keepout_bottom   $keepout_left   [$die yMax]] \
    [list $keepout_right  $keepout_bottom   [$die xMax]     [$die yMax]] \
    [list $keepout_left   $keepout_top      $keepout_right  [$die yMax]]]
  foreach layer $monitor_layers {
    foreach rect $closed {
      lassign $rect left bottom right top
      if {$right > $left && $top > $bottom} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
      }
    }
  }

  # The writer counts each pin's own shape into the obstruction of its
  # layer, and a cut made here in the database does not survive it. The
  # written text is therefore cut back afterwards around each signal pin and
  # out to the die edge (abstract_lef.tcl).
  set written $flow_reports/${design}_written.lef
  write_abstract_lef $written
  puts "abstract: keep-out [join [lmap value $keepout {flow_microns $value}] { }] um open on $monitor_layers"

  # The technology sets USEMINSPACING OBS OFF, so the chip's router spaces an
  # obstruction as metal of its own width, and the layer's table asks 0.072 um
  # on M5. The block's own M5 wires run on the tracks beside some pins, 0.024
  # um away, so the obstruction must stay there. It is kept under
  # DESIGNRULEWIDTH 0.024 up to the wide spacing, and cut at 0.024 um.
  source $flow_root/scripts/abstract_lef.tcl
  set abstract [lef_read $written]
  set rules    [lef_layer_rules $platform/lef/asap7_tech_1x_201209.lef]
  set opened   [lef_open_pins $abstract $rules]

  # The writer also lists the cells' threshold-voltage implant layers as
  # obstructions, about 12,000 rectangles that no chip router reads and
  # that change with every placed cell; only wiring layers are kept
  set other    [lef_other_layers $abstract [lef_wiring_layers $platform/lef/asap7_tech_1x_201209.lef]]
  lef_write $handoff/$design.lef [lef_text $abstract [dict merge $other $opened]]
  puts "abstract: obstructions on [join [dict keys $other] {, }] left out"
  dict for {key rects} $opened {
    set layer [lindex $key 0]
    puts "abstract: $key obstruction of [llength $rects] rectangles, from [llength [dict get $abstract obstructions $layer]]\
      written, around [llength [lef_signal_pins $abstract]] signal pins"
  }
}
