source [file join [file dirname [info script]] .. common setup.tcl]
source $design_flow/floorplan_settings.tcl
source $design_flow/cts_settings.tcl
source $design_flow/route_settings.tcl
source $::env(PNR_HOOKS)

# CLOCK ARRIVALS AT THE ENDS OF ONE STAGE'S HOLD BUFFERS
# Reads a database at FF alone, as sign-off times hold, and the ends of a hold-buffer table that
# flow/reports/hold_classes.tcl wrote for a stage, and gives for each end that a register launches its launch
# clock's early arrival, its capture clock's late arrival and the hold slack of its worst path from that start.
# HOLD_REMOVE set to the table takes the buffers that the table lists as added out first; HOLD_PARASITICS is
# placement or global_routing (a global route as the stage makes it, with the trunk on its own layers).
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

proc read_rows {path kind} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $kind} {
      lappend rows [lrange $fields 1 end]
    }
  }
  close $file
  return $rows
}

set block [ord::get_db_block]
if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) ne ""} {
  set names {}
  foreach row [read_rows $::env(HOLD_REMOVE) added] {
    set name [lindex $row 0]
    if {[$block findInst $name] eq "NULL"} {
      error "hold skew: buffer $name of the table is not in the database"
    }
    lappend names $name
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "hold skew: buffer $name could not be taken out"
    }
  }
}

switch $::env(HOLD_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pnr_keep_layers [get_nets -quiet clock_trunk*] $trunk_layers
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "hold skew: parasitics '$::env(HOLD_PARASITICS)' is neither placement nor global_routing"
  }
}

# The early and late rising arrivals at an instance's clock pin, and the pin's net driver
proc clock_pin {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "hold skew: no instance $inst_name"
  }
  foreach name {CLK clk} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} continue
    with_output_to_variable report { report_arrival -digits 3 [get_pins $inst_name/$name] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      error "hold skew: no rising clock arrival at $inst_name/$name"
    }
    set leaf -
    foreach driver [[$term getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [[$driver getInst] getName]
      }
    }
    return [list $early $late $leaf]
  }
  error "hold skew: no clock pin on $inst_name"
}

set out [open $::env(HOLD_OUT) w]
set buffers [expr {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) ne "" ? "without the stage's hold buffers" : "with every buffer"}]
puts $out "# end\tstart\tlaunch leaf\tcapture leaf\tlaunch early\tcapture late\tskew\tslack (ps, FF, $::env(HOLD_PARASITICS), $buffers)"
foreach row [read_rows $::env(HOLD_TABLE_IN) end] {
  lassign $row end start start_master end_master
  if {$start eq "-" || $end_master eq "port" || $start_master eq "port" || [string first / $start] < 0} continue
  set start_inst [file dirname $start]
  set end_inst [file dirname $end]
  lassign [clock_pin $start_inst] launch_early launch_late launch_leaf
  lassign [clock_pin $end_inst] capture_early capture_late capture_leaf
  set paths [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay min]
  set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
  puts $out [join [list $end $start $launch_leaf $capture_leaf [format %.2f $launch_early] \
    [format %.2f $capture_late] [format %.2f [expr {$capture_late - $launch_early}]] \
    $slack] \t]
}
close $out
