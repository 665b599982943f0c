source [file join [file dirname [info script]] .. common setup.tcl]
source $design_flow/cts_settings.tcl
source $design_flow/path_causes.tcl

read_db $::env(CAUSES_DB)
set stage [file rootname [file tail $::env(CAUSES_DB)]]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
# Placement estimates up to the tree, the final extraction of the routed layout.
if {$stage eq "6_final"} {
  read_spef $::env(CAUSES_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# WORST PATH OF EACH CAUSE
# Each endpoint counts once, with its worst path, and goes to the first cause whose start and end patterns
# both match its names.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $causes_slack_max -sort_by_slack]
set worst {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set found other
  foreach {cause start_pattern end_pattern} $path_causes {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      set found $cause
      break
    }
  }
  dict incr count $found
  if {![dict exists $worst $found]} {
    dict set worst $found [list $slack $start $end]
  }
}

set file [open $::env(CAUSES_REPORT) w]
puts $file "worst setup endpoints of $design at $stage, SS, $parasitics parasitics, slack up to $causes_slack_max ps"
puts $file [format "%-12s %9s %10s  %s" cause endpoints "slack ps" "worst path"]
foreach {cause start_pattern end_pattern} [concat $path_causes {other . .}] {
  if {[dict exists $worst $cause]} {
    lassign [dict get $worst $cause] slack start end
    puts $file [format "%-12s %9d %10.1f  %s -> %s" $cause [dict get $count $cause] $slack $start $end]
  } else {
    puts $file [format "%-12s %9d %10s" $cause 0 -]
  }
}
close $file
puts [exec cat $::env(CAUSES_REPORT)]
