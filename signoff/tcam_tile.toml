# ============================================================================
# tcam_tile.toml  Sign-off configuration of one lookup tile
# ============================================================================

include = "signoff/tcam_tile.limits.toml"
design  = "designs/tcam_tile.json"

# The workload for power and drop; the BIST run is the second workload
# (signoff run ... -D workload=test=bist,seed=6 --only power,ir)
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

# The top's 2.0 ns scan budget plus up to 0.5 ns of top wiring, in every
# mode; in func and mbist the SDC takes these paths as false
[[timing.port]]
name     = ["scan_in*"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/tcam_sram_fault.sv", "tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "$workload"
