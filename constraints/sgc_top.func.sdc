# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs come with a typical view only, so they take twice the margin of the cells. The slices' key
# memories count only where the slices are timed flat, from their own netlists.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST MODE
# Shift is off in functional operation. The shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
# The timing views leave the ports' drivers out: the model would count the clock ports' driver into every arc,
# and each check of the view is compared with the level's own timing from an ideal transition at the input.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# DESCRIPTOR PORT
set descriptor_in [get_ports {desc_valid desc_key[*] desc_tag[*] desc_meta[*]}]
set_input_delay {*}$core -max 500 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# VERDICT PORT
set verdict_out [get_ports {vrd_valid vrd_tag[*] vrd_result[*]}]
set_input_delay {*}$core -max 560 [get_ports vrd_ready]
set_input_delay {*}$core -min 0 [get_ports vrd_ready]
set_output_delay {*}$core -max 560 $verdict_out
set_output_delay {*}$core -min 0 $verdict_out

# APB PORT
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# RESETS
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 500 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# TEST PORTS
# Chains 0 to 18 shift on the core clock and chain 19 on pclk.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 560 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 500 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 560 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# CROSSINGS
# Every crossing ends on the first stage of a two-flop synchronizer, or leaves a register that holds still
# until a synchronized level has passed. One core clock period bounds each, which keeps the data and its
# level within one sampling edge of each other, and none has a hold check.
set core_synchronizers [get_pins {u_core_regs.u_request_sync.first_stage*/D u_core_regs.u_flag_ack_sync.first_stage*/D}]
set apb_synchronizers [get_pins {u_apb.u_ack_sync.first_stage*/D u_apb.u_flag_sync.first_stage*/D
  u_apb.u_core_reset_sync.first_stage*/D}]
set request_fields [get_cells {u_apb.request_*}]
set response_fields [get_cells {u_core_regs.response_*}]

# The request level and the core-reset flag acknowledge are sampled on the core clock.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# The same levels have no hold relation with the core clock.
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# The acknowledge level, the core-reset flag and the synchronized core reset are sampled on pclk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# The same levels have no hold relation with pclk.
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# The operation, address and data of a core access hold still from before the request rises until after
# the acknowledge falls, so only their skew against the request level is bounded.
set_max_delay 1250 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# The held request fields change only while the core ignores them.
set_false_path -hold -from $request_fields -to [get_clocks clk]

# The error bit and read data of a core access hold still from before the acknowledge rises until the next
# access, so only their skew against the acknowledge level is bounded.
set_max_delay 1250 -ignore_clock_latency -from $response_fields -to [get_clocks pclk]
# The held response changes only while the APB side ignores it.
set_false_path -hold -from $response_fields -to [get_clocks pclk]

# The core reset is asynchronous at the port and enters through its own synchronizer, so one core period
# bounds its way there. Its hold check stays, since the shift mode times it against the port budget too, and
# the repair pads it here.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.first_stage*/D}]

# The APB reset is asynchronous at the port and enters through its own synchronizer, bounded and checked for
# hold like the core reset.
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_apb_reset.first_stage*/D}]
