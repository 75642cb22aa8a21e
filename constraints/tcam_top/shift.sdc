# ============================================================================
# shift.sdc  Top constraints in scan shift mode
# ============================================================================

# The project's root, also where the layout flow runs in its build folder,
# and the grade's core period and budgets
set project_root [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : "."}]
source $project_root/constraints/grade.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In shift mode scan_en selects the scan data inputs, and test_mode holds
# the clock gates open and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shared parts
source $project_root/constraints/tcam_top/common.sdc

# ----------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Only the register port crosses, through
# two-flop synchronizers on the request and acknowledge levels, with
# address, data and read data held stable by the handshake for at least two
# cycles of the capturing clock. Each direction keeps a bound of one core
# cycle in place of setup, and hold is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted at any time and released through the synchronizer
# of its own domain, so it keeps a bound of one core cycle to every register
# it reaches and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
