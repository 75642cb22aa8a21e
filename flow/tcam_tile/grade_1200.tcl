# =============================================================================
# grade_1200.tcl  Layout settings of the lookup tile for the 1.2 GHz grade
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

# The trunk cut of the 1.0 GHz grade. In the first 1.2 GHz tile one net
# above the leaves fed three level-4 buffers and three shadow clock gates
# over 221 um of wire from one BUFx12f; its far buffer's input slewed 97 ps
# at SS and that branch ran 46 ps late inside one collar. Each load of such
# a net more than 40 um from its driver gets a repeater. A 50 um cut mended
# it too, but added 165 ps of insertion delay at SS to every register.
set clock_buffer_spacing 80
set clock_split_slew     60
set clock_split_distance 40

# -----------------------------------------------------------------------------
# Timing repair on the routed database
# -----------------------------------------------------------------------------

# Hold at FF moved by up to 30 ps between the estimates of global routing
# and the extracted wires, where one branch of the tree changed its load;
# the routed database is repaired on its extracted wires. The margin holds
# the few ps that flat timing across the levels may take.
set eco_setup_margin    5
set eco_hold_margin     15
