# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which is not balanced against the registers. Their clock
# pins leave the clock net before the tree is built and join the register tree afterwards.
proc detach_macro_clocks {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend detached [list [[$term getInst] getName] [[$term getMTerm] getName]]
      $term disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off $clock_port"
  return $detached
}

# The centre of an instance pin, in database units.
proc term_centre {term} {
  set box [[lindex [[$term getMTerm] getMPins] 0] getBBox]
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  [[$term getInst] getTransform] apply $rect
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

# Nets of the ungated tree below a port that drive register clock pins.
proc register_leaf_nets {clock_port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set next [[[$term getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The late arrival of the rising clock edge at an instance pin, at the first corner.
proc clock_arrival {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set scene [[lindex [sta::scenes] 0] name]
  with_output_to_variable report { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# The buffer that drives the input of a tree buffer, or an empty string at the root.
proc upper_buffer {inst} {
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Feeds a pin from the input net of a tree buffer through two new buffers, one beside that buffer and one at
# the pin, and returns them.
proc feed_clock_pin {term source master prefix} {
  set block [ord::get_db_block]
  set net [[$source findITerm A] getNet]
  lassign [term_centre $term] x y
  set buffers {}
  foreach index {0 1} location [list [$source getLocation] [list $x $y]] {
    set buffer [odb::dbInst_create $block $master $prefix$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $prefix${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  $term connect $net
  return $buffers
}

proc unfeed_clock_pin {term buffers} {
  $term disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Each macro clock pin is fed from a net of the register tree, a few levels above the leaf buffer nearest the
# pin, through two buffers (one beside the tree buffer, one at the pin). The long wire to the macro then costs
# no more than the tree's lower levels. Of the levels up to max_levels, the one is kept that clocks the macro
# closest to lead ahead of the registers on that leaf, which saves hold buffers on the macro's inputs.
# With leaves set to capture, only the leaves that clock registers fed by the macro's outputs are candidates,
# and of them the one whose register the clock reaches first: the macro then leads the earliest register that
# captures its read data, and joins that register's tap, whose later balancing moves both together.
proc attach_macro_clocks {detached clock_port master lead max_levels {leaves_of nearest}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set leaves {}
  foreach net [register_leaf_nets $clock_port] {
    set driver ""
    set register ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
        set register $term
      }
    }
    if {$driver ne ""} {
      lappend leaves [list $driver $register]
    }
  }
  if {![llength $leaves]} {
    error "no buffer of the register tree below $clock_port drives registers"
  }

  foreach pin $detached {
    lassign $pin inst_name term_name
    set inst [$block findInst $inst_name]
    set term [$inst findITerm $term_name]
    lassign [term_centre $term] x y
    set candidates $leaves
    if {$leaves_of eq "capture"} {
      set candidates [capture_leaves $inst $leaves]
      puts "clock: $inst_name has [llength $candidates] leaves that clock registers of its outputs"
    } elseif {$leaves_of ne "nearest"} {
      error "attach_macro_clocks: leaves must be nearest or capture, not '$leaves_of'"
    }
    set nearest ""
    set best 0
    foreach leaf $candidates {
      if {$leaves_of eq "capture"} {
        set measure [clock_arrival [lindex $leaf 1]]
      } else {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set measure [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      }
      if {$nearest eq "" || $measure < $best} {
        set nearest $leaf
        set best $measure
      }
    }
    lassign $nearest source register

    set prefix [string map {. _} $inst_name]_clock_feed
    set chosen ""
    for {set level 1} {$level <= $max_levels && $source ne ""} {incr level} {
      set buffers [feed_clock_pin $term $source $master $prefix]
      estimate_parasitics -placement
      set target [expr {[clock_arrival $register] - $lead}]
      set arrival [clock_arrival $term]
      unfeed_clock_pin $term $buffers
      puts [format "clock: %s/%s from the input of %s: %.1f ps, aim %.1f ps" $inst_name $term_name \
        [$source getName] $arrival $target]
      if {$chosen eq "" || abs($arrival - $target) < $error} {
        set chosen $source
        set error [expr {abs($arrival - $target)}]
      }
      set source [upper_buffer $source]
    }
    feed_clock_pin $term $chosen $master $prefix
    puts "clock: $inst_name/$term_name is fed from the input of [$chosen getName]"
  }
  estimate_parasitics -placement
}

# The leaves, of those given as {driver register}, whose registers capture the outputs of a macro, each with
# one such register.
proc capture_leaves {inst leaves} {
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  set captured [dict create]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set register [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$register eq "NULL" || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} continue
    set clock [$register findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      dict set captured [[$clock getNet] getName] $clock
    }
  }
  set found {}
  foreach leaf $leaves {
    lassign $leaf driver register
    set net [[[$driver findITerm Y] getNet] getName]
    if {[dict exists $captured $net]} {
      lappend found [list $driver [dict get $captured $net]]
    }
  }
  if {![llength $found]} {
    error "no leaf of the register tree clocks a register fed by [$inst getName]"
  }
  return $found
}

# HOLD GUARD
# Raises the hold uncertainty of every clock by guard, so that a repair with a margin just under 0 keeps that
# much in hand at the ends that need it and pads no others. No command returns the uncertainty that the
# constraints set, so it is read back from write_sdc.
proc add_hold_guard {guard sdc_file} {
  write_sdc $sdc_file
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set found 0
  foreach {line value clock} [regexp -all -inline -line {^set_clock_uncertainty -hold ([-0-9.eE]+) \{?([^ \}]+)\}?$} $text] {
    set_clock_uncertainty -hold [expr {$value + $guard}] [get_clocks $clock]
    incr found
  }
  if {!$found} {
    error "no hold uncertainty in $sdc_file"
  }
}
