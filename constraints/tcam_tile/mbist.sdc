# ============================================================================
# mbist.sdc  Tile constraints while the memory BIST runs
# ============================================================================

# The project's root, also where the layout flow runs in its build folder,
# and the grade's core period and budgets
set project_root [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : "."}]
source $project_root/constraints/grade.sdc

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan and test inputs are held low while the BIST runs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The BIST engine holds its collar select register at 1 for the whole run.
# The register drives the collars from its inverted output, so QN is 0.
set_case_analysis 0 [get_pins {u_bist.bist_select_q*/QN}]

# Shared parts
source $project_root/constraints/tcam_tile/common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_en is 0, so no data moves on the chains and nothing samples them
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
