# =============================================================================
# path_classes.tcl  Classes of path in the top's slack report
# =============================================================================

# Each class names the ports or instances that its paths start at (-from),
# pass (-through) and end at (-to); a pattern with a slash names pins. A
# class is timed in func and mbist unless -modes names fewer. The tiles are
# hard macros, so a tile pattern names the pins of their timing views.

set path_classes {
  "BIST sequencer count"  {-from u_spine.u_bist_sequencer.count_q*}
  "spill to merge"        {-from u_spine.u_spill.*             -to u_spine.u_merge.*}
  "key inputs"            {-from {key_valid key_value* key_tag*}
                           -to {u_spine.u_key_input.valid_q* u_spine.u_key_input.key_q* u_spine.u_key_input.tag_q*}}
  "result outputs"        {-from u_spine.u_merge.result_*      -to result_*}
  "spine to tiles"        {-from u_spine.*                     -to u_tile_*}
  "tiles to spine"        {-from u_tile_*                      -to u_spine.*}
  "register port inputs"  {-from {reg_req reg_write reg_addr* reg_wdata*}}
  "register port outputs" {-to {reg_ack reg_rdata*}}
  "register to core"      {-from u_spine.u_reg_port.*          -to u_spine.u_reg_core.*}
  "core to register"      {-from u_spine.u_reg_core.*          -to u_spine.u_reg_port.*}
  "all"                   {}
}
