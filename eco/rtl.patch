--- a/rtl/sgc_apb.sv
+++ b/rtl/sgc_apb.sv
@@ -28,7 +28,10 @@
   // CORE RESET
   input  logic                          core_flag,
   output logic                          flag_ack,
-  input  logic                          core_rst_n
+  input  logic                          core_rst_n,
+
+  // CONTROL
+  output logic                          ctrl_fast_path   // PENDING_FAST_PATH
 );
 
   // register word addresses
@@ -108,7 +111,7 @@
     local_data = '0;
     case (word)
       CTRL: begin
-        local_data = '0;
+        local_data = {31'b0, ctrl_fast_path};
       end
       STATUS: begin
         local_data = {30'b0, ~core_running, reset_seen};
@@ -226,6 +229,7 @@
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       reset_seen <= 1'b0;
+      ctrl_fast_path <= 1'b0;
       node_index <= '0;
       node_low <= '0;
       node_high <= '0;
@@ -237,6 +241,7 @@
       end
       if (completing && apb_pwrite && !apb_pslverr) begin
         case (word)
+          CTRL: ctrl_fast_path <= apb_pwdata[0];
           NODE_ADDR: node_index <= apb_pwdata[NODE_INDEX_BITS-1:0];
           NODE_DATA_LO: node_low <= apb_pwdata;
           NODE_DATA_HI: node_high <= apb_pwdata;
--- a/rtl/sgc_slice.sv
+++ b/rtl/sgc_slice.sv
@@ -63,6 +63,17 @@
     slice_rst_n <= rst_n;
   end
 
+  // FAST PATH ENABLE
+  logic fast_path_enable;
+
+  always_ff @(posedge clk) begin
+    if (!slice_rst_n) begin
+      fast_path_enable <= 1'b0;
+    end else begin
+      fast_path_enable <= cfg_spare;
+    end
+  end
+
   // PIPELINE
   logic                     r_valid;
   logic                     r_scrub;
@@ -104,6 +115,7 @@
     .scrub_step    (scrub_step),
     .scrub_set     (scrub_set),
     .scrub_gen     (ctl_gen),
+    .fast_path     (fast_path_enable),
     .r_valid       (r_valid),
     .r_scrub       (r_scrub),
     .r_set         (r_set),
--- a/rtl/sgc_slice_next.sv
+++ b/rtl/sgc_slice_next.sv
@@ -17,6 +17,7 @@
   input  logic [RESULT_BITS-1:0]     install_result,
   input  logic [15:0]                expire_by_gen,  // scrub invalidates this stored generation
   input  logic                       victim,
+  input  logic                       fast_path,      // pending fast path enabled
   input  logic [2*WAY_META_BITS-1:0] meta_current,
   input  logic [1:0]                 match,          // valid way holding the request key
   output logic [2*WAY_META_BITS-1:0] meta_next,
@@ -49,6 +50,8 @@
   logic [1:0] changed;
   logic [1:0] installable;
   logic [1:0] expired;
+  logic [1:0] previous;       // stored generation is one behind the stamp
+  logic [1:0] fast;
   logic [1:0] state_next [2];
 
   logic hit;
@@ -56,6 +59,7 @@
   logic hit_stale;
   logic hit_fresh;
   logic hit_changed;
+  logic hit_fast;
   logic victim_found;
   logic victim_way;
   logic victim_uses_bit;
@@ -93,6 +97,10 @@
     assign installable[way] = meta_in[way].valid && meta_in[way].pending && meta_in[way].gen == gen;
 
     assign expired[way] = meta_in[way].valid && !meta_in[way].pending && expire_by_gen[meta_in[way].gen];
+
+    assign previous[way] = GEN_BITS'(gen - meta_in[way].gen) == GEN_BITS'(1);
+    assign fast[way] = fast_path && installable[way] && meta_in[way].result[0]
+                    && meta_in[way].state == STATE_ESTABLISHED;
   end
 
   // LOOKUP OUTCOME
@@ -101,6 +109,7 @@
   assign hit_stale = |(match & ~pending & stale);
   assign hit_fresh = hit && !hit_pending && !hit_stale;
   assign hit_changed = |(match & changed);
+  assign hit_fast = |(match & fast);
 
   // MISS VICTIM
   always_comb begin
@@ -150,6 +159,11 @@
         if (!pending[way] && stale[way]) begin
           meta_out[way].pending = 1'b1;
           meta_out[way].gen = gen;
+          // A way more than one generation behind loses its verdict, so that the fast path
+          // can never answer with rules two commits old.
+          if (!previous[way]) begin
+            meta_out[way].result = DEFAULT_RESULT;
+          end
         end
       end
 
@@ -179,15 +193,15 @@
   end
 
   // VERDICT AND WALK REQUEST
-  assign verdict_valid = (op_lookup && hit_fresh) || op_walker;
+  assign verdict_valid = (op_lookup && (hit_fresh || hit_fast)) || op_walker;
   assign verdict = op_walker ? install_result : (match[1] ? meta_in[1].result : meta_in[0].result);
 
-  assign walk = op_lookup && !hit_fresh;
+  assign walk = op_lookup && !hit_fresh && !hit_fast;
   assign walk_install = hit_stale || allocate;
   assign walk_way = hit ? match[1] : (victim_found && victim_way);
 
   // CREDIT RETURNS
-  assign lookup_return = op_lookup && hit_fresh;
+  assign lookup_return = op_lookup && (hit_fresh || hit_fast);
   assign write_return = (op_lookup || op_walker) && !write;
 
 endmodule
--- a/rtl/sgc_slice_pipe.sv
+++ b/rtl/sgc_slice_pipe.sv
@@ -25,6 +25,7 @@
   input  logic                     scrub_step,
   input  logic [SET_BITS-1:0]      scrub_set,
   input  logic [GEN_BITS-1:0]      scrub_gen,
+  input  logic                     fast_path,
 
   output logic                     r_valid,
   output logic                     r_scrub,
@@ -243,6 +244,7 @@
     .install_result (c_result),
     .expire_by_gen  (c_expire_by_gen),
     .victim         (victim),
+    .fast_path      (fast_path),
     .meta_current   (set_current[SET_DATA_BITS-1:2*KEY_BITS]),
     .match          (match),
     .meta_next      (meta_next),
--- a/rtl/sgc_top.sv
+++ b/rtl/sgc_top.sv
@@ -84,6 +84,8 @@
   logic [NODE_BITS-1:0] response_data;
   logic core_flag;
   logic flag_ack;
+  logic ctrl_fast_path;
+  logic fast_path;
   logic [GEN_BITS-1:0] generation;
   logic [1:0] bank_committed;
   logic scrub_start;
@@ -375,7 +377,7 @@
     .wb_credit       (wb_credit[0]),
     .ctl_gen         (generation),
     .ctl_scrub_start (scrub_start),
-    .cfg_spare       (1'b0),
+    .cfg_spare       (fast_path),
     .ctl_scrub_done  (scrub_done[0]),
     .ctl_slot_req    (slot_request[0]),
     .ctl_drop        (drop[0])
@@ -417,7 +419,7 @@
     .wb_credit       (wb_credit[1]),
     .ctl_gen         (generation),
     .ctl_scrub_start (scrub_start),
-    .cfg_spare       (1'b0),
+    .cfg_spare       (fast_path),
     .ctl_scrub_done  (scrub_done[1]),
     .ctl_slot_req    (slot_request[1]),
     .ctl_drop        (drop[1])
@@ -459,7 +461,7 @@
     .wb_credit       (wb_credit[2]),
     .ctl_gen         (generation),
     .ctl_scrub_start (scrub_start),
-    .cfg_spare       (1'b0),
+    .cfg_spare       (fast_path),
     .ctl_scrub_done  (scrub_done[2]),
     .ctl_slot_req    (slot_request[2]),
     .ctl_drop        (drop[2])
@@ -501,7 +503,7 @@
     .wb_credit       (wb_credit[3]),
     .ctl_gen         (generation),
     .ctl_scrub_start (scrub_start),
-    .cfg_spare       (1'b0),
+    .cfg_spare       (fast_path),
     .ctl_scrub_done  (scrub_done[3]),
     .ctl_slot_req    (slot_request[3]),
     .ctl_drop        (drop[3])
@@ -597,7 +599,15 @@
     .response_data  (response_data),
     .core_flag      (core_flag),
     .flag_ack       (flag_ack),
-    .core_rst_n     (core_rst_n)
+    .core_rst_n     (core_rst_n),
+    .ctrl_fast_path (ctrl_fast_path)
+  );
+
+  sgc_sync #(.RESET_VALUE(1'b0)) u_fast_path_sync (
+    .clk      (clk),
+    .rst_n    (core_rst_n),
+    .async_in (ctrl_fast_path),
+    .sync_out (fast_path)
   );
 
   sgc_core_regs u_core_regs (
