set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first Liberty file sets the time unit, and the macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay as written, with their own polarity, so that sign-off and the equivalence check can pair
# them by name. Flops map to DFFHQN only, which the floorplan stage swaps for scan flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/1_synth.results.rpt
report_cell_usage > $reports/1_synth.cells.rpt
report_design_area > $reports/1_synth.area.rpt
report_estimate -path_count 4 > $reports/1_synth.estimate.rpt
report_checks -path_count 10 > $reports/1_synth.timing.rpt

write_netlist $::env(SYNTH_NETLIST)
