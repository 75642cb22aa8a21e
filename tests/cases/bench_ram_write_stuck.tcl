# ============================================================================
# bench_ram_write_stuck.tcl  Active write enable stuck at 1 for the bench
# ============================================================================

# Every lookup then writes the north-east tile's slot 2 active macro, so the
# bench must report that macro written at a lookup's edge 3.
lappend mutants {
  name    active_write
  site    "u_tile_ne.g_slot[2].u_active.u_sram.write stuck at 1 at pin we_in"
  macro   active
  expect  "memory enable: u_tile_ne.g_slot[2].u_active written at edge"
  edits {
    {rtl/tcam_sram.sv
     "  fakeram_256x128 u_macro ("
     "  logic stuck_write = 1'b0;\n\n  fakeram_256x128 u_macro ("}
    {rtl/tcam_sram.sv
     "    .we_in   (write),"
     "    .we_in   (write | stuck_write),"}
    {rtl/tcam_top.sv
     "\nendmodule"
     "\n  initial u_tile_ne.g_slot\[2\].u_active.u_sram.stuck_write = 1'b1;\n\nendmodule"}
  }
}
