# The output net of a buffer or inverter (one signal input, one output), or "" for any other cell.
proc eco_repeater_output {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  expr {$inputs == 1 && $output ne "" && $output ne "NULL" ? $output : ""}
}

# The scan inputs and output ports that a net reaches, directly or through the repeaters that repair put in,
# at any depth.
proc eco_scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend loads [list flop [$term getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set output [eco_repeater_output [$term getInst]]
      if {$output ne "" && ![dict exists $seen $output]} {
        dict set seen $output 1
        lappend nets $output
      }
    }
  }
  return $loads
}

# SCAN CHAIN RECORD
# One line for each flop of each chain, in shift order: chain, position, instance and master. A chain must
# run from its scan input port through scan flops alone to its scan output port.
proc eco_write_chains {chains file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  puts $file "chain\tposition\tinstance\tmaster\tscan_in\tscan_out"
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set position 0
    while 1 {
      set loads [eco_scan_loads $net]
      set flops {}
      set ends 0
      foreach load $loads {
        lassign $load kind object
        if {$kind eq "flop"} {
          lappend flops $object
        } elseif {$object eq $scan_out} {
          incr ends
        }
      }
      if {$ends == 1 && ![llength $flops]} break
      if {[llength $flops] != 1 || $ends} {
        close $file
        error "eco: chain $scan_in reaches [llength $flops] scan inputs after $position flops: $loads"
      }
      set flop [lindex $flops 0]
      puts $file [join [list $scan_in $position [$flop getName] [[$flop getMaster] getName] $scan_in $scan_out] \t]
      incr position
      set net [[$flop findITerm QN] getNet]
      if {$position > 100000} {
        close $file
        error "eco: chain $scan_in does not end"
      }
    }
    puts "eco: chain $scan_in -> $scan_out has $position flops"
  }
  close $file
}
