# ============================================================================
# spares_chain_broken.tcl  Routed tile with a scan chain cut after a spare
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

# The scan input that the spare flop's output reaches first is cut
set flop [$block findInst spare_band0_flop0]
if {$flop eq "NULL"} {
  error "no spare_band0_flop0"
}
set cut ""
foreach load [[[$flop findITerm QN] getNet] getITerms] {
  if {[$load isInputSignal]} {
    set cut $load
  }
}
if {$cut eq ""} {
  error "spare_band0_flop0 drives nothing"
}
puts "cut [[$cut getInst] getName]/[[$cut getMTerm] getName]"
$cut disconnect

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_chain_broken.odb
