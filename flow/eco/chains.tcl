source [file join [file dirname [info script]] ../common/setup.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source $design_flow/place_settings.tcl

read_db $::env(ECO_BASE_DB)
eco_write_chains $scan_chains $::env(ECO_CHAINS)
