# ============================================================================
# spares_cell_moved.tcl  Routed tile with one spare moved from its cluster
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

# 20 um east of its place, a move that a later legalization could make
set inst [$block findInst spare_band0_xor0]
if {$inst eq "NULL"} {
  error "no spare_band0_xor0"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_cell_moved.odb
