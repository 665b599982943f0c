source [file join [file dirname [info script]] setup.tcl]
source $common_flow/clock.tcl
source $common_flow/scan.tcl
source $design_flow/cts_settings.tcl
source $design_flow/place_settings.tcl
source $::env(PNR_HOOKS)

read_db $results/3_place.odb
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK TREE
set macro_clocks [detach_macro_clocks $clock_port]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
attach_macro_clocks $macro_clocks $clock_port $macro_clock_buffer $macro_clock_lead $macro_clock_levels
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_tree

# SCAN ORDER
# The chains visit their flops leaf by leaf now that the leaves are known (plan, section Scan chains).
scan_order_by_leaf $scan_chains $scan_leap_late $scan_leap_reach
estimate_parasitics -placement

# PORT BUDGETS
# Read again once the tree stands, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_buffers
pnr_repair_hold $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# REPORTS
report_design_area_summary 4_cts
report_clock_tree 4_cts
report_stage_timing 4_cts
report_corner_timing 4_cts

write_db $results/4_cts.odb
