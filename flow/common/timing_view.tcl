source [file join [file dirname [info script]] setup.tcl]

read_db $::env(VIEW_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
}

# The SDC leaves out the clock's driving cell here, which the model would otherwise count into every arc.
set timing_view 1
read_sdc_strict $::env(SDC_FUNC)
if {![info exists ::env(VIEW_SPEF)]} {
  estimate_parasitics -placement
}

# The top derates the model's arcs itself, so the view is written without the block's derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
