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

# Port nets that repair may not buffer, and whose buffers it may then not remove, so that each port net stays
# a short wire to a buffer beside its pin. The buffers themselves can still be resized and their loads repaired.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    set inst [[lindex $terms 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found [list $net $inst]
    }
  }
  return $found
}

proc hold_port_buffers {hold} {
  foreach pair [port_buffers] {
    [lindex $pair 0] setDoNotTouch $hold
  }
  puts "pins: [llength [port_buffers]] port nets [expr {$hold ? {held} : {released}}]"
}

# A port buffer that lies farther from its pin than the given distance (microns) goes to the point of the core
# nearest the pin, for the next legalization to place. Repair before the port buffers can leave a port's only
# buffer far down the net, where a timing view would show the long port net only as the pin's capacitance.
proc move_far_port_buffers {distance} {
  set core [[ord::get_db_block] getCoreArea]
  set limit [ord::microns_to_dbu $distance]
  set moved {}
  foreach pair [port_buffers] {
    lassign $pair net inst
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
  puts "pins: [llength $moved] port buffers moved to their pins: [join $moved {, }]"
}
