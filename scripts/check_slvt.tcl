# ============================================================================
# check_slvt.tcl  SLVT share of the kit's cells in each final netlist
# ============================================================================

set check_name "slvt"
set here [file dirname [file normalize [info script]]]
source [file join $here signoff_outputs.tcl]

set arguments [check_arguments {
  limit    35
  physical ""
} {levels}]
dict with arguments {}

if {![string is double -strict $limit]} {
  check_fail "limit '$limit' is not a number"
}

# -----------------------------------------------------------------------------
# Netlist statements
# -----------------------------------------------------------------------------

# Names, plain or escaped, and the expressions that a port connection holds
set name       {(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)}
set selection  {(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?}
set constant   {(?:\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)}
set term       "(?:${name}${selection}|${constant})"
set expression "(?:${term}|\\{\\s*${term}(?:\\s*,\\s*${term})*\\s*\\})"
set connection "\\.${name}\\s*\\(\\s*(?:${expression})?\\s*\\)"
set range      {(?:\[\s*-?\d+\s*:\s*-?\d+\s*\]\s*)?}

set module_pattern      "^module\\s+(${name})\\s*\\(\\s*(?:${name}(?:\\s*,\\s*${name})*)?\\s*\\)\\s*;$"
set declaration_pattern "^(?:input|output|inout|wire)\\s+${range}${name}(?:\\s*,\\s*${name})*\\s*;$"
set assign_pattern      "^assign\\s+${expression}\\s*=\\s*${expression}\\s*;$"
set instance_pattern    "^(${name})\\s+(${name})\\s*\\(\\s*(?:${connection}(?:\\s*,\\s*${connection})*)?\\s*\\)\\s*;$"

# Cells of a netlist by name, and the lines that no statement explains
proc netlist_cells {file} {
  set cells      [dict create]
  set unread     {}
  set statement  ""
  set first      0
  set number     0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    incr number
    set text [string trim $line]
    if {$statement eq ""} {
      if {$text eq "" || [string match //* $text] || $text eq "endmodule"} {
        continue
      }
      set first $number
    }
    append statement " " $text
    if {![string match *\; $text]} {
      continue
    }
    set statement [string trim $statement]
    if {[regexp -- $::instance_pattern $statement -> cell]} {
      dict incr cells $cell
    } elseif {![regexp -- $::module_pattern $statement] && ![regexp -- $::declaration_pattern $statement] \
        && ![regexp -- $::assign_pattern $statement]} {
      lappend unread [list $first [string range $statement 0 99]]
    }
    set statement ""
  }
  close $stream
  if {$statement ne ""} {
    lappend unread [list $first "[string range $statement 0 99] (no end)"]
  }
  return [list $cells $unread]
}

# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------

set failures 0
set format   "%-10s %8s %8s %8s %8s %9s %8s %8s  %s"
puts [format $format level cells SLVT LVT RVT "SLVT %" physical other verdict]
foreach level $levels {
  if {[dict exists $arguments netlist_$level]} {
    set netlist [dict get $arguments netlist_$level]
    set note    "given netlist"
  } else {
    foreach key [list signoff_$level flow_$level] {
      if {![dict exists $arguments $key]} {
        check_fail "argument $key is missing"
      }
    }
    set files   [level_outputs [dict get $arguments signoff_$level] [dict get $arguments flow_$level] {}]
    set netlist [dict get $files netlist]
    set note    [dict get $files note]
  }
  if {![file readable $netlist]} {
    puts "  $level: cannot read $netlist"
    incr failures
    continue
  }
  lassign [netlist_cells $netlist] cells unread

  # The kit's cells by flavour suffix; taps and fill have no function and
  # are left out, as are memories and hardened blocks
  set count [dict create SL 0 L 0 R 0]
  set physical_count 0
  set other_count    0
  dict for {cell number} $cells {
    set is_physical 0
    foreach pattern $physical {
      if {[string match $pattern $cell]} {
        set is_physical 1
      }
    }
    if {$is_physical} {
      incr physical_count $number
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      dict incr count $flavour $number
    } else {
      incr other_count $number
    }
  }
  set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
  set problems {}
  foreach entry [lrange $unread 0 4] {
    lassign $entry line text
    lappend problems "line $line is not read: $text"
  }
  if {[llength $unread] > 5} {
    lappend problems "[expr {[llength $unread] - 5}] more statements are not read"
  }
  if {$total == 0} {
    lappend problems "no cell of the kit in $netlist"
    set share 0.0
  } else {
    set share [expr {100.0 * [dict get $count SL] / $total}]
    if {$share > $limit} {
      lappend problems [format "SLVT share %.1f %% (%d of %d cells) is over %s %%" $share [dict get $count SL] $total $limit]
    }
  }
  puts [format $format $level $total [dict get $count SL] [dict get $count L] [dict get $count R] \
    [format %.2f $share] $physical_count $other_count [expr {[llength $problems] ? "FAIL" : "pass"}]]
  puts "  $level: $netlist, $note"
  foreach problem $problems {
    puts "  $level: $problem"
    incr failures
  }
}

puts "Cells are the kit's standard cells. Tap, fill and decap cells ([join $physical {, }]) are left out and\
  counted under physical; memories and hardened blocks stand under other."
if {$failures} {
  puts "FAIL  $check_name: $failures problems"
  exit 1
}
puts "PASS  $check_name: every level at most $limit % SLVT"
