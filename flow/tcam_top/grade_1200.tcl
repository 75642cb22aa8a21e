# =============================================================================
# grade_1200.tcl  Layout settings of the lookup block top for the 1.2 GHz grade
# =============================================================================

# The settings in which the speed grades differ; setup.tcl holds the rest,
# and the constraints take the grade's period from constraints/grades.

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       0.60
set setup_margin        0.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffer_spacing 80

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

# Hold at FF moved by up to 30 ps between the estimates of global routing
# and the extracted wires, where one branch of the tree changed its load;
# the routed database is repaired on its extracted wires. The margin holds
# the few ps that flat timing across the levels may take.
set eco_setup_margin    5
set eco_hold_margin     15
