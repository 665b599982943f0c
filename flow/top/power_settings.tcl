# STATIC DROP
# Each node macro draws the specification's figure and each slice the total of its own power report, in watts.
set ir_drop_limit_pct 2.0
set supply_voltage 0.7
set data_activity 0.1
set file [open $::env(SLICE_POWER_REPORT)]
set slice_report [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $slice_report -> slice_power]} {
  error "no total power in $::env(SLICE_POWER_REPORT)"
}
set macro_power [list fakeram_256x64 2.5e-3 sgc_slice $slice_power]
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
