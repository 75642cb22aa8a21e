# ============================================================================
# tile_flipped_macro.tcl  Placed tile with one active macro left unmirrored
# ============================================================================

read_db $env(FLOW_RESULTS)/2_place.odb

set macro [[ord::get_db_block] findInst {g_slot[1].u_active.u_sram.u_macro}]
set origin [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$origin
$macro setPlacementStatus FIRM

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/flipped_macro.odb
