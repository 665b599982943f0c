source [file join [file dirname [info script]] ../common/setup.tcl]
source $common_flow/clock.tcl
source $common_flow/pins.tcl
source $design_flow/floorplan_settings.tcl
source $design_flow/place_settings.tcl
source $design_flow/cts_settings.tcl
source $design_flow/route_settings.tcl
source $::env(PNR_HOOKS)

read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# BASE LAYOUT
# Every cell of the routed base, with its master, place and status, to hold it and to count the changes.
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

remove_fillers
set base [placed_cells]

# NETLIST
# The resynthesized netlist, with the base's scan flops and chains, replaces the logic of every register,
# block pin and port whose function changed. Cells that still serve stay where they are.
global_route -start_incremental
if {$port_buffer_hold} {
  hold_port_buffers 0
}
set changed_nets [pnr_take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets changed"

# A port that the base left unread loses its idle buffer in the update, so every port is buffered again.
buffer_unbuffered_ports $port_buffer $port_buffer_skip
if {$port_buffer_hold} {
  hold_port_buffers 1
}

# A gate of the new netlist can take the name of a removed gate of another kind, and the update can move a
# gate off the sites. Both are legalized with the new cells, so only the cells that keep their name, master
# and place are held.
set added {}
set replaced {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]} {
    lappend added $inst
    lappend replaced $name
  } elseif {[lrange [dict get $base $name] 1 2] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set held [dict remove $base {*}$replaced {*}$moved]
puts "eco: [llength $replaced] cells replaced under the same name, [llength $moved] moved by the update"

# NEW FLOPS ON CLOCK LEAVES
# A new flop is clocked from an existing leaf net of its own clock, one that passes the same clock gates, so
# the tree itself is left as built. Of the leaves within reach, the one whose registers' clock arrival lies
# nearest the mean of that clock's registers is taken: the nearest leaf at the top was a net high in the tree
# or a delay cell of useful skew, and its early arrival broke sign-off's port skew.
proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "eco: no clock port above net [$net getName]"
}

proc clock_arrival {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Leaf nets: a buffer drives them and register clock pins hang on them. Each carries its clock source, the
# driver's place and the clock arrival at one of its registers.
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sink ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {$sink eq "" && [regexp {^SDFH} [[[$term getInst] getMaster] getName]]} {
        set sink $term
      }
    }
    if {$driver eq "" || $sink eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    lappend leaves [list $net [clock_source $net] {*}[$driver getLocation] [clock_arrival $sink]]
  }
  return $leaves
}

# The update left some nets half wired, which extraction refuses, so the arrivals are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
set leaves [clock_leaves]
set reach [ord::microns_to_dbu 60]
foreach inst $added {
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set source [clock_source [$clock_term getNet]]
  set arrivals {}
  foreach leaf $leaves {
    if {[lindex $leaf 1] eq $source} {
      lappend arrivals [lindex $leaf 4]
    }
  }
  if {![llength $arrivals]} {
    error "eco: no leaf of clock $source for [$inst getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [$inst getLocation] x y
  set chosen ""
  foreach leaf $leaves {
    lassign $leaf net leaf_source leaf_x leaf_y arrival
    if {$leaf_source ne $source} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set score [expr {$distance <= $reach ? abs($arrival - $mean) : 1e9 + $distance}]
    if {$chosen eq "" || $score < $best} {
      set chosen $net
      set best $score
      set chosen_distance $distance
      set chosen_arrival $arrival
    }
  }
  $clock_term disconnect
  $clock_term connect $chosen
  puts [format "eco: %s clocked from %s, %.1f um away, arrival %.1f against a mean of %.1f" [$inst getName] \
    [$chosen getName] [ord::dbu_to_microns $chosen_distance] $chosen_arrival $mean]
}

# PLACEMENT
# Cells of the base are locked while the new ones are legalized, and get their own status back after.
proc hold_base {base lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} continue
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : [lindex [dict get $base $name] 3]}]
  }
}

hold_base $held 1
detailed_placement
hold_base $held 0
check_placement -verbose

# ROUTING
global_route -end_incremental
set route_options [list -output_drc $reports/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $drt_end_iteration -verbose 1]
detailed_route {*}$route_options

# REPAIR
# The new logic is timed on extracted parasitics. A new net that crosses the die gets buffers for its slew
# and load, and hold is mended with the base's guard. The repairs act only where a limit or a slack is
# missed, so the base's nets stay as they are, and their buffers are placed with the base held.
extract_final $results/eco_route.spef $results/logs/eco.extract.log
read_spef $results/eco_route.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
report_corner_timing eco_route
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route.rules.rpt
}
add_hold_guard $drt_hold_guard $results/eco.sdc

global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin 10 -cap_margin 10
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0
}
unset_dont_use $hold_buffers
pnr_repair_hold $drt_hold_margin
hold_base $held 1
detailed_placement
hold_base $held 0
global_route -end_incremental
detailed_route {*}$route_options

set violations 0
if {[file exists $reports/eco.drc.rpt]} {
  set file [open $reports/eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "check: $violations routing violations"
if {$violations > 0} {
  write_db $results/eco.violations.odb
  error "the ECO's routing left $violations violations, listed in $reports/eco.drc.rpt"
}

# CHANGES
# Cells added, removed, moved and resized against the base, fill left out.
set final [placed_cells]
set counts {added 0 removed 0 moved 0 resized 0}
set file [open $reports/eco.changes.rpt w]
dict for {name record} $final {
  if {![dict exists $base $name] || $name in $replaced} {
    dict incr counts added
    puts $file "added   $name [lindex $record 0]"
    continue
  }
  lassign [dict get $base $name] master x y
  if {$master ne [lindex $record 0]} {
    dict incr counts resized
    puts $file "resized $name $master -> [lindex $record 0]"
  }
  if {$x != [lindex $record 1] || $y != [lindex $record 2]} {
    dict incr counts moved
    puts $file "moved   $name"
  }
}
dict for {name record} $base {
  if {![dict exists $final $name] || $name in $replaced} {
    dict incr counts removed
    puts $file "removed $name [lindex $record 0]"
  }
}
close $file
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts moved] moved, [dict get $counts resized] resized"

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
