# ============================================================================
# abstract_changed.tcl  Abstract copy with one pin changed or text cut
# ============================================================================

# cover: the obstruction of the pin's layer takes the pin's shape grown by
# one pin width on each side, which fills its cut. move: the pin's shapes
# move by DX and DY um. lift: the pin moves DISTANCE um into the block and the
# obstruction is cut around its new shape alone, as the writer cuts, so that
# obstruction lies between the pin and the die edge. polygon: the pin's shape
# is added to the obstruction as a POLYGON. truncate: the copy ends before
# its OBS section. plain: the obstructions under DESIGNRULEWIDTH join their
# layer's own, which leaves the cuts at the minimum spacing from wide metal.
lassign $argv mode input output pin
set offsets [lrange $argv 4 end]
source [file join [file dirname [file normalize [info script]]] .. .. scripts abstract_lef.tcl]

set abstract [lef_read $input]
set units    [dict get $abstract units]
lassign [dict get $abstract size] width height

# Pin shapes grown by one pin width or by DISTANCE database units, within
# the die
proc grown {shapes {distance ""}} {
  lmap shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set grow [expr {$distance eq "" ? $x2 - $x1 : $distance}]
    list $layer [expr {max(0, $x1 - $grow)}] [expr {max(0, $y1 - $grow)}] \
      [expr {min($::width, $x2 + $grow)}] [expr {min($::height, $y2 + $grow)}]
  }
}

# Pin lines of the copy with every shape moved
proc moved {lines pin dx dy} {
  set shift_x [lef_units $dx $::units "offset"]
  set shift_y [lef_units $dy $::units "offset"]
  set start [lsearch -exact $lines "  PIN $pin"]
  set end   [lsearch -exact -start [expr {max(0, $start)}] $lines "  END $pin"]
  if {$start < 0 || $end < 0} {
    puts stderr "abstract_changed: pin $pin is not laid out as PIN and END lines"
    exit 1
  }
  for {set index $start} {$index < $end} {incr index} {
    set pattern {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$}
    if {[regexp $pattern [lindex $lines $index] -> head x1 y1 x2 y2 tail]} {
      set box [list [expr {[lef_units $x1 $::units x] + $shift_x}] [expr {[lef_units $y1 $::units y] + $shift_y}] \
        [expr {[lef_units $x2 $::units x] + $shift_x}] [expr {[lef_units $y2 $::units y] + $shift_y}]]
      lset lines $index "$head[lef_rect_text $box $::units]$tail"
    }
  }
  return $lines
}

if {$mode in {cover move lift polygon}} {
  if {![dict exists $abstract pins $pin]} {
    puts stderr "abstract_changed: $input has no pin $pin"
    exit 1
  }
  set shapes [dict get $abstract pins $pin shapes]
}

switch $mode {
  cover {
    set blocked [dict create]
    foreach shape [grown $shapes] {
      set layer [lindex $shape 0]
      if {![dict exists $blocked $layer]} {
        dict set blocked $layer [dict get $abstract obstructions $layer]
      }
      dict lappend blocked $layer [lrange $shape 1 end]
    }
    set text   [lef_text $abstract $blocked]
    set change "$pin covered on [join [dict keys $blocked] { }]"
  }
  move {
    lassign $offsets dx dy
    set text   [join [moved [dict get $abstract lines] $pin $dx $dy] "\n"]
    set change "$pin moved by $dx um in x and $dy um in y"
  }
  lift {
    lassign $offsets distance tech
    lassign [lef_pin_edge [lrange [lindex $shapes 0] 1 end] [dict get $abstract size]] edge
    lassign [dict get {south {0 1} north {0 -1} west {1 0} east {-1 0}} $edge] sign_x sign_y
    set dx [expr {$sign_x * $distance}]
    set dy [expr {$sign_y * $distance}]
    set offset_x [lef_units $dx $units "offset"]
    set offset_y [lef_units $dy $units "offset"]
    set shapes [lmap shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      list $layer [expr {$x1 + $offset_x}] [expr {$y1 + $offset_y}] [expr {$x2 + $offset_x}] [expr {$y2 + $offset_y}]
    }]
    set rules   [lef_layer_rules $tech]
    set blocked [dict create]
    foreach shape $shapes {
      set layer [lindex $shape 0]
      set box   [lrange $shape 1 end]
      set wire  [dict get $rules $layer width]
      set near  [lef_pin_spacing $abstract $rules $layer $box $wire]
      set far   [lef_pin_spacing $abstract $rules $layer $box ""]
      set key   [list $layer DESIGNRULEWIDTH $wire]
      set cover [dict get $abstract obstructions $layer]
      set plain [region_fewest minus $cover [lmap grown_shape [grown [list $shape] $far] {lrange $grown_shape 1 end}]]
      set close [region_fewest minus [region_fewest minus $cover $plain] \
        [lmap grown_shape [grown [list $shape] $near] {lrange $grown_shape 1 end}]]
      if {[dict exists $abstract obstructions $key]} {
        set close [region_fewest union [dict get $abstract obstructions $key] $close]
      }
      dict set blocked $layer $plain
      dict set blocked $key   $close
    }
    dict set abstract lines [moved [dict get $abstract lines] $pin $dx $dy]
    set text   [lef_text $abstract $blocked]
    set change "$pin moved $distance um in from the $edge edge, cut around its new shape alone"
  }
  polygon {
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set at -1
    foreach group [dict get $abstract groups] {
      if {[dict get $group layer] eq $layer} {
        set at [expr {[dict get $group line] + 1}]
        break
      }
    }
    if {$at < 0} {
      puts stderr "abstract_changed: $input has no $layer obstruction"
      exit 1
    }
    set lines  [dict get $abstract lines]
    set points [lmap value [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {lef_microns $value $units}]
    set text   [join [linsert $lines $at "     POLYGON  [join $points] ;"] "\n"]
    set change "$pin shape added to the $layer obstruction as a polygon at line [expr {$at + 1}]"
  }
  plain {
    set blocked [dict create]
    dict for {key boxes} [dict get $abstract obstructions] {
      if {[llength $key] == 3} {
        set layer [lindex $key 0]
        dict set blocked $layer [region_fewest union [dict get $abstract obstructions $layer] $boxes]
        dict set blocked $key {}
      }
    }
    if {![dict size $blocked]} {
      puts stderr "abstract_changed: $input has no obstruction under DESIGNRULEWIDTH"
      exit 1
    }
    set text   [lef_text $abstract $blocked]
    set change "[join [dict keys $blocked] {, }] joined"
  }
  truncate {
    set lines  [dict get $abstract lines]
    set at     [lsearch -regexp $lines {^\s*OBS\s*$}]
    set text   [join [lrange $lines 0 $at-1] "\n"]
    set change "cut before line [expr {$at + 1}]"
  }
  default {
    puts stderr "abstract_changed: mode $mode is none of cover, move, lift, polygon, plain, truncate"
    exit 1
  }
}

file mkdir [file dirname $output]
lef_write $output $text
puts "abstract_changed: $input to $output, $change"
