# ============================================================================
# tile_cells_halved.tcl  Placed tile with half of its cells removed
# ============================================================================

read_db $env(FLOW_RESULTS)/2_place.odb

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[incr count] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/cells_halved.odb
