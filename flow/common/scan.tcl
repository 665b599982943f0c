# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of the same flavour, with its scan enable on the given port and its
# scan input left open until the chains are stitched. Any other register master stops the flow. Run it
# before placement, since the new instances are unplaced.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
      if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
      }
      # The scan flop has more pins, so it replaces the flop as a new instance of the same name.
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      [$inst findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# CLOCK DOMAINS
# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock of [[$iterm getInst] getName] does not come from a port"
}

# SCAN STITCHING BY LOCATION
# chains: a list of {scan_in_port scan_out_port clock_port}. The flops of each clock are shared out evenly
# among the chains of that clock in vertical strips, west to east, in the order given. Each chain climbs
# the west half of its strip and comes down the east half, so that both ends lie near the south edge.
# band is the height in microns of the rows that one snake pass covers. No chain ends on a flop whose name
# fits a pattern of tail_avoid (a synchronizer's first stage, say), since the scan output would then
# carry an unsynchronized signal.
proc scan_stitch_chains {chains {band 5.0} {tail_avoid {}}} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      set clock [scan_clock_root [$inst findITerm CLK]]
      lassign [$inst getLocation] x y
      dict lappend flops $clock [list $inst $x $y]
    }
  }

  set domains {}
  foreach chain $chains {
    dict lappend domains [lindex $chain 2] $chain
  }
  dict for {clock members} $flops {
    if {![dict exists $domains $clock]} {
      error "no scan chain is given for the [llength $members] flops on clock $clock"
    }
  }

  dict for {clock domain_chains} $domains {
    if {![dict exists $flops $clock]} {
      error "clock $clock of a scan chain has no flops"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set chain_count [llength $domain_chains]
    for {set index 0} {$index < $chain_count} {incr index} {
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set strip [lrange $members $first $last]
      set half [expr {[llength $strip] / 2}]
      set order [concat \
        [scan_snake [lrange $strip 0 [expr {$half - 1}]] $band increasing] \
        [scan_snake [lrange $strip $half end] $band decreasing]]
      set order [scan_move_tail $order $tail_avoid]
      scan_connect_chain $order {*}[lrange [lindex $domain_chains $index] 0 1]
    }
  }
}

# Orders flops in bands of rows, alternating west-east and east-west, upwards or downwards.
proc scan_snake {flops band direction} {
  set sorted {}
  foreach flop $flops {
    lappend sorted [linsert $flop end [expr {[lindex $flop 2] / $band}]]
  }
  set sorted [lsort -integer -index 3 [expr {$direction eq "increasing" ? "-increasing" : "-decreasing"}] $sorted]
  set order {}
  set row_flops {}
  set current ""
  set pass 0
  foreach flop [concat $sorted [list {{} 0 0 end}]] {
    if {[lindex $flop 3] ne $current} {
      if {[llength $row_flops]} {
        set way [expr {$pass % 2 ? "-decreasing" : "-increasing"}]
        foreach row_flop [lsort -integer -index 1 $way $row_flops] {
          lappend order [lindex $row_flop 0]
        }
        incr pass
      }
      set row_flops {}
      set current [lindex $flop 3]
    }
    lappend row_flops $flop
  }
  return $order
}

# Moves the last flop that fits no pattern to the end of the chain.
proc scan_move_tail {order patterns} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set avoided 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {!$avoided} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "every flop of a scan chain fits the patterns $patterns"
}

# Joins the flops into one chain from the scan input port to the scan output port. The output port is
# taken off whatever the netlist tied it to.
proc scan_connect_chain {order scan_in scan_out} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $scan_in] getNet]
  set out_bterm [$block findBTerm $scan_out]

  set previous $in_net
  foreach inst $order {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  scan_remove_dead_driver $old_net
  $out_bterm connect $previous
  puts "scan: chain $scan_in -> $scan_out has [llength $order] flops"
}

# Removes the buffers and tie cells that drove only the scan output port in the netlist.
proc scan_remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set terms [$net getITerms]
    if {[llength $terms] != 1} break
    set inst [[lindex $terms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      set next "NULL"
    } elseif {[regexp {^BUF} $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
