source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef

# The constraints follow the parasitics, so that the port budgets count from the routed clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)

# REPORTS
report_design_area_summary 6_final
report_clock_tree 6_final
