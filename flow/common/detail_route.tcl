source [file join [file dirname [info script]] setup.tcl]
source $common_flow/clock.tcl
source $design_flow/floorplan_settings.tcl
source $design_flow/cts_settings.tcl
source $design_flow/route_settings.tcl
source $::env(PNR_HOOKS)

read_db $results/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# DETAILED ROUTE
# The constraints are read once the routes are extracted, so that the port budgets count from a register
# near the routed mean clock arrival, as at sign-off. Read earlier, the reference register was 1 ps late and
# the flow passed an input that sign-off failed by 0.1 ps.
set route_options [list -output_drc $reports/5_2_drt.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $drt_end_iteration -verbose 1]
detailed_route {*}$route_options

# POST-ROUTE REPAIR
# Port budgets follow the routed tree, so input paths can lose a few ps of hold at FF once routed. A round
# of repair on extracted parasitics mends the ends that come within the guard of missing, and the slew and
# load of routed nets that a detour took over their limits, and the router finishes the nets it touched.
# Each round reads the final extraction of its routes (extract_final), and each round's routes are judged
# again, so the stage stops only if drt_repair_rounds rounds leave an end or a net unmended.
set round 0
while {1} {
  extract_final $results/5_2_drt.spef $results/logs/5_2_drt.extract$round.log
  read_spef $results/5_2_drt.spef
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FUNC)
  set name [expr {$round ? "5_2_drt_route$round" : "5_2_drt_route"}]
  report_corner_timing $name
  add_hold_guard $drt_hold_guard $results/5_2_drt.sdc
  with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -violators > $reports/$name.rules.rpt
  }
  set hold 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes [scene_name $scene] -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  set rules [file size $reports/$name.rules.rpt]
  puts "check: post-route round $round, worst hold slack under the guard [format %.2f $hold] ps,\
    [expr {$rules ? "slew or load over a limit" : "slew and load within their limits"}]"
  if {$hold >= $drt_hold_margin && !$rules} break
  if {[incr round] > $drt_repair_rounds} {
    error "post-route repair: $drt_repair_rounds rounds left hold or slew and load unmended"
  }
  global_route -start_incremental
  with_scan_enable_free {
    repair_design -slew_margin $drt_slew_margin -cap_margin $drt_cap_margin
  }
  unset_dont_use $hold_buffers
  pnr_repair_hold $drt_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_options
}

# CHECKS
# A routed database with violations is kept beside the stage's for inspection, and the stage fails.
set violations 0
if {[file exists $reports/5_2_drt.drc.rpt]} {
  set file [open $reports/5_2_drt.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "check: $violations routing violations"
if {$violations > 0} {
  write_db $results/5_2_drt.violations.odb
  error "detailed routing left $violations violations, listed in $reports/5_2_drt.drc.rpt"
}

report_design_area_summary 5_2_drt
write_db $results/5_2_drt.odb
