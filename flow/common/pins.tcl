# The bits of a bus port in ascending order, or the port itself.
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Places the given ports along the south edge from x_start to x_end (microns), evenly spaced, on the tracks of
# layer, in the order given.
proc place_south_pins {ports layer x_start x_end} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridX]
  set start [ord::microns_to_dbu $x_start]
  set end [ord::microns_to_dbu $x_end]
  set usable [lsearch -all -inline -integer -exact -not [lmap track $tracks {
    expr {$track >= $start && $track <= $end ? $track : -1}
  }] -1]
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "$count pins do not fit on $layer between $x_start and $x_end"
  }
  set step [expr {double([llength $usable]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $ports $index] -layer $layer \
      -location [list [ord::dbu_to_microns $track] 0] -force_to_die_boundary
  }
}

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis (the scan enable) and clocks. Every other port that
# does not meet exactly one buffer, or one hold buffer that a repair made of it, gets a buffer of its own.
proc buffer_unbuffered_ports {buffer_cell skip} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set terms [$net getITerms]
    if {[llength $terms] == 1} {
      set master [[[lindex $terms 0] getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell
    incr buffered
  }
  puts "pins: $buffered more ports buffered"
}
