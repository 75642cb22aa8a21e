# =============================================================================
# setup.tcl  Layout settings of the lookup tile
# =============================================================================

# -----------------------------------------------------------------------------
# Common
# -----------------------------------------------------------------------------

set design              tcam_tile
set platform            $::env(FLOW_HOME)/platforms/asap7
set vt_flavors          {LVT RVT SLVT}
set macro_master        fakeram_256x128
set macro_lefs          [list $platform/lef/$macro_master.lef]
set macro_lib           $platform/lib/NLDM/$macro_master.lib
set macro_libs          [dict create ss $macro_lib tt $macro_lib ff $macro_lib]
set modes               {func mbist shift}
set corners             {ss}
set corner_tag(ss)      SS
set corner_tag(tt)      TT
set corner_tag(ff)      FF
set dont_use            {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers       M2-M6
set clock_layers        M4-M6

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core height from the synthesized tile, so that cells, taps and macros
# cover 54 % of the core; the core width, 228.20 um, is set by the pin
# column and the four slot pairs:
#   macros   8 x 16.72 x 84.0                               11,235.8 um2
#   cells    synthesized, with the scan flops swapped in      1,298.2 um2
#   taps     3,578 taps and endcaps x 0.0292                    104.3 um2
#   core     12,638.3 / 0.54 / 228.20 = 102.6 um, 380 rows of 0.27 um
# The row count must be 4 more than a multiple of 8, so that the macros,
# which stand at the core's north edge, have their pins on the M4 tracks.
# Neighbouring slot pairs stand 0.072 um apart, the M4 spacing of wide
# metal, because the macros' M4 supply pins reach their outline; abutted
# macros with 0.02 um between them broke that rule in every pair.
set target_utilization  0.54
set core_rows           380
set core_margin         1.08
set pin_column_width    14.0
set slot_channel_width  20.0
set macro_spacing       0.072
set macro_halo          0.54
set pin_access_width    2.0
set collar_width        7.0
set collar_drop         6.0
set pin_column_units    {u_index u_priority u_control}

set pin_layer           M4
set pin_length          0.384
set pin_pitch           0.384
set pin_group_gap       0.96
set pin_north_clearance 28.0

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

set scan_exclude        $::env(SCAN_EXCLUDE)

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.3
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.4
set m6_strap_offset     0.513

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set collar_distance     15.0

set scan_enable_port    scan_en
set scan_chains         [list core_clk [list 0 [flow_package_value TILE_CHAINS]]]
set scan_chain_limit    400
set scan_enable_fanout  24
set scan_buffer         BUFx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew      30
set clock_cluster_span  20
