# ============================================================================
# tcam_top.common.toml  Sign-off settings of the top in every release
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the limits' modes
# ----------------------------------------------------------------------------

# The functional ports keep their functional delays while the chains shift
[[timing.port]]
name     = ["key_*"]
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["result_*"]
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes    = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name      = ["reg_ack", "reg_rdata*"]
modes     = ["shift"]
output_ns = [0.0, 1.8]

# The scan ports keep their shift delays in func and mbist, where the SDC
# takes their paths as false
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/tcam_sram_fault.sv", "tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_spine.u_reg_port.request_level", "u_spine.u_reg_core.ack_level"]
gated_by = ["u_spine.u_reg_reset_sync.sync_q"]
reason   = "request and acknowledge levels of the register port's four-phase handshake, each into a two-flop synchronizer; the request is held low by the reg_clk reset synchronizer from the moment reg_rst_n falls, and the acknowledge is taken only while that synchronizer's retimed output is high"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_reg_port.hold_write", "u_spine.u_reg_port.hold_addr", "u_spine.u_reg_port.hold_wdata", "u_spine.u_reg_core.read_data"]
reason = "held by the handshake; each side takes them only once the other side's synchronized level has changed"

[[crossing]]
scheme = "reset"
from   = ["u_spine.u_reg_reset_sync.sync_q[1]"]
modes  = ["func", "mbist"]
reason = "the second stage of the reg_clk reset synchronizer holds the register port's request low from the moment reg_rst_n falls, into the core's request synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "mbist"]
reason = "outside shift mode the tester holds the scan inputs still, and with scan_en at 0 no scan flop takes them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "asserted at any time and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Testbench figures
# ----------------------------------------------------------------------------

# Lookups sampled after a rule write's reg_ack, or after one that has seen
# the new entry, must see the new entry (Mafikeng-TCAM Interface
# Specification, section 4). The testbench counts those that see the old
# one where the write meets a repair of its bucket (Mafikeng-TCAM Design
# Review, section 9, R14), so that the miss is judged here and the repair
# run's other checks still run.
[[goal]]
figure = "bench_max_write_repair_stale_lookups"
max    = 0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip feeds the block from 16 um bumps, one every 50 um along each M9
# strap of each rail (Mafikeng-TCAM Design Specification, section 10). The
# feed points stand in signoff/tcam_top.power.toml, written from the final
# DEF by scripts/bump_sources.py.
[power]
workload = "$workload"
