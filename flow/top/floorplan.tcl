set block [ord::get_db_block]

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Instances of a master whose names start with prefix, in the order of the numbers in their names.
proc find_macros {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string first $prefix $name] == 0} {
      set numbers [regexp -all -inline {\d+} [string range $name [string length $prefix] end]]
      lappend found [list [join [lmap number $numbers { format %06d $number }] .] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

# SLICES
set slices [find_macros $slice_master u_slice]
if {[llength $slices] != 4} {
  error "expected 4 instances of $slice_master, found [llength $slices]"
}
foreach inst $slices x $slice_x {
  place_fixed_macro $inst $x $slice_y R0
}

# NODE MEMORY
# Pins face west: the west column toward the read path in front of it, the east column across the gap.
set nodes [find_macros $node_master u_nodemem]
if {[llength $nodes] != 8} {
  error "expected 8 node macros, found [llength $nodes]"
}
foreach inst $nodes index {0 1 2 3 4 5 6 7} {
  set x [expr {$index < 4 ? $node_west_x : $node_east_x}]
  place_fixed_macro $inst $x [lindex $node_y [expr {$index % 4}]] R0
}

# ROWS
# Row pieces in the slice channels and the node column gap would hold cells out of reach of any tap, so
# anything narrower than the node front strip is dropped.
cut_rows -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y \
  -row_min_width [expr {$node_front - 2 * $macro_row_halo_x - 0.5}]

# PINS
# Places ports in the order given along the west or east edge between y_start and y_end (microns), evenly
# spaced on the tracks of layer.
proc place_side_pins {ports layer side y_start y_end} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  set start [ord::microns_to_dbu $y_start]
  set end [ord::microns_to_dbu $y_end]
  set usable {}
  foreach track $tracks {
    if {$track >= $start && $track <= $end} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "$count pins do not fit on $layer between $y_start and $y_end"
  }
  set x [expr {$side eq "west" ? 0 : [ord::dbu_to_microns [[$block getDieArea] xMax]]}]
  set step [expr {double([llength $usable]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $ports $index] -layer $layer \
      -location [list $x [ord::dbu_to_microns $track]] -force_to_die_boundary
  }
}

set band_top [expr {$slice_y - $macro_row_halo_y}]

# The clock enters alone at the south end of the west edge.
place_side_pins clk $side_pin_layer west $core_south [expr {$core_south + $clock_pin_space}]
set ports {}
foreach name $west_pins {
  lappend ports {*}[bus_ports $name]
}
place_side_pins $ports $side_pin_layer west [expr {$core_south + 2 * $clock_pin_space}] $band_top
set placed [expr {[llength $ports] + 1}]

set ports {}
foreach name $east_pins {
  lappend ports {*}[bus_ports $name]
}
place_side_pins $ports $side_pin_layer east $core_south $band_top
incr placed [llength $ports]

# Each chain's input and output stand together, in chain order after the scan enable.
set ports [list $scan_enable_port]
foreach input [bus_ports scan_in] output [bus_ports scan_out] {
  lappend ports $input $output
}
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
place_south_pins $ports $south_pin_layer [expr {$core_west + 10}] [expr {$die_middle - 10}]
incr placed [llength $ports]

if {$placed != [llength [$block getBTerms]]} {
  error "the pin plan holds $placed of [llength [$block getBTerms]] ports"
}
