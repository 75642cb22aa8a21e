# ============================================================================
# check_abstract_pins.tcl  Open access to every signal pin of the abstract
# ============================================================================

set check_name "abstract pins"
set here [file dirname [file normalize [info script]]]
source [file join $here signoff_outputs.tcl]
source [file join $here abstract_lef.tcl]

set arguments [check_arguments {} {lef tech}]
dict with arguments {}
check_require [list $lef $tech]

if {[catch {lef_read $lef} abstract]} {
  check_fail "cannot read the abstract: $abstract"
}
if {[catch {lef_layer_rules $tech} rules]} {
  check_fail "cannot read the technology: $rules"
}

set units [dict get $abstract units]
set size  [dict get $abstract size]
set pins  [lef_signal_pins $abstract]
if {![llength $pins]} {
  check_fail "$lef has no signal pins"
}

# -----------------------------------------------------------------------------
# Clearance of each pin and of its path to the die edge
# -----------------------------------------------------------------------------

# A pin shape must keep the spacing that its layer's table asks from every
# obstruction of that layer, and so must the strip from the shape out to the
# die edge. An obstruction counts as wide metal unless it has a
# DESIGNRULEWIDTH.
set failures 0
set failed   0
set closest  [dict create]
set edges    [dict create]
set layers   {}
set checked  0
foreach name $pins {
  foreach shape [dict get $abstract pins $name shapes] {
    incr checked
    set layer [lindex $shape 0]
    set box   [lrange $shape 1 end]
    set label "$name $layer [lef_rect_text $box $units]"
    if {[catch {lef_rule_spacing $rules $layer wide} message]} {
      check_fail "$name: $message"
    }
    lassign $box x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > [lindex $size 0] || $y2 > [lindex $size 1]} {
      puts "  $label: lies outside the outline"
      incr failures
      incr failed
      continue
    }
    set before $failures
    lassign [lef_pin_edge $box $size] edge path
    dict incr edges $edge
    if {$layer ni $layers} {
      lappend layers $layer
    }

    set obstructions {}
    foreach {key rule_width} [lef_layer_keys $abstract $layer] {
      set spacing [lef_pin_spacing $abstract $rules $layer $box $rule_width]
      foreach obstruction [dict get $abstract obstructions $key] {
        lappend obstructions [list $obstruction $spacing $rule_width]
      }
    }
    foreach item $obstructions {
      lassign $item obstruction spacing rule_width
      set text [lef_rect_text $obstruction $units]
      lassign [region_gap $box $obstruction] kind gap
      if {$kind eq "overlap"} {
        puts "  $label: overlaps obstruction $text"
        incr failures
        continue
      }
      if {$gap == 0} {
        puts "  $label: touches obstruction $text"
        incr failures
        continue
      }
      if {$gap < $spacing} {
        puts "  $label: is [lef_microns $gap $units] um from obstruction $text, spacing [lef_microns $spacing $units] um"
        incr failures
        continue
      }
      lassign [region_gap $path $obstruction] kind gap
      if {$kind eq "overlap" || $gap < $spacing} {
        puts "  $label: cut does not reach the $edge edge, obstruction $text lies within [lef_microns $spacing $units] um of the path [lef_rect_text $path $units]"
        incr failures
        continue
      }
      set class [expr {$rule_width eq "" ? "wide" : "DESIGNRULEWIDTH $rule_width"}]
      if {![dict exists $closest $class] || $gap < [dict get $closest $class]} {
        dict set closest $class $gap
      }
    }
    if {$failures > $before} {
      incr failed
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  check_fail "$failed of $checked signal pin shapes in $lef lack an open path to the die edge"
}
set sides [join [lmap {edge count} $edges {string cat $count " " $edge}] {, }]
set nearest {}
dict for {class gap} $closest {
  lappend nearest "[lef_microns $gap $units] um ($class)"
}
set gap [expr {[llength $nearest] ? "closest obstruction [join $nearest {, }]" : "no obstruction"}]
puts "abstract pins: [llength $pins] signal pins on [join $layers {, }] ($sides) open to the die edge, $gap"
