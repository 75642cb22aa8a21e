# ============================================================================
# functional_netlist.tcl  Placed netlist copy for the functional check
# ============================================================================

if {[llength $argv] ni {5 6 7}} {
  puts stderr "usage: tclsh functional_netlist.tcl INPUT OUTPUT TOP PORTS CELLS \[SPARES \[REGISTERS\]\]"
  exit 2
}
lassign $argv input output top ports cells spares registers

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

# ----------------------------------------------------------------------------
# Idle spare flops
# ----------------------------------------------------------------------------

# A spare flop whose D input is tied and whose output reaches only scan
# inputs, directly or through the hold buffers and inverters of its scan
# step, holds no state that functional mode can show. The proof has no
# partner for it, so it is dropped and what it fed reads 0; scan_en is held
# low in the proof, so the scan inputs behind it are not read.
set idle       0
set idle_flops {}
if {$spares ne ""} {
  set ties    {}
  set flops   {}
  set readers [dict create]
  set drivers [dict create]
  set statement_pattern {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(([^;]*)\)\s*;}
  foreach {statement master name pins} [regexp -all -inline $statement_pattern $body] {
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
      if {[regexp {^(?:Y|QN|Q|L|H)$} $pin]} {
        dict set drivers $net [list $master $name]
      } else {
        dict lappend readers $net [list $master $name $pin]
      }
      if {[regexp {^TIE(?:LO|HI)} $master]} {
        lappend ties $net
      }
    }
    if {[regexp {^(?:SDF|DFF)} $master] && [string match $spares [string trimleft $name \\]]} {
      lappend flops $statement $pins
    }
  }
  set outputs [dict create]
  foreach {statement master name pins} [regexp -all -inline $statement_pattern $body] {
    if {[regexp {^(?:BUF|INV|HB|CKINV)} $master] && [regexp {\.Y\(\s*([^()\s]+)\s*\)} $pins -> net]} {
      dict set outputs $name $net
    }
  }

  # The nets that an output reaches through buffers and inverters, or "" when
  # it reaches anything but a scan input
  proc scan_step_nets {net readers outputs} {
    set reached [list $net]
    set queue   [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach reader [expr {[dict exists $readers $current] ? [dict get $readers $current] : {}}] {
        lassign $reader master name pin
        if {$pin eq "SI"} {
          continue
        }
        if {$pin eq "A" && [dict exists $outputs $name]} {
          set next [dict get $outputs $name]
          if {$next ni $reached} {
            lappend reached $next
            lappend queue $next
          }
          continue
        }
        return ""
      }
    }
    return $reached
  }

  foreach {statement pins} $flops {
    if {![regexp {\.D\(\s*([^()\s]+)\s*\)} $pins -> data] || $data ni $ties} {
      continue
    }
    set reached {}
    if {[regexp {\.QN\(\s*([^()\s]+)\s*\)} $pins -> flop_output]} {
      set reached [scan_step_nets $flop_output $readers $outputs]
      if {$reached eq ""} {
        continue
      }
      set reached [lrange $reached 0 0]
    }
    lappend idle_flops $statement $reached
  }
  foreach {statement reached} $idle_flops {
    set body [string map [list $statement ""] $body]
  }
  foreach {statement reached} $idle_flops {
    foreach net $reached {
      set escaped [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$ ( \\( ) \\)} $net]
      regsub -all "\\.(\\w+)\\(\\s*$escaped\\s*\\)" $body {.\1(1'b0)} body
      regsub -all "\n\\s*wire\\s+$escaped\\s*;" $body "" body
    }
    incr idle
  }
}
set lines [split $body "\n"]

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

# ----------------------------------------------------------------------------
# Spare flops that a change took
# ----------------------------------------------------------------------------

# A metal-only change cannot rename cells, so each spare flop that it took
# gets the name of its register of the patched RTL in the copy alone, from
# the change's record of them; the proof then pairs them by name
set renamed 0
if {$registers ne ""} {
  set channel [open $registers r]
  set pairs   [split [string trim [read $channel]] "\n"]
  close $channel
  set copy [read [set channel [open $output r]]]
  close $channel
  foreach pair $pairs {
    lassign $pair spare register
    set pattern "(\\n\\s*\\w+\\s+)[string map {[ \\[ ] \\] . \\.} $spare](\\s*\\()"
    if {[regsub $pattern $copy "\\1\\\\$register \\2" copy] != 1} {
      puts stderr "functional_netlist: spare flop $spare of $registers is not in $input"
      exit 1
    }
    incr renamed
  }
  set channel [open $output w]
  puts -nonewline $channel $copy
  close $channel
}

puts "functional_netlist: $top without ports [join $removed {, }], $dropped physical cells and $idle idle spare flops dropped, $renamed spare flops renamed"
