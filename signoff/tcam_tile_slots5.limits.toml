# ============================================================================
# tcam_tile_slots5.limits.toml  Limits of the 5-slot 1.2 GHz tile
# ============================================================================

kind = "block"
kit  = "asap7"

# Twice the planned 20,000 cells of one tile, scaled to five slots
cells = 50000

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

# The 3% static drop is shared out as 1.0% in the tile and 2.0% at the top.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# The specification's 3.5 mW for a macro accessed every cycle at 1 GHz is
# 3.5 pJ an access, so 4.2 mW at 1.2 GHz. Liberty gives 2.82 pJ a cycle,
# 3.38 mW at 1.2 GHz, and the extra 0.82 mW makes up the rest. An idle
# macro stays at or above its 0.3 mW scaled to the faster clock.
[power]
macro_mw.fakeram_256x128 = 0.82

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Five slots place ten macros in a tile, 25% more than releases 1.0 to 1.3,
# at the same tile utilization, so the tile takes at most 1.25 times their
# 230.36 x 104.76 um
[[goal]]
figure = "die_area_um2"
max    = 30200
