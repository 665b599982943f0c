set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# A stage that repairs hold loads the fast corner beside the slow one.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set design $::env(DESIGN)
set design_flow $::env(DESIGN_FLOW)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

set common_flow [file dirname [info script]]
source $common_flow/checks.tcl
source $common_flow/reports.tcl
