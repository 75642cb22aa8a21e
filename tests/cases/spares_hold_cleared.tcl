# ============================================================================
# spares_hold_cleared.tcl  Routed tile with spare dont_touch settings swapped
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

# A gate and the cluster's tie net lose dont_touch, and a flop gains it
set gate [$block findInst spare_band0_nand0]
set net  [$block findNet spare_band0_low]
set flop [$block findInst spare_band0_flop1]
if {$gate eq "NULL" || $net eq "NULL" || $flop eq "NULL"} {
  error "cluster band0 lacks nand0, its tie net or flop1"
}
$gate setDoNotTouch 0
$net  setDoNotTouch 0
$flop setDoNotTouch 1

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_hold_cleared.odb
