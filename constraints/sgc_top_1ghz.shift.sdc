# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views leave the clock ports' driver out, which the model would otherwise count into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# CORE CLOCK PORTS
# Chains 0 to 18 shift on the core clock and chain 19 on pclk.
set core_in [get_ports {rst_n desc_valid desc_key[*] desc_tag[*] desc_meta[*] vrd_ready scan_en}]
set core_out [get_ports {desc_ready vrd_valid vrd_tag[*] vrd_result[*]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# PCLK PORTS
set apb_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# CROSSINGS
# The two clocks stay asynchronous in shift. The functional crossings keep the bounds of the functional
# mode, so that a capture through them is never timed as a synchronous path.
set core_synchronizers [get_pins {u_core_regs.u_request_sync.first_stage*/D u_core_regs.u_flag_ack_sync.first_stage*/D
  u_fast_path_sync.first_stage*/D}]
set apb_synchronizers [get_pins {u_apb.u_ack_sync.first_stage*/D u_apb.u_flag_sync.first_stage*/D
  u_apb.u_core_reset_sync.first_stage*/D}]
set request_fields [get_cells {u_apb.request_*}]
set response_fields [get_cells {u_core_regs.response_*}]

# The request level, the core-reset flag acknowledge and the fast path enable are sampled on the core clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# The same levels have no hold relation with the core clock.
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# The acknowledge level, the core-reset flag and the synchronized core reset are sampled on pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# The same levels have no hold relation with pclk.
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# The held request fields are read by the core only after the synchronized request level.
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# The held request fields change only while the core ignores them.
set_false_path -hold -from $request_fields -to [get_clocks clk]

# The held response is read on pclk only after the synchronized acknowledge level.
set_max_delay 1000 -ignore_clock_latency -from $response_fields -to [get_clocks pclk]
# The held response changes only while the APB side ignores it.
set_false_path -hold -from $response_fields -to [get_clocks pclk]

# The resets stand still while the chains shift and keep the shift budget. Their hold checks stay, as in the
# functional mode, whose repair pads them.
