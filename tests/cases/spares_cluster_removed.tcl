# ============================================================================
# spares_cluster_removed.tcl  Routed tile without its slot 1 north spares
# ============================================================================

read_db $env(FLOW_RESULTS)/5_final.odb
set block [ord::get_db_block]

# The cluster's tie net and gates are dont_touch
foreach net [$block getNets] {
  if {[string match spare_slot1_north_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Each flop's chain is bridged from its scan input to the loads of its
# output, so that only the cluster is missing
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_slot1_north_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set scan_in [[$inst findITerm SI] getNet]
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $scan_in
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  error "no spare of cluster slot1_north"
}
puts "removed $removed spares of slot1_north"

file mkdir $env(FLOW_RESULTS)/tests
write_db $env(FLOW_RESULTS)/tests/spares_cluster_removed.odb
