# ============================================================================
# tcam_top_1200.toml  Sign-off configuration of the 1.2 GHz top
# ============================================================================

# Release 1.1's RTL synthesized and laid out afresh for a 0.833 ns core
# period, with four copies of the 1.2 GHz tile; make GRADE=1200 builds it in
# build/grade_1200
include = [
  "signoff/tcam_top_1200.limits.toml",
  "signoff/tcam_top.power.toml",
  "signoff/tcam_top.common.toml",
]
name    = "tcam_top_1200"
design  = "build/grade_1200/design/tcam_top.json"

# The workload for power and drop; the BIST run is the second workload
# (make GRADE=1200 signoff-bist-drop). The sign-off command runs the bench at
# the design's core period, 0.833 ns.
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/grade_1200/tcam_top/synth.v"
def   = "build/grade_1200/tcam_top/5_final.def"
gds   = "build/grade_1200/tcam_top/5_final.gds"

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
lef    = "build/grade_1200/tcam_tile/views/tcam_tile.lef"
gds    = "build/grade_1200/tcam_tile/5_final.gds"
lib    = { slow = "build/grade_1200/tcam_tile/views/tcam_tile_ss.lib", typical = "build/grade_1200/tcam_tile/views/tcam_tile_tt.lib", fast = "build/grade_1200/tcam_tile/views/tcam_tile_ff.lib" }
report = "build/grade_1200/signoff/tcam_tile/report.json"

# ----------------------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ----------------------------------------------------------------------------

# Core resets alone in mid-traffic with parity errors in every pipeline rank
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/grade_1200/eco/error_count/src/tb/tcam_model.sv", "build/grade_1200/eco/error_count/src/tb/tcam_tb.sv"]
plusargs = ["+test=reset_error +seed=13"]

# ERROR_COUNT by cause, saturation, clears and resets
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/grade_1200/eco/error_count/src/tb/tcam_model.sv", "build/grade_1200/eco/error_count/src/tb/tcam_tb.sv"]
plusargs = ["+test=error_count +seed=14"]
