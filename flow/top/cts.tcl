source [file join [file dirname [info script]] .. common setup.tcl]
source $common_flow/clock.tcl
source $common_flow/scan.tcl
source $design_flow/scan.tcl
source $design_flow/floorplan_settings.tcl
source $design_flow/cts_settings.tcl
source $design_flow/place_settings.tcl
source $design_flow/trunk.tcl
source $::env(PNR_HOOKS)

read_db $results/3_place.odb
set block [ord::get_db_block]
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

# MACRO CLOCK PINS
# The slices move to their own taps on the trunk. The node memory clock pins hang on the register tree once
# it stands.
set slice_pins {}
set node_pins {}
foreach pin [detach_macro_clocks $clock_port] {
  lassign $pin inst_name term_name
  if {[[[$block findInst $inst_name] getMaster] getName] eq $slice_master} {
    lappend slice_pins [[$block findInst $inst_name] findITerm $term_name]
  } else {
    lappend node_pins $pin
  }
}
set slice_pins [lsort -command compare_term_x $slice_pins]

# CLOCK GATES
centre_clock_gates
detailed_placement

# TRUNK
set stops [lmap term $slice_pins { ord::dbu_to_microns [lindex [term_centre $term] 0] }]
lappend stops [node_strip_centre]
build_trunk $clock_port $stops $trunk_y $trunk_buffer $trunk_stretch
route_trunk $trunk_layers $trunk_ndr_layers

# TAPS
foreach term $slice_pins stop [lrange $stops 0 end-1] index {0 1 2 3} {
  tap_slice $index $term $stop
}
set tap_nets [tap_registers $clock_port $stops $register_tap_y $tap_buffer]

# TREES
# Trees are built below the register taps and below every clock gate, for both clocks. The trunk and the
# slice taps stay as placed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set apb_net [[[$block findBTerm $apb_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $apb_net] -root_buf $cts_root_buffer \
  -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The leaves within each tap first, then the node memory clocks join the walker's leaves, then the taps.
balance_leaves $tap_nets $leaf_delay_buffer $delay_buffer $balance_tolerance -placement
attach_macro_clocks $node_pins $clock_port $macro_clock_buffer $macro_clock_lead $macro_clock_levels \
  $macro_clock_leaves
balance_taps $delay_buffer $balance_tolerance -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_taps 4_cts_tree

# SCAN ORDER
# The chains visit their flops leaf by leaf now that the leaves are known, each synchronizer's first stage
# still just ahead of its second (plan, section Scan chains).
scan_order_by_leaf $scan_chains $scan_leap_late $scan_leap_reach 1
check_scan_chains $scan_chains
estimate_parasitics -placement

# PORT BUDGETS
# Read again once the tree stands, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -placement

# REPAIR
if {[llength $repair_barred]} {
  set_dont_use $repair_barred
}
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
report_taps 4_cts
report_stage_timing 4_cts
report_corner_timing 4_cts

write_db $results/4_cts.odb
