# =============================================================================
# path_class_unmatched.tcl  Tile class table with two classes that match nothing
# =============================================================================

# The parity register under a name that the netlist does not use, and two
# groups of registers with no path between them; the first class matches
set path_classes {
  "write parity"      {-from u_control.cmd_opcode_q*      -to u_control.parity_q*}
  "parity register"   {-from u_control.cmd_opcode_q*      -to u_control.parity_reg*}
  "result to parity"  {-from u_priority.result_rule*      -to u_control.parity_q*}
}
