# ============================================================================
# compare_abstracts.tcl  Pins, outline and obstructions of two abstracts
# ============================================================================

set check_name "compare abstracts"
set here [file dirname [file normalize [info script]]]
source [file join $here signoff_outputs.tcl]
source [file join $here abstract_lef.tcl]

set arguments [check_arguments {} {reference candidate}]
dict with arguments {}
check_require [list $reference $candidate]

foreach side {reference candidate} {
  if {[catch {lef_read [set $side]} abstract($side)]} {
    check_fail "cannot read the $side: $abstract($side)"
  }
}
if {[dict get $abstract(reference) units] != [dict get $abstract(candidate) units]} {
  check_fail "the abstracts have [dict get $abstract(reference) units] and [dict get $abstract(candidate) units] units per micron"
}
set units [dict get $abstract(reference) units]

set differences [dict create outline 0 pins 0 obstructions {}]

proc shapes_text {shapes} {
  join [lmap shape $shapes {
    string cat [lindex $shape 0] " " [lef_rect_text [lrange $shape 1 end] $::units]
  }] {, }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

foreach item {macro size} {
  set values [lmap side {reference candidate} {dict get $abstract($side) $item}]
  if {[lindex $values 0] ne [lindex $values 1]} {
    if {$item eq "size"} {
      set values [lmap value $values {join [lmap number $value {lef_microns $number $units}] " x "}]
    }
    puts "  outline: $item [lindex $values 0] in the reference, [lindex $values 1] in the candidate"
    dict incr differences outline
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pins(reference) [dict get $abstract(reference) pins]
set pins(candidate) [dict get $abstract(candidate) pins]
foreach name [lsort -dictionary -unique [concat [dict keys $pins(reference)] [dict keys $pins(candidate)]]] {
  set missing [lmap side {reference candidate} {expr {[dict exists $pins($side) $name] ? [continue] : $side}}]
  if {[llength $missing]} {
    puts "  pin $name: missing in the [lindex $missing 0]"
    dict incr differences pins
    continue
  }
  foreach item {direction use} {
    set values [lmap side {reference candidate} {dict get $pins($side) $name $item}]
    if {[lindex $values 0] ne [lindex $values 1]} {
      puts "  pin $name: $item [lindex $values 0] in the reference, [lindex $values 1] in the candidate"
      dict incr differences pins
    }
  }
  set shapes [lmap side {reference candidate} {lsort [dict get $pins($side) $name shapes]}]
  if {[lindex $shapes 0] ne [lindex $shapes 1]} {
    puts "  pin $name: [shapes_text [lindex $shapes 0]] in the reference, [shapes_text [lindex $shapes 1]] in the candidate"
    dict incr differences pins
  }
}

# -----------------------------------------------------------------------------
# Obstructions by layer
# -----------------------------------------------------------------------------

# Equal lists of rectangles are the same obstruction. Otherwise the areas
# are compared, so that one area cut into other rectangles is still equal.
set blocked(reference) [dict get $abstract(reference) obstructions]
set blocked(candidate) [dict get $abstract(candidate) obstructions]
set layers [lsort -unique [concat [dict keys $blocked(reference)] [dict keys $blocked(candidate)]]]
foreach layer $layers {
  foreach side {reference candidate} {
    set boxes($side) [expr {[dict exists $blocked($side) $layer] ? [lsort [dict get $blocked($side) $layer]] : {}}]
  }
  if {$boxes(reference) eq $boxes(candidate)} {
    continue
  }
  set alone(reference) [region_combine minus $boxes(reference) $boxes(candidate)]
  set alone(candidate) [region_combine minus $boxes(candidate) $boxes(reference)]
  foreach side {reference candidate} {
    foreach box $alone($side) {
      puts "  obstruction $layer: [lef_rect_text $box $units] in the $side alone"
    }
  }
  if {[llength $alone(reference)] || [llength $alone(candidate)]} {
    dict lappend differences obstructions $layer
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set summary "outline [dict get $differences outline], pins [dict get $differences pins],\
  obstruction layers [expr {[llength [dict get $differences obstructions]] ? [join [dict get $differences obstructions] {, }] : {none}}]"
if {[dict get $differences outline] || [dict get $differences pins] || [llength [dict get $differences obstructions]]} {
  check_fail "$candidate differs from $reference: $summary"
}
puts "compare abstracts: $candidate equals $reference in [dict size $pins(reference)] pins, the outline\
  and obstructions on [llength $layers] layers"
