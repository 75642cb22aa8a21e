# ============================================================================
# ram_idle_mutants.tcl  Memory enable mutants, the bench's failing cases
# ============================================================================

# Each edit replaces text that must occur exactly once in the file. Every
# instance of a wrapper gets the new variable at 0, and the top's copy sets
# it in the one mutated instance, because the instance array g_slot takes
# no parameter per element.

# Chip enable of an active macro stuck at 1
lappend mutants {
  name    active_enable
  site    "u_tile_ne.g_slot[2].u_active.u_sram.enable stuck at 1 at pin ce_in"
  macro   active
  edits {
    {rtl/tcam_sram.sv
     "  fakeram_256x128 u_macro ("
     "  logic stuck_enable = 1'b0;\n\n  fakeram_256x128 u_macro ("}
    {rtl/tcam_sram.sv
     "    .ce_in   (enable),"
     "    .ce_in   (enable | stuck_enable),"}
    {rtl/tcam_top.sv
     "\nendmodule"
     "\n  initial u_tile_ne.g_slot\[2\].u_active.u_sram.stuck_enable = 1'b1;\n\nendmodule"}
  }
}

# Enable of a shadow macro's clock gate stuck at 1
lappend mutants {
  name    shadow_clock
  site    "u_tile_sw.g_slot[2].u_shadow.g_gated.u_macro_gate.enable stuck at 1 at pin ENA"
  macro   shadow
  edits {
    {rtl/tcam_clock_gate.sv
     "  ICGx1_ASAP7_75t_R u_cell ("
     "  logic stuck_enable = 1'b0;\n\n  ICGx1_ASAP7_75t_R u_cell ("}
    {rtl/tcam_clock_gate.sv
     "    .ENA  (enable),"
     "    .ENA  (enable | stuck_enable),"}
    {rtl/tcam_top.sv
     "\nendmodule"
     "\n  initial u_tile_sw.g_slot\[2\].u_shadow.g_gated.u_macro_gate.stuck_enable = 1'b1;\n\nendmodule"}
  }
}
