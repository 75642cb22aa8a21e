# =============================================================================
# path_classes.tcl  Classes of path in the tile's slack report
# =============================================================================

# Each class names the ports or instances that its paths start at (-from),
# pass (-through) and end at (-to); a pattern with a slash names pins. A
# class is timed in func and mbist unless -modes names fewer. The BIST
# select is timed in func only, because mbist holds it by case analysis.

set path_classes {
  "write parity"      {-from u_control.cmd_opcode_q*      -to u_control.parity_q*}
  "compare"           {-from u_index.compare_key*         -to g_slot*.match*}
  "macro address"     {-from {u_index.slot_address* u_control.shadow_address* g_slot*.bist_address_q*}
                       -to g_slot*.u_sram.u_macro/addr_in*}
  "macro write data"  {-to g_slot*.u_sram.u_macro/wd_in*}
  "macro read"        {-from g_slot*.u_sram.u_macro/clk   -through g_slot*.u_sram.u_macro/rd_out*
                       -to g_slot*.read_data*}
  "priority"          {-from g_slot*.rule*                -to u_priority.result_rule*}
  "BIST select"       {-from u_bist.bist_select_q*        -to {g_slot*.u_active.* g_slot*.u_shadow.*}
                       -modes func}
  "BIST drain"        {-from g_slot*.bist_fail*           -to bist_fail*}
  "far inputs"        {-from {core_rst_n key_valid key_value*}}
  "near inputs"       {-from {cmd_valid cmd_opcode* cmd_data* bist_start}}
  "lookup outputs"    {-to lookup_*}
  "response outputs"  {-to rsp_*}
  "all"               {}
}
