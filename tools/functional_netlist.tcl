# ============================================================================
# functional_netlist.tcl  Placed netlist copy for the functional check
# ============================================================================

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh functional_netlist.tcl INPUT OUTPUT TOP PORTS CELLS"
  exit 2
}
lassign $argv input output top ports cells

set channel [open $input r]
set text    [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Module header
# ----------------------------------------------------------------------------

set start [string first "module $top " $text]
if {$start < 0} {
  set start [string first "module ${top}(" $text]
}
if {$start < 0} {
  puts stderr "functional_netlist: module $top not found in $input"
  exit 1
}
set open  [string first "(" $text $start]
set close [string first ");" $text $open]

set kept    {}
set removed {}
foreach port [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] {
  set port [string trim $port]
  if {$port in $ports} {
    lappend removed $port
  } else {
    lappend kept $port
  }
}
foreach port $ports {
  if {$port ni $removed} {
    puts stderr "functional_netlist: port $port is not in the header of $top"
    exit 1
  }
}

set header "module $top ([join $kept ",\n    "]);"
set body   [string range $text [expr {$close + 2}] end]
set lines  [split $body "\n"]

# ----------------------------------------------------------------------------
# Declarations and physical cells
# ----------------------------------------------------------------------------

# A removed output becomes a wire, so its driver stays with nothing reading
# it. A cell of the physical list with any pin connected is refused, because
# dropping it would change the function.

set declared {}
set dropped  0
set result   {}
foreach line $lines {
  if {[regexp {^(\s*)output(\s+\[\d+:\d+\])?\s+(\S+)\s*;\s*$} $line -> indent range name] \
      && $name in $ports} {
    lappend result "${indent}wire$range $name;"
    lappend declared $name
    continue
  }

  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\((.*)$} $line -> master name rest]} {
    set physical 0
    foreach pattern $cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {$physical} {
      if {![regexp {^\s*\)\s*;\s*$} $rest]} {
        puts stderr "functional_netlist: $master [string trimleft $name \\] has pins connected"
        exit 1
      }
      incr dropped
      continue
    }
  }

  lappend result $line
}

foreach port $ports {
  if {$port ni $declared} {
    puts stderr "functional_netlist: output $port has no declaration of its own"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

set channel [open $output w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel [join $result "\n"]
close $channel

puts "functional_netlist: $top without ports [join $removed {, }], $dropped physical cells dropped"
