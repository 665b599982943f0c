source [file join [file dirname [info script]] .. common setup.tcl]
source $common_flow/scan.tcl
source $design_flow/scan.tcl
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
scan_pair_synchronizers $scan_chains

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -incremental -random_seed $place_seed

# SYNCHRONIZERS
# Each first stage moves beside its own second stage. The placer pulls a reset synchronizer's second stage
# toward its many loads and would leave the stages far apart, which eats the time the first stage has to
# settle. Detailed placement makes the spot legal.
set block [ord::get_db_block]
set insts [$block getInsts]
foreach inst $insts {
  set name [$inst getName]
  set at [string first first_stage $name]
  if {$at < 0} continue
  set prefix "[string range $name 0 [expr {$at - 1}]]second_stage"
  foreach second $insts {
    if {[string first $prefix [$second getName]] == 0} {
      lassign [$second getLocation] x y
      $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
    }
  }
}

estimate_parasitics -placement
report_stage_timing 3_place_global

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# CHECKS
check_macros
check_supply {VDD VSS}
check_constrained
check_scan_chains $scan_chains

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
