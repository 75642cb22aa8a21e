# ============================================================================
# tcam_tile.common.toml  Sign-off settings of the tile in every grade
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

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
