# ============================================================================
# tcam_top_slots5.toml  Sign-off configuration of release 3.0's top
# ============================================================================

# Release 3.0: the 5-slot derivative, release 2.0's function at five entry
# slots a bucket, built from RTL with spare cells at the 1.2 GHz grade, in a
# die of at most 147,200 um2 with four copies of release 3.0's tile
# (Mafikeng-TCAM Design Specification, section 17); make GRADE=1200
# SPARES=1 SLOTS=5 builds it in build/slots5_1200.
include = [
  "signoff/tcam_top_slots5.limits.toml",
  "signoff/tcam_top_slots5.power.toml",
  "signoff/tcam_top.common.toml",
]
name    = "tcam_top_slots5"
design  = "build/slots5_1200/design/tcam_top.json"

# The workload for power and drop; the BIST run is the second workload
# (make GRADE=1200 SPARES=1 SLOTS=5 signoff-bist-drop). The sign-off
# command runs the bench at the design's core period, 0.833 ns.
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/slots5_1200/tcam_top/synth.v"
def   = "build/slots5_1200/tcam_top/5_final.def"
gds   = "build/slots5_1200/tcam_top/5_final.gds"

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
lef    = "build/slots5_1200/tcam_tile/views/tcam_tile.lef"
gds    = "build/slots5_1200/tcam_tile/5_final.gds"
lib    = { slow = "build/slots5_1200/tcam_tile/views/tcam_tile_ss.lib", typical = "build/slots5_1200/tcam_tile/views/tcam_tile_tt.lib", fast = "build/slots5_1200/tcam_tile/views/tcam_tile_ff.lib" }
report = "build/slots5_1200/signoff/tcam_tile/report.json"

# ----------------------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ----------------------------------------------------------------------------

# Core resets alone in mid-traffic with parity errors in every pipeline rank
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/slots5_1200/eco/slots5/src/tb/tcam_model.sv", "build/slots5_1200/eco/slots5/src/tb/tcam_tb.sv"]
plusargs = ["+test=reset_error +seed=13"]

# ERROR_COUNT by cause, saturation, clears and resets
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/slots5_1200/eco/slots5/src/tb/tcam_model.sv", "build/slots5_1200/eco/slots5/src/tb/tcam_tb.sv"]
plusargs = ["+test=error_count +seed=14"]

# SLOTS by failing word, replacement by a later load, the clears and what
# must not clear, every reset and the meetings at one edge
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/slots5_1200/eco/slots5/src/tb/tcam_model.sv", "build/slots5_1200/eco/slots5/src/tb/tcam_tb.sv"]
plusargs = ["+test=shadow_slots +seed=15"]
