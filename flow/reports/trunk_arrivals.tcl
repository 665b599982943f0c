source [file join [file dirname [info script]] .. top flat_load.tcl]
source [file join [file dirname [info script]] .. top cts_settings.tcl]

# CLOCK ALONG THE TRUNK
# The late rising arrival of the clock port at the output of each trunk buffer (root, repeaters, stops) and at
# each block's clock pin, in the flat design at one corner, with the parasitics that flat_load.tcl takes. A
# report for the implementation plan's clocking table; it judges nothing, and stops where a buffer or pin has
# no arrival or the trunk has no stop.
proc late_arrival {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    error "trunk arrivals: no pin $pin_name"
  }
  set arrival [get_property [lindex $pins 0] arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "trunk arrivals: no arrival of $::clock_port at $pin_name"
  }
  return $arrival
}

set rows {}
foreach kind {root repeater stop} {
  set names [lsort -dictionary [lmap cell [get_cells -quiet clock_trunk_${kind}*] { get_full_name $cell }]]
  if {$kind eq "stop" && ![llength $names]} {
    error "trunk arrivals: the trunk has no stop"
  }
  foreach name $names {
    lappend rows [list $name [late_arrival $name/Y]]
  }
}
foreach block $block_names {
  lappend rows [list $block/$clock_port [late_arrival $block/$clock_port]]
}

set file [open $::env(FLAT_TABLE) a]
foreach row [lsort -real -index 1 $rows] {
  lassign $row name arrival
  puts $file [format "%-6s %-28s %9.1f" $corner $name $arrival]
}
close $file
