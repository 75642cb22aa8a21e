# ============================================================================
# tcam_tile.toml  Sign-off configuration of one lookup tile
# ============================================================================

include = [
  "signoff/tcam_tile.limits.toml",
  "signoff/tcam_tile.common.toml",
]
design  = "designs/tcam_tile.json"

# The workload for power and drop; the BIST run is the second workload
# (make signoff-bist-drop)
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/tcam_tile/synth.v"
def   = "build/tcam_tile/5_final.def"
gds   = "build/tcam_tile/5_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcam_tile/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tcam_tile/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Spine register to tile register in one core cycle, split by distance
# after the 30 ps uncertainty (Mafikeng-TCAM Design Specification, section
# 11). The same delays stand in shift mode.
[[timing.port]]
name     = ["core_rst_n", "key_*"]
input_ns = [0.0, 0.70]

[[timing.port]]
name     = ["cmd_*", "bist_start"]
input_ns = [0.0, 0.60]

[[timing.port]]
name      = ["lookup_*", "rsp_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.70]
