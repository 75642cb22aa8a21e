# ============================================================================
# tcam_top.release.toml  Modes and tiles of the top in releases 1.0 and 1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcam_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tcam_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened tiles
# ----------------------------------------------------------------------------

[[macro]]
name  = "tcam_tile"
lef   = "build/tcam_tile/views/tcam_tile.lef"
gds   = "build/tcam_tile/5_final.gds"
lib   = { slow = "build/tcam_tile/views/tcam_tile_ss.lib", typical = "build/tcam_tile/views/tcam_tile_tt.lib", fast = "build/tcam_tile/views/tcam_tile_ff.lib" }
