set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# Finds the one macro of a master whose name fits a pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEY COLUMNS
# Way 0 runs up the west edge with its pins turned east, way 1 up the east edge with its pins facing west.
# The odd bank sits flush with the south edge and the even bank on the next grid step above it.
set key_height [ord::dbu_to_microns [[[ord::get_db] findMaster $key_master] getHeight]]
set key_width [ord::dbu_to_microns [[[ord::get_db] findMaster $key_master] getWidth]]
set odd_y [snap_up $core_south $macro_grid]
set even_y [snap_up [expr {$odd_y + $key_height}] $macro_grid]
set east_x [expr {$core_west + [snap_down [expr {$core_east - $key_width - $core_west}] 0.054]}]

place_fixed_macro [find_macro $key_master $key_way0_odd] $core_west $odd_y $key_way0_odd_orientation
place_fixed_macro [find_macro $key_master $key_way0_even] $core_west $even_y $key_way0_even_orientation
place_fixed_macro [find_macro $key_master $key_way1_odd] $east_x $odd_y $key_way1_odd_orientation
place_fixed_macro [find_macro $key_master $key_way1_even] $east_x $even_y $key_way1_even_orientation

# METADATA PAIR
# Both metadata macros stand back to back at the middle of the north edge, pins facing the key columns.
set meta_height [ord::dbu_to_microns [[[ord::get_db] findMaster $meta_master] getHeight]]
set meta_width [ord::dbu_to_microns [[[ord::get_db] findMaster $meta_master] getWidth]]
set middle [expr {($core_west + $core_east) / 2}]
set meta_west_x [expr {$core_west + [snap_down [expr {$middle - $meta_width - $core_west}] 0.054]}]
set meta_east_x [expr {$core_west + [snap_up [expr {$meta_west_x + $meta_width + $macro_gap - $core_west}] 0.054]}]
set meta_y [snap_down [expr {$core_north - $meta_height}] $macro_grid]
# Each macro's pin edge (the west edge of the even one, the east edge of the odd one, which faces east) keeps
# clear of the core grid's M5 straps, whose via stacks put M4 beside the pins' access wires: the pair steps
# west one site at a time until both edges are far enough from every strap.
proc strap_distance {x} {
  set distance $::m5_strap_pitch
  foreach centre [list $::m5_strap_offset [expr {$::m5_strap_offset + $::m5_strap_width + $::m5_strap_spacing}]] {
    set phase [expr {fmod($x - $::core_west - $centre + 10 * $::m5_strap_pitch, $::m5_strap_pitch)}]
    set distance [expr {min($distance, $phase, $::m5_strap_pitch - $phase)}]
  }
  return $distance
}
for {set step 0} {[strap_distance $meta_west_x] < $pin_strap_clearance ||
    [strap_distance [expr {$meta_east_x + $meta_width}]] < $pin_strap_clearance} {incr step} {
  if {$step == 40} {
    error "the metadata pair finds no place whose pin edges clear the M5 straps"
  }
  set meta_west_x [expr {$meta_west_x - 0.054}]
  set meta_east_x [expr {$meta_east_x - 0.054}]
}
puts [format "floorplan: metadata pair at %.3f and %.3f um, stepped %d sites west, pin edges %.3f and %.3f um from the M5 straps" \
  $meta_west_x $meta_east_x $step [strap_distance $meta_west_x] [strap_distance [expr {$meta_east_x + $meta_width}]]]

place_fixed_macro [find_macro $meta_master $meta_even] $meta_west_x $meta_y $meta_even_orientation
place_fixed_macro [find_macro $meta_master $meta_odd] $meta_east_x $meta_y $meta_odd_orientation

# PINS
# Every port is on the south edge between the key columns: lookups and walker results to the west, where
# they arrive, then control and scan, then verdicts and walk requests to the east, where they leave.
set ports {}
foreach name $south_pins {
  lappend ports {*}[bus_ports $name]
}
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "the pin plan holds [llength $ports] of [llength [$block getBTerms]] ports"
}
place_south_pins $ports $pin_layer [expr {$core_west + $key_width + $macro_row_halo_x}] [expr {$east_x - $macro_row_halo_x}]
