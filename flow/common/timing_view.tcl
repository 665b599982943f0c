source [file join [file dirname [info script]] setup.tcl]

read_db $::env(VIEW_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
}

# The SDC leaves out the clock's driving cell here, which the model would otherwise count into every arc.
set timing_view 1
read_sdc_strict $::env(SDC_FUNC)
if {![info exists ::env(VIEW_SPEF)]} {
  estimate_parasitics -placement
}

# The model keeps the block's own derates. Its setup and hold checks then carry the derated clock tree and
# data paths inside the block as flat timing does, while its delay arcs come out underated, for the level above
# to derate as it derates its own cells.

# BOUNDS THAT IGNORE CLOCK LATENCY
# The model drops every path exception that names an end point. A port whose paths end under a bound that
# ignores clock latency would then get the setup check of its clock, with the capture clock's latency as credit,
# so that check is moved by the latency and by the bound's difference from the period.
set bounds {}
set file [open $::env(SDC_FUNC)]
foreach line [split [read $file] \n] {
  if {![string match "set_max_delay*-ignore_clock_latency*-from \\\[get_ports *" $line]} continue
  if {![regexp {^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports (\w+)\] -to } $line -> bound port]} {
    error "timing view: can't read the bound '$line'"
  }
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "timing view: no path from $port"
  }
  set clock [get_property $path endpoint_clock]
  set latency [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
  lappend bounds [list $port [get_name $clock] [expr {$latency + [get_property $clock period] - $bound}]]
}
close $file

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
foreach bound $bounds {
  lassign $bound port clock shift
  puts [exec python3 [file join [file dirname [info script]] view_bounds.py] $::env(VIEW_LIB) $port $clock \
    [format %.2f $shift]]
}

# CHECKS AGAINST THE BLOCK'S OWN TIMING
# The model leaves out some paths that the block's own timing follows (through the carry output of a full adder
# into its sum output, FAx1's CON to SN), so that a check can read better in the view than in the block. Each data
# input's worst setup and hold path to a register of the clock that launched it is timed here with the clock
# uncertainty at 0, as the model leaves it out, and flow/common/view_checks.py moves every check of the view that
# reads better than this timing up to it. Bounded ports keep the check that the bound gave them.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set bounded [lmap bound $bounds { lindex $bound 0 }]
set measurements $::env(VIEW_LIB).checks
set file [open $measurements w]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $bounded} continue
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 20 -endpoint_path_count 1 \
          -sort_by_slack] {
        set end_pin [get_property $path endpoint]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {[get_property $end_pin is_port] || $launch eq "" || $capture eq ""} continue
        if {[get_name $launch] ne [get_name $capture]} continue
        set source [lindex [get_property $capture sources] 0]
        if {$source eq ""} {
          error "timing view: clock [get_name $capture] has no source"
        }
        set clock_edge [expr {$check eq "setup" ? [get_property $capture period] : 0}]
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        puts $file [format "%s %s %s %.4f %s %.4f %.4f %.4f %.4f" $name $edge $check \
          [get_property $port slew_max_$edge] [get_name $capture] [get_property $source slew_max_rise] $arrival \
          [get_property $path slack] $clock_edge]
        break
      }
    }
  }
}
close $file
puts [exec python3 [file join [file dirname [info script]] view_checks.py] $::env(VIEW_LIB) $measurements]
