# =============================================================================
# spares.tcl  Spare cell plan of the lookup block top
# =============================================================================

# -----------------------------------------------------------------------------
# Cell mix
# -----------------------------------------------------------------------------

# One cluster: kind, master and count, as in the tile but with two
# qualified ORs: the spine holds the register decode and read multiplexing,
# where a fix adds one a bit of a field, and the repair qualifiers. Gates
# are RVT for leakage; the flops and the buffer are LVT like the spine's
# registers. The mux kind is an AO22 with one of the inverters on its
# select.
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
  ao     AO21x1_ASAP7_75t_R   2
  flop   SDFHx1_ASAP7_75t_L   2
  tielo  TIELOx1_ASAP7_75t_R  1
  tiehi  TIEHIx1_ASAP7_75t_R  1
}

set spare_clock_port     core_clk
set spare_cluster_width  3.0
set spare_clearance      1.0
set spare_chain_reach    10.0

# A flop pair beside a register up to 10 um from its cluster's place ended
# 7.7 um from the centre once legalized, beyond the 7.2 um rule, so a pair
# joins a register only within 7 um
set spare_flop_reach     [expr {[info exists spare_flop_reach] ? $spare_flop_reach : 7.0}]

# Furthest logic cell from the nearest cluster centre, and furthest spare
# from its own
set spare_distance_limit 30.0
set spare_spread_limit   7.2

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Spine channel: between the west tiles' east edge and the east tiles' west
# edge, over the whole core height
set spare_spine_x0 0.0
set spare_spine_x1 inf
foreach inst [flow_macros $macro_master] {
  set box [$inst getBBox]
  if {[string match *w [flow_plain_name $inst]]} {
    set spare_spine_x0 [expr {max($spare_spine_x0, [flow_microns [$box xMax]])}]
  } else {
    set spare_spine_x1 [expr {min($spare_spine_x1, [flow_microns [$box xMin]])}]
  }
}
set spare_core    [[flow_block] getCoreArea]
set spare_core_y0 [flow_microns [$spare_core yMin]]
set spare_core_dy [flow_microns [$spare_core dy]]

# Grid: two columns a quarter and three quarters across the spine, five rows
# evenly up it unless the outline sets spare_rows. The north-east place
# falls on the monitor keep-out and moves south of it.
if {![info exists spare_rows]} {
  set spare_rows 5
}
for {set row 0} {$row < $spare_rows} {incr row} {
  set y [expr {$spare_core_y0 + ($row + 0.5) * $spare_core_dy / $spare_rows}]
  spare_cluster west$row [expr {$spare_spine_x0 + 0.25 * ($spare_spine_x1 - $spare_spine_x0)}] $y
  spare_cluster east$row [expr {$spare_spine_x0 + 0.75 * ($spare_spine_x1 - $spare_spine_x0)}] $y
}

# Beside the register core, the repair control, the spill table and the
# merge, at the centre of each unit's cells. A field added to a read word
# takes one qualified OR a bit in front of the read data register, so that
# register has a cluster of its own at the centre of its flops.
spare_cluster reg_core {*}[spare_unit_centre u_spine.u_reg_core.]
spare_cluster read_data {*}[spare_unit_centre u_spine.u_reg_core.read_data registers]
spare_cluster repair   {*}[spare_unit_centre u_spine.u_repair.]
spare_cluster spill    {*}[spare_unit_centre u_spine.u_spill.]
spare_cluster merge    {*}[spare_unit_centre u_spine.u_merge.]

# -----------------------------------------------------------------------------
# Register clock
# -----------------------------------------------------------------------------

# The register port runs on reg_clk, and a state bit added to its handshake
# on a core_clk flop would be a new crossing. The grid cluster nearest the
# port's registers therefore takes its flop pair on reg_clk, beside one of
# those registers and on the reg_clk chain.
lassign [spare_unit_centre u_spine.u_reg_port. registers] spare_port_x spare_port_y
set spare_port_cluster ""
foreach cluster $spare_clusters {
  lassign $cluster name x y
  if {![regexp {^(west|east)\d+$} $name]} {
    continue
  }
  set distance [expr {abs($x - $spare_port_x) + abs($y - $spare_port_y)}]
  if {$spare_port_cluster eq "" || $distance < $spare_port_distance} {
    set spare_port_cluster  $name
    set spare_port_distance $distance
  }
}
set spare_flop_clocks [dict create $spare_port_cluster reg_clk]
