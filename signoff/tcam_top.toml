# ============================================================================
# tcam_top.toml  Sign-off configuration of the lookup block top
# ============================================================================

include = [
  "signoff/tcam_top.limits.toml",
  "signoff/tcam_top.power.toml",
  "signoff/tcam_top.common.toml",
  "signoff/tcam_top.release.toml",
]
design  = "design.json"

# The workload for power and drop; the BIST run is the second workload
# (make signoff-bist-drop)
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/tcam_top/synth.v"
def   = "build/tcam_top/5_final.def"
gds   = "build/tcam_top/5_final.gds"

# ----------------------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ----------------------------------------------------------------------------

# Core resets alone in mid-traffic with parity errors in every pipeline rank
[[extra_bench]]
top      = "tcam_tb"
files    = ["tb/tcam_model.sv", "tb/tcam_tb.sv"]
plusargs = ["+test=reset_error +seed=13"]
