# ============================================================================
# shift.sdc  Tile constraints in scan shift mode
# ============================================================================

# The project's root, also where the layout flow runs in its build folder,
# and the grade's core period and budgets
set project_root [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : "."}]
source $project_root/constraints/grade.sdc

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In shift mode scan_en selects the scan data inputs and test_mode holds
# the clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shared parts
source $project_root/constraints/tcam_tile/common.sdc
