# =============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# =============================================================================

# -----------------------------------------------------------------------------
# Flops kept off the chains
# -----------------------------------------------------------------------------

# scan_exclude holds instance name patterns: reset synchronizers and the
# first stages of data synchronizers
proc flow_scan_is_excluded {inst} {
  set name [flow_plain_name $inst]
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN: the same D, CLK and QN and
# the same fence, with SE and SI left for the stitching
proc flow_scan_swap {} {
  set block    [flow_block]
  set db       [ord::get_db]
  set swapped  0
  set kept     0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
      continue
    }
    if {[flow_scan_is_excluded $inst]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    set name        [$inst getName]
    set group       [$inst getGroup]
    set nets        {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  puts "scan swapped $swapped flops, kept $kept plain"
  return $swapped
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# Clock domain of a flop: the port that clocks it, traced back through
# buffers, inverters and gates, and the edge at that port. A domain that
# samples on the falling edge is a domain of its own, with chains of its own.
proc flow_clock_domain {flop} {
  set falling [string match SDFL* [[$flop getMaster] getName]]
  set net     [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$falling ? "[$bterm getName] falling" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst   [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      set falling [expr {!$falling}]
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unknown
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Chain order: the flops of a domain in one band of rows per chain, out along
# the lower half of the band and back along the upper half, so that both ends
# of every chain lie at the pin edge
proc flow_scan_order {flops chains} {
  set located {}
  foreach flop $flops {
    lappend located [list $flop {*}[flow_inst_location $flop]]
  }
  set located [lsort -integer -index 2 $located]
  set count   [llength $located]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $located $first $last]
    set half  [expr {[llength $band] / 2}]
    set out   [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $out $back] {
      lappend order [lindex $entry 0]
    }
    lappend ordered $order
  }
  return $ordered
}

proc flow_new_net {name} {
  return [odb::dbNet_create [flow_block] $name]
}

proc flow_new_buffer {name input output location} {
  set master [[ord::get_db] findMaster $::scan_buffer]
  set buffer [odb::dbInst_create [flow_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc flow_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [flow_inst_location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Port net, made when the port has none; a constant driver of an output port
# is removed first
proc flow_port_net {name} {
  set block [flow_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [flow_new_net $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  return $net
}

# scan_en reaches the scan flops through two levels of buffers: one for each
# band of the chain order, then one for each group of neighbouring flops in
# the band. It is built after the timing-driven placement, from the flops'
# places at that time, since that placement takes out buffers in its way.
proc flow_scan_enable_tree {} {
  set enable [flow_port_net $::scan_enable_port]
  unset_dont_touch [get_nets [$enable getName]]
  set flops  {}
  foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend flops [$iterm getInst]
      $iterm disconnect
    }
  }
  set bands 0
  dict for {domain range} $::scan_chains {
    incr bands [lindex $range 1]
  }

  set band 0
  set leaves_total 0
  foreach order [flow_scan_order $flops $bands] {
    set root_net [flow_new_net scan_enable_$band]
    set leaves   {}
    for {set first 0} {$first < [llength $order]} {incr first $::scan_enable_fanout} {
      set members [lrange $order $first [expr {$first + $::scan_enable_fanout - 1}]]
      set group   [llength $leaves]
      set net     [flow_new_net scan_enable_${band}_$group]
      foreach flop $members {
        [$flop findITerm SE] connect $net
      }
      lappend leaves [flow_new_buffer scan_enable_buffer_${band}_$group $root_net $net [flow_centre $members]]
    }
    flow_new_buffer scan_enable_buffer_$band $enable $root_net [flow_centre $leaves]
    incr leaves_total [llength $leaves]
    incr band
  }
  puts "scan enable tree: $band root buffers, $leaves_total leaf buffers, [llength $flops] flops"
}

# Chains by location, each from its scan_in port to its scan_out port; every
# scan flop's SE is joined to scan_en, whose tree comes later
proc flow_scan_stitch {} {
  set block  [flow_block]
  set enable [flow_port_net $::scan_enable_port]

  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![flow_scan_is_excluded $inst]} {
      dict lappend domains [flow_clock_domain $inst] $inst
    }
  }

  set report [open $::flow_reports/scan_chains.rpt w]
  dict for {domain flops} $domains {
    if {![dict exists $::scan_chains $domain]} {
      error "scan flops of domain $domain have no chain in scan_chains"
    }
    lassign [dict get $::scan_chains $domain] first count
    set indices {}
    for {set index $first} {$index < $first + $count} {incr index} {
      lappend indices $index
    }
    set limit [expr {$count * $::scan_chain_limit}]
    if {[llength $flops] > $limit} {
      error "[llength $flops] flops on $domain exceed $limit in $count chains"
    }

    foreach order [flow_scan_order $flops [llength $indices]] index $indices {
      set previous [flow_port_net scan_in\[$index\]]
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [flow_new_net scan_chain_${index}_[$flop getId]]
        }
        set previous [$output getNet]
      }
      flow_new_buffer scan_out_buffer_$index $previous [flow_port_net scan_out\[$index\]] \
        [flow_inst_location [lindex $order end]]
      foreach flop $order {
        [$flop findITerm SE] connect $enable
      }

      puts $report [format "chain %2d  %-10s %4d flops  first %s  last %s" $index $domain \
        [llength $order] [flow_plain_name [lindex $order 0]] [flow_plain_name [lindex $order end]]]
      puts "scan chain $index on $domain: [llength $order] flops"
    }
  }
  close $report

  # Left to the timing-driven placement, scan_en would get a deep chain of
  # buffers; it waits for flow_scan_enable_tree instead
  set_dont_touch [get_nets [$enable getName]]
}
