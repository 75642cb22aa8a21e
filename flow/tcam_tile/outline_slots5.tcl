# =============================================================================
# outline_slots5.tcl  Layout settings of the 5-slot tile (release 3.0)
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

# Sizes from the macros and the data flow, at most 30,200 um2 a tile:
#   slot channel  two collars of 4.5 um and 3 um between them for the
#                 slot compare, as in release 2.0                 12.0 um
#   pin column    the port registers, as in release 2.0           12.0 um
#   core width    pin column and five pairs of 16.72 + 12 + 16.72
#                 um on the site grid                             239.81 um
#   south band    the 14,044.8 um2 of macros and about 1,820 um2
#                 of placed cells and taps at 54% need 122.5 um of
#                 core height. 452 rows (122.04 um) are the most
#                 rows, 4 more than a multiple of 8, that keep the
#                 tile within its 30,200 um2.                     38.0 um
#   pin pitch     every sixth M4 track, as in release 2.0, which
#                 keeps even 213 pins 55 um below the north edge  0.288 um
# The tile is then 241.97 x 124.20 um (30,053 um2).
set south_band          38.0
set pin_column_width    12.0
set slot_channel_width  12.0
set collar_width        4.5
set pin_pitch           0.288

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The chains again, from the patched package
set scan_chains         [list core_clk [list 0 [flow_package_value TILE_CHAINS]]]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each spare flop joins its scan chain where the steps into and out of it
# add the least wire
set spare_chain_join        least_wire

# With release 2.0's plan the 38 um band (one row half way up) and the
# 122 um pin column (clusters a quarter and three quarters up) left cells
# 30.5 um from a cluster centre, beyond the 30 um rule. The band takes two
# rows, a quarter and three quarters up, and the column three clusters,
# which bring the furthest place down to about 25 um.
set spare_band_depths       {0.25 0.75}
set spare_column_places     {column_south 0.1667 column_middle 0.5 column_north 0.8333}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The spare flops stay off the clock nets while the tree is built and then
# join the leaves of their nearest registers, as in release 2.0
set spare_flops_after_tree  1
