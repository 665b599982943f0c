# SYNCHRONIZERS IN THE CHAINS
# Moves the first stage of every two-flop synchronizer to just ahead of its own second stage and stitches
# the chain again. The first stage then drives nothing but its second stage, and no chain ends on it.
proc scan_pair_synchronizers {chains} {
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set order [scan_chain_order $scan_in]
    set paired $order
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
        error "scan: $name has no second stage in the chain of $scan_in"
      }
      set paired [lsearch -all -inline -exact -not $paired $inst]
      set paired [linsert $paired [lsearch -exact $paired $second] $inst]
    }
    if {$paired ne $order} {
      scan_connect_chain $paired $scan_in $scan_out
    }
  }
}

# The flops of a stitched chain, from its scan input port onwards.
proc scan_chain_order {scan_in} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set order {}
  while {$net ne "NULL"} {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}

# The output net of a buffer or inverter (one signal input, one output), or "" for any other cell.
proc scan_repeater_output {inst} {
  set inputs 0
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      if {$output ne ""} {
        return ""
      }
      set output [$term getNet]
    }
  }
  expr {$inputs == 1 && $output ne "" && $output ne "NULL" ? $output : ""}
}

# The nets that a net reaches through buffers and inverters that repair put in, the net itself first. The walk
# has no depth limit, since repair can hang a scan input dozens of repeaters down a functional net's tree.
proc scan_repeater_nets {net} {
  set nets [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set output [scan_repeater_output [$term getInst]]
      if {$output ne "" && ![dict exists $seen $output]} {
        dict set seen $output 1
        lappend nets $output
      }
    }
  }
  return $nets
}

# The flop whose scan input a net reaches, directly or through buffers and inverters that repair put in; "" if none.
proc scan_next_flop {net} {
  foreach reached [scan_repeater_nets $net] {
    foreach term [$reached getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        return [$term getInst]
      }
    }
  }
  return ""
}

# 1 if a net reaches the output port, directly or through buffers and inverters that repair put in.
proc scan_reaches_port {net port} {
  foreach reached [scan_repeater_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

# Every chain must run from its scan input to its scan output, and every synchronizer's first stage must
# feed its own second stage next. Buffers and inverters that repair put on a chain are followed.
proc check_scan_chains {chains} {
  set block [ord::get_db_block]
  set faults {}
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set previous ""
    set count 0
    while {[set inst [scan_next_flop $net]] ne ""} {
      if {$previous ne "" && [string first first_stage [$previous getName]] >= 0 &&
          [string first second_stage [$inst getName]] < 0} {
        lappend faults "[$previous getName] feeds [$inst getName] in the chain of $scan_in"
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
      if {[incr count] > 100000} {
        error "scan: the chain of $scan_in loops"
      }
    }
    if {![scan_reaches_port $net $scan_out]} {
      lappend faults "the chain of $scan_in stops after $count flops short of $scan_out"
    } elseif {$previous ne "" && [string first first_stage [$previous getName]] >= 0} {
      lappend faults "the chain of $scan_in ends on [$previous getName]"
    } else {
      puts "check: chain $scan_in -> $scan_out has $count flops"
    }
  }
  if {[llength $faults]} {
    error "scan chains:\n[join $faults \n]"
  }
}
