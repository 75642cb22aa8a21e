# =============================================================================
# spares.tcl  Spare cell plan of the lookup tile
# =============================================================================

# -----------------------------------------------------------------------------
# Cell mix
# -----------------------------------------------------------------------------

# One cluster: kind, master and count. Gates are RVT for leakage; the flops
# and the buffer are LVT like the design's registers and clock buffers. The
# kit has no 2:1 multiplexer, so the mux kind is an AO22 with one of the
# inverters on its select.
set spare_mix {
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx4_ASAP7_75t_L    1
  nand   NAND2x1_ASAP7_75t_R  2
  nor    NOR2x1_ASAP7_75t_R   2
  and    AND2x2_ASAP7_75t_R   1
  or     OR2x2_ASAP7_75t_R    1
  xor    XOR2x1_ASAP7_75t_R   1
  xnor   XNOR2x1_ASAP7_75t_R  1
  aoi    AOI22x1_ASAP7_75t_R  1
  oai    OAI22x1_ASAP7_75t_R  1
  mux    AO22x1_ASAP7_75t_R   2
  ao     AO21x1_ASAP7_75t_R   1
  flop   SDFHx1_ASAP7_75t_L   2
  tielo  TIELOx1_ASAP7_75t_R  1
  tiehi  TIEHIx1_ASAP7_75t_R  1
}

set spare_clock_port     core_clk
set spare_cluster_width  3.0
set spare_clearance      1.0
set spare_chain_reach    10.0
set spare_flop_reach     10.0

# Furthest logic cell from the nearest cluster centre, and furthest spare
# from its own
set spare_distance_limit 30.0
set spare_spread_limit   7.2

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set spare_core [[flow_block] getCoreArea]
set spare_core_x0 [flow_microns [$spare_core xMin]]
set spare_core_y0 [flow_microns [$spare_core yMin]]
set spare_core_x1 [flow_microns [$spare_core xMax]]

# Slot channels: the free middle between the two collars, a quarter and
# three quarters up the macros
foreach inst [flow_macros $macro_master] {
  regexp {^g_slot\[(\d+)\]\..*u_(active|shadow)\.} [flow_plain_name $inst] -> slot copy
  set spare_edge($copy,$slot) [$inst getBBox]
}
foreach slot [lsort -integer [lsort -unique [lmap key [array names spare_edge] {lindex [split $key ,] 1}]]] {
  set active  $spare_edge(active,$slot)
  set shadow  $spare_edge(shadow,$slot)
  set x       [flow_microns [expr {([$active xMax] + [$shadow xMin]) / 2}]]
  set height  [flow_microns [$active dy]]
  set macro_y [flow_microns [$active yMin]]
  spare_cluster slot${slot}_south $x [expr {$macro_y + 0.25 * $height}]
  spare_cluster slot${slot}_north $x [expr {$macro_y + 0.75 * $height}]
}

# South band: five clusters evenly across the core east of the pin column,
# in one row half way up to the macros. A deeper band may take more rows
# (spare_band_depths, as fractions of the band's height), numbered on from
# the south row.
set spare_column [lindex [[[flow_block] findRegion pin_column] getBoundaries] 0]
set spare_band_x0 [flow_microns [$spare_column xMax]]
set spare_bands   5
if {![info exists spare_band_depths]} {
  set spare_band_depths {0.5}
}
set spare_band_index 0
foreach depth $spare_band_depths {
  set spare_band_y [expr {$spare_core_y0 * (1 - $depth) + $macro_y * $depth}]
  for {set band 0} {$band < $spare_bands} {incr band} {
    spare_cluster band$spare_band_index \
      [expr {$spare_band_x0 + ($band + 0.5) * ($spare_core_x1 - $spare_band_x0) / $spare_bands}] $spare_band_y
    incr spare_band_index
  }
}

# Pin column: a quarter and three quarters up, inside its fence, unless
# the outline names other places (spare_column_places, name and fraction
# of the column's height)
if {![info exists spare_column_places]} {
  set spare_column_places {column_south 0.25 column_north 0.75}
}
set spare_column_x  [flow_microns [expr {([$spare_column xMin] + [$spare_column xMax]) / 2}]]
set spare_column_y0 [flow_microns [$spare_column yMin]]
set spare_column_dy [flow_microns [$spare_column dy]]
foreach {name fraction} $spare_column_places {
  spare_cluster $name $spare_column_x [expr {$spare_column_y0 + $fraction * $spare_column_dy}] pin_column
}

# Beside the registers of the tile control and of the BIST engine
spare_cluster control {*}[spare_unit_centre u_control. registers] pin_column
spare_cluster bist    {*}[spare_unit_centre u_bist. registers]
