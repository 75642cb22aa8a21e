# ============================================================================
# abstract_lef.tcl  Reading, cutting and writing the block abstract
# ============================================================================

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

# The abstract as a dictionary of its lines, units, macro, size, pins and
# obstructions by layer, with coordinates in database units. Obstructions
# given a DESIGNRULEWIDTH are kept apart, under "LAYER DESIGNRULEWIDTH WIDTH". A line that is
# none of the statements below is an error, because a shape that the reader
# passes over would go unchecked.
proc lef_read {file} {
  set stream [open $file]
  set lines  [split [read $stream] "\n"]
  close $stream

  set number  {[-+]?[0-9]*\.?[0-9]+}
  set rect    "^RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*;$"
  set units   ""
  set macro   ""
  set size    ""
  set pins    [dict create]
  set blocked [dict create]
  set groups  {}
  set seen    {}
  set state   top
  set index   -1

  foreach line $lines {
    incr index
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    set where "$file line [expr {$index + 1}]"

    switch $state {
      top {
        if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $text]} {
        } elseif {$text eq "UNITS"} {
          set state units
        } elseif {[regexp {^MACRO (\S+)$} $text -> name]} {
          if {$macro ne ""} {
            error "$where: second macro $name, one expected"
          }
          set macro $name
          set state macro
        } elseif {$text eq "END LIBRARY"} {
          set state done
        } else {
          error "$where: '$text' is not read"
        }
      }
      units {
        if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $text -> units]} {
        } elseif {$text eq "END UNITS"} {
          set state top
        } else {
          error "$where: '$text' is not read"
        }
      }
      macro {
        if {$units eq ""} {
          error "$where: macro before UNITS DATABASE MICRONS"
        }
        if {[regexp {^(FOREIGN \S+ 0 0|CLASS BLOCK|ORIGIN 0 0|SYMMETRY[A-Z0-9 ]*) ;$} $text]} {
        } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> width height]} {
          set size [list [lef_units $width $units $where] [lef_units $height $units $where]]
        } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
          if {[dict exists $pins $pin]} {
            error "$where: pin $pin is given twice"
          }
          dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
          set state pin
        } elseif {$text eq "OBS"} {
          if {"OBS" in $seen} {
            error "$where: second OBS section"
          }
          lappend seen OBS
          set layer ""
          set state obs
        } elseif {$text eq "END $macro"} {
          lappend seen "END $macro"
          set state top
        } else {
          error "$where: '$text' is not read"
        }
      }
      pin {
        if {[regexp {^DIRECTION (\S+) ;$} $text -> value]} {
          dict set pins $pin direction $value
        } elseif {[regexp {^USE (\S+) ;$} $text -> value]} {
          dict set pins $pin use $value
        } elseif {[regexp {^SHAPE (\S+) ;$} $text]} {
        } elseif {$text eq "PORT"} {
          set layer ""
          set state port
        } elseif {$text eq "END $pin"} {
          if {![llength [dict get $pins $pin shapes]]} {
            error "$where: pin $pin has no shape"
          }
          set state macro
        } else {
          error "$where: '$text' is not read"
        }
      }
      port - obs {
        if {[regexp {^LAYER (\S+) ;$} $text -> layer]
            || ($state eq "obs" && [regexp "^LAYER (\\S+ DESIGNRULEWIDTH $number) ;$" $text -> layer])} {
          if {$state eq "obs"} {
            lappend groups [dict create layer $layer line $index rects {}]
          }
        } elseif {[regexp $rect $text -> x1 y1 x2 y2]} {
          if {$layer eq ""} {
            error "$where: rectangle before any LAYER"
          }
          set box [lef_box [lmap value [list $x1 $y1 $x2 $y2] {lef_units $value $units $where}] $where]
          if {$state eq "port"} {
            set shapes [dict get $pins $pin shapes]
            lappend shapes [concat $layer $box]
            dict set pins $pin shapes $shapes
          } else {
            dict lappend blocked $layer $box
            set group [lindex $groups end]
            dict lappend group rects $index
            lset groups end $group
          }
        } elseif {$text eq "END"} {
          set state [expr {$state eq "port" ? "pin" : "macro"}]
        } else {
          error "$where: '$text' is not read"
        }
      }
      done {
        error "$where: '$text' follows END LIBRARY"
      }
    }
  }

  # Sections that must be there
  if {$state ne "done"} {
    error "$file ends in its [string map {top library obs OBS} $state] section, without END LIBRARY"
  }
  foreach {value section} [list $units "UNITS DATABASE MICRONS" $macro MACRO $size SIZE] {
    if {$value eq ""} {
      error "$file has no $section"
    }
  }
  if {"OBS" ni $seen} {
    error "$file has no OBS section"
  }
  if {"END $macro" ni $seen} {
    error "$file has no END $macro"
  }
  if {![dict size $pins]} {
    error "$file has no pins"
  }

  dict create file $file lines $lines units $units macro $macro size $size pins $pins \
    obstructions $blocked groups $groups
}

# Coordinate in database units, on the grid
proc lef_units {value units where} {
  set scaled  [expr {double($value) * $units}]
  set rounded [expr {round($scaled)}]
  if {abs($scaled - $rounded) > 1e-6} {
    error "$where: $value is off the $units per micron grid"
  }
  return $rounded
}

proc lef_box {corners where} {
  lassign $corners x1 y1 x2 y2
  set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  lassign $box x1 y1 x2 y2
  if {$x1 == $x2 || $y1 == $y2} {
    error "$where: rectangle [join $corners] has no area"
  }
  return $box
}

proc lef_microns {value units} {
  set text [string trimright [string trimright [format %.6f [expr {double($value) / $units}]] 0] .]
  expr {$text eq "-0" ? "0" : $text}
}

proc lef_rect_text {box units} {
  join [lmap value $box {lef_microns $value $units}]
}

# Pins other than POWER and GROUND
proc lef_signal_pins {abstract} {
  set names {}
  dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return $names
}

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

# Default width and spacing table of each routing layer, as rows of
# {width spacing} with the largest spacing of the row over every parallel
# run length. A layer with no table gets one row from its SPACING. Lines
# inside quoted LEF58 properties are skipped, because they hold conditional
# rules.
proc lef_layer_rules {file} {
  set stream [open $file]
  set lines  [split [read $stream] "\n"]
  close $stream

  set rules  [dict create]
  set layer  ""
  set quoted 0
  set table  ""
  foreach line $lines {
    set text [string trim $line]
    set quotes [regexp -all {"} $text]
    if {$quoted} {
      set quoted [expr {($quoted + $quotes) % 2}]
      continue
    }
    if {[regexp {^LAYER (\S+)$} $text -> name]} {
      set layer $name
      dict set rules $layer [dict create routing 0 width "" spacing "" rows {}]
    } elseif {$layer ne "" && $text eq "END $layer"} {
      set layer ""
    } elseif {$layer ne "" && $text eq "TYPE ROUTING ;"} {
      dict set rules $layer routing 1
    } elseif {$layer ne "" && [regexp {^WIDTH ([0-9.]+) ;$} $text -> value]} {
      dict set rules $layer width $value
    } elseif {$layer ne "" && [regexp {^SPACING ([0-9.]+) ;$} $text -> value]} {
      dict set rules $layer spacing $value
    } elseif {$layer ne "" && [regexp {^SPACINGTABLE$} $text]} {
      set table $layer
    } elseif {$table ne "" && [regexp {^WIDTH ([0-9.]+)((?: [0-9.]+)+)( ;)?$} $text -> width values end]} {
      set rows [dict get $rules $table rows]
      lappend rows [list $width [tcl::mathfunc::max {*}$values]]
      dict set rules $table rows $rows
      if {$end ne ""} {
        set table ""
      }
    } elseif {$table ne "" && ![regexp {^PARALLELRUNLENGTH} $text]} {
      set table ""
    }
    set quoted [expr {$quotes % 2}]
  }

  dict for {layer rule} $rules {
    if {![dict get $rule routing] || [dict get $rule width] eq ""} {
      dict unset rules $layer
    } elseif {![llength [dict get $rule rows]]} {
      if {[dict get $rule spacing] eq ""} {
        error "$file gives $layer neither SPACING nor SPACINGTABLE"
      }
      dict set rules $layer rows [list [list 0 [dict get $rule spacing]]]
    }
  }
  if {![dict size $rules]} {
    error "$file gives no routing layer a WIDTH"
  }
  return $rules
}

# Spacing in um that the layer's table asks of two shapes, the wider of which
# is WIDTH um wide. Wide is the last row.
proc lef_rule_spacing {rules layer width} {
  if {![dict exists $rules $layer]} {
    error "the technology gives pin layer $layer no spacing table"
  }
  set spacing ""
  foreach row [dict get $rules $layer rows] {
    lassign $row from value
    if {$width eq "wide" || $width >= $from} {
      set spacing $value
    }
  }
  return $spacing
}

# Routing and cut layers of the technology
proc lef_wiring_layers {file} {
  set stream [open $file]
  set lines  [split [read $stream] "\n"]
  close $stream

  set layers {}
  set layer  ""
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^LAYER (\S+)$} $text -> name]} {
      set layer $name
    } elseif {$layer ne "" && $text eq "END $layer"} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^TYPE (ROUTING|CUT) ;$} $text]} {
      lappend layers $layer
    }
  }
  if {[llength $layers] == 0} {
    error "$file gives no routing or cut layer"
  }
  return $layers
}

# Obstruction layers that are not wiring, each replaced by nothing
proc lef_other_layers {abstract wiring} {
  set dropped [dict create]
  dict for {layer boxes} [dict get $abstract obstructions] {
    if {[lindex $layer 0] ni $wiring} {
      dict set dropped $layer {}
    }
  }
  return $dropped
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Union of intervals
proc region_union {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

# Difference of merged intervals
proc region_minus {first second} {
  set result {}
  foreach interval $first {
    lassign $interval low high
    foreach cut $second {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} {
        continue
      }
      if {$cut_low > $low} {
        lappend result [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
      if {$low >= $high} {
        break
      }
    }
    if {$low < $high} {
      lappend result [list $low $high]
    }
  }
  return $result
}

# Rectangles {x1 y1 x2 y2} of the area that first covers and second does
# not (minus) or that either covers (union). The area is cut into slabs at
# every x edge, and an interval that runs on through the next slab stays
# one rectangle.
proc region_combine {operation first second} {
  set edges {}
  foreach box [concat $first $second] {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges  [lsort -integer -unique $edges]
  set queue  [list [lsort -integer -index 0 $first] [lsort -integer -index 0 $second]]
  set next   {0 0}
  set active {{} {}}
  set open   [dict create]
  set result {}

  foreach left [lrange $edges 0 end-1] {
    set spans {}
    foreach side {0 1} {
      set boxes [lindex $queue $side]
      set live  [lmap box [lindex $active $side] {expr {[lindex $box 2] > $left ? $box : [continue]}}]
      while {[lindex $next $side] < [llength $boxes] && [lindex $boxes [lindex $next $side] 0] <= $left} {
        lappend live [lindex $boxes [lindex $next $side]]
        lset next $side [expr {[lindex $next $side] + 1}]
      }
      lset active $side $live
      lappend spans [region_union [lmap box $live {list [lindex $box 1] [lindex $box 3]}]]
    }
    lassign $spans covered cut
    if {$operation eq "union"} {
      set intervals [region_union [concat $covered $cut]]
    } else {
      set intervals [region_minus $covered $cut]
    }

    set current [dict create]
    foreach interval $intervals {
      dict set current $interval 1
    }
    dict for {interval start} $open {
      if {![dict exists $current $interval]} {
        lappend result [list $start [lindex $interval 0] $left [lindex $interval 1]]
        dict unset open $interval
      }
    }
    foreach interval $intervals {
      if {![dict exists $open $interval]} {
        dict set open $interval $left
      }
    }
  }
  dict for {interval start} $open {
    lappend result [list $start [lindex $interval 0] [lindex $edges end] [lindex $interval 1]]
  }
  lsort -integer -index 1 [lsort -integer -index 0 $result]
}

proc region_transpose {boxes} {
  lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list $y1 $x1 $y2 $x2
  }
}

# Fewer rectangles of the two slab directions
proc region_fewest {operation first second} {
  set by_x [region_combine $operation $first $second]
  set by_y [region_transpose [region_combine $operation [region_transpose $first] [region_transpose $second]]]
  set best [expr {[llength $by_y] <= [llength $by_x] ? $by_y : $by_x}]
  lsort -integer -index 1 [lsort -integer -index 0 $best]
}

# Overlap or distance of two rectangles
proc region_gap {first second} {
  lassign $first a_x1 a_y1 a_x2 a_y2
  lassign $second b_x1 b_y1 b_x2 b_y2
  set across [expr {min($a_x2, $b_x2) - max($a_x1, $b_x1)}]
  set along  [expr {min($a_y2, $b_y2) - max($a_y1, $b_y1)}]
  if {$across > 0 && $along > 0} {
    return {overlap 1}
  }
  list distance [expr {hypot(max(0, -$across), max(0, -$along))}]
}

# -----------------------------------------------------------------------------
# Pin access
# -----------------------------------------------------------------------------

# Nearest die edge and the path to it
proc lef_pin_edge {box size} {
  lassign $box x1 y1 x2 y2
  lassign $size width height
  set edge [lindex [lsort -integer -index 1 [list [list south $y1] [list north [expr {$height - $y2}]] \
    [list west $x1] [list east [expr {$width - $x2}]]]] 0 0]
  switch $edge {
    south {set path [list $x1 0 $x2 $y2]}
    north {set path [list $x1 $y1 $x2 $height]}
    west  {set path [list 0 $y1 $x2 $y2]}
    east  {set path [list $x1 $y1 $width $y2]}
  }
  list $edge $path
}

# Pin path grown by the spacing
proc lef_pin_channel {box size spacing} {
  lassign [lef_pin_edge $box $size] edge path
  lassign $path x1 y1 x2 y2
  lassign $size width height
  list [expr {max(0, $x1 - $spacing)}] [expr {max(0, $y1 - $spacing)}] \
    [expr {min($width, $x2 + $spacing)}] [expr {min($height, $y2 + $spacing)}]
}

# Spacing in database units between a pin shape and an obstruction of its
# layer. An obstruction without DESIGNRULEWIDTH is wide metal, because the
# router measures it merged with the rest of the layer's obstruction.
proc lef_pin_spacing {abstract rules layer pin_box rule_width} {
  lassign $pin_box x1 y1 x2 y2
  set pin_width [lef_microns [expr {min($x2 - $x1, $y2 - $y1)}] [dict get $abstract units]]
  set width [expr {$rule_width eq "" ? "wide" : max($pin_width, $rule_width)}]
  lef_units [lef_rule_spacing $rules $layer $width] [dict get $abstract units] "spacing of $layer"
}

# Obstruction keys of one layer, each with its DESIGNRULEWIDTH or nothing
proc lef_layer_keys {abstract layer} {
  set keys {}
  foreach key [dict keys [dict get $abstract obstructions]] {
    if {[lindex $key 0] eq $layer} {
      lappend keys $key [expr {[llength $key] == 3 ? [lindex $key 2] : ""}]
    }
  }
  return $keys
}

# Pin layer obstructions cut back around each signal pin and its path to the
# die edge. The layer's own obstruction stays the wide spacing away. Between
# the minimum and the wide spacing it is kept under DESIGNRULEWIDTH of the
# layer's wire width, since the block's own wires there are of that width.
proc lef_open_pins {abstract rules} {
  set units    [dict get $abstract units]
  set size     [dict get $abstract size]
  set narrow   [dict create]
  set wide     [dict create]
  foreach name [lef_signal_pins $abstract] {
    foreach shape [dict get $abstract pins $name shapes] {
      set layer [lindex $shape 0]
      set box   [lrange $shape 1 end]
      set width [dict get $rules $layer width]
      set near  [lef_pin_spacing $abstract $rules $layer $box $width]
      set far   [lef_pin_spacing $abstract $rules $layer $box ""]
      dict lappend narrow $layer [lef_pin_channel $box $size $near]
      dict lappend wide   $layer [lef_pin_channel $box $size $far]
    }
  }

  set cut [dict create]
  dict for {layer boxes} $wide {
    if {![dict exists $abstract obstructions $layer]} {
      continue
    }
    set cover [dict get $abstract obstructions $layer]
    set plain [region_fewest minus $cover $boxes]
    set close [region_fewest minus [region_fewest minus $cover $plain] [dict get $narrow $layer]]
    dict set cut $layer $plain
    dict set cut [list $layer DESIGNRULEWIDTH [dict get $rules $layer width]] $close
  }
  return $cut
}

# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

# Abstract text with obstructions replaced by layer; a layer replaced by
# no rectangle is left out. A DESIGNRULEWIDTH key that the text lacks is
# written after the first group of its layer.
proc lef_text {abstract replaced} {
  set lines  [dict get $abstract lines]
  set units  [dict get $abstract units]
  set drop   [dict create]
  set insert [dict create]
  set done   {}
  set keys   [lmap group [dict get $abstract groups] {dict get $group layer}]
  foreach group [dict get $abstract groups] {
    set layer [dict get $group layer]
    if {![dict exists $replaced $layer]} {
      continue
    }
    foreach index [dict get $group rects] {
      dict set drop $index 1
    }
    set line [dict get $group line]
    set indent "     "
    if {[llength [dict get $group rects]]} {
      regexp {^(\s*)} [lindex $lines [lindex [dict get $group rects] 0]] -> indent
    }
    set added {}
    if {$layer ni $done} {
      regexp {^(\s*)} [lindex $lines $line] -> group_indent
      foreach key [dict keys $replaced] {
        if {[lindex $key 0] eq $layer && $key ne $layer && $key ni $keys && [llength [dict get $replaced $key]]} {
          lappend added "${group_indent}LAYER $key ;" {*}[lmap box [dict get $replaced $key] {
            string cat $indent "RECT  " [lef_rect_text $box $units] " ;"
          }]
        }
      }
    }
    if {$layer in $done || [llength [dict get $replaced $layer]] == 0} {
      dict set drop $line 1
      dict set insert $line $added
      continue
    }
    lappend done $layer
    dict set insert $line [concat [lmap box [dict get $replaced $layer] {
      string cat $indent "RECT  " [lef_rect_text $box $units] " ;"
    }] $added]
  }

  set output {}
  set index  0
  foreach line $lines {
    if {![dict exists $drop $index]} {
      lappend output $line
    }
    if {[dict exists $insert $index]} {
      lappend output {*}[dict get $insert $index]
    }
    incr index
  }
  join $output "\n"
}

proc lef_write {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}
