diff -ru a/constraints/sgc_top.func.sdc b/constraints/sgc_top.func.sdc
--- a/constraints/sgc_top.func.sdc
+++ b/constraints/sgc_top.func.sdc
@@ -82,13 +82,14 @@
 # Every crossing ends on the first stage of a two-flop synchronizer, or leaves a register that holds still
 # until a synchronized level has passed. One core clock period bounds each, which keeps the data and its
 # level within one sampling edge of each other, and none has a hold check.
-set core_synchronizers [get_pins {u_core_regs.u_request_sync.first_stage*/D u_core_regs.u_flag_ack_sync.first_stage*/D}]
+set core_synchronizers [get_pins {u_core_regs.u_request_sync.first_stage*/D u_core_regs.u_flag_ack_sync.first_stage*/D
+  u_fast_path_sync.first_stage*/D}]
 set apb_synchronizers [get_pins {u_apb.u_ack_sync.first_stage*/D u_apb.u_flag_sync.first_stage*/D
   u_apb.u_core_reset_sync.first_stage*/D}]
 set request_fields [get_cells {u_apb.request_*}]
 set response_fields [get_cells {u_core_regs.response_*}]
 
-# The request level and the core-reset flag acknowledge are sampled on the core clock.
+# The request level, the core-reset flag acknowledge and the fast path enable are sampled on the core clock.
 set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
 # The same levels have no hold relation with the core clock.
 set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers
diff -ru a/constraints/sgc_top.shift.sdc b/constraints/sgc_top.shift.sdc
--- a/constraints/sgc_top.shift.sdc
+++ b/constraints/sgc_top.shift.sdc
@@ -63,13 +63,14 @@
 # CROSSINGS
 # The two clocks stay asynchronous in shift. The functional crossings keep the bounds of the functional
 # mode, so that a capture through them is never timed as a synchronous path.
-set core_synchronizers [get_pins {u_core_regs.u_request_sync.first_stage*/D u_core_regs.u_flag_ack_sync.first_stage*/D}]
+set core_synchronizers [get_pins {u_core_regs.u_request_sync.first_stage*/D u_core_regs.u_flag_ack_sync.first_stage*/D
+  u_fast_path_sync.first_stage*/D}]
 set apb_synchronizers [get_pins {u_apb.u_ack_sync.first_stage*/D u_apb.u_flag_sync.first_stage*/D
   u_apb.u_core_reset_sync.first_stage*/D}]
 set request_fields [get_cells {u_apb.request_*}]
 set response_fields [get_cells {u_core_regs.response_*}]
 
-# The request level and the core-reset flag acknowledge are sampled on the core clock.
+# The request level, the core-reset flag acknowledge and the fast path enable are sampled on the core clock.
 set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
 # The same levels have no hold relation with the core clock.
 set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers
