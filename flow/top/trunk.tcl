proc compare_term_x {first second} {
  expr {[lindex [term_centre $first] 0] - [lindex [term_centre $second] 0]}
}

# The middle of the strip of rows between slice 3 and the node memory, in microns.
proc node_strip_centre {} {
  set block [ord::get_db_block]
  set node_west [[$block getCoreArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::node_master} {
      set node_west [expr {min($node_west, [[$inst getBBox] xMin])}]
    }
  }
  set slice_east [[[$block findInst u_slice3] getBBox] xMax]
  ord::dbu_to_microns [expr {($slice_east + $node_west) / 2}]
}

proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x y (microns) from the net input to a new net.
proc clock_buffer_create {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect [clock_net_create $output]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each clock gate moves to the middle of the registers behind it. The placer leaves the gates of the wide
# ingress and hash stages at one end of their registers, and the long trees behind them then extract up to
# 70 ps faster than the global routes that they were balanced on.
proc centre_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach term $sinks {
      lassign [term_centre $term] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    incr moved
  }
  puts "clock: $moved clock gates moved to the middle of their registers"
}

# The trunk is a chain of buffers from the clock port along the band, one at each stop (x in microns), with
# repeaters that split any stretch longer than the given length evenly. Each stop drives the next stretch,
# the tap of the slice above it and the tap of the registers around it. The trunk's nets are clock_trunk*,
# the taps are clock_slice<k>_tap and clock_registers<k>_tap on nets clock_slice<k> and clock_registers<k>.
# No net takes an instance's name, which the SPEF name map would confuse.
proc build_trunk {port stops y master stretch} {
  global trunk
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set root [clock_buffer_create clock_trunk_root $master $port_net clock_trunk0 $x \
    [ord::dbu_to_microns [$pin_box yMin]]]
  set net [[$root findITerm Y] getNet]
  set trunk(nets) [list $net]
  set trunk(stops) {}
  set repeaters 0
  foreach stop $stops index [lsearch -all $stops *] {
    set pieces [expr {int(ceil(($stop - $x) / $stretch))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set at [expr {$x + ($stop - $x) * $piece / $pieces}]
      set buffer [clock_buffer_create clock_trunk_repeater$repeaters $master $net clock_trunk_$index.$piece $at $y]
      set net [[$buffer findITerm Y] getNet]
      lappend trunk(nets) $net
      incr repeaters
    }
    set buffer [clock_buffer_create clock_trunk_stop$index $master $net clock_trunk[expr {$index + 1}] $stop $y]
    set net [[$buffer findITerm Y] getNet]
    lappend trunk(nets) $net
    lappend trunk(stops) [list $stop $buffer]
    set x $stop
  }
  puts "clock: trunk of [llength $stops] stops at x [join $stops {, }] um and $repeaters repeaters"
}

# Every trunk net takes the trunk's layers and a rule of double width and spacing.
proc route_trunk {layers ndr_layers} {
  global trunk
  set rule_layers [join [list [lindex $ndr_layers 0] [lindex $ndr_layers end]] :]
  create_ndr -name clock_trunk -width [list $rule_layers *2] -spacing [list $rule_layers *2]
  set names [lmap net $trunk(nets) { $net getName }]
  foreach name $names {
    assign_ndr -ndr clock_trunk -net $name
  }
  pnr_keep_layers [get_nets $names] $layers
}

# The slice's clock pin is driven by a tap buffer below it, fed from the trunk at its stop.
proc tap_slice {index term stop} {
  global trunk
  set source [[lindex [lindex $trunk(stops) $index] 1] findITerm Y]
  lassign [term_centre $term] x y
  set y [expr {$y - [ord::microns_to_dbu 4.0]}]
  set buffer [clock_buffer_create clock_slice${index}_tap $::tap_buffer [$source getNet] clock_slice$index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $term connect [[$buffer findITerm Y] getNet]
}

# Each register and clock gate on the port's net moves to the tap of the nearest stop. Returns the tap nets.
proc tap_registers {port stops y master} {
  global trunk
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set tap_nets {}
  foreach stop $trunk(stops) index [lsearch -all $stops *] {
    lassign $stop x buffer
    set tap [clock_buffer_create clock_registers${index}_tap $master [[$buffer findITerm Y] getNet] \
      clock_registers$index $x $y]
    lappend tap_nets clock_registers$index
  }
  set moved 0
  foreach term [$port_net getITerms] {
    if {[$term getInst] eq [$block findInst clock_trunk_root]} continue
    set x [ord::dbu_to_microns [lindex [term_centre $term] 0]]
    set nearest 0
    foreach stop $stops index [lsearch -all $stops *] {
      if {abs($stop - $x) < abs([lindex $stops $nearest] - $x)} {
        set nearest $index
      }
    }
    $term disconnect
    $term connect [$block findNet clock_registers$nearest]
    incr moved
  }
  puts "clock: $moved sinks moved to [llength $tap_nets] register taps"
  return $tap_nets
}

# BALANCE
# The clock pins of registers, clock gates' registers and macros below a net, through buffers, inverters and
# clock gates.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

proc pin_arrival {term} {
  get_property [sta::db_to_sta_pin $term] arrival_max_rise
}

# The insertion delay of the slice from its clock pin, at the first corner's Liberty: min and max clock tree
# paths at the given input slew, scaled by the late derate.
proc slice_insertion {slew} {
  global slice_insertion_table
  if {![info exists slice_insertion_table]} {
    set path [lsearch -inline -glob $::env(LIB_FILES) *$::slice_master*]
    if {$path eq ""} {
      error "no Liberty view of $::slice_master among the libraries"
    }
    set file [open $path]
    set text [read $file]
    close $file
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
      if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values]} {
        error "no ${kind}_clock_tree_path in $path"
      }
      set at [string first "lu_table_template($template)" $text]
      if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
        error "no template $template in $path"
      }
      dict set slice_insertion_table $kind [list [split $index ,] [split $values ,]]
    }
  }
  set result {}
  foreach kind {min max} {
    lassign [dict get $slice_insertion_table $kind] index values
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result [expr {$value * $::slice_insertion_derate}]
  }
  return $result
}

# The tap buffers of the slices and of the registers, by their names.
proc tap_heads {} {
  set block [ord::get_db_block]
  set heads {}
  foreach pattern {clock_slice*_tap clock_registers*_tap} {
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]] {
      lappend heads [$block findInst $inst]
    }
  }
  return $heads
}

# Earliest and latest arrival of each tap's sinks: {head name count earliest latest}.
proc tap_spans {} {
  set spans {}
  foreach head [tap_heads] {
    set sinks [clock_sinks [[$head findITerm Y] getNet]]
    set term [lindex $sinks 0]
    if {[llength $sinks] == 1 && [[[$term getInst] getMaster] getName] eq $::slice_master} {
      set pin [sta::db_to_sta_pin $term]
      lassign [slice_insertion [get_property $pin slew_max_rise]] inside_min inside_max
      set arrival [pin_arrival $term]
      lappend spans [list $head [[$term getInst] getName] 1 [expr {$arrival + $inside_min}] \
        [expr {$arrival + $inside_max}]]
    } else {
      set arrivals [lmap term $sinks { pin_arrival $term }]
      lappend spans [list $head [$head getName] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  return $spans
}

# The leaf groups below a tap: each clock gate with the registers behind it and the registers that one
# buffer of the tree drives directly. A group is {pins sinks}, where pins are the clock inputs that a delay
# buffer for the group would drive. The node macros form no group: attach_macro_clocks aims each one ahead of
# the registers that capture its read data, and as a group of its own the route's balancing delayed it to the
# latest registers of its tap, which undid that lead (at 1 GHz the macros were the clock's latest sinks after
# global route, and the read path to the walker missed by 19 ps at SS).
proc leaf_groups {net} {
  set groups {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend groups [list [list $term] [clock_sinks [[$inst findITerm GCLK] getNet]]]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $term
      }
    }
    if {[llength $registers]} {
      lappend groups [list $registers $registers]
    }
  }
  return $groups
}

proc centre {terms} {
  set arrivals [lmap term $terms { pin_arrival $term }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# Within each tap, delay buffers go in front of the leaf groups that centre early, until all lie within the
# tolerance of the latest, on parasitics estimated as given (-placement or -global_routing). Clock gates and
# the tree builder's leaves otherwise leave the gated registers up to a gate and a tree later than the free
# ones beside them. The buffer next to the sinks is of the first master, strong enough for their clock slew.
proc balance_leaves {tap_nets first_master master tolerance estimate} {
  set block [ord::get_db_block]
  set added 0
  foreach name $tap_nets {
    set groups [leaf_groups [$block findNet $name]]
    set centres [lmap group $groups { centre [lindex $group 1] }]
    set target [tcl::mathfunc::max {*}$centres]
    for {set round 0} {$round < 40} {incr round} {
      set late {}
      foreach group $groups centre $centres {
        if {$centre < $target - $tolerance} {
          lappend late $group
        }
      }
      if {![llength $late]} break
      set groups [lmap group $groups {
        if {[lsearch -exact $late $group] < 0} {
          set group
        } else {
          lassign $group pins sinks
          set first [lindex $pins 0]
          lassign [term_centre $first] x y
          set load_pins [lmap term $pins { get_full_name [sta::db_to_sta_pin $term] }]
          set cell [expr {[string match clock_delay* [[$first getInst] getName]] ? $master : $first_master}]
          set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
            -buffer_name clock_delay -net_name clock_delay_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
          incr added
          list [list [[$block findInst [get_full_name $buffer]] findITerm A]] $sinks
        }
      }]
      estimate_parasitics $estimate
      set centres [lmap group $groups { centre [lindex $group 1] }]
    }
    if {$round == 40} {
      error "clock: the leaves of $name are not balanced after 40 rounds"
    }
    puts [format "clock: %s has %d leaf groups, centred within %.1f ps of %.1f ps" $name [llength $groups] \
      [expr {$target - [tcl::mathfunc::min {*}$centres]}] $target]
  }
  puts "clock: $added delay buffers balance the leaves"
}

# Delay buffers go in front of each tap head whose sinks centre early, one round at a time, until every
# centre lies within the tolerance of the latest one before balancing. The target stays fixed, since one
# buffer may overshoot it by more than the tolerance.
proc balance_taps {master tolerance estimate} {
  set spans [tap_spans]
  set target [tcl::mathfunc::max {*}[lmap span $spans { expr {([lindex $span 3] + [lindex $span 4]) / 2} }]]
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set late {}
    set lag 0
    foreach span $spans {
      lassign $span head name count earliest latest
      if {($earliest + $latest) / 2 < $target - $tolerance} {
        lappend late $head
        set lag [expr {max($lag, $target - ($earliest + $latest) / 2)}]
      }
    }
    puts [format "clock: balance round %d, %d taps early by up to %.1f ps" $round [llength $late] $lag]
    if {![llength $late]} {
      puts "clock: $added delay buffers balance the taps at [format %.1f $target] ps"
      return
    }
    foreach head $late {
      lassign [$head getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [list [$head getName]/A] -buffer_name clock_delay \
        -net_name clock_delay_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
    estimate_parasitics $estimate
    set spans [tap_spans]
  }
  error "clock: the taps are not balanced after 40 rounds"
}

# Takes out every delay buffer that balancing put in, so that the tree can be balanced afresh on better
# parasitics.
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clock_delay* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap term [$output getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    odb::dbInst_destroy $inst
    foreach term $loads {
      $term disconnect
      $term connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock: $removed delay buffers taken out"
}

proc report_taps {stage} {
  set file [open $::reports/$stage.taps.rpt w]
  puts $file [format "%-24s %6s %9s %9s %9s" tap sinks earliest latest centre]
  foreach span [tap_spans] {
    lassign $span head name count earliest latest
    set centre [expr {($earliest + $latest) / 2}]
    puts $file [format "%-24s %6d %9.1f %9.1f %9.1f" $name $count $earliest $latest $centre]
  }
  close $file
  puts [exec cat $::reports/$stage.taps.rpt]
}
