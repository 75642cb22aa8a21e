# ============================================================================
# tcam_top_spares.toml  Sign-off configuration of release 1.3's top
# ============================================================================

# Release 1.3: the 1.2 GHz grade's top, with four copies of release 1.3's tile, with spare cells placed after
# placement (Mafikeng-TCAM Design Specification, section 14); make GRADE=1200
# SPARES=1 builds it in build/spares_1200. The grade's limits hold unchanged.
include = [
  "signoff/tcam_top_1200.limits.toml",
  "signoff/tcam_top.power.toml",
  "signoff/tcam_top.common.toml",
]
name    = "tcam_top_spares"
design  = "build/spares_1200/design/tcam_top.json"

# The workload for power and drop; the BIST run is the second workload
# (make GRADE=1200 SPARES=1 signoff-bist-drop). The sign-off command runs the bench at
# the design's core period, 0.833 ns.
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/spares_1200/tcam_top/synth.v"
def   = "build/spares_1200/tcam_top/5_final.def"
gds   = "build/spares_1200/tcam_top/5_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the grade's period from TCAM_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/tcam_top/func.sdc"]
vars = { TCAM_GRADE = "1200" }

[[mode]]
name = "mbist"
sdc  = ["constraints/tcam_top/mbist.sdc"]
vars = { TCAM_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_top/shift.sdc"]
vars = { TCAM_GRADE = "1200" }

# ----------------------------------------------------------------------------
# Hardened tiles
# ----------------------------------------------------------------------------

# The grade's tile, judged by its own sign-off run
[[macro]]
name   = "tcam_tile"
lef    = "build/spares_1200/tcam_tile/views/tcam_tile.lef"
gds    = "build/spares_1200/tcam_tile/5_final.gds"
lib    = { slow = "build/spares_1200/tcam_tile/views/tcam_tile_ss.lib", typical = "build/spares_1200/tcam_tile/views/tcam_tile_tt.lib", fast = "build/spares_1200/tcam_tile/views/tcam_tile_ff.lib" }
report = "build/spares_1200/signoff/tcam_tile/report.json"

# ----------------------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ----------------------------------------------------------------------------

# Core resets alone in mid-traffic with parity errors in every pipeline rank
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/spares_1200/eco/error_count/src/tb/tcam_model.sv", "build/spares_1200/eco/error_count/src/tb/tcam_tb.sv"]
plusargs = ["+test=reset_error +seed=13"]

# ERROR_COUNT by cause, saturation, clears and resets
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/spares_1200/eco/error_count/src/tb/tcam_model.sv", "build/spares_1200/eco/error_count/src/tb/tcam_tb.sv"]
plusargs = ["+test=error_count +seed=14"]
