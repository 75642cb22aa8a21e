# ============================================================================
# 1200.sdc  Core period and tile port budgets of the 1.2 GHz grade
# ============================================================================

# Times in ps. The core period also bounds the crossings between core_clk
# and reg_clk and the asynchronous resets.
set core_period 833

# The tile keeps the inside time of the 1.0 GHz grade on each class of port
# (270, 370 and 270 ps); the spine's side gives up the 167 ps of the shorter
# cycle (Mafikeng-TCAM Design Specification, section 13)
set tile_far_input  533
set tile_near_input 433
set tile_output     533
