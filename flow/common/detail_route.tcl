source [file join [file dirname [info script]] setup.tcl]
source $common_flow/clock.tcl
source $design_flow/floorplan_settings.tcl
source $design_flow/cts_settings.tcl
source $design_flow/route_settings.tcl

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
# Port budgets follow the routed tree, so input paths can lose a few ps of hold at FF once routed. One round
# of repair on extracted parasitics mends the ends that come within the guard of missing, and the slew and
# load of routed nets that a detour took over their limits, and the router finishes the nets it touched.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_2_drt.spef
read_spef $results/5_2_drt.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
report_corner_timing 5_2_drt_route
add_hold_guard $drt_hold_guard $results/5_2_drt.sdc
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -violators > $reports/5_2_drt_route.rules.rpt
}
if {[sta::worst_slack_cmd min] < 0 || [file size $reports/5_2_drt_route.rules.rpt] > 0} {
  global_route -start_incremental
  with_scan_enable_free {
    repair_design -slew_margin $drt_slew_margin -cap_margin $drt_cap_margin
  }
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $drt_hold_margin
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
