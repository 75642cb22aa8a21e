# =============================================================================
# finish.tcl  Power grid drop of the lookup block top
# =============================================================================

# -----------------------------------------------------------------------------
# Layer resistance
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, without which the drop
# analysis stops. Values per micron at minimum width, from the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# -----------------------------------------------------------------------------
# Tile power
# -----------------------------------------------------------------------------

# The tiles' timing views carry no power. Each tile counts as in the memory
# BIST, its worst case: all 2 x SLOTS macros accessed every cycle at 3.5 pJ
# an access, and its cells at 11.0 mW at 1.0 GHz, the figure of the routed
# four-slot tile's report_power at SS with default activity, or at the
# figure that a derivative's outline gives its own tile (tile_cell_power).
# Both scale with the grade's clock.
if {![info exists tile_cell_power]} {
  set tile_cell_power 11.0e-3
}
set ir_scene      func_ss
set clock_scale   [expr {$flow_grade / 1000.0}]
set macro_power   [expr {3.5e-3 * $clock_scale}]
set tile_macros   [expr {2 * [flow_package_value SLOTS]}]
set tile_cells    [expr {$tile_cell_power * $clock_scale}]
foreach inst [flow_macros $macro_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_macros * $macro_power + $tile_cells}] \
    -corner $ir_scene
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# The chip's bump map is not known at this level. Each rail is taken as fed
# by 16 um bumps every 50 um along each of its M9 straps, with a feed point
# every 2 um of strap under a bump, since M9 is thin and a bump's width
# counts.
set bump_pitch    50.0
set bump_size     16.0
set feed_step     2.0

# Supply at SS
set supply_voltage    0.63
set rail_voltage(VDD) $supply_voltage
set rail_voltage(VSS) 0.0

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------

set report [open $flow_reports/ir.rpt w]
puts $report [format "%-4s %8s %7s  %s" net drop_mv drop_pct worst]
foreach net {VDD VSS} {
  set sources $flow_reports/ir_sources_$net.txt
  set stream  [open $sources w]
  set count   0
  foreach swire [[[flow_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x      [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set width  [flow_microns [$box getDX]]
      set bottom [flow_microns [$box yMin]]
      set top    [flow_microns [$box yMax]]
      for {set centre [expr {$bottom + $bump_pitch / 2}]} {$centre < $top} {set centre [expr {$centre + $bump_pitch}]} {
        set last [expr {min($top, $centre + $bump_size / 2)}]
        for {set y [expr {max($bottom, $centre - $bump_size / 2)}]} {$y <= $last} {set y [expr {$y + $feed_step}]} {
          puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $rail_voltage($net)]
          incr count
        }
      }
    }
  }
  close $stream
  puts "ir $net fed at $count points"

  set voltages $flow_reports/ir_voltage_$net.csv
  analyze_power_grid -net $net -corner $ir_scene -vsrc $sources -voltage_file $voltages

  # Worst pin of the net, from the voltage of every instance pin
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop   [expr {abs([lindex $fields end] - $rail_voltage($net))}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([format %.1f [lindex $fields 3]], [format %.1f [lindex $fields 4]])"
    }
  }
  close $stream
  puts $report [format "%-4s %8.2f %7.2f  %s" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply_voltage}] \
    $where]
}
close $report
