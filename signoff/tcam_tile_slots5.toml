# ============================================================================
# tcam_tile_slots5.toml  Sign-off configuration of release 3.0's tile
# ============================================================================

# Release 3.0: the 5-slot derivative's tile, the 1.2 GHz grade with spare
# cells and ten macros in an outline of at most 30,200 um2 (Mafikeng-TCAM
# Design Specification, section 17); make GRADE=1200 SPARES=1 SLOTS=5
# builds it in build/slots5_1200.
include = [
  "signoff/tcam_tile_slots5.limits.toml",
  "signoff/tcam_tile.common.toml",
]
name    = "tcam_tile_slots5"
design  = "build/slots5_1200/design/tcam_tile.json"

# The workload for power and drop; the BIST run is the second workload
# (make GRADE=1200 SPARES=1 SLOTS=5 signoff-bist-drop). The sign-off
# command runs the bench at the design's core period, 0.833 ns.
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/slots5_1200/tcam_tile/synth.v"
def   = "build/slots5_1200/tcam_tile/5_final.def"
gds   = "build/slots5_1200/tcam_tile/5_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the grade's period from TCAM_GRADE and the
# derivative's port budgets from TCAM_OUTLINE
[[mode]]
name = "func"
sdc  = ["constraints/tcam_tile/func.sdc"]
vars = { TCAM_GRADE = "1200", TCAM_OUTLINE = "slots5" }

[[mode]]
name = "mbist"
sdc  = ["constraints/tcam_tile/mbist.sdc"]
vars = { TCAM_GRADE = "1200", TCAM_OUTLINE = "slots5" }

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_tile/shift.sdc"]
vars = { TCAM_GRADE = "1200", TCAM_OUTLINE = "slots5" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Spine register to tile register in one 0.833 ns cycle, split from the
# derivative's distances with the tile's reference-against-capture
# difference on the tile's side (Mafikeng-TCAM Design Specification,
# section 17.9). The same delays stand in shift mode.
[[timing.port]]
name     = ["core_rst_n", "key_*"]
input_ns = [0.0, 0.450]

[[timing.port]]
name     = ["cmd_*", "bist_start"]
input_ns = [0.0, 0.310]

[[timing.port]]
name      = ["lookup_*", "rsp_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.350]
