# =============================================================================
# floorplan.tcl  Outline, tiles, pins and keep-outs of the lookup block top
# =============================================================================

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

foreach inst [flow_macros $macro_master] {
  if {![regexp {^u_tile_(s|n)(w|e)$} [flow_plain_name $inst] -> row column]} {
    error "tile [$inst getName] has no place in the floorplan"
  }
  set tile($row$column) $inst
}
if {[array size tile] != [flow_package_value TILES]} {
  error "[array size tile] tiles found"
}

set site       [flow_find_site asap7sc7p5t]
set site_width [flow_microns [$site getWidth]]
set row_height [flow_microns [$site getHeight]]
lassign [flow_macro_size $tile(sw)] tile_width tile_height

# West tiles mirrored about the spine, so that every tile's pin edge faces it
set west_x  $tile_margin
set east_x  [flow_snap [expr {$west_x + $tile_width + $spine_width}] $core_margin $site_width up]
set spine_x [expr {$west_x + $tile_width}]
set centre  [expr {($spine_x + $east_x) / 2.0}]

# Every tile stands on the M4 pitch, so that its pins meet the top's tracks
set m4_pitch [flow_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set south_y  [flow_snap $tile_margin 0 $m4_pitch up]
set north_y  [flow_snap [expr {$south_y + $tile_height + $tile_channel}] 0 $m4_pitch down]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die_width   [expr {$east_x + $tile_width + $tile_margin}]
set core_rows   [expr {int(ceil(($north_y + $tile_height + $north_margin - 2 * $core_margin) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Mirrored copies on the same tracks as the others
flow_place_macro $tile(sw) $west_x $south_y MY
flow_place_macro $tile(nw) $west_x $north_y MY
flow_place_macro $tile(se) $east_x $south_y R0
flow_place_macro $tile(ne) $east_x $north_y R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# South edge, centred on the spine: register port, its clock and reset, key,
# core clock and reset at the clock root, then test
set south_groups [list \
  [flow_ports reg_*] \
  [list reg_clk reg_rst_n] \
  [flow_ports key_*] \
  [list core_clk core_rst_n] \
  [concat scan_en test_mode [flow_ports scan_in*] [flow_ports scan_out*]]]

set pins 0
foreach group $south_groups {
  incr pins [llength $group]
}
set span [expr {($pins - 1) * $pin_pitch + ([llength $south_groups] - 1) * $pin_group_gap}]
set x    [expr {$centre - $span / 2.0}]
foreach group $south_groups {
  set x [expr {[flow_place_edge_pins $group south $x $pin_pitch $pin_layer $pin_length] - $pin_pitch + $pin_group_gap}]
}
if {$centre - $span / 2.0 < $spine_x || $x - $pin_group_gap > $east_x} {
  error "south pins run past the spine"
}

# North edge, west of the monitor keep-out, beside the output registers
set results [flow_ports result_*]
set span    [expr {([llength $results] - 1) * $pin_pitch}]
flow_place_edge_pins $results north [expr {($spine_x + $centre) / 2.0 - $span / 2.0}] \
  $pin_pitch $pin_layer $pin_length

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The key, tag and valid registers (edge 0) stand at the south end of the
# spine and the result registers (edge 10) at its north end, west of the
# monitor: the path across the spine then lies between registers and takes a
# whole cycle, and the port paths stay short
set key_pins [flow_ports key_*]
set key_west [flow_microns [[[[flow_block] findBTerm [lindex $key_pins 0]] getBBox] xMin]]
set key_east [flow_microns [[[[flow_block] findBTerm [lindex $key_pins end]] getBBox] xMax]]
flow_fence input_registers $input_registers \
  [expr {$key_west - $port_register_side}] $core_margin \
  [expr {$key_east + $port_register_side}] [expr {$core_margin + $port_register_depth}] registers
flow_fence output_registers $output_registers \
  $spine_x [expr {$die_height - $core_margin - $port_register_depth}] \
  [expr {$centre + $monitor_offset}] [expr {$die_height - $core_margin}] registers

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# The spine is placed flat in its own channel: no cells beside or between the
# tiles
flow_keep_out $core_margin $core_margin $spine_x [expr {$die_height - $core_margin}]
flow_keep_out $east_x $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]

# Thermal and process monitor at the north edge, east of the centre line: no
# cells and no routes up to M7
set monitor [list [expr {$centre + $monitor_offset}] [expr {$die_height - $monitor_size}] \
  [expr {$centre + $monitor_offset + $monitor_size}] $die_height]
flow_keep_out {*}$monitor
foreach layer $monitor_layers {
  create_obstruction -region $monitor -layer $layer
}

# The 2 um of rows between the monitor and the north-east tile could only be
# reached from below: keep them free too
flow_keep_out [lindex $monitor 2] [lindex $monitor 1] $east_x [expr {$die_height - $core_margin}]

# Taps and endcaps, with rows cut around the tiles
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
