# =============================================================================
# route.tcl  Routing stage: global route, repair, detailed route
# =============================================================================

foreach library [lsort [glob $::env(FLOW_ROOT)/flow/lib/*.tcl]] {
  source $library
}
flow_start route

# The tree stands, so the constraints take the port budgets from the mean
# clock arrival as they are read
set corners {ss ff}
set ::clock_tree_built 1

# FLOW_ROUTE_STEPS: global, detailed or both (the default); detailed alone
# goes on from the saved global routes
set steps [expr {[info exists env(FLOW_ROUTE_STEPS)] ? $env(FLOW_ROUTE_STEPS) : "global detailed"}]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

if {"global" in $steps} {
  flow_read_stage 3_cts
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The platform keeps a quarter of every layer for the detailed router. The
  # cells' pins are reached on M2 and M3, which keep that share. Above them
  # only the macros' and the tile's pins stand, and M6 is the one horizontal
  # layer across the macros: a quarter off it left rows over the macro beside
  # the pin column short by a track.
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M6 0.10

  global_route -congestion_report_file $flow_reports/congestion.rpt
  estimate_parasitics -global_routing
  set stage_reports $flow_reports
  foreach corner $corners {
    set ::flow_reports $stage_reports/global_before_repair/$corner
    file mkdir $::flow_reports
    flow_report_timing $corner
  }
  set ::flow_reports $stage_reports

  # Repair on the global routes. The nets that scan_en and test_mode hold
  # constant are repaired free, as in the clock tree stage.
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design
  foreach mode $modes {
    read_sdc -mode $mode [flow_mode_sdc $mode]
  }
  estimate_parasitics -global_routing

  # Hold at FF loses about 5 ps from these estimates to the extracted wires,
  # and the top's flat timing can take a few more
  set route_setup_margin 5
  set route_hold_margin  20
  repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_buffer_removal
  repair_timing -hold  -hold_margin  $route_hold_margin
  flow_join_fences
  detailed_placement
  check_placement

  # The nets are routed again in full, which spreads them around the new
  # buffers where an incremental route left overflow beside them, and by
  # length alone: routed by slack, the critical nets kept straight through
  # the corners of the channel above the slot 0 active macro and overfilled
  # them
  global_route -verbose -critical_nets_percentage 0 -congestion_report_file $flow_reports/congestion_repaired.rpt

  repair_antennas
  check_antennas -report_file $flow_reports/antennas_global.rpt

  estimate_parasitics -global_routing
  foreach corner $corners {
    set ::flow_reports $stage_reports/global/$corner
    file mkdir $::flow_reports
    flow_report_timing $corner
  }
  set ::flow_reports $stage_reports
  flow_report_utilization
  flow_save 4_global
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

if {"detailed" in $steps} {
  if {"global" ni $steps} {
    flow_read_stage 4_global
    estimate_parasitics -global_routing
    foreach mode $modes {
      read_sdc -mode $mode [flow_mode_sdc $mode]
    }
  }
  detailed_route -output_drc $flow_reports/drc.rpt -verbose 1
  check_antennas -report_file $flow_reports/antennas.rpt
  flow_save 4_route
}
