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
