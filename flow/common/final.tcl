source [file join [file dirname [info script]] setup.tcl]
source $design_flow/cts_settings.tcl
source $design_flow/route_settings.tcl

read_db $results/5_2_drt.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}

# The database and the DEF are written before extraction, which drops the router's patches. The netlist
# leaves out the fill cells, which have no logic.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# The constraints follow the parasitics, so that the port budgets count from the routed clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)

# REPORTS
report_design_area_summary 6_final
report_clock_tree 6_final
report_stage_timing 6_final
report_corner_timing 6_final
