# =============================================================================
# grade_1000.tcl  Layout settings of the lookup block top for the 1.0 GHz grade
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
