source [file join [file dirname [info script]] setup.tcl]
source $common_flow/scan.tcl
source $common_flow/pins.tcl
source $design_flow/place_settings.tcl

read_db $results/2_2_pdn.odb
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# FIRST GLOBAL PLACEMENT
# Wirelength only, to give the scan chains their order by location.
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
scan_stitch_chains $scan_chains

# TIMING-DRIVEN PLACEMENT
# The placer weighs nets by timing, but keeps none of the buffers and sizes of its passes: repair below
# buffers from the cells' final places. Kept, the passes' buffers made most of the setup-repair cells of
# both levels, on paths that met setup by over 100 ps once placed (plan, section Sizes).
global_placement -density $place_density -timing_driven -incremental -random_seed $place_seed \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
report_stage_timing 3_place_global

# PORT BUFFERS
buffer_ports
buffer_unbuffered_ports $port_buffer $port_buffer_skip

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
# The setup repair removes buffers it finds in the way, port buffers among them, so every port is buffered
# again before legalization.
buffer_unbuffered_ports $port_buffer $port_buffer_skip
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# CHECKS
check_macros
check_supply {VDD VSS}
check_constrained

# REPORTS
report_design_area_summary 3_place
report_stage_timing 3_place
report_floating_nets -verbose > $reports/3_place.floating.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# CONGESTION
# A trial global route of the placed design, for its report only; the routes are not saved.
with_output_to_variable routing {
  global_route -allow_congestion -verbose
}
set file [open $reports/3_place.congestion.rpt w]
puts $file $routing
close $file
puts [lindex [regexp -inline {\n(Total +[0-9][^\n]*)} $routing] 1]
