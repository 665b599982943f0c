module sgc_tb;
  import sgc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 3.3;      // keeps pclk edges off the clk grid
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int CORE_WAIT_LIMIT = 40;       // pclk cycles
  localparam int COMMIT_WAIT_LIMIT = 30000;
  localparam int SHORT_RESET_CYCLES = 4;     // clk cycles

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // DESIGN
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_key = '0;
  logic [15:0] desc_tag = '0;
  logic [7:0] desc_meta = '0;
  logic vrd_valid;
  logic vrd_ready = 1'b0;
  logic [15:0] vrd_tag;
  logic [23:0] vrd_result;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  sgc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_key    (desc_key),
    .desc_tag    (desc_tag),
    .desc_meta   (desc_meta),
    .vrd_valid   (vrd_valid),
    .vrd_ready   (vrd_ready),
    .vrd_tag     (vrd_tag),
    .vrd_result  (vrd_result),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  sgc_model model = new;
  sgc_scoreboard sb = new(model);
  sgc_rand rng = new(1);
  sgc_rand ready_rng = new(2);
  string test_name = "workload";
  int seed = 1;
  real deadline_ns = 1.0e6;
  real deadline_start_ns = 0.0;      // start of the current test of the run

  longint cycle = 0;
  bit started = 0;                 // the power-on reset has acted, so outputs are judged
  bit reset_prev = 0;              // rst_n was low at the previous edge
  int reset_edges = 0;             // consecutive edges with rst_n low
  longint release_cycle = -1;
  sgc_txn desc_queue [$];
  sgc_txn offered = null;
  int idle_left = 0;
  int ready_mode = READY_HIGH;
  int ready_run = 0;
  bit ready_level = 1'b1;
  int ready_high_max = 40;
  int ready_low_max = 20;
  bit stall_prev = 0;
  logic [15:0] stall_tag = '0;
  logic [23:0] stall_result = '0;
  bit expect_ready_high = 0;
  bit saw_ready_low = 0;
  int reset_request = 0;
  int reset_left = 0;
  sgc_txn release_offer = null;
  int core_releases = 0;

  // CORE CLOCK MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit reset_edge;
    int delay;
    reset_edge = rst_n !== 1'b1;
    cycle++;

    // The core reset acts through a two-flop synchronizer: the ports may still transfer at its first
    // three edges, and everything in flight is discarded at the third.
    if (started && reset_edges >= 3 && (desc_ready !== 1'b0 || vrd_valid !== 1'b0)) begin
      string which;
      which = desc_ready !== 1'b0 ? "desc_ready" : "vrd_valid";
      if (desc_ready !== 1'b0 && vrd_valid !== 1'b0) which = "desc_ready and vrd_valid";
      sb.fail($sformatf("%s not low after %0d edges of a core reset, expected low after the third", which,
                        reset_edges));
    end
    if (started && ($isunknown(desc_ready) || $isunknown(vrd_valid)))
      sb.fail("desc_ready or vrd_valid unknown after reset");
    if (started && vrd_valid === 1'b1 && $isunknown({vrd_tag, vrd_result}))
      sb.fail("vrd_tag or vrd_result unknown while vrd_valid is high");
    if (release_cycle >= 0 && desc_ready === 1'b1) begin
      delay = int'(cycle - release_cycle);
      if (sb.verbose) $display("BENCH INFO cycle %0d: desc_ready rose %0d cycles after the core reset", cycle, delay);
      if (delay < 256 || delay > 320)
        sb.fail($sformatf("desc_ready rose %0d cycles after the core reset ended, expected about 260", delay));
      release_cycle = -1;
    end

    // handshakes
    if (started) begin
      sb.on_edge(cycle, vrd_valid === 1'b1, vrd_ready === 1'b1);
      if (stall_prev && reset_edges < 3 && (vrd_valid !== 1'b1 || vrd_tag !== stall_tag || vrd_result !== stall_result))
        sb.fail("vrd_valid, vrd_tag or vrd_result changed while vrd_ready was low");
      stall_prev = vrd_valid === 1'b1 && vrd_ready === 1'b0 && !(reset_edge && reset_edges >= 2);
      stall_tag = vrd_tag;
      stall_result = vrd_result;

      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        if (offered == null) sb.fail("bench driver lost its descriptor");
        else sb.on_accept(offered);
        offered = null;
      end
      if (vrd_valid === 1'b1 && vrd_ready === 1'b1) sb.on_verdict(vrd_tag, vrd_result);
      if (desc_valid === 1'b1 && desc_ready === 1'b0 && !reset_edge && !reset_prev && release_cycle < 0) begin
        saw_ready_low = 1;
        if (expect_ready_high) sb.fail("desc_ready fell during a stream of fresh hits");
        if (sb.watch_slots) sb.ready_low_edges.push_back(cycle);
      end
      sb.advance();
      if (reset_edge && reset_edges == 2) sb.core_reset();
    end
    // The synchronizers start unknown at power-on, so the reset is given four edges to act.
    if (reset_edge) begin
      reset_edges++;
      if (reset_edges >= 4) started = 1;
      release_cycle = -1;
    end else begin
      if (reset_prev) release_cycle = cycle;
      reset_edges = 0;
    end
    reset_prev = reset_edge;

    // core reset control
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      desc_queue.delete();
      idle_left = 0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        core_releases++;
        if (release_offer != null) desc_queue.push_front(release_offer);
        release_offer = null;
      end
    end

    // descriptor source
    if (offered == null) begin
      if (idle_left > 0) idle_left--;
      else if (desc_queue.size() > 0) begin
        if (desc_queue[0].gap > 0) begin
          idle_left = desc_queue[0].gap - 1;
          desc_queue[0].gap = 0;
        end else offered = desc_queue.pop_front();
      end
    end
    if (offered != null) begin
      desc_valid <= 1'b1;
      desc_key <= offered.key;
      desc_tag <= offered.tag;
      desc_meta <= offered.meta;
    end else desc_valid <= 1'b0;

    // verdict sink
    case (ready_mode)
      READY_HIGH: ready_level = 1'b1;
      READY_LOW: ready_level = 1'b0;
      default: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? 1 + ready_rng.below(ready_high_max) : 1 + ready_rng.below(ready_low_max);
        end
        ready_run--;
      end
    endcase
    vrd_ready <= ready_level;
  end

  // APB MASTER
  // Every input of the design is driven from a module-level process: continuous assignments in the
  // design are not re-evaluated by Verilator when an input is written from a class method.
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  int apb_phase = APB_IDLE;
  bit apb_posted = 0;
  bit apb_post_write = 0;
  bit [11:0] apb_post_address = '0;
  bit [31:0] apb_post_data = '0;
  int apb_post_limit = CORE_WAIT_LIMIT;
  bit apb_on_apb_release = 0;      // start the posted access at the edge that releases presetn
  int apb_after_core_release = 0;  // start it once this many core resets have ended
  int apb_reset_request = 0;
  int apb_reset_left = 0;
  bit apb_done = 0;
  bit apb_aborted = 0;
  bit apb_error = 0;
  bit [31:0] apb_read_data = '0;
  int apb_waits = 0;
  bit apb_reset_prev = 0;
  int apb_reset_edges = 0;
  bit apb_started = 0;             // the power-on APB reset has acted
  bit short_reset_armed = 0;       // a core reset starts short_reset_delay_ns after the posted access
  real short_reset_delay_ns = 0.0;
  real short_reset_ns = 0.0;
  event short_reset_start;

  always @(posedge pclk) begin
    bit released;
    bit finished;
    released = 0;
    finished = 0;
    if (apb_started && apb_reset_edges >= 3 && presetn !== 1'b1 && apb_pready !== 1'b0)
      sb.fail("apb_pready not low during the APB reset");
    apb_reset_prev = presetn !== 1'b1;
    apb_reset_edges = apb_reset_prev ? apb_reset_edges + 1 : 0;
    if (apb_reset_edges >= 4) apb_started = 1;

    // reset control
    if (apb_reset_request > 0) begin
      presetn <= 1'b0;
      apb_reset_left = apb_reset_request;
      apb_reset_request = 0;
    end else if (apb_reset_left > 0) begin
      apb_reset_left--;
      if (apb_reset_left == 0) begin
        presetn <= 1'b1;
        released = 1;
      end
    end

    // transfer in flight
    if (apb_phase != APB_IDLE && presetn !== 1'b1) begin
      apb_aborted = 1;
      finished = 1;
    end else if (apb_phase == APB_SETUP) begin
      apb_penable <= 1'b1;
      apb_phase = APB_ACCESS;
    end else if (apb_phase == APB_ACCESS) begin
      if (apb_pready === 1'b1) begin
        apb_read_data = apb_prdata;
        apb_error = apb_pslverr === 1'b1;
        if ($isunknown(apb_pslverr) || (!apb_post_write && $isunknown(apb_prdata)))
          sb.fail($sformatf("apb_pslverr or apb_prdata unknown at the end of an access to %h", apb_post_address));
        finished = 1;
      end else begin
        if (apb_pready !== 1'b0) sb.fail($sformatf("apb_pready unknown during an access to %h", apb_post_address));
        apb_waits++;
        if (apb_waits > apb_post_limit) begin
          sb.fail($sformatf("APB access to %h not completed after %0d wait states", apb_post_address, apb_waits));
          apb_aborted = 1;
          finished = 1;
        end
      end
    end
    if (finished) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_phase = APB_IDLE;
      apb_done = 1;
    end

    // start a posted access
    if (apb_phase == APB_IDLE && apb_posted && !finished &&
        (apb_on_apb_release ? released : core_releases >= apb_after_core_release)) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_post_write;
      apb_paddr <= apb_post_address;
      apb_pwdata <= apb_post_data;
      apb_posted = 0;
      apb_on_apb_release = 0;
      apb_waits = 0;
      apb_aborted = 0;
      apb_error = 0;
      apb_phase = APB_SETUP;
      if (short_reset_armed) -> short_reset_start;
    end
  end

  // SHORT CORE RESET
  always @(short_reset_start) begin
    #(short_reset_delay_ns);
    rst_n = 1'b0;
    #(short_reset_ns);
    rst_n = 1'b1;
    short_reset_armed = 0;
  end

  // BENCH PROCEDURES
  class sgc_bench;
    bit [15:0] tag_counter = '0;
    bit [31:0] shadow_node_addr = '0;
    bit [31:0] shadow_lo = '0;
    bit [31:0] shadow_hi = '0;
    bit shadow_known = 1;
    bit reset_unseen = 1;            // a core reset that software has not acknowledged yet
    bit used_sets [int];
    bit [127:0] pool [$];
    bit traffic_stop = 0;
    int traffic_pause = 0;
    int traffic_sent = 0;
    int traffic_running = 0;
    sgc_window last_window = null;
    longint commit_cycle = -1;       // window start of the last performed commit
    int commit_releases = 0;
    int apb_lock = 0;
    bit apb_reset_grace = 0;         // the access right after an APB reset may wait for the synchronizer
    bit stream_stop = 0;
    sgc_txn stream_sent [$];
    bit held_done = 0;
    bit held_error = 0;

    // RUN CONTROL
    task automatic end_run();
      sb.evaluate_probes();
      sb.report_lost();
      $display("BENCH INFO %s: %0d accepted, %0d verdicts, %0d fresh hits, %0d walks, %0d cycles", test_name,
               sb.accepted, sb.verdicts, sb.fresh_hits, sb.walks, cycle);
      if (sb.errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", sb.errors);
      $finish;
    endtask

    // DESCRIPTOR STIMULUS
    function automatic bit [15:0] next_tag();
      do tag_counter++; while (sb.inflight.exists(tag_counter));
      return tag_counter;
    endfunction

    function automatic sgc_txn make_txn(bit [127:0] key, bit [1:0] event_code, int gap = 0, string label = "");
      sgc_txn txn = new;
      txn.key = key;
      txn.meta = {flow_class(key), event_code};
      txn.tag = next_tag();
      txn.gap = gap;
      txn.label = label == "" ? test_name : label;
      return txn;
    endfunction

    function automatic sgc_txn send(bit [127:0] key, bit [1:0] event_code, int gap = 0, string label = "");
      sgc_txn txn = make_txn(key, event_code, gap, label);
      desc_queue.push_back(txn);
      return txn;
    endfunction

    function automatic bit [127:0] new_flow(int slice = -1, int set = -1);
      bit [127:0] key = flow_key(rng);
      if (slice >= 0) key = key_place(key, slice, set >= 0 ? set : rng.below(SETS));
      return key;
    endfunction

    // A flow in a set that holds no entry and that no other flow of this run has claimed.
    function automatic bit [127:0] lone_flow(int slice = -1, bit even_only = 0);
      for (int attempt = 0; attempt < 4000; attempt++) begin
        int s = slice >= 0 ? slice : rng.below(SLICES);
        int set = rng.below(SETS);
        if (even_only) set = set & ~1;
        if (used_sets.exists(s * SETS + set) || model.free_ways(s, set) != WAYS || !sb.set_settled(s, set)) continue;
        used_sets[s * SETS + set] = 1;
        return key_place(flow_key(rng), s, set);
      end
      sb.fail("stimulus ran out of empty sets");
      return key_place(flow_key(rng), 0, 0);
    endfunction

    function automatic bit [127:0] flow_in_set_of(bit [127:0] key);
      return key_place(flow_key(rng), key_slice(key), key_set(key));
    endfunction

    // Another flow of the same set whose first walk in the current bank sets the given verdict bit.
    function automatic bit [127:0] flow_with_verdict_bit(bit [127:0] key, int bit_index);
      for (int attempt = 0; attempt < 400; attempt++) begin
        bit [127:0] candidate = flow_in_set_of(key);
        walk_t walked = model.walk(model.gen, candidate, {flow_class(candidate), EVENT_OPEN}, model.committed[model.gen[0]]);
        if (walked.result[bit_index]) return candidate;
      end
      sb.fail($sformatf("stimulus found no flow with verdict bit %0d", bit_index));
      return flow_in_set_of(key);
    endfunction

    function automatic bit set_busy(int slice, int set);
      foreach (desc_queue[i]) if (key_slice(desc_queue[i].key) == slice && key_set(desc_queue[i].key) == set) return 1;
      if (offered != null && key_slice(offered.key) == slice && key_set(offered.key) == set) return 1;
      foreach (sb.inflight[tag]) if (sb.inflight[tag].slice == slice && sb.inflight[tag].set == set) return 1;
      return 0;
    endfunction

    task automatic wait_sent();
      while (desc_queue.size() > 0 || offered != null) @(posedge clk);
    endtask

    task automatic wait_quiet(int limit = 30000);
      int waited = 0;
      while (desc_queue.size() > 0 || offered != null || sb.busy() || idle_left > 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          sb.fail($sformatf("%0d descriptors still without a verdict after %0d cycles", sb.inflight.size(), limit));
          end_run();
        end
      end
      repeat (2) @(posedge clk);
    endtask

    task automatic establish(bit [127:0] keys [$]);
      foreach (keys[i]) void'(send(keys[i], EVENT_OPEN, 0, "open"));
      wait_quiet();
      foreach (keys[i]) void'(send(keys[i], EVENT_CONFIRM, 0, "confirm"));
      wait_quiet();
    endtask

    // Resident flows that each sit alone in a set.
    task automatic make_residents(output bit [127:0] keys [$], input int count, input int slice = -1,
                                  input bit even_only = 0);
      keys.delete();
      for (int i = 0; i < count; i++) keys.push_back(lone_flow(slice, even_only));
    endtask

    // Mixed traffic over the pool. A careful stream keeps one operation per set in flight, which the
    // scoreboard needs whenever the output queue may hold verdicts.
    task automatic traffic(int cycles, int new_percent, int idle_percent, bit careful, int slice = -1,
                           int pool_limit = 160);
      traffic_stop = 0;
      traffic_running++;
      for (int i = 0; i < cycles && !traffic_stop; i++) begin
        @(posedge clk);
        if (traffic_pause == 0 && desc_queue.size() < 2 && !rng.chance(idle_percent))
          traffic_step(new_percent, careful, slice, pool_limit);
      end
      traffic_running--;
    endtask

    function automatic void traffic_step(int new_percent, bit careful, int slice, int pool_limit);
      bit fresh_flow = pool.size() == 0 || rng.chance(new_percent);
      bit [127:0] key = fresh_flow ? new_flow(slice) : pool[rng.below(pool.size())];
      int s = key_slice(key);
      int set = key_set(key);
      bit [1:0] event_code;
      int pick;
      if (!sb.set_settled(s, set) || (careful && set_busy(s, set))) return;
      if (fresh_flow) begin
        event_code = EVENT_OPEN;
        if (pool.size() >= pool_limit) pool.delete(rng.below(pool.size()));
        pool.push_back(key);
      end else begin
        pick = rng.below(100);
        event_code = pick < 80 ? EVENT_DATA : pick < 90 ? EVENT_CONFIRM : pick < 97 ? EVENT_CLOSE : EVENT_OPEN;
      end
      void'(send(key, event_code, 0, "traffic"));
      traffic_sent++;
    endfunction

    // Data packets over the given flows, one in every cycle, until stream_stop is set. A flow is
    // skipped while its last packet may still take a walk, because pending hits would queue walks
    // until desc_ready falls and frees the slice's slots.
    task automatic hit_stream(bit [127:0] keys [$]);
      sgc_txn last [$];
      int next = 0;
      stream_stop = 0;
      stream_sent.delete();
      foreach (keys[i]) last.push_back(null);
      while (!stream_stop) begin
        @(posedge clk);
        if (desc_queue.size() >= 2) continue;
        for (int tries = 0; tries < keys.size(); tries++) begin
          sgc_txn previous = last[next];
          int flow = next;
          next = (next + 1) % keys.size();
          if (previous == null || previous.seen || (previous.processed && previous.outcome == HIT_FRESH)) begin
            last[flow] = send(keys[flow], EVENT_DATA, 0, "busy slice");
            stream_sent.push_back(last[flow]);
            break;
          end
        end
      end
    endtask

    // A walk verdict of a descriptor accepted after the last commit, from that commit's rules.
    function automatic void expect_current_rules(sgc_txn txn);
      walk_t current = model.walk(model.gen, txn.key, txn.meta, 1'b1);
      walk_t previous = model.walk(model.gen - 4'd1, txn.key, txn.meta, 1'b1);
      if (!txn.seen) return;
      if (!txn.gen_known || txn.gen != model.gen)
        sb.fail($sformatf("%s was not stamped with generation %0d", txn.describe(), model.gen));
      else if (txn.outcome == HIT_FRESH)
        sb.fail($sformatf("%s was answered from the cache, not by a walk", txn.describe()));
      else if (txn.seen_result == previous.result)
        sb.fail($sformatf("%s: verdict %h from the rules of generation %0d, expected %h from generation %0d",
                          txn.describe(), txn.seen_result, model.gen - 4'd1, current.result, model.gen));
      else if (txn.seen_result != current.result)
        sb.fail($sformatf("%s: verdict %h, expected %h from generation %0d", txn.describe(), txn.seen_result,
                          current.result, model.gen));
    endfunction

    function automatic bit check_distance(sgc_txn first, sgc_txn second, int distance);
      if (second.accept_cycle - first.accept_cycle != longint'(distance)) begin
        sb.fail($sformatf("%s and %s were accepted %0d cycles apart, %0d intended; desc_ready fell with no walk due",
                          first.describe(), second.describe(), second.accept_cycle - first.accept_cycle, distance));
        return 0;
      end
      return 1;
    endfunction

    function automatic void expect_outcome(sgc_txn txn, outcome_e outcome);
      if (txn.processed && txn.outcome != outcome)
        sb.fail($sformatf("%s was a %s where the sequence intends a %s", txn.describe(), outcome_name(txn.outcome),
                          outcome_name(outcome)));
    endfunction

    // RESETS
    // The reset covers the given number of clk edges; the offered descriptor is presented from the
    // edge that releases it.
    task automatic core_reset_pulse(int cycles, sgc_txn offer = null);
      @(posedge clk);
      release_offer = offer;
      reset_request = cycles;
      reset_unseen = 1;
      @(posedge clk);
      while (reset_left > 0 || reset_request > 0) @(posedge clk);
    endtask

    task automatic apb_reset_pulse(int cycles);
      @(negedge pclk);
      apb_reset_request = cycles;
      shadow_node_addr = '0;
      shadow_lo = '0;
      shadow_hi = '0;
      shadow_known = 1;
      @(negedge pclk);
      while (apb_reset_left > 0 || apb_reset_request > 0) @(negedge pclk);
    endtask

    task automatic wait_desc_ready();
      int waited = 0;
      while (desc_ready !== 1'b1) begin
        @(posedge clk);
        if (++waited > 2000) begin
          sb.fail("desc_ready did not rise after the core reset");
          end_run();
        end
      end
    endtask

    task automatic power_on();
      reset_unseen = 1;
      @(negedge clk);
      apb_reset_request = 4;
      reset_request = 32;
      @(negedge clk);
      while (reset_left > 0 || reset_request > 0 || apb_reset_left > 0 || apb_reset_request > 0) @(negedge clk);
      shadow_node_addr = '0;
      shadow_lo = '0;
      shadow_hi = '0;
      shadow_known = 1;
      wait_desc_ready();
      acknowledge_core_reset();
    endtask

    task automatic bring_up(sgc_tree tree);
      bit error;
      power_on();
      load_rules(tree);
      commit(error);
      wait_scrub_done();
    endtask

    // APB ACCESSES
    // Requests are posted between pclk edges, so the master picks them up at a known edge.
    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit error,
                                input int wait_limit = CORE_WAIT_LIMIT);
      @(negedge pclk);
      while (apb_lock > 0) @(negedge pclk);
      apb_lock++;
      apb_post_write = write;
      apb_post_address = address;
      // A read drives noise on apb_pwdata whose low bits never equal NODE_ADDR, so that a stray load
      // of that register shows at the next read-back.
      apb_post_data = write ? data : (rng.next() & 32'hFFFF_FC00) | {22'b0, ~shadow_node_addr[9:0]};
      apb_post_limit = wait_limit;
      apb_done = 0;
      apb_posted = 1;
      while (!apb_done) @(negedge pclk);
      read_data = apb_read_data;
      error = apb_error;
      apb_lock--;
    endtask

    function automatic bit local_register(bit [11:0] word, bit write);
      case (word)
        ADDR_CTRL, ADDR_STATUS, ADDR_NODE_ADDR, ADDR_NODE_DATA_LO, ADDR_NODE_DATA_HI: return 1;
        ADDR_COMMIT, ADDR_NODE_CMD: return !write;
        default: return 0;
      endcase
    endfunction

    function automatic bit listed_register(bit [11:0] word);
      return word <= ADDR_DROP_COUNT;
    endfunction

    // Local and unlisted registers, checked against the bench copy.
    task automatic reg_write(bit [11:0] address, bit [31:0] data, output bit error);
      bit [31:0] unused;
      bit [11:0] word = {address[11:2], 2'b00};
      apb_transfer(1'b1, address, data, unused, error);
      if (apb_aborted) return;
      if (!listed_register(word)) begin
        if (!error || apb_waits != 0)
          sb.fail($sformatf("write to unlisted address %h: %0d wait states, pslverr %0d", address, apb_waits, error));
        return;
      end
      if (local_register(word, 1'b1) && (error || (apb_waits != 0 && !apb_reset_grace)))
        sb.fail($sformatf("write to local register %h: %0d wait states, pslverr %0d", address, apb_waits, error));
      case (word)
        ADDR_NODE_ADDR: shadow_node_addr = data;
        ADDR_NODE_DATA_LO: begin
          shadow_lo = data;
          shadow_known = 1;
        end
        ADDR_NODE_DATA_HI: begin
          shadow_hi = data;
          shadow_known = 1;
        end
        default: ;
      endcase
    endtask

    task automatic reg_read(bit [11:0] address, output bit [31:0] data, output bit error);
      bit [11:0] word = {address[11:2], 2'b00};
      apb_transfer(1'b0, address, '0, data, error);
      if (apb_aborted) return;
      if (!listed_register(word)) begin
        if (!error || apb_waits != 0)
          sb.fail($sformatf("read of unlisted address %h: %0d wait states, pslverr %0d", address, apb_waits, error));
        return;
      end
      if (local_register(word, 1'b0) && (error || (apb_waits != 0 && !apb_reset_grace)))
        sb.fail($sformatf("read of local register %h: %0d wait states, pslverr %0d", address, apb_waits, error));
      case (word)
        ADDR_CTRL, ADDR_COMMIT, ADDR_NODE_CMD:
          if (data != '0) sb.fail($sformatf("read of %h returned %h, expected 0", address, data));
        ADDR_NODE_ADDR:
          if (data[9:0] != shadow_node_addr[9:0])
            sb.fail($sformatf("NODE_ADDR read %h, expected %h", data[9:0], shadow_node_addr[9:0]));
        ADDR_NODE_DATA_LO:
          if (shadow_known && data != shadow_lo) sb.fail($sformatf("NODE_DATA_LO read %h, expected %h", data, shadow_lo));
        ADDR_NODE_DATA_HI:
          if (shadow_known && data != shadow_hi) sb.fail($sformatf("NODE_DATA_HI read %h, expected %h", data, shadow_hi));
        default: ;
      endcase
    endtask

    function automatic void expect_reset_refusal(string what, bit error);
      if (!error) sb.fail($sformatf("%s performed although a core reset was not acknowledged", what));
    endfunction

    task automatic core_read(bit [11:0] address, output bit [31:0] data, output bit error);
      bit refuse = reset_unseen;
      apb_transfer(1'b0, address, '0, data, error);
      if (apb_aborted) return;
      if (refuse || reset_unseen) expect_reset_refusal($sformatf("read of %h", address), error);
      else if (error) sb.fail($sformatf("read of core register %h answered with apb_pslverr", address));
    endtask

    task automatic read_core_status(output bit [31:0] value, output bit error, input bit quiet = 0);
      sgc_drain_probe probes [2];
      bit refuse = reset_unseen;
      for (int bank = 0; bank < 2; bank++) probes[bank] = refuse ? null : sb.probe_open(bank, "CORE_STATUS");
      core_read(ADDR_CORE_STATUS, value, error);
      for (int bank = 0; bank < 2; bank++) if (probes[bank] != null) begin
        if (apb_aborted || error || reset_unseen) sb.probe_drop(probes[bank]);
        else sb.probe_close(probes[bank], value[CORE_DRAINED + bank]);
      end
      if (apb_aborted || error) return;
      if (value[15:9] != '0 || value[31:19] != '0)
        sb.fail($sformatf("CORE_STATUS %h has reserved bits set", value));
      if (commit_cycle >= 0 && commit_releases == core_releases && cycle - commit_cycle < SCRUB_MIN_PASS &&
          !value[CORE_SCRUBBING])
        sb.fail($sformatf("CORE_STATUS shows no scrub pass %0d cycles after a commit", cycle - commit_cycle));
      if (sb.window == null || !sb.window.open) begin
        if (value[3:0] != model.gen) sb.fail($sformatf("CORE_STATUS generation %0d, expected %0d", value[3:0], model.gen));
        if (value[CORE_COMMITTED] != model.committed[0] || value[CORE_COMMITTED + 1] != model.committed[1])
          sb.fail($sformatf("CORE_STATUS committed bits %b, expected %b", value[CORE_COMMITTED +: 2],
                            {model.committed[1], model.committed[0]}));
      end
      if (quiet) begin
        if (value[CORE_DRAINED +: 2] != 2'b11)
          sb.fail($sformatf("CORE_STATUS drained bits %b when idle", value[CORE_DRAINED +: 2]));
        if (value[CORE_TOO_DEEP] != model.too_deep_seen || value[CORE_EMPTY_BANK] != model.empty_bank_seen ||
            value[CORE_DROPPED] != model.drop_seen)
          sb.fail($sformatf("CORE_STATUS sticky bits TOO_DEEP %0d EMPTY_BANK %0d INSTALL_DROPPED %0d, expected %0d %0d %0d",
                            value[CORE_TOO_DEEP], value[CORE_EMPTY_BANK], value[CORE_DROPPED], model.too_deep_seen,
                            model.empty_bank_seen, model.drop_seen));
      end
    endtask

    task automatic clear_sticky(bit [31:0] bits);
      bit [31:0] unused;
      bit error;
      bit refuse = reset_unseen;
      apb_transfer(1'b1, ADDR_CORE_STATUS, bits, unused, error);
      if (refuse || reset_unseen) begin
        expect_reset_refusal("CORE_STATUS write", error);
        return;
      end
      if (error) sb.fail("CORE_STATUS write answered with apb_pslverr");
      if (bits[CORE_TOO_DEEP]) model.too_deep_seen = 0;
      if (bits[CORE_EMPTY_BANK]) model.empty_bank_seen = 0;
      if (bits[CORE_DROPPED]) model.drop_seen = 0;
    endtask

    task automatic check_drop_count();
      bit [31:0] value;
      bit error;
      core_read(ADDR_DROP_COUNT, value, error);
      if (!error && value != {8'(model.drops[3]), 8'(model.drops[2]), 8'(model.drops[1]), 8'(model.drops[0])})
        sb.fail($sformatf("DROP_COUNT %h, expected %h", value,
                          {8'(model.drops[3]), 8'(model.drops[2]), 8'(model.drops[1]), 8'(model.drops[0])}));
    endtask

    task automatic acknowledge_core_reset();
      bit [31:0] value;
      bit error;
      value = '0;
      for (int poll = 0; poll < 20 && !value[STATUS_RESET_SEEN]; poll++) reg_read(ADDR_STATUS, value, error);
      if (!value[STATUS_RESET_SEEN]) sb.fail("CORE_RESET_SEEN not set after a core reset");
      reg_write(ADDR_STATUS, 32'h1, error);
      reset_unseen = 0;
      reg_read(ADDR_STATUS, value, error);
      if (value[STATUS_RESET_SEEN] || value[STATUS_IN_RESET])
        sb.fail($sformatf("STATUS %h after CORE_RESET_SEEN was cleared", value));
    endtask

    task automatic wait_scrub_done(int polls = 2000);
      bit [31:0] value;
      bit error;
      bit done = 0;
      for (int poll = 0; poll < polls && !done; poll++) begin
        read_core_status(value, error);
        done = !error && !value[CORE_SCRUBBING];
      end
      if (done) model.scrub_finished();
      else begin
        sb.fail("scrub pass still running");
        end_run();
      end
    endtask

    task automatic node_cmd(bit [31:0] command, output bit error);
      sgc_drain_probe probe = null;
      bit [31:0] unused;
      int bank = 1 - int'(model.gen[0]);
      int index = int'(shadow_node_addr[9:0]);
      bit known_command = command == NODE_CMD_WRITE || command == NODE_CMD_READ;
      bit refuse = reset_unseen;
      if (known_command && !refuse) probe = sb.probe_open(bank, "NODE_CMD");
      apb_transfer(1'b1, ADDR_NODE_CMD, command, unused, error);
      if (apb_aborted) begin
        if (probe != null) sb.probe_drop(probe);
        return;
      end
      if (refuse || reset_unseen) begin
        expect_reset_refusal("NODE_CMD", error);
        if (probe != null) sb.probe_drop(probe);
      end else if (!known_command) begin
        if (!error) sb.fail($sformatf("NODE_CMD %h completed without apb_pslverr", command));
      end else sb.probe_close(probe, !error);
      if (error) return;
      if (command == NODE_CMD_WRITE) begin
        model.node_data[bank][index] = {shadow_hi, shadow_lo};
        model.node_known[bank][index] = 1;
      end else if (command == NODE_CMD_READ) begin
        {shadow_hi, shadow_lo} = model.node_data[bank][index];
        shadow_known = model.node_known[bank][index];
      end
    endtask

    task automatic node_write(int index, bit [63:0] data, output bit error);
      reg_write(ADDR_NODE_ADDR, 32'(index), error);
      reg_write(ADDR_NODE_DATA_LO, data[31:0], error);
      reg_write(ADDR_NODE_DATA_HI, data[63:32], error);
      node_cmd(NODE_CMD_WRITE, error);
    endtask

    // Reads a node of the idle bank back and compares it with the bench copy. Nodes the bench never
    // wrote hold unknown data and are left alone.
    task automatic node_check(int index, output bit error);
      bit [31:0] value;
      error = 0;
      if (!model.node_known[1 - int'(model.gen[0])][index]) return;
      reg_write(ADDR_NODE_ADDR, 32'(index) | (rng.next() & 32'hFFFF_FC00), error);
      reg_read(ADDR_NODE_ADDR, value, error);
      node_cmd(NODE_CMD_READ, error);
      if (error) return;
      reg_read(ADDR_NODE_DATA_LO, value, error);
      reg_read(ADDR_NODE_DATA_HI, value, error);
      error = 0;
    endtask

    task automatic wait_idle_drained(int polls = 400);
      bit [31:0] value;
      bit error;
      bit drained = 0;
      for (int poll = 0; poll < polls && !drained; poll++) begin
        read_core_status(value, error);
        drained = !error && value[CORE_DRAINED + 1 - int'(model.gen[0])];
      end
      if (!drained) sb.fail("idle bank never reported drained");
    endtask

    // The software procedure of the rule load, retried after any refused transfer.
    task automatic load_rules(sgc_tree tree);
      bit [31:0] value;
      bit error;
      bit loaded = 0;
      int order [$];
      foreach (tree.nodes[index]) order.push_back(index);
      for (int attempt = 0; attempt < 4 && !loaded; attempt++) begin
        bit refused = 0;
        wait_idle_drained();
        for (int k = 0; k < order.size() && !refused; k++) begin
          node_write(order[k], tree.nodes[order[k]], error);
          refused = error;
        end
        loaded = !refused;
        if (refused) begin
          reg_read(ADDR_STATUS, value, error);
          if (value[STATUS_RESET_SEEN]) begin
            reg_write(ADDR_STATUS, 32'h1, error);
            reset_unseen = 0;
          end
        end
      end
      if (!loaded) sb.fail($sformatf("rule load %s refused four times", tree.name));
    endtask

    // Queued descriptors are sent first, so every descriptor accepted in the window was chosen with
    // the window's scrub hazards known.
    task automatic commit(output bit error, input bit idle_busy = 0);
      bit [31:0] unused;
      bit refuse = reset_unseen;
      sgc_window w;
      traffic_pause++;
      if (traffic_running > 0) wait_sent();
      w = sb.commit_open();
      traffic_pause--;
      last_window = w;
      apb_transfer(1'b1, ADDR_COMMIT, rng.next(), unused, error, COMMIT_WAIT_LIMIT);
      if (apb_aborted) return;
      if (idle_busy) begin
        if (!error || apb_waits > 8)
          sb.fail($sformatf("COMMIT against an idle bank that was not drained: pslverr %0d after %0d wait states", error,
                            apb_waits));
      end else if (refuse || reset_unseen) expect_reset_refusal("COMMIT", error);
      else if (error) sb.fail("COMMIT answered with apb_pslverr");
      sb.commit_close(w, !error);
      if (!error) begin
        commit_cycle = w.start;
        commit_releases = core_releases;
      end
    endtask

    task automatic finish_test();
      bit [31:0] value;
      bit error;
      ready_mode = READY_HIGH;
      traffic_stop = 1;
      wait_quiet();
      read_core_status(value, error, 1);
      check_drop_count();
      wait_quiet();
      sb.evaluate_probes();
    endtask

    // TREE VARIANTS
    function automatic sgc_tree tree_deny(int load);
      sgc_tree tree = new($sformatf("deny-%0d", load));
      tree.put(0, node_leaf({8'(load), 8'hDD, 5'd0, 3'b000}));
      tree.put(marker_node(load), marker_data(load));
      return tree;
    endfunction

    // Walks of open events read twelve nodes, all other walks two.
    function automatic sgc_tree tree_by_event(int load);
      sgc_tree tree = new($sformatf("by-event-%0d", load));
      int base = 300 + (load * 37) % 500;
      tree.put(0, node_test(0, 15, base, base + 1, 16'h0300, 16'h0100));
      tree.put(base, node_leaf(leaf_result(load, 60)));
      for (int level = 2; level <= 11; level++)
        tree.put(base + level - 1, node_test(0, 2, base + level, base + level, 16'h0000, 16'h0000));
      tree.put(base + 11, node_leaf(leaf_result(load, 61)));
      tree.put(marker_node(load), marker_data(load));
      return tree;
    endfunction

    // Reserved bits of tests and unused bits of leaves are set, which walks must ignore.
    function automatic sgc_tree tree_with_junk(sgc_tree plain);
      sgc_tree tree = new({plain.name, "-junk"});
      foreach (plain.nodes[index]) begin
        bit [63:0] data = plain.nodes[index];
        if (data[63]) data[62:24] = 39'({rng.next(), rng.next()});
        else data[37:32] = 6'(rng.next());
        tree.put(index, data);
      end
      return tree;
    endfunction

    // Walks queued before a commit use the old bank, which then refuses node writes. NODE_ADDR points
    // at a leaf in the macro that those walks read, so a host port left enabled on the old bank after
    // the commit would hand that leaf to them.
    task automatic commit_across_walks(sgc_tree old_rules);
      bit error;
      int leaf = -1;
      foreach (old_rules.nodes[index]) if (index < 256 && old_rules.nodes[index][63]) leaf = index;
      traffic_pause++;
      wait_sent();
      reg_write(ADDR_NODE_ADDR, 32'(leaf), error);
      reg_write(ADDR_NODE_DATA_LO, 32'hBAD0_0001, error);
      reg_write(ADDR_NODE_DATA_HI, 32'hBAD0_0002, error);
      for (int i = 0; i < 44; i++) void'(send(lone_flow(i % SLICES), EVENT_OPEN, 0, "before commit"));
      wait_sent();
      commit(error);
      traffic_pause--;
      node_cmd(NODE_CMD_WRITE, error);
      if (!error) sb.fail("NODE_CMD write right after the commit found the old bank drained with its walks queued");
      wait_idle_drained();
      node_check(leaf, error);
      if (error) sb.fail("NODE_CMD read of the drained idle bank refused");
    endtask

    // TESTS
    task automatic test_workload();
      bit [127:0] residents [$];
      sgc_txn batch [$];
      longint first_cycle;
      longint verdict_cycles [$];
      int count;
      int interval;
      bit error;
      deadline_ns = 400_000;
      bring_up(tree_standard(1));
      make_residents(residents, 96);
      establish(residents);
      wait_scrub_done();

      // hit rate window
      ready_mode = READY_HIGH;
      repeat (20) @(posedge clk);
      expect_ready_high = 1;
      for (int i = 0; i < 1100; i++)
        batch.push_back(send(residents[rng.below(residents.size())], EVENT_DATA, 0, "hit window"));
      wait_sent();
      expect_ready_high = 0;
      wait_quiet();
      first_cycle = batch[0].accept_cycle;
      count = 0;
      foreach (batch[i]) begin
        if (batch[i].accept_cycle < first_cycle + 1000) count++;
        expect_outcome(batch[i], HIT_FRESH);
      end
      $display("FIGURE hit_lookups_per_kcycle %0d", count);

      // walk throughput window
      load_rules(tree_chain12(2));
      commit(error);
      wait_scrub_done();
      batch.delete();
      for (int i = 0; i < 40; i++) batch.push_back(send(lone_flow(i % SLICES), EVENT_OPEN, 0, "walk window"));
      wait_quiet();
      foreach (batch[i]) verdict_cycles.push_back(batch[i].seen_cycle);
      verdict_cycles.sort();
      interval = int'((verdict_cycles[$] - verdict_cycles[0] + 38) / 39);
      $display("FIGURE walk_interval_cycles %0d", interval);

      // sustained mix
      load_rules(tree_standard(3));
      commit(error);
      wait_scrub_done();
      pool = residents;
      traffic(3000, 6, 4, 0);
      wait_quiet();
      $display("FIGURE hit_latency_max_cycles %0d", sb.max_hit_latency);
      finish_test();
    endtask

    task automatic test_collisions();
      bit [127:0] fillers [$];
      bit [127:0] a;
      bit [127:0] b;
      bit [127:0] c;
      bit [127:0] x;
      sgc_txn first;
      sgc_txn second;
      sgc_txn third;
      int slice = 1;
      deadline_ns = 300_000;
      bring_up(tree_standard(1));
      for (int i = 0; i < 12; i++) fillers.push_back(lone_flow(i % 2 == 0 ? 0 : 2));
      establish(fillers);

      for (int distance = 1; distance <= 4; distance++) begin
        // one flow twice
        a = lone_flow(slice);
        first = send(a, EVENT_OPEN, 0, "first packet");
        second = send(a, EVENT_DATA, distance - 1, "second packet");
        wait_quiet();
        void'(check_distance(first, second, distance));
        expect_outcome(first, MISS_ALLOC);
        expect_outcome(second, HIT_PENDING);
        third = send(a, EVENT_CONFIRM, 0, "after install");
        wait_quiet();
        expect_outcome(third, HIT_FRESH);

        // two flows of one set
        a = lone_flow(slice);
        b = flow_in_set_of(a);
        first = send(a, EVENT_OPEN, 0, "flow A");
        second = send(b, EVENT_OPEN, distance - 1, "flow B");
        wait_quiet();
        void'(check_distance(first, second, distance));
        expect_outcome(second, MISS_ALLOC);
        first = send(a, EVENT_DATA, 0, "flow A again");
        second = send(b, EVENT_DATA, 0, "flow B again");
        wait_quiet();
        expect_outcome(first, HIT_FRESH);
        expect_outcome(second, HIT_FRESH);

        // two flows of one set with other slices in between
        a = lone_flow(slice);
        b = flow_in_set_of(a);
        first = send(a, EVENT_OPEN, 0, "flow A");
        for (int k = 0; k < distance - 1; k++) void'(send(fillers[rng.below(fillers.size())], EVENT_DATA, 0, "filler"));
        second = send(b, EVENT_OPEN, 0, "flow B");
        wait_quiet();
        void'(check_distance(first, second, distance));
        void'(send(b, EVENT_DATA, 0, "flow B again"));
        void'(send(a, EVENT_DATA, 0, "flow A again"));
        wait_quiet();

        // both ways pending
        a = lone_flow(slice);
        b = flow_in_set_of(a);
        c = flow_in_set_of(a);
        void'(send(a, EVENT_OPEN, 0, "flow A"));
        void'(send(b, EVENT_OPEN, distance - 1, "flow B"));
        third = send(c, EVENT_OPEN, distance - 1, "flow C");
        wait_quiet();
        expect_outcome(third, MISS_FULL);
        void'(send(c, EVENT_DATA, 0, "flow C evicts"));
        wait_quiet();
        void'(send(a, EVENT_DATA, 0, "flow A again"));
        void'(send(b, EVENT_DATA, distance - 1, "flow B again"));
        void'(send(c, EVENT_DATA, distance - 1, "flow C again"));
        wait_quiet();

        // eviction of the way that is not pending
        a = lone_flow(slice);
        b = flow_in_set_of(a);
        c = flow_in_set_of(a);
        void'(send(a, EVENT_OPEN, 0, "flow A"));
        wait_quiet();
        void'(send(b, EVENT_OPEN, 0, "flow B"));
        third = send(c, EVENT_OPEN, distance - 1, "flow C");
        wait_quiet();
        expect_outcome(third, MISS_ALLOC);
        if (third.processed && third.way != 0) sb.fail($sformatf("%s should take the way of flow A", third.describe()));
        void'(send(a, EVENT_DATA, 0, "flow A again"));
        void'(send(b, EVENT_DATA, distance - 1, "flow B again"));
        void'(send(c, EVENT_DATA, distance - 1, "flow C again"));
        wait_quiet();

        // a stream of one flow across its own install
        a = lone_flow(slice);
        b = flow_in_set_of(a);
        void'(send(a, EVENT_OPEN, 0, "flow A"));
        for (int k = 0; k < 24; k++)
          void'(send(k % 2 == 0 ? a : b, k == 1 ? EVENT_OPEN : EVENT_DATA, distance - 1, "stream"));
        wait_quiet();
      end

      // set S, another set of the slice, set S again
      for (int round = 0; round < 4; round++) begin
        a = lone_flow(slice);
        x = lone_flow(slice);
        b = flow_in_set_of(a);
        first = send(a, EVENT_OPEN, 0, "flow A at S");
        void'(send(x, EVENT_OPEN, 0, "flow X at T"));
        second = send(b, EVENT_OPEN, 0, "flow B at S");
        wait_quiet();
        void'(check_distance(first, second, 2));
        if (second.processed && second.way != 1) sb.fail($sformatf("%s should take way 1", second.describe()));
        first = send(a, EVENT_DATA, 0, "flow A again");
        second = send(b, EVENT_DATA, 0, "flow B again");
        wait_quiet();
        expect_outcome(first, HIT_FRESH);
        expect_outcome(second, HIT_FRESH);
      end

      // installed verdicts with high bits set in way 1 of every slice
      for (int s = 0; s < SLICES * 2; s++) begin
        a = s < SLICES ? lone_flow(s, 1) : lone_flow(s - SLICES);
        b = flow_with_verdict_bit(a, 22 + s % 2);
        void'(send(a, EVENT_OPEN, 0, "flow A"));
        wait_quiet();
        second = send(b, EVENT_OPEN, 0, "flow B");
        wait_quiet();
        if (second.processed && second.way != 1) sb.fail($sformatf("%s should take way 1", second.describe()));
        first = send(a, EVENT_DATA, 0, "flow A again");
        second = send(b, EVENT_DATA, 0, "flow B again");
        wait_quiet();
        expect_outcome(first, HIT_FRESH);
        expect_outcome(second, HIT_FRESH);
      end
      finish_test();
    endtask

    task automatic test_rules();
      bit [127:0] residents [$];
      bit [127:0] kept [$];
      bit [127:0] aged [$];
      sgc_txn returns [$];
      sgc_txn stale_hits [$];
      sgc_txn fresh_hits [$];
      bit [127:0] busy [$];
      sgc_txn later [$];
      sgc_window held;
      bit [3:0] first_gen;
      int hold_start;
      int hold_end;
      sgc_tree first_rules = tree_chain12(1);
      sgc_tree second_rules = tree_standard(2);
      bit error;
      bit [31:0] value;
      deadline_ns = 500_000;
      bring_up(first_rules);
      make_residents(residents, 48);
      establish(residents);
      pool = residents;

      // rule load and read-back under traffic
      fork
        traffic(100000, 10, 5, 0);
      join_none
      repeat (50) @(posedge clk);
      load_rules(second_rules);
      for (int i = 0; i < 4; i++) begin
        int index = i == 0 ? 0 : i == 1 ? marker_node(2) : 16 + (2 * 53) % 900 + i;
        node_check(index, error);
      end

      // walks queued across the commits into either bank
      commit_across_walks(first_rules);
      wait_scrub_done();
      load_rules(tree_standard(3));
      commit_across_walks(second_rules);
      wait_scrub_done();
      repeat (1500) @(posedge clk);
      traffic_stop = 1;
      wait_quiet();

      // entries age out, and the generation wraps
      // Every slice sees a stale hit one generation back and a fresh hit at each of the 16 stored generations.
      for (int i = 0; i < 8; i++) kept.push_back(lone_flow(i % SLICES));
      make_residents(aged, 8);
      establish(kept);
      establish(aged);
      for (int round = 1; round <= 17; round++) begin
        commit(error);
        wait_scrub_done();
        stale_hits.delete();
        fresh_hits.delete();
        foreach (kept[i]) stale_hits.push_back(send(kept[i], EVENT_DATA, 0, "kept flow"));
        wait_quiet();
        foreach (kept[i]) fresh_hits.push_back(send(kept[i], EVENT_DATA, 0, "kept flow again"));
        wait_quiet();
        foreach (stale_hits[i]) expect_outcome(stale_hits[i], HIT_STALE);
        foreach (fresh_hits[i]) expect_outcome(fresh_hits[i], HIT_FRESH);
        if (round == 8) begin
          foreach (aged[i]) returns.push_back(send(aged[i], EVENT_DATA, 0, "aged flow"));
          wait_quiet();
          foreach (returns[i]) expect_outcome(returns[i], MISS_ALLOC);
        end
      end

      // commit held by the scrub pass of the commit before
      // Hits fill the slot of one slice in every cycle, so its pass steps only when starved and
      // cannot end while the stream runs.
      make_residents(busy, 12, 1);
      establish(busy);
      load_rules(tree_standard(4));
      fork
        hit_stream(busy);
      join_none
      repeat (50) @(posedge clk);
      commit(error);
      first_gen = model.gen;
      load_rules(tree_standard(5));
      read_core_status(value, error);
      if (!error && !value[CORE_SCRUBBING]) sb.fail("stimulus: the scrub pass ended before the second COMMIT");
      held_done = 0;
      fork
        begin
          commit(held_error);
          held_done = 1;
        end
      join_none
      @(posedge clk);
      held = last_window;
      hold_start = stream_sent.size();
      for (int i = 0; i < 3000 && !held_done; i++) @(posedge clk);
      hold_end = stream_sent.size();
      if (held_done)
        sb.fail($sformatf("COMMIT completed %0d cycles after it was issued, during the scrub pass of the commit before",
                          held.finish - held.start));
      else if (hold_end - hold_start < 2850)
        sb.fail($sformatf("stimulus: %0d hits in 3000 cycles, too few to starve the scrub pass", hold_end - hold_start));
      stream_stop = 1;
      while (!held_done) @(posedge clk);
      if (!held.performed) sb.fail("COMMIT held by the scrub pass was not performed");
      if (sb.verbose)
        $display("BENCH INFO COMMIT held for %0d cycles, %0d hits in the first 3000", held.finish - held.start,
                 hold_end - hold_start);
      read_core_status(value, error);
      if (!error && value[3:0] != first_gen + 4'd1)
        sb.fail($sformatf("generation %0d after the held COMMIT, expected %0d", value[3:0], first_gen + 4'd1));
      later.delete();
      for (int i = 0; i < 8; i++) later.push_back(send(lone_flow(i % SLICES), EVENT_OPEN, 0, "after held commit"));
      foreach (busy[i]) later.push_back(send(busy[i], EVENT_DATA, 0, "busy flow after held commit"));
      wait_quiet();
      for (int i = hold_start; i < hold_end; i++) expect_outcome(stream_sent[i], HIT_FRESH);
      foreach (later[i]) expect_current_rules(later[i]);
      wait_scrub_done();
      read_core_status(value, error);

      // unknown commands and addresses
      node_cmd(32'h3, error);
      node_cmd(32'h0, error);
      reg_read(ADDR_NODE_CMD, value, error);
      reg_read(ADDR_COMMIT, value, error);
      reg_read(12'h024, value, error);
      reg_write(12'h100, 32'h1, error);
      reg_read(12'hFFC, value, error);
      reg_write(ADDR_NODE_ADDR | 12'h3, 32'h2A5, error);
      reg_read(ADDR_NODE_ADDR | 12'h1, value, error);

      // NODE_ADDR read back after accesses to other registers
      reg_read(ADDR_STATUS, value, error);
      reg_write(ADDR_NODE_DATA_LO, 32'h0000_0155, error);
      reg_read(ADDR_CTRL, value, error);
      reg_read(ADDR_NODE_ADDR, value, error);
      reg_write(ADDR_CTRL, 32'h0000_03FF, error);
      reg_read(ADDR_NODE_ADDR, value, error);
      read_core_status(value, error);
      reg_read(ADDR_NODE_ADDR, value, error);
      reg_write(ADDR_NODE_DATA_HI | 12'h2, 32'h0BAD_CAFE, error);
      reg_read(ADDR_NODE_DATA_HI, value, error);
      reg_write(ADDR_CTRL, 32'h1, error);
      reg_read(ADDR_CTRL | 12'h2, value, error);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFE, error);
      reg_read(ADDR_STATUS, value, error);
      if (value[STATUS_RESET_SEEN +: 2] != 2'b00) sb.fail($sformatf("STATUS %h with no core reset pending", value));
      finish_test();
    endtask

    task automatic test_backpressure();
      bit [127:0] residents [$];
      sgc_txn stuck [$];
      bit error;
      bit [31:0] value;
      int idle_bank;
      deadline_ns = 500_000;
      bring_up(tree_standard(1));
      make_residents(residents, 64);
      establish(residents);
      pool = residents;

      // long stall under traffic
      ready_mode = READY_LOW;
      saw_ready_low = 0;
      traffic(3000, 10, 0, 1);
      if (!saw_ready_low) sb.fail("desc_ready never fell while vrd_ready was held low");
      if (desc_ready !== 1'b0) sb.fail("desc_ready high after 3000 cycles of vrd_ready low");
      ready_mode = READY_HIGH;
      wait_quiet();
      repeat (20) @(posedge clk);
      if (desc_ready !== 1'b1) sb.fail("desc_ready did not recover after vrd_ready rose");

      // random back-pressure
      ready_mode = READY_RANDOM;
      traffic(3000, 8, 5, 1);
      ready_mode = READY_HIGH;
      wait_quiet();

      // commit and node write while the old bank cannot drain
      load_rules(tree_standard(2));
      wait_quiet();
      ready_mode = READY_LOW;
      for (int i = 0; i < 8; i++) stuck.push_back(send(lone_flow(i % SLICES), EVENT_OPEN, 0, "stuck walk"));
      for (int i = 0; i < 24; i++) void'(send(residents[i], EVENT_DATA, 0, "queued hit"));
      repeat (400) @(posedge clk);
      if (desc_ready !== 1'b0) sb.fail("desc_ready high with a full output queue");
      commit(error);
      idle_bank = 1 - int'(model.gen[0]);
      read_core_status(value, error);
      if (value[CORE_DRAINED + idle_bank]) sb.fail("old bank reported drained while its walks could not finish");
      commit(error, 1);
      node_write(marker_node(1), 64'hBAD1_BAD1_BAD1_BAD1, error);
      if (apb_waits > 8) sb.fail($sformatf("NODE_CMD to a busy bank waited %0d cycles", apb_waits));
      if (!error) sb.fail("NODE_CMD write to a bank that was not drained completed without apb_pslverr");

      // node read refused with NODE_DATA and NODE_ADDR left as written
      reg_write(ADDR_NODE_DATA_LO, 32'h0BAD_F00D, error);
      node_cmd(NODE_CMD_READ, error);
      if (apb_waits > 8) sb.fail($sformatf("NODE_CMD read of a busy bank waited %0d cycles", apb_waits));
      if (!error) sb.fail("NODE_CMD read of a bank that was not drained completed without apb_pslverr");
      reg_read(ADDR_NODE_DATA_LO, value, error);
      reg_read(ADDR_NODE_DATA_HI, value, error);
      reg_read(ADDR_NODE_ADDR, value, error);
      read_core_status(value, error);
      if (value[CORE_DRAINED + idle_bank]) sb.fail("old bank reported drained while vrd_ready stayed low");
      ready_mode = READY_HIGH;
      wait_quiet();
      wait_idle_drained();

      // the same read once the bank has drained
      node_cmd(NODE_CMD_READ, error);
      if (error) sb.fail("NODE_CMD read of the drained idle bank refused");
      else begin
        if (!shadow_known) sb.fail("stimulus: the marker node of the idle bank was never written");
        reg_read(ADDR_NODE_DATA_LO, value, error);
        reg_read(ADDR_NODE_DATA_HI, value, error);
      end
      node_check(marker_node(1), error);
      node_write(marker_node(1), 64'h600D_600D_600D_600D, error);
      if (error) sb.fail("NODE_CMD write to the drained idle bank refused");
      node_check(marker_node(1), error);
      wait_scrub_done();
      finish_test();
    endtask

    task automatic test_core_reset();
      bit [127:0] residents [$];
      sgc_tree next_rules;
      bit error;
      bit core_error;
      bit [31:0] value;
      deadline_ns = 600_000;
      bring_up(tree_standard(1));
      make_residents(residents, 48);
      establish(residents);
      pool = residents;

      // long reset in mid-traffic with a core access open
      fork
        traffic(100000, 10, 5, 0);
      join_none
      repeat (300) @(posedge clk);
      fork
        read_core_status(value, core_error);
        begin
          repeat (2) @(posedge pclk);
          traffic_stop = 1;
          core_reset_pulse(200, make_txn(new_flow(), EVENT_OPEN, 0, "first after reset"));
        end
        begin
          repeat (7) @(posedge pclk);
          reg_read(ADDR_STATUS, value, error);
          if (rst_n === 1'b0 && !value[STATUS_IN_RESET]) sb.fail("CORE_IN_RESET not set during a core reset");
          apb_after_core_release = core_releases + 1;
          read_core_status(value, error);
        end
      join
      if (!core_error) sb.fail("core access open during the core reset completed without apb_pslverr");
      node_write(marker_node(1), 64'hBAD2_BAD2_BAD2_BAD2, error);
      commit(error);
      wait_desc_ready();
      repeat (20) @(posedge pclk);
      reg_read(ADDR_STATUS, value, error);
      if (value[STATUS_IN_RESET]) sb.fail("CORE_IN_RESET still set after the core reset");
      wait_quiet();
      acknowledge_core_reset();
      read_core_status(value, error, 1);
      clear_sticky(32'h1 << CORE_EMPTY_BANK);
      read_core_status(value, error, 1);

      // reset in the middle of a rule load
      load_rules(tree_standard(2));
      commit(error);
      wait_scrub_done();
      establish(residents);
      fork
        traffic(100000, 10, 5, 0);
      join_none
      next_rules = tree_standard(3);
      begin
        int order [$];
        foreach (next_rules.nodes[index]) order.push_back(index);
        for (int k = 0; k < 5; k++) node_write(order[k], next_rules.nodes[order[k]], error);
      end
      traffic_stop = 1;
      core_reset_pulse(40);
      @(posedge pclk);
      node_write(marker_node(2), 64'hBAD3_BAD3_BAD3_BAD3, error);
      node_write(0, next_rules.nodes[0], error);
      commit(error);
      wait_desc_ready();
      acknowledge_core_reset();
      read_core_status(value, error);
      node_check(marker_node(2), error);
      load_rules(next_rules);
      commit(error);
      wait_scrub_done();
      pool.delete();
      traffic(2500, 15, 5, 0);

      // a reset of three clk cycles between two pclk edges
      traffic_stop = 1;
      wait_quiet();
      @(posedge pclk);
      fork
        core_reset_pulse(3, make_txn(new_flow(), EVENT_OPEN, 0, "first after short reset"));
        begin
          apb_after_core_release = core_releases + 1;
          read_core_status(value, error);
        end
      join
      node_write(marker_node(3), 64'hBAD4_BAD4_BAD4_BAD4, error);
      wait_desc_ready();
      wait_quiet();
      acknowledge_core_reset();
      load_rules(tree_standard(4));
      commit(error);
      wait_scrub_done();
      traffic(2000, 15, 5, 0);
      finish_test();
    endtask

    task automatic test_apb_reset();
      bit [127:0] residents [$];
      bit error;
      bit [31:0] value;
      sgc_window held;
      deadline_ns = 600_000;
      bring_up(tree_standard(1));
      make_residents(residents, 64);
      establish(residents);

      // APB reset during a stream of fresh hits
      reg_write(ADDR_NODE_ADDR, 32'h155, error);
      reg_write(ADDR_NODE_DATA_LO, 32'h1234_5678, error);
      reg_write(ADDR_NODE_DATA_HI, 32'h9ABC_DEF0, error);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF, error);
      expect_ready_high = 1;
      for (int i = 0; i < 900; i++) void'(send(residents[rng.below(residents.size())], EVENT_DATA, 0, "hit stream"));
      repeat (100) @(posedge clk);
      fork
        apb_reset_pulse(4);
        begin
          repeat (2) @(negedge pclk);
          apb_on_apb_release = 1;
          apb_reset_grace = 1;
          reg_read(ADDR_NODE_ADDR, value, error);
          apb_reset_grace = 0;
        end
      join
      reg_read(ADDR_NODE_DATA_LO, value, error);
      reg_read(ADDR_NODE_DATA_HI, value, error);
      reg_read(ADDR_CTRL, value, error);
      reg_read(ADDR_STATUS, value, error);
      if (value != '0) sb.fail($sformatf("STATUS %h after the APB reset", value));
      read_core_status(value, error);
      wait_sent();
      expect_ready_high = 0;
      wait_quiet();

      // a commit held by the scrub pass and cancelled by an APB reset
      load_rules(tree_standard(2));
      pool = residents;
      fork
        traffic(200000, 8, 3, 0);
      join_none
      repeat (100) @(posedge clk);
      commit(error);
      wait_idle_drained();
      fork
        commit(error);
      join_none
      repeat (14) @(posedge pclk);
      held = last_window;
      if (!held.open) sb.fail("second COMMIT completed while the scrub pass of the first was running");
      fork
        apb_reset_pulse(4);
        begin
          repeat (2) @(negedge pclk);
          apb_on_apb_release = 1;
          read_core_status(value, error);
        end
      join
      if (!error) begin
        if (value[3:0] == held.new_gen) sb.fail("COMMIT cancelled by the APB reset was performed");
        sb.commit_close(held, value[3:0] == held.new_gen);
      end
      repeat (500) @(posedge clk);
      traffic_stop = 1;
      wait_quiet();
      wait_scrub_done();
      read_core_status(value, error);
      repeat (200) @(posedge pclk);
      read_core_status(value, error);
      fork
        traffic(200000, 10, 5, 0);
      join_none
      repeat (1500) @(posedge clk);

      // software commits again
      load_rules(tree_standard(3));
      commit(error);
      wait_scrub_done();
      repeat (1500) @(posedge clk);
      finish_test();
    endtask

    task automatic test_trees();
      bit [127:0] flows [$];
      sgc_tree junk;
      bit error;
      bit [31:0] value;
      deadline_ns = 500_000;
      power_on();

      // bank never committed
      make_residents(flows, 16);
      establish(flows);
      read_core_status(value, error, 1);
      if (!value[CORE_EMPTY_BANK]) sb.fail("EMPTY_BANK not set after walks in a bank never committed");

      // every other bit written, then EMPTY_BANK
      clear_sticky(~(32'h1 << CORE_EMPTY_BANK));
      read_core_status(value, error, 1);
      clear_sticky(32'h1 << CORE_EMPTY_BANK);
      read_core_status(value, error, 1);

      // twelve levels
      load_rules(tree_chain12(1));
      commit(error);
      wait_scrub_done();
      for (int i = 0; i < 24; i++) flows.push_back(lone_flow());
      establish(flows);
      read_core_status(value, error, 1);

      // past twelve levels
      load_rules(tree_too_deep(2));
      commit(error);
      wait_scrub_done();
      for (int i = 0; i < 16; i++) flows.push_back(lone_flow());
      establish(flows);
      read_core_status(value, error, 1);
      if (!value[CORE_TOO_DEEP]) sb.fail("TOO_DEEP not set after walks past twelve levels");

      // every other bit written, then TOO_DEEP
      clear_sticky(~(32'h1 << CORE_TOO_DEEP));
      read_core_status(value, error, 1);
      clear_sticky(32'h1 << CORE_TOO_DEEP);
      read_core_status(value, error, 1);

      // loop
      load_rules(tree_loop(3));
      commit(error);
      wait_scrub_done();
      for (int i = 0; i < 16; i++) flows.push_back(lone_flow());
      establish(flows);
      read_core_status(value, error, 1);
      clear_sticky(32'h7 << CORE_TOO_DEEP);

      // ignored bits
      junk = tree_with_junk(tree_standard(4));
      load_rules(junk);
      commit(error);
      wait_scrub_done();
      pool = flows;
      traffic(1500, 10, 5, 0);
      wait_quiet();
      for (int i = 0; i < 4; i++) node_check(i == 0 ? 0 : marker_node(3), error);
      finish_test();
    endtask

    task automatic test_slots();
      localparam int SATURATED_CYCLES = 6000;
      localparam int MISS_SPACING = 4;
      localparam int MISS_BURST = 10;          // packets of each new flow
      localparam int SLOT_LATENCY = 16;        // slot to step, request to slot, and one grant
      bit [127:0] residents [$];
      bit [127:0] hot [$];
      bit [127:0] homes [$];
      bit [127:0] flow;
      bit error;
      int scrub_slots;
      longint gap;
      longint widest = 0;
      bit [127:0] newcomers [$];
      sgc_txn opened [$];
      sgc_txn followers [$];
      int slice = 2;
      deadline_ns = 300_000;
      bring_up(tree_standard(1));
      make_residents(residents, 40, slice);
      establish(residents);

      for (int i = 0; i < 1500; i++) begin
        @(posedge clk);
        foreach (opened[j]) if (opened[j] != null && opened[j].seen) begin
          followers.push_back(send(opened[j].key, EVENT_CONFIRM, 0, "next packet"));
          residents.push_back(opened[j].key);
          opened[j] = null;
        end
        if (desc_queue.size() < 2) begin
          if (i < 1300 && rng.chance(12)) opened.push_back(send(lone_flow(slice), EVENT_OPEN, 0, "first packet"));
          else void'(send(residents[rng.below(residents.size())], EVENT_DATA, 0, "hit"));
        end
      end
      wait_quiet();
      foreach (followers[i]) expect_outcome(followers[i], HIT_FRESH);

      // scrub steps under a saturating stream take one slot per starved interval
      // Every fourth descriptor belongs to a flow of the slice that is replaced every ten packets. Its
      // open event takes a twelve-level walk and its pending hits take two-level walks, so walker grants
      // come every few cycles and some slots fall due in the cycle of a grant. Pending hits write
      // nothing, and the hot flows sit in the other bank, so no slot is lost for want of a credit.
      load_rules(tree_by_event(2));
      commit(error);
      foreach (residents[i]) if (key_set(residents[i]) % 2 == 0 && hot.size() < 8) hot.push_back(residents[i]);
      foreach (hot[i]) void'(send(hot[i], EVENT_DATA, 0, "refresh"));
      wait_quiet();
      while (homes.size() < 4) begin
        bit [127:0] key = lone_flow(slice);
        if (key_set(key) % 2 == 1) homes.push_back(key);
      end
      sb.watch_slots = 1;
      for (int i = 0; i < SATURATED_CYCLES; i++) begin
        int packet = i / MISS_SPACING;
        if (i % MISS_SPACING != MISS_SPACING - 1)
          void'(send(hot[i % hot.size()], EVENT_DATA, 0, "saturating hit"));
        else if (packet % MISS_BURST == 0) begin
          flow = flow_in_set_of(homes[(packet / MISS_BURST) % homes.size()]);
          void'(send(flow, EVENT_OPEN, 0, "slow install"));
        end else void'(send(flow, EVENT_DATA, 0, "next packet"));
      end
      wait_quiet();
      sb.watch_slots = 0;
      scrub_slots = sb.audit_slots(1);
      foreach (sb.empty_slots[i]) if (i > 0) begin
        gap = sb.empty_slots[i] - sb.empty_slots[i - 1];
        if (gap > widest) widest = gap;
        if (sb.verbose) $display("BENCH INFO scrub slot at cycle %0d, %0d after the last", sb.empty_slots[i], gap);
      end
      if (widest > SCRUB_WAIT + SLOT_LATENCY)
        sb.fail($sformatf("%0d cycles between two scrub slots under full traffic, at most %0d expected", widest,
                          SCRUB_WAIT + SLOT_LATENCY));
      if (widest < SCRUB_WAIT)
        sb.fail("stimulus left free slots in the saturating stream, so the slice never starved");
      if (sb.verbose) $display("BENCH INFO %0d scrub slots in %0d cycles of full traffic", scrub_slots, SATURATED_CYCLES);
      if (scrub_slots == 0)
        sb.fail($sformatf("no scrub slot in %0d cycles of full traffic, so a pass would never end", SATURATED_CYCLES));
      if (scrub_slots > 4 * (SATURATED_CYCLES / SCRUB_WAIT + 1))
        sb.fail($sformatf("%0d empty slots in %0d cycles of full traffic during a scrub pass", scrub_slots,
                          SATURATED_CYCLES));
      wait_scrub_done();
      finish_test();
    endtask

    task automatic test_wbuf();
      bit [127:0] residents [$];
      bit [127:0] partners [$];
      bit [127:0] five [$];
      sgc_txn seconds [$];
      sgc_txn thirds [$];
      int slice = 0;
      deadline_ns = 300_000;
      bring_up(tree_standard(1));
      make_residents(residents, 32, slice, 1);
      establish(residents);

      for (int round = 0; round < 6; round++) begin
        five.delete();
        seconds.delete();
        thirds.delete();
        for (int i = 0; i < 5; i++) five.push_back(lone_flow(slice, 1));
        foreach (five[i]) void'(send(five[i], EVENT_OPEN, 0, "first packet"));
        for (int k = 0; k < 80; k++) begin
          int which = (k - round) / 4;
          if (k >= round && (k - round) % 4 == 0 && which < 5)
            seconds.push_back(send(five[which], EVENT_DATA, 0, "second packet"));
          else if (k >= 60 && k - 60 < 5) thirds.push_back(send(five[k - 60], EVENT_DATA, 0, "third packet"));
          else void'(send(residents[rng.below(residents.size())], EVENT_DATA, 0, "hit"));
        end
        wait_quiet();
        foreach (seconds[i])
          if (seconds[i].outcome != HIT_PENDING && seconds[i].outcome != HIT_FRESH)
            sb.fail($sformatf("%s did not find its entry", seconds[i].describe()));
        foreach (thirds[i]) void'(send(thirds[i].key, EVENT_DATA, 0, "after install"));
        wait_quiet();
      end

      // data and close events alternate on closed flows in both ways, which changes no state
      // Every set is even, so a write would wait behind the reads of its own bank and use up the
      // slice's write credits.
      foreach (residents[i]) partners.push_back(flow_in_set_of(residents[i]));
      establish(partners);
      foreach (partners[i]) residents.push_back(partners[i]);
      foreach (residents[i]) void'(send(residents[i], EVENT_CLOSE, 0, "close"));
      wait_quiet();
      expect_ready_high = 1;
      for (int k = 0; k < 8 * residents.size(); k++)
        void'(send(residents[k % residents.size()], (k / residents.size()) % 2 ? EVENT_CLOSE : EVENT_DATA, 0,
                   "closed flow"));
      wait_sent();
      expect_ready_high = 0;
      wait_quiet();
      finish_test();
    endtask

    task automatic test_queue();
      bit [127:0] residents [$];
      bit error;
      int slice = 3;
      deadline_ns = 600_000;
      bring_up(tree_standard(1));
      make_residents(residents, 32, slice);
      establish(residents);
      load_rules(tree_chain12(2));
      commit(error);
      wait_scrub_done();
      foreach (residents[i]) void'(send(residents[i], EVENT_DATA, 0, "refresh"));
      wait_quiet();

      for (int k = 1; k <= REQ_DEPTH; k++) begin
        for (int i = 0; i < 24; i++) void'(send(lone_flow(i % 3), EVENT_OPEN, 0, "busy walker"));
        for (int i = 0; i < k; i++) void'(send(lone_flow(slice), EVENT_OPEN, 0, "queued walk"));
        wait_sent();
        repeat (16) @(posedge clk);
        sb.watch_slots = 1;
        for (int i = 0; i < 160; i++) void'(send(residents[rng.below(residents.size())], EVENT_DATA, 0, "hit"));
        wait_quiet();
        sb.watch_slots = 0;
        sb.audit_slots();
      end
      finish_test();
    endtask

    task automatic test_pending();
      bit [127:0] f;
      bit [127:0] g;
      bit [127:0] h;
      bit [127:0] k;
      bit [127:0] single [$];
      sgc_txn p1;
      sgc_txn p2;
      sgc_txn p3;
      sgc_txn first;
      bit error;
      int load = 2;
      deadline_ns = 500_000;
      bring_up(tree_standard(1));

      for (int round = 0; round < 4; round++) begin
        // flow F misses, a commit passes, F hits its own pending way
        load_rules(tree_standard(load));
        f = lone_flow(1);
        h = flow_in_set_of(f);
        if (round % 2 == 1) begin
          void'(send(h, EVENT_OPEN, 0, "flow H"));
          wait_quiet();
        end
        for (int i = 0; i < 10; i++) void'(send(lone_flow(1), EVENT_OPEN, 0, "walker queue"));
        for (int i = 0; i < 24; i++) void'(send(lone_flow(i % 2 == 0 ? 0 : 2 + i % 2), EVENT_OPEN, 0, "walker load"));
        p1 = send(f, EVENT_OPEN, 0, "P1");
        wait_sent();
        commit(error);
        load++;
        p2 = send(f, EVENT_CONFIRM, 0, "P2");
        wait_quiet();
        expect_outcome(p1, MISS_ALLOC);
        expect_outcome(p2, HIT_PENDING);
        if (p2.processed && p2.install) sb.fail("pending hit P2 got install rights");
        if (p1.seen && p2.accept_cycle > p1.seen_cycle)
          sb.fail("P1 finished before P2 arrived; the sequence needs a slower walker");
        p3 = send(f, EVENT_DATA, 0, "P3");
        wait_quiet();
        expect_outcome(p3, HIT_STALE);
        g = flow_in_set_of(f);
        first = send(g, EVENT_OPEN, 0, "G first");
        wait_quiet();
        void'(send(g, EVENT_DATA, 0, "G second"));
        void'(send(f, EVENT_DATA, 0, "F again"));
        wait_quiet();
        wait_scrub_done();
      end

      // a closed connection denied by later rules, then reopened
      k = lone_flow(2);
      single.push_back(k);
      establish(single);
      load_rules(tree_deny(load));
      commit(error);
      load++;
      wait_scrub_done();
      void'(send(k, EVENT_CLOSE, 0, "close"));
      wait_quiet();
      void'(send(k, EVENT_DATA, 0, "late packet"));
      wait_quiet();
      load_rules(tree_standard(load));
      commit(error);
      load++;
      wait_scrub_done();
      void'(send(k, EVENT_OPEN, 0, "reopen"));
      void'(send(k, EVENT_CONFIRM, 0, "reopen confirm"));
      wait_quiet();
      void'(send(k, EVENT_DATA, 0, "reopened data"));
      wait_quiet();
      finish_test();
    endtask

    task automatic test_random();
      bit error;
      bit [31:0] value;
      int hot [$];
      deadline_ns = 900_000;
      for (int segment = 0; segment < 3; segment++) begin
        int load = 1;
        int segment_seed = seed * 100 + segment;
        rng.reseed(64'(segment_seed));
        ready_rng.reseed(64'(segment_seed + 50));
        used_sets.delete();
        pool.delete();
        power_on();
        load_rules(rng.chance(50) ? tree_standard(load) : tree_chain12(load));
        load++;
        commit(error);
        wait_scrub_done();

        // flows crowded into a few sets
        hot.delete();
        for (int i = 0; i < 24; i++) hot.push_back(rng.below(SLICES * SETS));
        for (int i = 0; i < 90; i++) begin
          int place = hot[rng.below(hot.size())];
          pool.push_back(key_place(flow_key(rng), place / SETS, place % SETS));
        end

        for (int phase = 0; phase < 6; phase++) begin
          int kind = rng.below(4);
          if (kind == 0) begin
            // open traffic with a rule load and commit in the middle
            fork
              traffic(100000, 8, 10, 0);
            join_none
            load_rules(rng.chance(50) ? tree_standard(load) : tree_chain12(load));
            load++;
            commit(error);
            wait_scrub_done();
            repeat (300) @(posedge clk);
            traffic_stop = 1;
            wait_quiet();
          end else if (kind == 1) begin
            ready_mode = READY_RANDOM;
            ready_high_max = 1 + rng.below(60);
            ready_low_max = 1 + rng.below(40);
            traffic(1500, 6, rng.below(30), 1);
            ready_mode = READY_HIGH;
            wait_quiet();
          end else if (kind == 2) begin
            traffic(1200, 10, rng.below(50), 0);
            wait_quiet();
            read_core_status(value, error, 1);
            node_check(0, error);
          end else begin
            ready_mode = READY_LOW;
            traffic(300 + rng.below(600), 20, 0, 1);
            ready_mode = READY_HIGH;
            wait_quiet();
          end
        end
        finish_test();
      end
    endtask

    // CORE ACCESSES ACROSS A SHORT CORE RESET
    // Time from the pclk edge that starts a core access to the edge at which apb_pready rises.
    task automatic capture_delay(bit write, bit [11:0] address, bit [31:0] data, output real delay_ns);
      bit [31:0] value;
      bit error;
      real start_ns;
      real ready_ns;
      fork
        apb_transfer(write, address, data, value, error);
        begin
          wait (apb_posted);
          @(posedge pclk);
          start_ns = $realtime;
          @(posedge apb_pready);
          ready_ns = $realtime;
        end
      join
      delay_ns = ready_ns - start_ns;
      if (error) sb.fail($sformatf("access to %h answered with apb_pslverr", address));
    endtask

    // A core reset of SHORT_RESET_CYCLES starts delay_ns after the pclk edge that starts the access.
    task automatic access_across_reset(bit write, bit [11:0] address, bit [31:0] data, real delay_ns,
                                       output bit [31:0] read_data, output bit error);
      bit [31:0] value;
      bit failed;
      fork
        apb_transfer(write, address, data, value, failed);
        begin
          wait (apb_posted);
          short_reset_delay_ns = delay_ns;
          short_reset_ns = SHORT_RESET_CYCLES * period_ns;
          short_reset_armed = 1;
          reset_unseen = 1;
        end
      join
      while (short_reset_armed) @(posedge clk);
      read_data = value;
      error = failed;
      if (apb_aborted) sb.fail($sformatf("stimulus: access to %h across a short core reset was aborted", address));
    endtask

    // Every bit of a completed core access comes from the answer given before the reset, or the access
    // ends with apb_pslverr. The inline check in the APB slave catches a response that changes while the
    // pclk side takes it, which a simulation without delays cannot show at the ports.
    task automatic test_core_response();
      localparam int NODE = 341;
      localparam bit [63:0] NODE_VALUE = 64'h5A5A_0F0F_C3C3_9696;
      localparam bit [63:0] NODE_BEFORE = 64'hBAD5_BAD5_BAD5_BAD5;
      bit [31:0] expected;
      bit [31:0] value;
      bit [31:0] low;
      bit [31:0] high;
      bit error;
      bit access_error;
      real status_capture_ns;
      real node_capture_ns;
      real delay_ns;
      deadline_ns = 200_000;
      power_on();
      node_write(NODE, NODE_VALUE, error);
      capture_delay(1'b0, ADDR_CORE_STATUS, '0, status_capture_ns);
      capture_delay(1'b1, ADDR_NODE_CMD, NODE_CMD_READ, node_capture_ns);
      {shadow_hi, shadow_lo} = NODE_VALUE;

      // The resets start 13 to 9 ns before the capture edge at 800 MHz, so the core answers again from
      // about two clk cycles before that edge to two after it.
      for (int step = 0; step < 5; step++) begin
        // CORE_STATUS read
        read_core_status(expected, error);
        delay_ns = status_capture_ns - (10.4 - 0.8 * step) * period_ns;
        access_across_reset(1'b0, ADDR_CORE_STATUS, '0, delay_ns, value, access_error);
        if (!access_error && value != expected)
          sb.fail($sformatf("CORE_STATUS read across a core reset %0.2f ns after its start returned %h, expected %h or apb_pslverr",
                            delay_ns, value, expected));
        wait_desc_ready();
        acknowledge_core_reset();

        // NODE_CMD read
        reg_write(ADDR_NODE_ADDR, NODE, error);
        reg_write(ADDR_NODE_DATA_LO, NODE_BEFORE[31:0], error);
        reg_write(ADDR_NODE_DATA_HI, NODE_BEFORE[63:32], error);
        delay_ns = node_capture_ns - (10.4 - 0.8 * step) * period_ns;
        access_across_reset(1'b1, ADDR_NODE_CMD, NODE_CMD_READ, delay_ns, value, access_error);
        shadow_known = 0;
        reg_read(ADDR_NODE_DATA_LO, low, error);
        reg_read(ADDR_NODE_DATA_HI, high, error);
        if ({high, low} != (access_error ? NODE_BEFORE : NODE_VALUE))
          sb.fail($sformatf("NODE_CMD read across a core reset %0.2f ns after its start, pslverr %0d, left NODE_DATA %h, expected %h",
                            delay_ns, access_error, {high, low}, access_error ? NODE_BEFORE : NODE_VALUE));
        {shadow_hi, shadow_lo} = {high, low};
        shadow_known = 1;
        wait_desc_ready();
        acknowledge_core_reset();
      end
      finish_test();
    endtask

    // REQUEST QUEUE BOUND
    // New flows of one slice arrive every four cycles and walk twelve levels each. When the input first
    // stalls for four cycles, at most REQ_DEPTH walks wait in the slice, and OUTSTANDING_MAX are
    // outstanding in all: those, two walker contexts, two walker buffer entries, two results on their
    // way to the port and two lookups accepted while the stall built up.
    task automatic test_queue_bound();
      localparam int OUTSTANDING_MAX = REQ_DEPTH + 8;
      localparam int SPACING = 4;
      localparam int STALL_CYCLES = 4;
      localparam int FLOWS = 48;
      int stalled = 0;
      int outstanding = -1;
      longint stall_cycle;
      deadline_ns = 300_000;
      bring_up(tree_chain12(1));
      ready_mode = READY_HIGH;
      wait_quiet();
      for (int i = 0; i < FLOWS; i++) void'(send(lone_flow(0), EVENT_OPEN, SPACING - 1, "new flow"));
      while (outstanding < 0 && (desc_queue.size() > 0 || offered != null)) begin
        @(posedge clk);
        stalled = desc_valid === 1'b1 && desc_ready === 1'b0 ? stalled + 1 : 0;
        if (stalled == STALL_CYCLES) begin
          stall_cycle = cycle;
          @(negedge clk);
          outstanding = sb.inflight.size();
        end
      end
      if (outstanding < 0)
        sb.fail($sformatf("the input never stalled for %0d cycles during %0d new flows of one slice", STALL_CYCLES,
                          FLOWS));
      else begin
        $display("BENCH INFO %s: %0d walks outstanding when the input first stalled for %0d cycles, at cycle %0d",
                 sb.test_name, outstanding, STALL_CYCLES, stall_cycle);
        if (outstanding > OUTSTANDING_MAX)
          sb.fail($sformatf("%0d walks outstanding when the input first stalled for %0d cycles, at most %0d expected",
                            outstanding, STALL_CYCLES, OUTSTANDING_MAX));
      end
      wait_quiet();
      finish_test();
    endtask

    // A short core reset starts a whole number of clk cycles ahead of the setup edge of a node write, over the
    // five pclk cycles before it. The write must either be refused and leave the node as it was, or complete
    // and change it.
    task automatic test_refused();
      localparam int RESET_CYCLES = 4;
      localparam real PCLK_NS = 2.0 * PCLK_HALF_NS;
      int node = marker_node(1);
      int last_lead = int'($floor(5.0 * PCLK_NS / period_ns));
      int refusals = 0;
      int bank;
      int write_wait;
      bit [63:0] held;
      bit [63:0] written;
      bit [63:0] found;
      bit [31:0] value;
      bit refused;
      bit error;
      real planned_ns;
      real setup_ns;
      real fall_ns;
      real lead_ns;
      real nearest_ns = 0.0;
      deadline_ns = 200_000;
      bring_up(tree_standard(1));
      held = model.node_data[1][node];       // bank 1 is idle once a core reset has cleared G
      reg_write(ADDR_NODE_ADDR, 32'(node), error);

      for (int lead = 1; lead <= last_lead; lead++) begin
        written = {32'h5A5A_0000 | 32'(lead), 32'hA5A5_0000 | 32'(lead)};
        if (written == held) written = ~written;
        reg_write(ADDR_NODE_DATA_LO, written[31:0], error);
        reg_write(ADDR_NODE_DATA_HI, written[63:32], error);

        // reset and write
        // The write is posted at the negedge after the call, so its setup edge is two and a half pclk
        // cycles later. rst_n can fall at the clk edge that core_reset_pulse waits for or at the next one,
        // so the lead is measured.
        write_wait = int'($ceil(((lead + 1) * period_ns - 2.5 * PCLK_NS) / PCLK_NS));
        if (write_wait < 0) write_wait = 0;
        @(negedge pclk);
        planned_ns = $realtime + PCLK_NS * (write_wait + 2.5);
        fork
          begin
            #(planned_ns - (lead + 0.5) * period_ns - $realtime);
            core_reset_pulse(RESET_CYCLES);
          end
          begin
            repeat (write_wait) @(negedge pclk);
            node_cmd(NODE_CMD_WRITE, refused);
          end
          begin
            @(negedge rst_n);
            fall_ns = $realtime;
          end
          begin
            do @(posedge pclk); while (apb_psel !== 1'b1 || apb_paddr != ADDR_NODE_CMD);
            setup_ns = $realtime;
          end
        join
        lead_ns = setup_ns - fall_ns;
        if (lead == 1) nearest_ns = lead_ns;
        if (longint'(setup_ns * 1000.0) != longint'(planned_ns * 1000.0) || lead_ns <= (lead - 1) * period_ns ||
            lead_ns >= (lead + 1) * period_ns)
          sb.fail($sformatf("stimulus: core reset %0.3f ns before the NODE_CMD setup edge at %0.3f ns, planned %0d %s",
                            lead_ns, setup_ns, lead, $sformatf("clk cycles before %0.3f ns", planned_ns)));
        refusals += refused;

        // read-back
        acknowledge_core_reset();
        bank = 1 - int'(model.gen[0]);
        node_cmd(NODE_CMD_READ, error);
        if (error) sb.fail($sformatf("NODE_CMD read of node %0d refused after CORE_RESET_SEEN was cleared", node));
        reg_read(ADDR_NODE_DATA_LO, value, error);
        found[31:0] = value;
        reg_read(ADDR_NODE_DATA_HI, value, error);
        found[63:32] = value;
        if (sb.verbose)
          $display("BENCH INFO core reset %0.3f ns before the setup edge: NODE_CMD write %s, node %0d holds %h", lead_ns,
                   refused ? "refused" : "completed", node, found);
        if (refused && found != held)
          sb.fail($sformatf("core reset %0.3f ns before the setup edge: NODE_CMD write refused with apb_pslverr, %s",
                            lead_ns, $sformatf("yet node %0d changed from %h to %h", node, held, found)));
        else if (!refused && found != written)
          sb.fail($sformatf("core reset %0.3f ns before the setup edge: NODE_CMD write completed without apb_pslverr, %s",
                            lead_ns, $sformatf("yet node %0d holds %h, not %h", node, found, written)));

        // The bench copy follows the node, so that one fault is reported once.
        model.node_data[bank][node] = found;
        {shadow_hi, shadow_lo} = found;
        held = found;
        wait_desc_ready();
      end
      $display("BENCH INFO refused: %0d core resets from %0.3f to %0.3f ns before the setup edge, %0d writes refused",
               last_lead, nearest_ns, lead_ns, refusals);
      finish_test();
    endtask

    // RUN
    // A run takes one test or several separated by commas, each from its own power-on.
    task automatic run();
      string names [$];
      int from = 0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      sb.verbose = $test$plusargs("verbose");
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i]) begin
        sb.test_name = names[i];
        rng.reseed(64'(seed));
        ready_rng.reseed(64'(seed) + 64'd1000);
        used_sets.delete();
        pool.delete();
        deadline_start_ns = $realtime;
        case (names[i])
          "workload": test_workload();
          "collisions": test_collisions();
          "rules": test_rules();
          "backpressure": test_backpressure();
          "core_reset": test_core_reset();
          "refused": test_refused();
          "apb_reset": test_apb_reset();
          "trees": test_trees();
          "slots": test_slots();
          "wbuf": test_wbuf();
          "queue": test_queue();
          "pending": test_pending();
          "random": test_random();
          "core_response": test_core_response();
          "queue_bound": test_queue_bound();
          default: sb.fail($sformatf("unknown test %s", names[i]));
        endcase
      end
      sb.test_name = test_name;
      end_run();
    endtask
  endclass

  sgc_bench bench = new;

  // WATCHDOG
  initial begin
    forever begin
      #1000;
      if ($realtime - deadline_start_ns > deadline_ns) begin
        sb.fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        bench.end_run();
      end
    end
  end

  // MAIN
  initial bench.run();

endmodule
