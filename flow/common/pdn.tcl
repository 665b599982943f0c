source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_1_floorplan.odb

# GRID
source $design_flow/pdn.tcl
pdngen

check_supply {VDD VSS}
write_db $results/2_2_pdn.odb
