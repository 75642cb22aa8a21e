# ============================================================================
# spares_flop_domain.tcl  Routed top with a core_clk spare flop on reg_clk
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

# The flop stays on its core_clk chain and takes the clock leaf of a
# register port flop
set flop [$block findInst spare_merge_flop0]
set leaf ""
foreach inst [$block getInsts] {
  if {[string match u_spine.u_reg_port.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if {$flop eq "NULL" || $leaf eq ""} {
  error "no spare_merge_flop0 or no register port flop"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $leaf
puts "spare_merge_flop0 on [$leaf getName]"

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_flop_domain.odb
