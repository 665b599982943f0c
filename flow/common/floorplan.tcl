source [file join [file dirname [info script]] setup.tcl]
source $common_flow/scan.tcl
source $common_flow/pins.tcl
source $design_flow/floorplan_settings.tcl

read_verilog $results/1_synth.v
link_design $design
read_sdc_strict $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + $core_margin_south + $core_margin}]]
set core [list $core_margin $core_margin_south [expr {$core_margin + $core_width}] [expr {$core_margin_south + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site $place_site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS AND PINS
source $design_flow/floorplan.tcl

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

# SCAN FLOPS
scan_swap_flops $scan_enable_port

report_design_area
report_design_area_summary 2_1_floorplan
write_db $results/2_1_floorplan.odb
