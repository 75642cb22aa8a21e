# ============================================================================
# tcam_top_slots5.limits.toml  Limits of the 5-slot 1.2 GHz top
# ============================================================================

kind = "block"
kit  = "asap7"

# Twice the planned 13,000 cells of the spine with a 10-entry spill table;
# tiles are hardened blocks here
cells = 26000

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

# The 3% static drop is shared out as 1.0% in the tile and 2.0% at the top.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Crossings between the clocks stay bounded by one core period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func", "mbist"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The key builder and the result's receiver keep their delays of the
# 1.0 GHz grade
[[timing.port]]
name     = ["key_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["result_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 1.8]

[[timing.port]]
name      = ["reg_ack", "reg_rdata*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 1.8]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals from the testbench's FIGURE lines
# ----------------------------------------------------------------------------

# 0.96875 lookups a cycle at 1.2 GHz
[[goal]]
figure = "bench_lookup_rate_gps"
min    = 1.1625

[[goal]]
figure = "bench_latency_cycles"
max    = 11

[[goal]]
figure = "bench_mbist_cycles"
max    = 6000

# Fenced bucket loaded into the spill table within 100 cycles, worst run
[[goal]]
figure = "bench_max_repair_worst_cycles"
max    = 100

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 40 macros in at most 1.25 times the 521.10 x 225.99 um die of releases
# 1.0 to 1.3, as the tiles
[[goal]]
figure = "die_area_um2"
max    = 147200
