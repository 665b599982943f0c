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

# The netlist leaves out the fill cells, which have no logic.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
