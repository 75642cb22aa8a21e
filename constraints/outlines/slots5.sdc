# ============================================================================
# slots5.sdc  Tile port budgets of the 5-slot derivative
# ============================================================================

# Times in ps, read over the 1.2 GHz grade's budgets. Each spine-to-tile and
# tile-to-spine path is split afresh from the derivative's distances, with
# the tile's reference-against-capture difference counted on the tile's
# side, so that both sides keep about the same margin (Mafikeng-TCAM Design
# Specification, section 17.9)
set tile_far_input  450
set tile_near_input 310
set tile_output     350
