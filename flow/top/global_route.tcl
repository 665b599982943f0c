source [file join [file dirname [info script]] .. common setup.tcl]
source $common_flow/clock.tcl
source $design_flow/trunk.tcl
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
# The trunk keeps to its own layers, which the database does not hold from the tree's stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pnr_keep_layers [get_nets clock_trunk*] $trunk_layers

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_route
report_corner_timing 5_1_grt_route

# CLOCK BALANCE
# The routes leave the leaves of a tap up to 50 ps apart where the tree's estimates had them within 10, so
# the delay buffers go and the leaves and the taps are balanced anew on the routes.
global_route -start_incremental
remove_delay_buffers
estimate_parasitics -global_routing
set tap_nets [lmap head [tap_heads] {
  expr {[string match clock_registers* [$head getName]] ? [[[$head findITerm Y] getNet] getName] : [continue]}
}]
balance_leaves $tap_nets $leaf_delay_buffer $delay_buffer $balance_tolerance -global_routing
balance_taps $delay_buffer $balance_tolerance -global_routing
report_taps 5_1_grt_route

# PORT BUDGETS
# Read again on the balanced tree and its routes.
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -global_routing

# REPAIR
if {[llength $repair_barred]} {
  set_dont_use $repair_barred
}
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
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
report_taps 5_1_grt
report_stage_timing 5_1_grt
report_corner_timing 5_1_grt

write_db $results/5_1_grt.odb
