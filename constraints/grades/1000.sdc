# ============================================================================
# 1000.sdc  Core period and tile port budgets of the 1.0 GHz grade
# ============================================================================

# Times in ps. The core period also bounds the crossings between core_clk
# and reg_clk and the asynchronous resets.
set core_period 1000

# Tile port budgets outside the tile: the key and tile reset from the
# spine's south end, commands and BIST start from its centre, and the
# results to it (Mafikeng-TCAM Design Specification, section 11)
set tile_far_input  700
set tile_near_input 600
set tile_output     700
