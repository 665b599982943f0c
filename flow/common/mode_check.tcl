source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(CHECK_STAGE).odb
read_sdc_strict $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_constrained
report_stage_timing $::env(CHECK_STAGE).$::env(CHECK_MODE)
