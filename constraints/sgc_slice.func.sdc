# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# MODE
# Functional mode: scan shift is off, so the scan multiplexers and the clock gates' test enables are static.
set_case_analysis 0 [get_ports scan_en]

# PORTS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The timing views leave the ports' drivers out: the model would count the clock port's driver into every arc,
# and each check of the view is compared with the block's own timing from an ideal transition at the input.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 $outputs
set_output_delay {*}$outside -min 0 $outputs
