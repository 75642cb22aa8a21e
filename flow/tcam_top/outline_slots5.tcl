# =============================================================================
# outline_slots5.tcl  Layout settings of the 5-slot top (release 3.0)
# =============================================================================

# The settings in which the 5-slot derivative differs from releases 1.0
# to 1.3, read over setup.tcl and the grade's file (Mafikeng-TCAM Design
# Specification, section 17).

# -----------------------------------------------------------------------------
# Common
# -----------------------------------------------------------------------------

# The flow library's flow_package_value is defined again to read the
# derivative's patched package.
# The chain counts that setup.tcl took from the release's package are set
# again under Placement.
source $::env(FLOW_ROOT)/flow/package_slots5.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The spine channel holds the monitor keep-out, 1 to 26 um east of the
# centre line, with 1 um to the east tiles as on its west side. The tiles
# are mirrored about the centre line, so the channel is twice 27 um. The
# channel between the tiles is the most allowed. The die follows from the
# routed tile (241.97 x 124.20 um) as in setup.tcl:
#   width    2.16 + 241.97 + 54.00 + 241.97 + 2.16          = 542.27 um
#   height   2.16 + 124.20 + 11.98 + 124.20 + 2.33          = 264.87 um
set spine_width         54.0
set tile_channel        12.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# The tiles' centre lines stand 295.97 um apart. M7 keeps release 2.0's
# pitch of about 5.2 um, which doubled the M6 to M7 vias at each tile
# supply pin, in 56 pitches of 5.285 um. M9 takes 8 pitches of 37.00 um,
# 15 straps a rail, because the drop estimate of the placed top, with the
# tiles at 55 mW over the March window, read 0.81% at 6 pitches of
# 49.33 um and 0.69% at 8. Both counts are even, so a pair stands on the
# spine's centre line.
set m7_pitches_across   56
set m9_pitches_across   8
set m8_strap_pitch      5.4

# The M7 pairs leave no strap over the 1.08 um of core beside the outer
# tile edges, so the core grid keeps clear of those strips
set tile_outer_halo     1.62

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------

# Cell power of the 5-slot tile at 1.0 GHz for the flow's own drop, from
# report_power at SS with default activity (cells and clock, macros apart)
# on the routed tile: 18.1 mW at 1.2 GHz. The same report gives the routed
# four-slot tile's 11.0 mW.
set tile_cell_power     15.1e-3

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The chains again, from the patched package
set tile_scan_ports     [expr {[flow_package_value TILES] * [flow_package_value TILE_CHAINS]}]
set spine_core_chains   [flow_package_value SPINE_CHAINS]
set scan_chains         [list \
  core_clk [list $tile_scan_ports $spine_core_chains] \
  reg_clk  [list [expr {$tile_scan_ports + $spine_core_chains}] [flow_package_value REG_CHAINS]]]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each spare flop joins its scan chain where the steps into and out of it
# add the least wire
set spare_chain_join        least_wire

# Five grid rows in the 265 um die stand 52.5 um apart and left a placed
# cell 29.2 um from the nearest cluster centre; six bring the rows to
# 43.8 um apart, as in release 2.0's die. A flop pair that joined a
# register 9 um from its place stood 7.3 um from its cluster's centre, so
# the pair joins a register only within 7 um.
set spare_rows              6
set spare_flop_reach        7.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The spare flops stay off the clock nets while the tree is built and then
# join the leaves of their nearest registers, as in release 2.0
set spare_flops_after_tree  1
