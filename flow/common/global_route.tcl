source [file join [file dirname [info script]] setup.tcl]
source $design_flow/floorplan_settings.tcl
source $design_flow/cts_settings.tcl
source $design_flow/route_settings.tcl
source $::env(PNR_HOOKS)

read_db $results/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets count from the clock arrival as estimated when the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_route
report_corner_timing 5_1_grt_route

# REPAIR
global_route -start_incremental
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin
unset_dont_use $hold_buffers
pnr_repair_hold $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing

# REPORTS
report_design_area_summary 5_1_grt
report_clock_tree 5_1_grt
report_stage_timing 5_1_grt
report_corner_timing 5_1_grt

write_db $results/5_1_grt.odb
