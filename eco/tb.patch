diff -ru a/tb/sgc_tb.sv b/tb/sgc_tb.sv
--- a/tb/sgc_tb.sv
+++ b/tb/sgc_tb.sv
@@ -86,6 +86,7 @@
   string test_name = "workload";
   int seed = 1;
   real deadline_ns = 1.0e6;
+  real deadline_start_ns = 0.0;      // start of the current test of the run
 
   longint cycle = 0;
   bit started = 0;                 // the power-on reset has acted, so outputs are judged
@@ -256,6 +257,7 @@
     apb_reset_prev = presetn !== 1'b1;
     apb_reset_edges = apb_reset_prev ? apb_reset_edges + 1 : 0;
     if (apb_reset_edges >= 4) apb_started = 1;
+    if (apb_reset_edges == 3) sb.ctrl_change(1'b0);
 
     // reset control
     if (apb_reset_request > 0) begin
@@ -281,6 +283,8 @@
       if (apb_pready === 1'b1) begin
         apb_read_data = apb_prdata;
         apb_error = apb_pslverr === 1'b1;
+        if (apb_post_write && apb_post_address[11:2] == ADDR_CTRL[11:2] && !apb_error)
+          sb.ctrl_change(apb_post_data[CTRL_FAST_PATH]);
         if ($isunknown(apb_pslverr) || (!apb_post_write && $isunknown(apb_prdata)))
           sb.fail($sformatf("apb_pslverr or apb_prdata unknown at the end of an access to %h", apb_post_address));
         finished = 1;
@@ -341,13 +345,15 @@
     sgc_txn stream_sent [$];
     bit held_done = 0;
     bit held_error = 0;
+    sgc_txn fast_sent [$];
+    sgc_txn sequence_sent [$];
 
     // RUN CONTROL
     task automatic end_run();
       sb.evaluate_probes();
       sb.report_lost();
-      $display("BENCH INFO %s: %0d accepted, %0d verdicts, %0d fresh hits, %0d walks, %0d cycles", test_name,
-               sb.accepted, sb.verdicts, sb.fresh_hits, sb.walks, cycle);
+      $display("BENCH INFO %s: %0d accepted, %0d verdicts, %0d fresh hits, %0d fast-path hits, %0d walks, %0d cycles",
+               test_name, sb.accepted, sb.verdicts, sb.fresh_hits, sb.fast_hits, sb.walks, cycle);
       if (sb.errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL %0d errors", sb.errors);
       $finish;
@@ -669,7 +675,9 @@
       if (local_register(word, 1'b0) && (error || (apb_waits != 0 && !apb_reset_grace)))
         sb.fail($sformatf("read of local register %h: %0d wait states, pslverr %0d", address, apb_waits, error));
       case (word)
-        ADDR_CTRL, ADDR_COMMIT, ADDR_NODE_CMD:
+        ADDR_CTRL:
+          if (data != 32'(sb.ctrl_value)) sb.fail($sformatf("CTRL read %h, expected %h", data, 32'(sb.ctrl_value)));
+        ADDR_COMMIT, ADDR_NODE_CMD:
           if (data != '0) sb.fail($sformatf("read of %h returned %h, expected 0", address, data));
         ADDR_NODE_ADDR:
           if (data[9:0] != shadow_node_addr[9:0])
@@ -1857,7 +1865,8 @@
       bit [31:0] value;
       int hot [$];
       deadline_ns = 900_000;
-      for (int segment = 0; segment < 3; segment++) begin
+      // the last segment runs with the fast path enabled
+      for (int segment = 0; segment < 4; segment++) begin
         int load = 1;
         int segment_seed = seed * 100 + segment;
         rng.reseed(64'(segment_seed));
@@ -1865,6 +1874,7 @@
         used_sets.delete();
         pool.delete();
         power_on();
+        if (segment == 3) reg_write(ADDR_CTRL, 32'h1, error);
         load_rules(rng.chance(50) ? tree_standard(load) : tree_chain12(load));
         load++;
         commit(error);
@@ -1915,29 +1925,709 @@
       end
     endtask
 
+    // FAST PATH
+    // Writes the fast path enable with noise in the reserved bits and reads it back.
+    task automatic set_fast_path(bit value, bit read_back = 1);
+      bit [31:0] data;
+      bit error;
+      reg_write(ADDR_CTRL, (rng.next() & 32'hFFFF_FFFE) | 32'(value), error);
+      if (sb.ctrl_value != value) sb.fail($sformatf("stimulus: CTRL write of %0d did not complete", value));
+      if (read_back) reg_read(ADDR_CTRL, data, error);
+    endtask
+
+    function automatic walk_t walk_of(bit [3:0] stamp, bit [127:0] key);
+      return model.walk(stamp, key, {flow_class(key), EVENT_DATA}, 1'b1);
+    endfunction
+
+    // A flow alone in its set whose verdict in the current rules, and in the rules loaded into the
+    // idle bank, allows or denies as asked (-1 for either). A late flow sits in the last quarter of
+    // the sets, which a scrub pass reaches last.
+    function automatic bit [127:0] flow_judged(int slice, int allow_now, int allow_next = -1, bit late = 0);
+      for (int attempt = 0; attempt < 400; attempt++) begin
+        bit [127:0] key = late ? late_flow(slice) : lone_flow(slice);
+        bit now = walk_of(model.gen, key).result[0];
+        bit next = walk_of(model.gen + 4'd1, key).result[0];
+        if ((allow_now < 0 || now == allow_now[0]) && (allow_next < 0 || next == allow_next[0])) return key;
+        used_sets.delete(key_slice(key) * SETS + key_set(key));
+      end
+      sb.fail("stimulus found no flow with the verdicts asked for");
+      return lone_flow(slice);
+    endfunction
+
+    function automatic bit [127:0] late_flow(int slice);
+      for (int attempt = 0; attempt < 4000; attempt++) begin
+        int set = SETS - 1 - rng.below(SETS / 4);
+        if (used_sets.exists(slice * SETS + set) || model.free_ways(slice, set) != WAYS || !sb.set_settled(slice, set))
+          continue;
+        used_sets[slice * SETS + set] = 1;
+        return key_place(flow_key(rng), slice, set);
+      end
+      sb.fail("stimulus ran out of empty sets");
+      return key_place(flow_key(rng), slice, SETS - 1);
+    endfunction
+
+    // First packets in every slice whose walks keep the walker busy. At most REQ_DEPTH - 1 wait in
+    // a slice, so hits go on at full rate.
+    function automatic void walker_backlog(int per_slice);
+      for (int i = 0; i < per_slice * SLICES; i++) void'(send(lone_flow(i % SLICES), EVENT_OPEN, 0, "walker backlog"));
+    endfunction
+
+    // Data packets of the given flows, one offered in every cycle.
+    task automatic fast_stream(bit [127:0] keys [$], int cycles, string label = "stream");
+      for (int i = 0; i < cycles; i++) begin
+        @(posedge clk);
+        if (desc_queue.size() < 2) fast_sent.push_back(send(keys[i % keys.size()], EVENT_DATA, 0, label));
+      end
+    endtask
+
+    // With REQ_DEPTH walks waiting in the slice, hits of the slice still go at full rate, which needs
+    // every lookup credit of the slice back.
+    task automatic credit_check(int slice);
+      bit [127:0] residents [$];
+      make_residents(residents, 8, slice);
+      establish(residents);
+      for (int i = 0; i < 24; i++) void'(send(lone_flow((slice + 1 + i % 3) % SLICES), EVENT_OPEN, 0, "busy walker"));
+      for (int i = 0; i < REQ_DEPTH; i++) void'(send(lone_flow(slice), EVENT_OPEN, 0, "queued walk"));
+      wait_sent();
+      repeat (16) @(posedge clk);
+      sb.watch_slots = 1;
+      for (int i = 0; i < 160; i++) void'(send(residents[rng.below(residents.size())], EVENT_DATA, 0, "credit check"));
+      wait_quiet();
+      sb.watch_slots = 0;
+      void'(sb.audit_slots());
+    endtask
+
+    function automatic outcome_e pending_outcome(bit enable, bit qualifies);
+      return enable && qualifies ? HIT_FAST : HIT_PENDING;
+    endfunction
+
+    // A first packet, then the given events back to back while its walk is outstanding, then more
+    // events once it has installed.
+    task automatic pending_sequence(bit [127:0] key, bit [1:0] first_event, outcome_e first_outcome,
+                                    bit [1:0] events [$], outcome_e outcomes [$], bit [1:0] after [$], string label);
+      sgc_txn first;
+      sgc_txn sent [$];
+      first = send(key, first_event, 0, {label, " first"});
+      foreach (events[i]) sent.push_back(send(key, events[i], 0, label));
+      wait_quiet();
+      sequence_sent.push_back(first);
+      foreach (sent[i]) sequence_sent.push_back(sent[i]);
+      expect_outcome(first, first_outcome);
+      foreach (sent[i]) expect_outcome(sent[i], outcomes[i]);
+      if (first.seen && sent.size() > 0 && sent[$].processed && sent[$].accept_cycle + HIT_LATENCY > first.seen_cycle)
+        sb.fail($sformatf("stimulus: %s arrived after the install of %s", sent[$].describe(), first.describe()));
+      sent.delete();
+      foreach (after[i]) sent.push_back(send(key, after[i], 0, {label, " after install"}));
+      wait_quiet();
+      foreach (sent[i]) begin
+        expect_outcome(sent[i], HIT_FRESH);
+        sequence_sent.push_back(sent[i]);
+      end
+    endtask
+
+    // Verdicts that allow after a revoking commit: only from the flow's first stale hit in the new
+    // generation until that hit has installed, and only with the bit set.
+    function automatic void check_revoke(sgc_txn sent [$], sgc_txn first_stale, bit enable, string what);
+      longint install_slot = first_stale.seen_cycle - HIT_LATENCY;
+      if (!first_stale.seen_exact) begin
+        sb.fail($sformatf("stimulus: %s: the install of %s cannot be dated", what, first_stale.describe()));
+        return;
+      end
+      foreach (sent[i]) begin
+        sgc_txn txn = sent[i];
+        if (!txn.seen || !txn.seen_result[0]) continue;
+        if (!enable)
+          sb.fail($sformatf("%s: %s allowed after the revoking commit with the fast path disabled", what, txn.describe()));
+        else if (txn.accept_cycle < first_stale.accept_cycle || txn.accept_cycle > install_slot)
+          sb.fail($sformatf("%s: %s allowed outside the walk of %s, whose install was at cycle %0d", what,
+                            txn.describe(), first_stale.describe(), install_slot));
+      end
+    endfunction
+
+    // Pending hits on every kind of way, then a second look at the states they left.
+    task automatic fast_path_kinds(bit enable, inout int load);
+      bit [127:0] allowed [SLICES];
+      bit [127:0] denied [SLICES];
+      bit [127:0] opened [SLICES];
+      bit [127:0] confirmed [SLICES];
+      bit [127:0] closed [SLICES];
+      bit [127:0] missed [SLICES];
+      bit [127:0] group [$];
+      bit error;
+      set_fast_path(enable);
+
+      // the next generation walks twelve levels, so each sequence fits inside its first walk
+      load_rules(tree_chain12(load));
+      load++;
+      for (int s = 0; s < SLICES; s++) begin
+        allowed[s] = flow_judged(s, 1, 1);
+        denied[s] = flow_judged(s, 0);
+        opened[s] = flow_judged(s, 1);
+        confirmed[s] = flow_judged(s, 1, 1);
+        closed[s] = flow_judged(s, 1, 1);
+        missed[s] = lone_flow(s);
+        group.push_back(allowed[s]);
+        group.push_back(denied[s]);
+        group.push_back(closed[s]);
+      end
+      establish(group);
+      for (int s = 0; s < SLICES; s++) begin
+        void'(send(opened[s], EVENT_OPEN, 0, "open"));
+        void'(send(confirmed[s], EVENT_OPEN, 0, "open"));
+        void'(send(closed[s], EVENT_CLOSE, 0, "close"));
+      end
+      wait_quiet();
+      commit(error);
+      wait_scrub_done();
+
+      for (int s = 0; s < SLICES; s++) begin
+        // established and allowed: fast until its own close, then walks; open from closed gives new
+        pending_sequence(allowed[s], EVENT_DATA, HIT_STALE,
+                         '{EVENT_DATA, EVENT_CONFIRM, EVENT_OPEN, EVENT_DATA, EVENT_CLOSE, EVENT_DATA, EVENT_OPEN,
+                           EVENT_CONFIRM, EVENT_DATA},
+                         '{pending_outcome(enable, 1), pending_outcome(enable, 1), pending_outcome(enable, 1),
+                           pending_outcome(enable, 1), pending_outcome(enable, 1), HIT_PENDING, HIT_PENDING, HIT_PENDING,
+                           HIT_PENDING},
+                         '{EVENT_DATA, EVENT_CONFIRM}, "established, allowed");
+        pending_sequence(denied[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_CONFIRM, EVENT_OPEN, EVENT_DATA},
+                         '{HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING}, '{EVENT_DATA}, "established, denied");
+        // a confirm on a pending way leaves it new
+        pending_sequence(opened[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_CONFIRM, EVENT_DATA, EVENT_CONFIRM},
+                         '{HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING}, '{EVENT_DATA}, "new, allowed");
+        // the stale hit's own confirm establishes the way
+        pending_sequence(confirmed[s], EVENT_CONFIRM, HIT_STALE, '{EVENT_DATA, EVENT_DATA, EVENT_CONFIRM},
+                         '{pending_outcome(enable, 1), pending_outcome(enable, 1), pending_outcome(enable, 1)},
+                         '{EVENT_DATA}, "new, confirmed by its stale hit");
+        pending_sequence(closed[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_OPEN, EVENT_CONFIRM, EVENT_DATA},
+                         '{HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING}, '{EVENT_DATA, EVENT_CONFIRM},
+                         "closed, allowed");
+        // allocated by a miss
+        pending_sequence(missed[s], EVENT_OPEN, MISS_ALLOC, '{EVENT_CONFIRM, EVENT_DATA, EVENT_CONFIRM, EVENT_DATA},
+                         '{HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING}, '{EVENT_DATA}, "allocated by a miss");
+      end
+
+      // second look: the states left above decide the next generation's pending hits
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      for (int s = 0; s < SLICES; s++) begin
+        pending_sequence(allowed[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_DATA},
+                         '{pending_outcome(enable, 1), pending_outcome(enable, 1)}, '{}, "reopened and confirmed");
+        pending_sequence(closed[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_DATA},
+                         '{pending_outcome(enable, 1), pending_outcome(enable, 1)}, '{}, "reopened and confirmed");
+        pending_sequence(confirmed[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_CLOSE, EVENT_DATA},
+                         '{pending_outcome(enable, 1), pending_outcome(enable, 1), HIT_PENDING}, '{},
+                         "confirmed by its stale hit");
+        pending_sequence(opened[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA}, '{HIT_PENDING}, '{}, "still new");
+        pending_sequence(missed[s], EVENT_DATA, HIT_STALE, '{EVENT_DATA}, '{HIT_PENDING}, '{}, "still new");
+      end
+      wait_scrub_done();
+    endtask
+
+    // Installs one to three cycles before and after a hit on the same way.
+    task automatic fast_path_installs(bit enable, inout int load);
+      bit [127:0] targets [$];
+      bit [127:0] partners [$];
+      bit [127:0] fillers [$];
+      bit [127:0] group [$];
+      sgc_txn first;
+      sgc_txn probe;
+      sgc_txn stream [$];
+      bit covered [int];
+      int install_delay;
+      bit error;
+      set_fast_path(enable);
+      load_rules(tree_chain12(load));
+      load++;
+      for (int i = 0; i < 8; i++) begin
+        targets.push_back(flow_judged(i % 2 == 0 ? 0 : 2, 1));
+        partners.push_back(flow_in_set_of(targets[i]));
+        group.push_back(targets[i]);
+        group.push_back(partners[i]);
+      end
+      for (int i = 0; i < 6; i++) begin
+        fillers.push_back(lone_flow(i % 2 == 0 ? 1 : 3));
+        group.push_back(fillers[i]);
+      end
+      establish(group);
+      commit(error);
+      wait_scrub_done();
+      foreach (partners[i]) void'(send(partners[i], EVENT_DATA, 0, "refresh"));
+      foreach (fillers[i]) void'(send(fillers[i], EVENT_DATA, 0, "refresh"));
+      wait_quiet();
+
+      // delay from a stale hit to the ingress slot of its install, with the walker idle
+      sb.watch_slots = 1;
+      first = send(targets[0], EVENT_DATA, 0, "stale hit");
+      for (int k = 0; k < 60; k++) void'(send(fillers[k % fillers.size()], EVENT_DATA, 0, "filler"));
+      wait_quiet();
+      install_delay = int'(first.seen_cycle - HIT_LATENCY - first.accept_cycle);
+
+      // fillers of the same set or of other slices, then a hit of the way at the distance asked for
+      for (int round = 1; round <= 6; round++) begin
+        int distance = round <= 3 ? -round : round - 3;
+        int count = distance < 0 ? install_delay + distance - 1 : install_delay + distance - 2;
+        first = send(targets[round], EVENT_DATA, 0, "stale hit");
+        for (int k = 0; k < count; k++)
+          void'(send(round % 2 == 1 ? partners[round] : fillers[k % fillers.size()], EVENT_DATA, 0, "filler"));
+        probe = send(targets[round], EVENT_DATA, 0, "hit beside the install");
+        wait_quiet();
+        void'(sb.audit_slots());
+        if (first.seen_exact && probe.processed) begin
+          int offset = int'(probe.accept_cycle - (first.seen_cycle - HIT_LATENCY));
+          covered[offset] = 1;
+          expect_outcome(probe, offset < 0 ? pending_outcome(enable, 1) : HIT_FRESH);
+        end
+      end
+      sb.watch_slots = 0;
+      for (int distance = -3; distance <= 3; distance++)
+        if (distance != 0 && !covered.exists(distance))
+          sb.fail($sformatf("stimulus: no hit %0d cycles from an install of its way (install delay %0d)", distance,
+                            install_delay));
+
+      // one flow in every cycle across its own install
+      first = send(targets[7], EVENT_DATA, 0, "stale hit");
+      for (int k = 0; k < 50; k++) stream.push_back(send(targets[7], EVENT_DATA, 0, "hit across the install"));
+      wait_quiet();
+      foreach (stream[i])
+        if (first.seen_exact && stream[i].accept_cycle < first.seen_cycle - HIT_LATENCY)
+          expect_outcome(stream[i], pending_outcome(enable, 1));
+        else expect_outcome(stream[i], HIT_FRESH);
+      wait_scrub_done();
+      credit_check(0);
+    endtask
+
+    // A walk outstanding across a commit, a stale hit two generations back, and a revoking commit
+    // whose effect waits for that walk.
+    task automatic fast_path_generations(bit enable, inout int load);
+      bit [127:0] flow;
+      bit [127:0] aged;
+      bit [127:0] group [$];
+      sgc_txn older;
+      sgc_txn earlier;
+      sgc_txn aged_stale;
+      sgc_txn aged_hit;
+      sgc_txn across [$];
+      sgc_txn burst [$];
+      sgc_window revoke;
+      bit error;
+      set_fast_path(enable);
+      load_rules(tree_chain12(load));
+      load++;
+      flow = flow_judged(0, 1, 1);
+      aged = flow_judged(1, 1, -1, 1);
+      group.push_back(flow);
+      group.push_back(aged);
+      establish(group);
+      commit(error);
+      wait_scrub_done();
+      load_rules(tree_deny(load));
+      load++;
+
+      // the stale hit's walk waits behind the backlog until after the revoking commit
+      walker_backlog(REQ_DEPTH - 1);
+      older = send(flow, EVENT_DATA, 0, "older walk");
+      earlier = send(flow, EVENT_DATA, 0, "before the commit");
+      wait_sent();
+      model.scrub_late[key_slice(aged)][key_set(aged)] = 1;
+      commit(error);
+      revoke = last_window;
+
+      // the aged way is reached before the scrub pass, two generations behind
+      aged_stale = send(aged, EVENT_DATA, 0, "two generations back");
+      aged_hit = send(aged, EVENT_DATA, 0, "after a distant stale hit");
+      for (int i = 0; i < 3; i++) across.push_back(send(flow, EVENT_DATA, 6, "older walk outstanding"));
+      for (int i = 0; i < 3000 && !older.seen; i++) @(posedge clk);
+      for (int i = 0; i < 40; i++) burst.push_back(send(flow, EVENT_DATA, 0, "after the older install"));
+      wait_quiet();
+
+      if (older.seen && older.seen_cycle <= revoke.finish)
+        sb.fail($sformatf("stimulus: %s ended before the commit", older.describe()));
+      expect_outcome(older, HIT_STALE);
+      expect_outcome(earlier, pending_outcome(enable, 1));
+      expect_outcome(aged_stale, HIT_STALE);
+      expect_outcome(aged_hit, HIT_PENDING);
+      foreach (across[i]) begin
+        expect_outcome(across[i], HIT_PENDING);
+        if (across[i].seen && across[i].seen_result[0])
+          sb.fail($sformatf("%s allowed while the way was pending with the generation before", across[i].describe()));
+      end
+      if (aged_hit.seen && aged_hit.seen_result[0])
+        sb.fail($sformatf("%s allowed by a verdict two generations old", aged_hit.describe()));
+      expect_outcome(burst[0], HIT_STALE);
+      check_revoke(burst, burst[0], enable, "revoking commit with an older walk outstanding");
+      if (sb.verbose && burst[0].seen)
+        $display("BENCH INFO revoking commit took effect for its flow %0d cycles after it", burst[0].seen_cycle -
+                 HIT_LATENCY - revoke.finish);
+      wait_scrub_done();
+    endtask
+
+    // A revoking commit with the bit as given, connections closed and reopened under it, then the
+    // software sequence that applies a commit at once.
+    task automatic fast_path_revoke(bit enable, inout int load);
+      bit [127:0] flows [$];
+      bit [127:0] closing [$];
+      bit [23:0] previous [$];
+      sgc_txn sent [$];
+      sgc_txn later [$];
+      walk_t walked;
+      bit error;
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      set_fast_path(enable);
+      for (int s = 0; s < SLICES; s++) begin
+        flows.push_back(flow_judged(s, 1));
+        closing.push_back(flow_judged(s, 1));
+      end
+      establish(flows);
+      establish(closing);
+      load_rules(tree_deny(load));
+      load++;
+      commit(error);
+      foreach (flows[i]) begin
+        sent.delete();
+        for (int k = 0; k < 30; k++) sent.push_back(send(flows[i], EVENT_DATA, 0, "after the revoking commit"));
+        wait_quiet();
+        expect_outcome(sent[0], HIT_STALE);
+        check_revoke(sent, sent[0], enable, "revoking commit");
+      end
+
+      // closed by the first stale packet, reopened while pending and again under the next denying rules
+      sequence_sent.delete();
+      foreach (closing[i])
+        pending_sequence(closing[i], EVENT_CLOSE, HIT_STALE,
+                         '{EVENT_OPEN, EVENT_CONFIRM, EVENT_DATA, EVENT_DATA, EVENT_CONFIRM, EVENT_DATA},
+                         '{HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING, HIT_PENDING},
+                         '{EVENT_CONFIRM, EVENT_DATA}, "closed on its first stale packet");
+      wait_scrub_done();
+      load_rules(tree_deny(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      foreach (closing[i])
+        pending_sequence(closing[i], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_OPEN, EVENT_DATA},
+                         '{HIT_PENDING, HIT_PENDING, HIT_PENDING}, '{EVENT_DATA}, "reopened under denying rules");
+      foreach (sequence_sent[i])
+        if (sequence_sent[i].seen && sequence_sent[i].seen_result[0])
+          sb.fail($sformatf("%s allowed after a commit that denies it", sequence_sent[i].describe()));
+      wait_scrub_done();
+      if (!enable) return;
+
+      // cleared for the commit and kept clear until the next one
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      flows.delete();
+      for (int s = 0; s < SLICES; s++) begin
+        flows.push_back(flow_judged(s, 1));
+        walked = walk_of(model.gen, flows[s]);
+        previous.push_back(walked.result);
+      end
+      establish(flows);
+      set_fast_path(0);
+      load_rules(tree_deny(load));
+      load++;
+      commit(error);
+      foreach (flows[i]) begin
+        later.push_back(send(flows[i], EVENT_DATA, 0, "revoked at once"));
+        for (int k = 0; k < 8; k++) later.push_back(send(flows[i], EVENT_DATA, 0, "revoked at once"));
+      end
+      wait_quiet();
+      wait_scrub_done();
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      set_fast_path(1);
+      foreach (flows[i])
+        for (int k = 0; k < 8; k++) later.push_back(send(flows[i], EVENT_DATA, 0, "after the next commit"));
+      wait_quiet();
+      foreach (later[i])
+        foreach (flows[f])
+          if (later[i].seen && later[i].key == flows[f] && later[i].seen_result == previous[f])
+            sb.fail($sformatf("%s got verdict %h of the rules before the revoking commit", later[i].describe(),
+                              previous[f]));
+      foreach (later[i])
+        if (later[i].seen && later[i].label == "revoked at once" && later[i].seen_result[0])
+          sb.fail($sformatf("%s allowed after a commit made with the fast path disabled", later[i].describe()));
+      wait_scrub_done();
+    endtask
+
+    // A long run of fast-path hits, then the commits that need their bank drained.
+    task automatic fast_path_long_run(inout int load);
+      bit [127:0] flows [$];
+      int fast_before;
+      bit error;
+      set_fast_path(1);
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      for (int round = 0; round < 2; round++) begin
+        load_rules(tree_chain12(load));
+        load++;
+        flows.delete();
+        for (int i = 0; i < SLICES * (REQ_DEPTH - 1); i++) flows.push_back(flow_judged(i % SLICES, 1));
+        establish(flows);
+        commit(error);
+        wait_scrub_done();
+        fast_before = sb.fast_hits;
+        sb.watch_slots = 1;
+        foreach (flows[i]) void'(send(flows[i], EVENT_DATA, 0, "stale hit"));
+        fast_sent.delete();
+        fast_stream(flows, 700, "long run");
+        wait_quiet();
+        sb.watch_slots = 0;
+        void'(sb.audit_slots());
+        if (sb.verbose) $display("BENCH INFO %0d fast-path hits in the long run", sb.fast_hits - fast_before);
+        if (sb.fast_hits - fast_before < 200)
+          sb.fail($sformatf("stimulus: only %0d fast-path hits in the long run", sb.fast_hits - fast_before));
+      end
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      load_rules(tree_standard(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+    endtask
+
+    // Qualified descriptors around each change of the bit: the old value well before, the new value
+    // well after, either inside the window.
+    function automatic void check_window(sgc_txn sent [$], real changes [$], bit values [$], string what);
+      int in_window [$];
+      foreach (changes[c]) in_window.push_back(0);
+      foreach (sent[i]) begin
+        sgc_txn txn = sent[i];
+        bit value;
+        bit either = 0;
+        if (!txn.processed || !txn.qualified) continue;
+        value = values.size() > 0 ? !values[0] : 1'b0;
+        foreach (changes[c]) begin
+          if (txn.accept_ns > changes[c] - period_ns) value = values[c];
+          else if (txn.accept_ns >= changes[c] - 2.0 * period_ns) begin
+            either = 1;
+            in_window[c]++;
+          end
+        end
+        if (!either && (txn.outcome == HIT_FAST) != value)
+          sb.fail($sformatf("%s: %s with the fast path bit at %0d", what, txn.describe(), value));
+      end
+      foreach (changes[c])
+        if (in_window[c] == 0)
+          sb.fail($sformatf("stimulus: no qualified descriptor inside the window of the change at %0.3f ns", changes[c]));
+    endfunction
+
+    // The bit written in the middle of fast-path traffic.
+    task automatic fast_path_toggle(inout int load);
+      bit [127:0] flows [$];
+      bit [127:0] last [$];
+      real changes [$];
+      bit values [$];
+      bit error;
+      for (int round = 0; round < 2; round++) begin
+        bit start = round == 0;
+        set_fast_path(start);
+        load_rules(tree_chain12(load));
+        load++;
+        flows.delete();
+        last.delete();
+        for (int i = 0; i < 5 * SLICES; i++) flows.push_back(flow_judged(i % SLICES, 1));
+        establish(flows);
+        commit(error);
+        wait_scrub_done();
+        foreach (flows[i]) void'(send(flows[i], EVENT_DATA, 0, "stale hit"));
+        fast_sent.delete();
+        changes.delete();
+        values.delete();
+
+        // the last stale hit of each slice is walked last
+        for (int i = 4 * SLICES; i < 5 * SLICES; i++) last.push_back(flows[i]);
+        fork
+          fast_stream(last, 90, "bit changed");
+          begin
+            repeat (20) @(posedge clk);
+            set_fast_path(!start, 0);
+            changes.push_back(sb.ctrl_last_ns);
+            values.push_back(!start);
+            set_fast_path(start, 0);
+            changes.push_back(sb.ctrl_last_ns);
+            values.push_back(start);
+          end
+        join
+        wait_quiet();
+        check_window(fast_sent, changes, values, "CTRL written in mid-traffic");
+        wait_scrub_done();
+      end
+    endtask
+
+    task automatic test_fast_path();
+      bit error;
+      bit [31:0] value;
+      int load = 2;
+      deadline_ns = 900_000;
+      bring_up(tree_standard(1));
+
+      // revision probe
+      reg_write(ADDR_CTRL, 32'h1, error);
+      reg_read(ADDR_CTRL, value, error);
+      if (value != 32'h1) sb.fail($sformatf("revision probe: CTRL read %h after 1 was written", value));
+      reg_write(ADDR_CTRL, 32'h0, error);
+      reg_read(ADDR_CTRL, value, error);
+      reg_write(ADDR_CTRL, 32'hFFFF_FFFF, error);
+      reg_read(ADDR_CTRL, value, error);
+      reg_write(ADDR_CTRL, 32'hFFFF_FFFE, error);
+      reg_read(ADDR_CTRL, value, error);
+
+      for (int round = 0; round < 2; round++) begin
+        bit enable = round == 0;
+        fast_path_kinds(enable, load);
+        fast_path_installs(enable, load);
+        fast_path_generations(enable, load);
+        fast_path_revoke(enable, load);
+      end
+      fast_path_long_run(load);
+      fast_path_toggle(load);
+      for (int s = 0; s < SLICES; s++) credit_check(s);
+      finish_test();
+    endtask
+
+    task automatic test_fast_path_resets();
+      bit [127:0] flows [$];
+      real changes [$];
+      bit values [$];
+      bit error;
+      bit [31:0] value;
+      int load = 2;
+      deadline_ns = 600_000;
+      bring_up(tree_standard(1));
+
+      // APB reset alone with the bit set, in the middle of fast-path hits
+      set_fast_path(1);
+      load_rules(tree_chain12(load));
+      load++;
+      for (int i = 0; i < 12; i++) flows.push_back(flow_judged(i % SLICES, 1));
+      establish(flows);
+      commit(error);
+      wait_scrub_done();
+      foreach (flows[i]) void'(send(flows[i], EVENT_DATA, 0, "stale hit"));
+      fast_sent.delete();
+      fork
+        fast_stream(flows, 160, "APB reset");
+        begin
+          repeat (30) @(posedge clk);
+          apb_reset_pulse(4);
+          changes.push_back(sb.ctrl_last_ns);
+          values.push_back(0);
+        end
+      join
+      wait_quiet();
+      check_window(fast_sent, changes, values, "APB reset");
+      reg_read(ADDR_CTRL, value, error);
+      if (value != '0) sb.fail($sformatf("CTRL %h after an APB reset", value));
+      wait_scrub_done();
+      credit_check(0);
+
+      // core reset alone with the bit set: CTRL keeps its value, with no wait state during the reset
+      set_fast_path(1);
+      load_rules(tree_chain12(load));
+      load++;
+      flows.delete();
+      for (int i = 0; i < 12; i++) flows.push_back(flow_judged(i % SLICES, 1));
+      establish(flows);
+      commit(error);
+      wait_scrub_done();
+      foreach (flows[i]) void'(send(flows[i], EVENT_DATA, 0, "stale hit"));
+      fast_stream(flows, 80, "before the core reset");
+      fork
+        core_reset_pulse(200);
+        begin
+          repeat (3) @(posedge pclk);
+          if (rst_n !== 1'b0) sb.fail("stimulus: the core reset ended before CTRL was accessed");
+          reg_read(ADDR_CTRL, value, error);
+          set_fast_path(0);
+          set_fast_path(1);
+          if (rst_n !== 1'b0) sb.fail("stimulus: the core reset ended before CTRL was accessed");
+        end
+      join
+
+      // the clearing after the reset shows in CORE_STATUS until desc_ready rises
+      acknowledge_core_reset();
+      read_core_status(value, error);
+      if (desc_ready === 1'b1) sb.fail("stimulus: desc_ready rose before CORE_STATUS was read after the core reset");
+      else if (!error && !value[CORE_SCRUBBING])
+        sb.fail($sformatf("CORE_STATUS %h shows no reset clearing while desc_ready is low after a core reset", value));
+      wait_desc_ready();
+      wait_quiet();
+      reg_read(ADDR_CTRL, value, error);
+      if (value != 32'h1) sb.fail($sformatf("CTRL %h after a core reset, 1 was written before it", value));
+
+      // walks before the first commit deny, so ways qualify only after the second commit
+      load_rules(tree_standard(load));
+      load++;
+      flows.delete();
+      for (int i = 0; i < SLICES; i++) flows.push_back(flow_judged(i, -1, 1));
+      establish(flows);
+      commit(error);
+      wait_scrub_done();
+      foreach (flows[i])
+        pending_sequence(flows[i], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_DATA}, '{HIT_PENDING, HIT_PENDING}, '{},
+                         "after the first commit");
+      load_rules(tree_chain12(load));
+      load++;
+      commit(error);
+      wait_scrub_done();
+      foreach (flows[i])
+        pending_sequence(flows[i], EVENT_DATA, HIT_STALE, '{EVENT_DATA, EVENT_DATA}, '{HIT_FAST, HIT_FAST}, '{},
+                         "after the second commit");
+      clear_sticky(32'h1 << CORE_EMPTY_BANK);
+      finish_test();
+    endtask
+
     // RUN
+    // A run takes one test or several separated by commas, each from its own power-on.
     task automatic run();
+      string names [$];
+      int from = 0;
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
       if (!$value$plusargs("seed=%d", seed)) seed = 1;
       sb.verbose = $test$plusargs("verbose");
+      sb.period_ns = period_ns;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (names[i]) begin
+        sb.test_name = names[i];
+        rng.reseed(64'(seed));
+        ready_rng.reseed(64'(seed) + 64'd1000);
+        used_sets.delete();
+        pool.delete();
+        deadline_start_ns = $realtime;
+        case (names[i])
+          "workload": test_workload();
+          "collisions": test_collisions();
+          "rules": test_rules();
+          "backpressure": test_backpressure();
+          "core_reset": test_core_reset();
+          "apb_reset": test_apb_reset();
+          "trees": test_trees();
+          "slots": test_slots();
+          "wbuf": test_wbuf();
+          "queue": test_queue();
+          "pending": test_pending();
+          "random": test_random();
+          "fast_path": test_fast_path();
+          "fast_path_resets": test_fast_path_resets();
+          default: sb.fail($sformatf("unknown test %s", names[i]));
+        endcase
+      end
       sb.test_name = test_name;
-      rng.reseed(64'(seed));
-      ready_rng.reseed(64'(seed) + 64'd1000);
-      case (test_name)
-        "workload": test_workload();
-        "collisions": test_collisions();
-        "rules": test_rules();
-        "backpressure": test_backpressure();
-        "core_reset": test_core_reset();
-        "apb_reset": test_apb_reset();
-        "trees": test_trees();
-        "slots": test_slots();
-        "wbuf": test_wbuf();
-        "queue": test_queue();
-        "pending": test_pending();
-        "random": test_random();
-        default: sb.fail($sformatf("unknown test %s", test_name));
-      endcase
       end_run();
     endtask
   endclass
@@ -1948,7 +2638,7 @@
   initial begin
     forever begin
       #1000;
-      if ($realtime > deadline_ns) begin
+      if ($realtime - deadline_start_ns > deadline_ns) begin
         sb.fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
         bench.end_run();
       end
diff -ru a/tb/sgc_tb_pkg.sv b/tb/sgc_tb_pkg.sv
--- a/tb/sgc_tb_pkg.sv
+++ b/tb/sgc_tb_pkg.sv
@@ -45,6 +45,8 @@
   localparam int CORE_EMPTY_BANK = 17;
   localparam int CORE_DROPPED = 18;
 
+  localparam int CTRL_FAST_PATH = 0;
+
   localparam bit [31:0] NODE_CMD_WRITE = 32'd1;
   localparam bit [31:0] NODE_CMD_READ = 32'd2;
 
@@ -253,7 +255,7 @@
   endfunction
 
   // REFERENCE MODEL
-  typedef enum int {HIT_FRESH, HIT_STALE, HIT_PENDING, MISS_ALLOC, MISS_FULL} outcome_e;
+  typedef enum int {HIT_FRESH, HIT_STALE, HIT_PENDING, MISS_ALLOC, MISS_FULL, HIT_FAST} outcome_e;
 
   function automatic string outcome_name(outcome_e outcome);
     case (outcome)
@@ -261,10 +263,16 @@
       HIT_STALE: return "stale hit";
       HIT_PENDING: return "pending hit";
       MISS_ALLOC: return "miss with allocation";
+      HIT_FAST: return "fast-path hit";
       default: return "miss on two pending ways";
     endcase
   endfunction
 
+  // Verdicts that leave on the fixed hit path, in acceptance order.
+  function automatic bit on_hit_path(outcome_e outcome);
+    return outcome == HIT_FRESH || outcome == HIT_FAST;
+  endfunction
+
   typedef struct packed {
     bit valid;
     bit pending;
@@ -303,6 +311,7 @@
     bit drop_seen;
     bit scrub_maybe;                  // a scrub pass may still be running
     bit scrub_touched [SLICES][SETS];
+    bit scrub_late [SLICES][SETS];    // looked up by the bench before the pass reaches them
 
     function new();
       foreach (node_known[b, n]) node_known[b][n] = 0;
@@ -311,7 +320,10 @@
 
     function void core_reset();
       foreach (ways[s, i, w]) ways[s][i][w] = '0;
-      foreach (scrub_touched[s, i]) scrub_touched[s][i] = 0;
+      foreach (scrub_touched[s, i]) begin
+        scrub_touched[s][i] = 0;
+        scrub_late[s][i] = 0;
+      end
       foreach (victim[s]) begin
         victim[s] = 0;
         drops[s] = 0;
@@ -339,7 +351,12 @@
       return age >= 4'd1 && age <= 4'd7;
     endfunction
 
-    function lookup_t peek(int slice, int set, bit [127:0] key, bit [7:0] meta, bit [3:0] stamp);
+    // The fast path decides on the stored state, before the descriptor's own event.
+    static function bit fast_path(way_t entry, bit [3:0] stamp, bit enable);
+      return enable && entry.pending && entry.gen == stamp && entry.verdict[0] && entry.state == STATE_ESTABLISHED;
+    endfunction
+
+    function lookup_t peek(int slice, int set, bit [127:0] key, bit [7:0] meta, bit [3:0] stamp, bit fast_enable = 0);
       lookup_t look;
       int match = -1;
       way_t entry;
@@ -357,12 +374,14 @@
         entry = ways[slice][set][match];
         look.way = match;
         if (entry.pending) begin
-          look.outcome = HIT_PENDING;
+          look.outcome = fast_path(entry, stamp, fast_enable) ? HIT_FAST : HIT_PENDING;
+          if (look.outcome == HIT_FAST) look.cached = entry.verdict;
           entry.state = next_state(entry.state, meta[1:0], 1'b1);
         end else if (stale(stamp, entry.gen)) begin
           look.outcome = HIT_STALE;
           look.install = 1;
           entry.pending = 1;
+          if (stamp - entry.gen != 4'd1) entry.verdict = DEFAULT_RESULT;
           entry.gen = stamp;
           entry.state = next_state(entry.state, meta[1:0], 1'b0);
         end else begin
@@ -429,7 +448,7 @@
     // The pass is applied at once; the stimulus keeps away from the sets it changes until it has ended.
     function void scrub(bit [3:0] current);
       foreach (ways[s, i, w])
-        if (!kept_by_scrub(ways[s][i][w], current)) begin
+        if (!kept_by_scrub(ways[s][i][w], current) && !scrub_late[s][i]) begin
           ways[s][i][w].valid = 0;
           scrub_touched[s][i] = 1;
         end
@@ -437,7 +456,12 @@
     endfunction
 
     function void scrub_finished();
-      foreach (scrub_touched[s, i]) scrub_touched[s][i] = 0;
+      foreach (scrub_touched[s, i]) begin
+        if (scrub_late[s][i])
+          for (int w = 0; w < WAYS; w++) if (!kept_by_scrub(ways[s][i][w], gen)) ways[s][i][w].valid = 0;
+        scrub_touched[s][i] = 0;
+        scrub_late[s][i] = 0;
+      end
       scrub_maybe = 0;
     endfunction
 
@@ -520,6 +544,7 @@
     string label;
     int gap;
     longint accept_cycle;
+    real accept_ns;
     int slice;
     int set;
 
@@ -531,6 +556,11 @@
     bit gen_known;
     bit [3:0] gen;
 
+    // fast path enable, two values inside the window of a CTRL change
+    bit enable_a;
+    bit enable_b;
+    bit qualified;                    // the way would take the fast path with the bit set
+
     // prediction
     bit processed;
     bit applied;
@@ -585,10 +615,19 @@
     sgc_drain_probe probes [$];
     int unsigned verdict_serial = 0;
 
+    // CTRL bit 0 as the pclk domain holds it, and its changes
+    real period_ns = 1.25;
+    bit ctrl_value = 0;
+    bit ctrl_base = 0;
+    real ctrl_at [$];
+    bit ctrl_to [$];
+    real ctrl_last_ns = -1.0;
+
     // counts
     int accepted = 0;
     int verdicts = 0;
     int fresh_hits = 0;
+    int fast_hits = 0;
     int walks = 0;
     int max_hit_latency = 0;
     longint last_accept_cycle = 0;
@@ -629,7 +668,31 @@
       clean_ring[int'(now % 256)] = clean;
     endfunction
 
+    // A CTRL change at a pclk edge applies to descriptors accepted less than one cycle before it or
+    // later, and either value applies from two cycles to one cycle before it.
+    function void ctrl_change(bit value);
+      if (value == ctrl_value) return;
+      ctrl_value = value;
+      ctrl_at.push_back($realtime);
+      ctrl_to.push_back(value);
+      ctrl_last_ns = $realtime;
+      if (verbose) $display("BENCH INFO cycle %0d: CTRL fast path bit set to %0d at %0.3f ns", cycle, value, $realtime);
+    endfunction
+
+    // Called when the descriptor is judged, by which time every change that can apply to it is known.
+    function void stamp_enable(sgc_txn txn);
+      while (ctrl_at.size() > 0 && ctrl_at[0] < txn.accept_ns + period_ns) begin
+        ctrl_base = ctrl_to[0];
+        void'(ctrl_at.pop_front());
+        void'(ctrl_to.pop_front());
+      end
+      txn.enable_a = ctrl_base;
+      txn.enable_b = ctrl_base;
+      if (ctrl_at.size() > 0 && ctrl_at[0] <= txn.accept_ns + 2.0 * period_ns) txn.enable_b = ctrl_to[0];
+    endfunction
+
     function void on_accept(sgc_txn txn);
+      txn.accept_ns = $realtime;
       txn.accept_cycle = cycle;
       txn.slice = key_slice(txn.key);
       txn.set = key_set(txn.key);
@@ -747,6 +810,7 @@
       txn.exact = clean_ring[int'((txn.accept_cycle + HIT_LATENCY) % 256)];
       seen_as_hit = txn.seen && txn.seen_cycle == txn.accept_cycle + HIT_LATENCY;
       narrow_gen(txn);
+      stamp_enable(txn);
 
       if (txn.two_gens && (model.doomed(txn.slice, txn.set, txn.gen_b) || model.scrub_touched[txn.slice][txn.set]))
         fail($sformatf("stimulus sent %s to a set that the scrub pass may or may not have reached:%s", txn.describe(),
@@ -758,27 +822,47 @@
         fail($sformatf("stimulus sent %s while an install to its set was outstanding and the output queue was not empty",
                        txn.describe()));
 
-      look = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_known ? txn.gen : txn.gen_a);
+      if (model.scrub_maybe && model.scrub_late[txn.slice][txn.set] && window != null &&
+          longint'(txn.set) <= txn.accept_cycle - window.low + 8)
+        fail($sformatf("stimulus sent %s to a set that the scrub pass may already have reached", txn.describe()));
+
+      look = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_known ? txn.gen : txn.gen_a, txn.enable_a);
       if (!txn.gen_known) begin
-        other = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_b);
+        other = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_b, txn.enable_a);
         if (!same_lookup(look, other)) begin
           if (!txn.exact)
             fail($sformatf("stimulus sent %s during a commit while the output queue was not empty", txn.describe()));
-          else if ((look.outcome == HIT_FRESH) != seen_as_hit) begin
+          else if (on_hit_path(look.outcome) != seen_as_hit) begin
             look = other;
             resolve_gen(txn, txn.gen_b);
           end else resolve_gen(txn, txn.gen_a);
         end
       end
 
+      // inside the window of a CTRL change the observed path decides which value applied
+      if (txn.enable_a != txn.enable_b) begin
+        other = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_known ? txn.gen : txn.gen_a, txn.enable_b);
+        if (!same_lookup(look, other)) begin
+          if (!txn.gen_known)
+            fail($sformatf("stimulus sent %s inside the windows of both a commit and a CTRL change", txn.describe()));
+          else if (!txn.exact)
+            fail($sformatf("stimulus sent %s inside the window of a CTRL change while the output queue was not empty",
+                           txn.describe()));
+          else if (on_hit_path(look.outcome) != seen_as_hit) look = other;
+        end
+      end
+      other = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_known ? txn.gen : txn.gen_a, 1'b1);
+      txn.qualified = other.outcome == HIT_FAST;
+
       txn.outcome = look.outcome;
       txn.way = look.way;
       txn.install = look.install;
       if (txn.exact) begin
-        if (look.outcome == HIT_FRESH && !seen_as_hit)
-          fail($sformatf("%s: expected a fresh hit answered %0d cycles after acceptance, %s", txn.describe(), HIT_LATENCY,
+        if (on_hit_path(look.outcome) && !seen_as_hit)
+          fail($sformatf("%s: expected a %s answered %0d cycles after acceptance, %s", txn.describe(),
+                         outcome_name(look.outcome), HIT_LATENCY,
                          txn.seen ? $sformatf("answered after %0d", txn.seen_cycle - txn.accept_cycle) : "not answered yet"));
-        else if (look.outcome != HIT_FRESH && seen_as_hit)
+        else if (!on_hit_path(look.outcome) && seen_as_hit)
           fail($sformatf("%s: expected a %s answered by a walk, got a %0d-cycle hit", txn.describe(),
                          outcome_name(look.outcome), HIT_LATENCY));
       end
@@ -794,9 +878,10 @@
         installs_open[set_id]++;
       end
 
-      if (look.outcome == HIT_FRESH) begin
+      if (on_hit_path(look.outcome)) begin
         txn.expect_fresh = look.cached;
-        fresh_hits++;
+        if (look.outcome == HIT_FAST) fast_hits++;
+        else fresh_hits++;
         fresh_order.push_back(txn);
       end else begin
         txn.walk_a = model.walk(txn.gen_a, txn.key, txn.meta, bank_committed(txn, txn.gen_a));
@@ -811,10 +896,10 @@
 
     function void judge_value(sgc_txn txn);
       walk_t expected;
-      if (txn.outcome == HIT_FRESH) begin
+      if (on_hit_path(txn.outcome)) begin
         if (txn.seen_result != txn.expect_fresh)
-          fail($sformatf("%s: fresh hit verdict %h, cached verdict is %h", txn.describe(), txn.seen_result,
-                         txn.expect_fresh));
+          fail($sformatf("%s: %s verdict %h, cached verdict is %h", txn.describe(), outcome_name(txn.outcome),
+                         txn.seen_result, txn.expect_fresh));
         if (txn.seen_exact && txn.seen_cycle - txn.accept_cycle > longint'(max_hit_latency))
           max_hit_latency = int'(txn.seen_cycle - txn.accept_cycle);
         note_fresh(txn);
@@ -993,7 +1078,7 @@
       empty_slots.delete();
       foreach (ready_low_edges[i]) begin
         longint slot = ready_low_edges[i];
-        if (!verdict_at.exists(slot + HIT_LATENCY) || verdict_at[slot + HIT_LATENCY].outcome == HIT_FRESH ||
+        if (!verdict_at.exists(slot + HIT_LATENCY) || on_hit_path(verdict_at[slot + HIT_LATENCY].outcome) ||
             !verdict_at[slot + HIT_LATENCY].seen_exact) begin
           unexplained++;
           empty_slots.push_back(slot);
