# ============================================================================
# spares_input_high.tcl  Routed tile with a free spare input tied high
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

set tie  [$block findInst spare_band0_tiehi0]
set gate [$block findInst spare_band0_nor0]
if {$tie eq "NULL" || $gate eq "NULL"} {
  error "cluster band0 lacks tiehi0 or nor0"
}
# The cells and the tie net are dont_touch, which blocks the edit, and
# keep it after
set low [$block findNet spare_band0_low]
$tie  setDoNotTouch 0
$gate setDoNotTouch 0
$low  setDoNotTouch 0
set high [odb::dbNet_create $block spare_band0_high]
[$tie findITerm H] connect $high
set input [$gate findITerm A]
$input disconnect
$input connect $high
$high setDoNotTouch 1
$low  setDoNotTouch 1
$tie  setDoNotTouch 1
$gate setDoNotTouch 1

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_input_high.odb
