# ============================================================================
# tcam_top.toml  Sign-off configuration of the lookup block top
# ============================================================================

include = "signoff/tcam_top.limits.toml"
design  = "design.json"

# The workload for power and drop; the BIST run is the second workload
# (signoff run ... -D workload=test=bist,seed=6 --only power,ir)
[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/tcam_top/synth.v"
def   = "build/tcam_top/5_final.def"
gds   = "build/tcam_top/5_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcam_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tcam_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_top/shift.sdc"]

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
# Hardened tiles and memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "tcam_tile"
lef   = "build/tcam_tile/views/tcam_tile.lef"
gds   = "build/tcam_tile/5_final.gds"
lib   = { slow = "build/tcam_tile/views/tcam_tile_ss.lib", typical = "build/tcam_tile/views/tcam_tile_tt.lib", fast = "build/tcam_tile/views/tcam_tile_ff.lib" }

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
reason   = "request and acknowledge levels of the register port's four-phase handshake, each into a two-flop synchronizer; the request is held low by the reg_clk reset synchronizer from the moment reg_rst_n falls"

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
# Power
# ----------------------------------------------------------------------------

# The chip feeds the block from 16 um bumps, one every 50 um along each M9
# strap of each rail (Mafikeng-TCAM Design Specification, section 10). Each
# bump is given as five feed points along the 16 um of strap under it, since
# a single point would crowd the bump's current into one spot of the thin
# M9. The straps of the top's power grid stand 43.2 um apart.
[power]
workload = "$workload"
sources.VDD = [
  ["M9", 11.68, 4.5], ["M9", 11.68, 8.5], ["M9", 11.68, 12.5], ["M9", 11.68, 16.5], ["M9", 11.68, 20.5],
  ["M9", 11.68, 54.5], ["M9", 11.68, 58.5], ["M9", 11.68, 62.5], ["M9", 11.68, 66.5], ["M9", 11.68, 70.5],
  ["M9", 11.68, 104.5], ["M9", 11.68, 108.5], ["M9", 11.68, 112.5], ["M9", 11.68, 116.5], ["M9", 11.68, 120.5],
  ["M9", 11.68, 154.5], ["M9", 11.68, 158.5], ["M9", 11.68, 162.5], ["M9", 11.68, 166.5], ["M9", 11.68, 170.5],
  ["M9", 11.68, 204.5], ["M9", 11.68, 208.5], ["M9", 11.68, 212.5], ["M9", 11.68, 216.5], ["M9", 11.68, 220.5],
  ["M9", 54.88, 4.5], ["M9", 54.88, 8.5], ["M9", 54.88, 12.5], ["M9", 54.88, 16.5], ["M9", 54.88, 20.5],
  ["M9", 54.88, 54.5], ["M9", 54.88, 58.5], ["M9", 54.88, 62.5], ["M9", 54.88, 66.5], ["M9", 54.88, 70.5],
  ["M9", 54.88, 104.5], ["M9", 54.88, 108.5], ["M9", 54.88, 112.5], ["M9", 54.88, 116.5], ["M9", 54.88, 120.5],
  ["M9", 54.88, 154.5], ["M9", 54.88, 158.5], ["M9", 54.88, 162.5], ["M9", 54.88, 166.5], ["M9", 54.88, 170.5],
  ["M9", 54.88, 204.5], ["M9", 54.88, 208.5], ["M9", 54.88, 212.5], ["M9", 54.88, 216.5], ["M9", 54.88, 220.5],
  ["M9", 98.08, 4.5], ["M9", 98.08, 8.5], ["M9", 98.08, 12.5], ["M9", 98.08, 16.5], ["M9", 98.08, 20.5],
  ["M9", 98.08, 54.5], ["M9", 98.08, 58.5], ["M9", 98.08, 62.5], ["M9", 98.08, 66.5], ["M9", 98.08, 70.5],
  ["M9", 98.08, 104.5], ["M9", 98.08, 108.5], ["M9", 98.08, 112.5], ["M9", 98.08, 116.5], ["M9", 98.08, 120.5],
  ["M9", 98.08, 154.5], ["M9", 98.08, 158.5], ["M9", 98.08, 162.5], ["M9", 98.08, 166.5], ["M9", 98.08, 170.5],
  ["M9", 98.08, 204.5], ["M9", 98.08, 208.5], ["M9", 98.08, 212.5], ["M9", 98.08, 216.5], ["M9", 98.08, 220.5],
  ["M9", 141.28, 4.5], ["M9", 141.28, 8.5], ["M9", 141.28, 12.5], ["M9", 141.28, 16.5], ["M9", 141.28, 20.5],
  ["M9", 141.28, 54.5], ["M9", 141.28, 58.5], ["M9", 141.28, 62.5], ["M9", 141.28, 66.5], ["M9", 141.28, 70.5],
  ["M9", 141.28, 104.5], ["M9", 141.28, 108.5], ["M9", 141.28, 112.5], ["M9", 141.28, 116.5], ["M9", 141.28, 120.5],
  ["M9", 141.28, 154.5], ["M9", 141.28, 158.5], ["M9", 141.28, 162.5], ["M9", 141.28, 166.5], ["M9", 141.28, 170.5],
  ["M9", 141.28, 204.5], ["M9", 141.28, 208.5], ["M9", 141.28, 212.5], ["M9", 141.28, 216.5], ["M9", 141.28, 220.5],
  ["M9", 184.48, 4.5], ["M9", 184.48, 8.5], ["M9", 184.48, 12.5], ["M9", 184.48, 16.5], ["M9", 184.48, 20.5],
  ["M9", 184.48, 54.5], ["M9", 184.48, 58.5], ["M9", 184.48, 62.5], ["M9", 184.48, 66.5], ["M9", 184.48, 70.5],
  ["M9", 184.48, 104.5], ["M9", 184.48, 108.5], ["M9", 184.48, 112.5], ["M9", 184.48, 116.5], ["M9", 184.48, 120.5],
  ["M9", 184.48, 154.5], ["M9", 184.48, 158.5], ["M9", 184.48, 162.5], ["M9", 184.48, 166.5], ["M9", 184.48, 170.5],
  ["M9", 184.48, 204.5], ["M9", 184.48, 208.5], ["M9", 184.48, 212.5], ["M9", 184.48, 216.5], ["M9", 184.48, 220.5],
  ["M9", 227.68, 4.5], ["M9", 227.68, 8.5], ["M9", 227.68, 12.5], ["M9", 227.68, 16.5], ["M9", 227.68, 20.5],
  ["M9", 227.68, 54.5], ["M9", 227.68, 58.5], ["M9", 227.68, 62.5], ["M9", 227.68, 66.5], ["M9", 227.68, 70.5],
  ["M9", 227.68, 104.5], ["M9", 227.68, 108.5], ["M9", 227.68, 112.5], ["M9", 227.68, 116.5], ["M9", 227.68, 120.5],
  ["M9", 227.68, 154.5], ["M9", 227.68, 158.5], ["M9", 227.68, 162.5], ["M9", 227.68, 166.5], ["M9", 227.68, 170.5],
  ["M9", 227.68, 204.5], ["M9", 227.68, 208.5], ["M9", 227.68, 212.5], ["M9", 227.68, 216.5], ["M9", 227.68, 220.5],
  ["M9", 270.88, 4.5], ["M9", 270.88, 8.5], ["M9", 270.88, 12.5], ["M9", 270.88, 16.5], ["M9", 270.88, 20.5],
  ["M9", 270.88, 54.5], ["M9", 270.88, 58.5], ["M9", 270.88, 62.5], ["M9", 270.88, 66.5], ["M9", 270.88, 70.5],
  ["M9", 270.88, 104.5], ["M9", 270.88, 108.5], ["M9", 270.88, 112.5], ["M9", 270.88, 116.5], ["M9", 270.88, 120.5],
  ["M9", 270.88, 154.5], ["M9", 270.88, 158.5], ["M9", 270.88, 162.5], ["M9", 270.88, 166.5], ["M9", 270.88, 170.5],
  ["M9", 270.88, 204.5], ["M9", 270.88, 208.5], ["M9", 270.88, 212.5], ["M9", 270.88, 216.5], ["M9", 270.88, 220.5],
  ["M9", 314.08, 4.5], ["M9", 314.08, 8.5], ["M9", 314.08, 12.5], ["M9", 314.08, 16.5], ["M9", 314.08, 20.5],
  ["M9", 314.08, 54.5], ["M9", 314.08, 58.5], ["M9", 314.08, 62.5], ["M9", 314.08, 66.5], ["M9", 314.08, 70.5],
  ["M9", 314.08, 104.5], ["M9", 314.08, 108.5], ["M9", 314.08, 112.5], ["M9", 314.08, 116.5], ["M9", 314.08, 120.5],
  ["M9", 314.08, 154.5], ["M9", 314.08, 158.5], ["M9", 314.08, 162.5], ["M9", 314.08, 166.5], ["M9", 314.08, 170.5],
  ["M9", 314.08, 204.5], ["M9", 314.08, 208.5], ["M9", 314.08, 212.5], ["M9", 314.08, 216.5], ["M9", 314.08, 220.5],
  ["M9", 357.28, 4.5], ["M9", 357.28, 8.5], ["M9", 357.28, 12.5], ["M9", 357.28, 16.5], ["M9", 357.28, 20.5],
  ["M9", 357.28, 54.5], ["M9", 357.28, 58.5], ["M9", 357.28, 62.5], ["M9", 357.28, 66.5], ["M9", 357.28, 70.5],
  ["M9", 357.28, 104.5], ["M9", 357.28, 108.5], ["M9", 357.28, 112.5], ["M9", 357.28, 116.5], ["M9", 357.28, 120.5],
  ["M9", 357.28, 154.5], ["M9", 357.28, 158.5], ["M9", 357.28, 162.5], ["M9", 357.28, 166.5], ["M9", 357.28, 170.5],
  ["M9", 357.28, 204.5], ["M9", 357.28, 208.5], ["M9", 357.28, 212.5], ["M9", 357.28, 216.5], ["M9", 357.28, 220.5],
  ["M9", 400.48, 4.5], ["M9", 400.48, 8.5], ["M9", 400.48, 12.5], ["M9", 400.48, 16.5], ["M9", 400.48, 20.5],
  ["M9", 400.48, 54.5], ["M9", 400.48, 58.5], ["M9", 400.48, 62.5], ["M9", 400.48, 66.5], ["M9", 400.48, 70.5],
  ["M9", 400.48, 104.5], ["M9", 400.48, 108.5], ["M9", 400.48, 112.5], ["M9", 400.48, 116.5], ["M9", 400.48, 120.5],
  ["M9", 400.48, 154.5], ["M9", 400.48, 158.5], ["M9", 400.48, 162.5], ["M9", 400.48, 166.5], ["M9", 400.48, 170.5],
  ["M9", 400.48, 204.5], ["M9", 400.48, 208.5], ["M9", 400.48, 212.5], ["M9", 400.48, 216.5], ["M9", 400.48, 220.5],
  ["M9", 443.68, 4.5], ["M9", 443.68, 8.5], ["M9", 443.68, 12.5], ["M9", 443.68, 16.5], ["M9", 443.68, 20.5],
  ["M9", 443.68, 54.5], ["M9", 443.68, 58.5], ["M9", 443.68, 62.5], ["M9", 443.68, 66.5], ["M9", 443.68, 70.5],
  ["M9", 443.68, 104.5], ["M9", 443.68, 108.5], ["M9", 443.68, 112.5], ["M9", 443.68, 116.5], ["M9", 443.68, 120.5],
  ["M9", 443.68, 154.5], ["M9", 443.68, 158.5], ["M9", 443.68, 162.5], ["M9", 443.68, 166.5], ["M9", 443.68, 170.5],
  ["M9", 443.68, 204.5], ["M9", 443.68, 208.5], ["M9", 443.68, 212.5], ["M9", 443.68, 216.5], ["M9", 443.68, 220.5],
  ["M9", 486.88, 4.5], ["M9", 486.88, 8.5], ["M9", 486.88, 12.5], ["M9", 486.88, 16.5], ["M9", 486.88, 20.5],
  ["M9", 486.88, 54.5], ["M9", 486.88, 58.5], ["M9", 486.88, 62.5], ["M9", 486.88, 66.5], ["M9", 486.88, 70.5],
  ["M9", 486.88, 104.5], ["M9", 486.88, 108.5], ["M9", 486.88, 112.5], ["M9", 486.88, 116.5], ["M9", 486.88, 120.5],
  ["M9", 486.88, 154.5], ["M9", 486.88, 158.5], ["M9", 486.88, 162.5], ["M9", 486.88, 166.5], ["M9", 486.88, 170.5],
  ["M9", 486.88, 204.5], ["M9", 486.88, 208.5], ["M9", 486.88, 212.5], ["M9", 486.88, 216.5], ["M9", 486.88, 220.5],
]
sources.VSS = [
  ["M9", 9.08, 4.5], ["M9", 9.08, 8.5], ["M9", 9.08, 12.5], ["M9", 9.08, 16.5], ["M9", 9.08, 20.5],
  ["M9", 9.08, 54.5], ["M9", 9.08, 58.5], ["M9", 9.08, 62.5], ["M9", 9.08, 66.5], ["M9", 9.08, 70.5],
  ["M9", 9.08, 104.5], ["M9", 9.08, 108.5], ["M9", 9.08, 112.5], ["M9", 9.08, 116.5], ["M9", 9.08, 120.5],
  ["M9", 9.08, 154.5], ["M9", 9.08, 158.5], ["M9", 9.08, 162.5], ["M9", 9.08, 166.5], ["M9", 9.08, 170.5],
  ["M9", 9.08, 204.5], ["M9", 9.08, 208.5], ["M9", 9.08, 212.5], ["M9", 9.08, 216.5], ["M9", 9.08, 220.5],
  ["M9", 52.28, 4.5], ["M9", 52.28, 8.5], ["M9", 52.28, 12.5], ["M9", 52.28, 16.5], ["M9", 52.28, 20.5],
  ["M9", 52.28, 54.5], ["M9", 52.28, 58.5], ["M9", 52.28, 62.5], ["M9", 52.28, 66.5], ["M9", 52.28, 70.5],
  ["M9", 52.28, 104.5], ["M9", 52.28, 108.5], ["M9", 52.28, 112.5], ["M9", 52.28, 116.5], ["M9", 52.28, 120.5],
  ["M9", 52.28, 154.5], ["M9", 52.28, 158.5], ["M9", 52.28, 162.5], ["M9", 52.28, 166.5], ["M9", 52.28, 170.5],
  ["M9", 52.28, 204.5], ["M9", 52.28, 208.5], ["M9", 52.28, 212.5], ["M9", 52.28, 216.5], ["M9", 52.28, 220.5],
  ["M9", 95.48, 4.5], ["M9", 95.48, 8.5], ["M9", 95.48, 12.5], ["M9", 95.48, 16.5], ["M9", 95.48, 20.5],
  ["M9", 95.48, 54.5], ["M9", 95.48, 58.5], ["M9", 95.48, 62.5], ["M9", 95.48, 66.5], ["M9", 95.48, 70.5],
  ["M9", 95.48, 104.5], ["M9", 95.48, 108.5], ["M9", 95.48, 112.5], ["M9", 95.48, 116.5], ["M9", 95.48, 120.5],
  ["M9", 95.48, 154.5], ["M9", 95.48, 158.5], ["M9", 95.48, 162.5], ["M9", 95.48, 166.5], ["M9", 95.48, 170.5],
  ["M9", 95.48, 204.5], ["M9", 95.48, 208.5], ["M9", 95.48, 212.5], ["M9", 95.48, 216.5], ["M9", 95.48, 220.5],
  ["M9", 138.68, 4.5], ["M9", 138.68, 8.5], ["M9", 138.68, 12.5], ["M9", 138.68, 16.5], ["M9", 138.68, 20.5],
  ["M9", 138.68, 54.5], ["M9", 138.68, 58.5], ["M9", 138.68, 62.5], ["M9", 138.68, 66.5], ["M9", 138.68, 70.5],
  ["M9", 138.68, 104.5], ["M9", 138.68, 108.5], ["M9", 138.68, 112.5], ["M9", 138.68, 116.5], ["M9", 138.68, 120.5],
  ["M9", 138.68, 154.5], ["M9", 138.68, 158.5], ["M9", 138.68, 162.5], ["M9", 138.68, 166.5], ["M9", 138.68, 170.5],
  ["M9", 138.68, 204.5], ["M9", 138.68, 208.5], ["M9", 138.68, 212.5], ["M9", 138.68, 216.5], ["M9", 138.68, 220.5],
  ["M9", 181.88, 4.5], ["M9", 181.88, 8.5], ["M9", 181.88, 12.5], ["M9", 181.88, 16.5], ["M9", 181.88, 20.5],
  ["M9", 181.88, 54.5], ["M9", 181.88, 58.5], ["M9", 181.88, 62.5], ["M9", 181.88, 66.5], ["M9", 181.88, 70.5],
  ["M9", 181.88, 104.5], ["M9", 181.88, 108.5], ["M9", 181.88, 112.5], ["M9", 181.88, 116.5], ["M9", 181.88, 120.5],
  ["M9", 181.88, 154.5], ["M9", 181.88, 158.5], ["M9", 181.88, 162.5], ["M9", 181.88, 166.5], ["M9", 181.88, 170.5],
  ["M9", 181.88, 204.5], ["M9", 181.88, 208.5], ["M9", 181.88, 212.5], ["M9", 181.88, 216.5], ["M9", 181.88, 220.5],
  ["M9", 225.08, 4.5], ["M9", 225.08, 8.5], ["M9", 225.08, 12.5], ["M9", 225.08, 16.5], ["M9", 225.08, 20.5],
  ["M9", 225.08, 54.5], ["M9", 225.08, 58.5], ["M9", 225.08, 62.5], ["M9", 225.08, 66.5], ["M9", 225.08, 70.5],
  ["M9", 225.08, 104.5], ["M9", 225.08, 108.5], ["M9", 225.08, 112.5], ["M9", 225.08, 116.5], ["M9", 225.08, 120.5],
  ["M9", 225.08, 154.5], ["M9", 225.08, 158.5], ["M9", 225.08, 162.5], ["M9", 225.08, 166.5], ["M9", 225.08, 170.5],
  ["M9", 225.08, 204.5], ["M9", 225.08, 208.5], ["M9", 225.08, 212.5], ["M9", 225.08, 216.5], ["M9", 225.08, 220.5],
  ["M9", 268.28, 4.5], ["M9", 268.28, 8.5], ["M9", 268.28, 12.5], ["M9", 268.28, 16.5], ["M9", 268.28, 20.5],
  ["M9", 268.28, 54.5], ["M9", 268.28, 58.5], ["M9", 268.28, 62.5], ["M9", 268.28, 66.5], ["M9", 268.28, 70.5],
  ["M9", 268.28, 104.5], ["M9", 268.28, 108.5], ["M9", 268.28, 112.5], ["M9", 268.28, 116.5], ["M9", 268.28, 120.5],
  ["M9", 268.28, 154.5], ["M9", 268.28, 158.5], ["M9", 268.28, 162.5], ["M9", 268.28, 166.5], ["M9", 268.28, 170.5],
  ["M9", 268.28, 204.5], ["M9", 268.28, 208.5], ["M9", 268.28, 212.5], ["M9", 268.28, 216.5], ["M9", 268.28, 220.5],
  ["M9", 311.48, 4.5], ["M9", 311.48, 8.5], ["M9", 311.48, 12.5], ["M9", 311.48, 16.5], ["M9", 311.48, 20.5],
  ["M9", 311.48, 54.5], ["M9", 311.48, 58.5], ["M9", 311.48, 62.5], ["M9", 311.48, 66.5], ["M9", 311.48, 70.5],
  ["M9", 311.48, 104.5], ["M9", 311.48, 108.5], ["M9", 311.48, 112.5], ["M9", 311.48, 116.5], ["M9", 311.48, 120.5],
  ["M9", 311.48, 154.5], ["M9", 311.48, 158.5], ["M9", 311.48, 162.5], ["M9", 311.48, 166.5], ["M9", 311.48, 170.5],
  ["M9", 311.48, 204.5], ["M9", 311.48, 208.5], ["M9", 311.48, 212.5], ["M9", 311.48, 216.5], ["M9", 311.48, 220.5],
  ["M9", 354.68, 4.5], ["M9", 354.68, 8.5], ["M9", 354.68, 12.5], ["M9", 354.68, 16.5], ["M9", 354.68, 20.5],
  ["M9", 354.68, 54.5], ["M9", 354.68, 58.5], ["M9", 354.68, 62.5], ["M9", 354.68, 66.5], ["M9", 354.68, 70.5],
  ["M9", 354.68, 104.5], ["M9", 354.68, 108.5], ["M9", 354.68, 112.5], ["M9", 354.68, 116.5], ["M9", 354.68, 120.5],
  ["M9", 354.68, 154.5], ["M9", 354.68, 158.5], ["M9", 354.68, 162.5], ["M9", 354.68, 166.5], ["M9", 354.68, 170.5],
  ["M9", 354.68, 204.5], ["M9", 354.68, 208.5], ["M9", 354.68, 212.5], ["M9", 354.68, 216.5], ["M9", 354.68, 220.5],
  ["M9", 397.88, 4.5], ["M9", 397.88, 8.5], ["M9", 397.88, 12.5], ["M9", 397.88, 16.5], ["M9", 397.88, 20.5],
  ["M9", 397.88, 54.5], ["M9", 397.88, 58.5], ["M9", 397.88, 62.5], ["M9", 397.88, 66.5], ["M9", 397.88, 70.5],
  ["M9", 397.88, 104.5], ["M9", 397.88, 108.5], ["M9", 397.88, 112.5], ["M9", 397.88, 116.5], ["M9", 397.88, 120.5],
  ["M9", 397.88, 154.5], ["M9", 397.88, 158.5], ["M9", 397.88, 162.5], ["M9", 397.88, 166.5], ["M9", 397.88, 170.5],
  ["M9", 397.88, 204.5], ["M9", 397.88, 208.5], ["M9", 397.88, 212.5], ["M9", 397.88, 216.5], ["M9", 397.88, 220.5],
  ["M9", 441.08, 4.5], ["M9", 441.08, 8.5], ["M9", 441.08, 12.5], ["M9", 441.08, 16.5], ["M9", 441.08, 20.5],
  ["M9", 441.08, 54.5], ["M9", 441.08, 58.5], ["M9", 441.08, 62.5], ["M9", 441.08, 66.5], ["M9", 441.08, 70.5],
  ["M9", 441.08, 104.5], ["M9", 441.08, 108.5], ["M9", 441.08, 112.5], ["M9", 441.08, 116.5], ["M9", 441.08, 120.5],
  ["M9", 441.08, 154.5], ["M9", 441.08, 158.5], ["M9", 441.08, 162.5], ["M9", 441.08, 166.5], ["M9", 441.08, 170.5],
  ["M9", 441.08, 204.5], ["M9", 441.08, 208.5], ["M9", 441.08, 212.5], ["M9", 441.08, 216.5], ["M9", 441.08, 220.5],
  ["M9", 484.28, 4.5], ["M9", 484.28, 8.5], ["M9", 484.28, 12.5], ["M9", 484.28, 16.5], ["M9", 484.28, 20.5],
  ["M9", 484.28, 54.5], ["M9", 484.28, 58.5], ["M9", 484.28, 62.5], ["M9", 484.28, 66.5], ["M9", 484.28, 70.5],
  ["M9", 484.28, 104.5], ["M9", 484.28, 108.5], ["M9", 484.28, 112.5], ["M9", 484.28, 116.5], ["M9", 484.28, 120.5],
  ["M9", 484.28, 154.5], ["M9", 484.28, 158.5], ["M9", 484.28, 162.5], ["M9", 484.28, 166.5], ["M9", 484.28, 170.5],
  ["M9", 484.28, 204.5], ["M9", 484.28, 208.5], ["M9", 484.28, 212.5], ["M9", 484.28, 216.5], ["M9", 484.28, 220.5],
]
