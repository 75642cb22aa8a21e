# ============================================================================
# port_inputs_disconnected.tcl  Tile after its tree with data inputs cut
# ============================================================================

# Every input but the clock, scan and test ports leaves its net, so that no
# register captures a tile input
read_db $env(FLOW_RESULTS)/3_cts.odb

set cut 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {$name in {core_clk scan_en test_mode} || [string match scan_in* $name]} {
    continue
  }
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
    incr cut
  }
}
puts "port_inputs_disconnected: $cut inputs cut"

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/port_inputs_disconnected.odb
