# ============================================================================
# spares_flop_drives_logic.tcl  Routed tile with a free spare flop on logic
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

# The flop's output keeps its chain and also drives an inverter into the
# first input of a NAND of the design
set flop [$block findInst spare_band0_flop0]
set nand ""
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set nand $inst
    break
  }
}
if {$flop eq "NULL" || $nand eq ""} {
  error "no spare_band0_flop0 or no NAND of the design"
}

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] test_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
set inverted [odb::dbNet_create $block test_inverted]
[$inverter findITerm Y] connect $inverted
set input [$nand findITerm A]
$input disconnect
$input connect $inverted
puts "spare_band0_flop0 drives [$nand getName]/A through test_inverter"

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_flop_drives_logic.odb
