# =============================================================================
# setup.tcl  Layout settings of the lookup block top
# =============================================================================

# -----------------------------------------------------------------------------
# Common
# -----------------------------------------------------------------------------

set design              tcam_top
set platform            $::env(FLOW_HOME)/platforms/asap7
set vt_flavors          {LVT RVT SLVT}
set macro_master        tcam_tile
set tile_views          [file dirname $::env(FLOW_RESULTS)]/tcam_tile/views
set macro_lefs          [list $tile_views/tcam_tile.lef]
set macro_libs          [dict create ss $tile_views/tcam_tile_ss.lib tt $tile_views/tcam_tile_tt.lib \
                          ff $tile_views/tcam_tile_ff.lib]
set modes               {func mbist shift}
set corners             {ss}
set corner_tag(ss)      SS
set corner_tag(tt)      TT
set corner_tag(ff)      FF
set dont_use            {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers       M2-M7
set clock_layers        M4-M7

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Die from the routed tile (230.36 x 104.76 um): two tile columns about a
# 56 um spine and two tile rows 12 um apart, less the step that puts the
# north tiles on the M4 pitch, in a 2.16 um margin and whole rows:
#   width    2.16 + 230.36 + 56.05 + 230.36 + 2.16          = 521.10 um
#   height   2.16 + 104.76 + 11.98 + 104.76 + 2.33          = 225.99 um
set tile_margin         2.16
set spine_width         56.0
set tile_channel        12.0
set core_margin         1.08
set north_margin        2.16

set monitor_offset      1.0
set monitor_size        25.0
set monitor_layers      {M1 M2 M3 M4 M5 M6 M7}

set pin_layer           M5
set pin_length          0.384
set pin_pitch           0.192
set pin_group_gap       0.96

set input_registers     {u_spine.u_key_input.valid_q u_spine.u_key_input.key_q u_spine.u_key_input.tag_q}
set output_registers    {u_spine.u_merge.result_}
set port_register_depth 8.1
set port_register_side  2.0

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25
set macro_halo          0.54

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
set m7_strap_width      0.544
set m7_strap_spacing    0.128
# M8 and M9 carry no signals. With M8 at a 21.6 um pitch the current of the
# spine's dense south half ran sideways through 20 um of M8 from the one M9
# strap over the spine, and the flow's drop analysis read 2.4 % at SS; at
# 10.8 um it reads 1.7 %.
set mesh_width          1.6
set mesh_spacing        1.0
set m8_strap_pitch      10.8
set m8_strap_offset     4.0
# The M7 and M9 pairs stand on the centre lines of the tiles, so their
# pitches divide the distance between a west and an east tile's centre:
# 286.4 um in 27 M7 pitches of 10.61 um and 6 M9 pitches of 47.74 um
set m7_pitches_across   27
set m9_pitches_across   6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_chain_limit    400
set scan_enable_fanout  24
set scan_buffer         BUFx4_ASAP7_75t_L

# Spine chains follow the tiles' chains on the top's scan ports
set tile_scan_ports     [expr {[flow_package_value TILES] * [flow_package_value TILE_CHAINS]}]
set spine_core_chains   [flow_package_value SPINE_CHAINS]
set scan_chains         [list \
  core_clk [list $tile_scan_ports $spine_core_chains] \
  reg_clk  [list [expr {$tile_scan_ports + $spine_core_chains}] [flow_package_value REG_CHAINS]]]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew      30
set clock_cluster_span  20
