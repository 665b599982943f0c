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

# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the clock tree exists, so neighbours on a chain may hang on clock
# leaves whose arrivals differ by up to the tree's skew, and a scan input fed straight from the flop before
# it then misses hold. Once the tree stands, each chain keeps its flops but visits them leaf by leaf: within a
# leaf by nearest neighbour, and from one leaf to the nearest that is not clocked more than leap_late ps later
# (where there is one within leap_reach um of the nearest), so that nearly every hop stays within one leaf.
# The first and last flops stay where they are, so the chain still ends where its stitching put it, and the
# first stage of each two-flop synchronizer stays just ahead of its own second stage when pair_synchronizers
# is 1. Needs the clock tree's arrivals, so the parasitics must have been estimated with the clocks propagated.

# The output net of a buffer or inverter (one signal input, one output), or "" for any other cell.
proc scan_leaf_repeater_output {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return ""
  }
  set output [[$inst findITerm Y] getNet]
  expr {$output eq "NULL" ? "" : $output}
}

# The flop whose scan input a net reaches through repeaters, with the number of inverters on the way; {} if none.
proc scan_leaf_next {net} {
  set pending [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inversions
    set pending [lrange $pending 1 end]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} {
        return [list [$term getInst] $inversions]
      }
      set inst [$term getInst]
      set output [scan_leaf_repeater_output $inst]
      if {$output ne "" && ![dict exists $seen $output]} {
        dict set seen $output 1
        set inverting [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        lappend pending [list $output [expr {$inversions + $inverting}]]
      }
    }
  }
  return {}
}

# The flops of a chain from its scan input port, through any repeaters that repair put in
proc scan_leaf_chain {scan_in} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set order {}
  while {[llength [set next [scan_leaf_next $net]]]} {
    lassign $next inst inversions
    if {$inversions % 2} {
      error "scan: the hop into [$inst getName] passes an odd number of inverters"
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "scan: the chain of $scan_in loops"
    }
  }
  return $order
}

# The instance that drives the clock pin of a flop
proc scan_leaf_of {inst} {
  foreach term [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "scan: no clock driver for [$inst getName]"
}

proc scan_leaf_location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc scan_leaf_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The late rising clock arrival at a leaf driver's output, in ps, at the first corner
proc scan_leaf_arrival {driver} {
  set output [[$driver getMaster] getName]
  set pin [expr {[regexp {^ICG} $output] ? "GCLK" : "Y"}]
  set scene [[lindex [sta::scenes] 0] name]
  with_output_to_variable report { report_arrival -scene $scene -digits 3 [get_pins [$driver getName]/$pin] }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "scan: no rising clock arrival at [$driver getName]/$pin"
  }
  return $late
}

# Orders a chain's flops leaf by leaf, from the flop that is now first.
proc scan_leaf_order {flops leap_late leap_reach} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [scan_leaf_of $inst] $inst
  }
  set arrivals {}
  set centres {}
  dict for {leaf members} $groups {
    dict set arrivals $leaf [scan_leaf_arrival $leaf]
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [scan_leaf_location $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    dict set centres $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  set order {}
  set leaf [scan_leaf_of [lindex $flops 0]]
  set at [scan_leaf_location [lindex $flops 0]]
  while {1} {
    # Within the leaf: nearest neighbour from where the chain stands
    set left [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $left]} {
      set best -1
      set best_distance 1e30
      for {set index 0} {$index < [llength $left]} {incr index} {
        set distance [scan_leaf_distance $at [scan_leaf_location [lindex $left $index]]]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set at [scan_leaf_location $inst]
      set left [lreplace $left $best $best]
    }
    if {![dict size $groups]} break
    # The next leaf: the nearest, or a near one that is not clocked much later than this one
    set nearest ""
    set nearest_distance 1e30
    set timely ""
    set timely_distance 1e30
    set arrival [dict get $arrivals $leaf]
    foreach next [dict keys $groups] {
      set distance [scan_leaf_distance $at [dict get $centres $next]]
      if {$distance < $nearest_distance} {
        set nearest $next
        set nearest_distance $distance
      }
      if {[dict get $arrivals $next] - $arrival <= $leap_late && $distance < $timely_distance} {
        set timely $next
        set timely_distance $distance
      }
    }
    set leaf [expr {$timely ne "" && $timely_distance <= $nearest_distance + $leap_reach ? $timely : $nearest}]
  }
  return $order
}

# Moves the first stage of each synchronizer to just ahead of its second stage.
proc scan_leaf_pair {order} {
  foreach inst $order {
    set name [$inst getName]
    set at [string first first_stage $name]
    if {$at < 0} continue
    set prefix "[string range $name 0 [expr {$at - 1}]]second_stage"
    set second ""
    foreach other $order {
      if {[string first $prefix [$other getName]] == 0} {
        set second $other
      }
    }
    if {$second eq ""} {
      error "scan: $name has no second stage in its chain"
    }
    set order [lsearch -all -inline -exact -not $order $inst]
    set order [linsert $order [lsearch -exact $order $second] $inst]
  }
  return $order
}

# Removes repeaters that drive nothing, and the nets they drove, working upwards.
proc scan_leaf_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [scan_leaf_repeater_output $driver] eq ""} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Joins the flops again in the given order, which keeps the first and the last flop, so that the nets from the
# scan input port and to the scan output port stay as they are.
proc scan_leaf_connect {old new} {
  if {[lindex $new 0] ne [lindex $old 0] || [lindex $new end] ne [lindex $old end]} {
    error "scan: a new order must keep the chain's first and last flops, [[lindex $old 0] getName] and\
      [[lindex $old end] getName], not [[lindex $new 0] getName] and [[lindex $new end] getName]"
  }
  set dropped {}
  set previous [[[lindex $old 0] findITerm SI] getNet]
  foreach inst $new {
    set term [$inst findITerm SI]
    set was [$term getNet]
    if {$was ne $previous} {
      $term disconnect
      $term connect $previous
      lappend dropped $was
    }
    set previous [[$inst findITerm QN] getNet]
  }
  foreach net [lsort -unique $dropped] {
    scan_leaf_prune $net
  }
}

proc scan_order_by_leaf {chains leap_late leap_reach {pair_synchronizers 0}} {
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set old [scan_leaf_chain $scan_in]
    if {![llength $old]} {
      error "scan: no flops in the chain of $scan_in"
    }
    set new [scan_leaf_order $old $leap_late $leap_reach]
    # The first flop stays first, with its second stage if it is a synchronizer's first stage, and the last
    # stays last.
    set kept [list [lindex $old 0]]
    if {[string first first_stage [[lindex $old 0] getName]] >= 0} {
      lappend kept [lindex $old 1]
    }
    lappend kept [lindex $old end]
    set middle $new
    foreach inst $kept {
      set middle [lsearch -all -inline -exact -not $middle $inst]
    }
    set new [concat [lrange $kept 0 end-1] $middle [lrange $kept end end]]
    if {$pair_synchronizers} {
      set new [scan_leaf_pair $new]
    }
    if {[lsort $new] ne [lsort $old]} {
      error "scan: the new order of $scan_in does not hold the same flops"
    }
    set hops 0
    set previous ""
    foreach inst $new {
      if {$previous ne "" && [scan_leaf_of $inst] ne [scan_leaf_of $previous]} {
        incr hops
      }
      set previous $inst
    }
    scan_leaf_connect $old $new
    puts "scan: chain $scan_in -> $scan_out has [llength $new] flops in leaf order, $hops hops between leaves"
  }
}
