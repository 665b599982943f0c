package sgc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND CODES
  localparam int SLICES = 4;
  localparam int SETS = 512;
  localparam int WAYS = 2;
  localparam int NODES = 1024;
  localparam int WALK_LEVELS = 12;
  localparam longint HIT_LATENCY = 8;
  localparam int REQ_DEPTH = 12;
  localparam int SCRUB_WAIT = 256;            // cycles without a step before a slice asks for a slot
  localparam int SCRUB_MIN_PASS = 512;        // one step per set, at most one step per cycle

  localparam bit [1:0] EVENT_DATA = 2'd0;
  localparam bit [1:0] EVENT_OPEN = 2'd1;
  localparam bit [1:0] EVENT_CONFIRM = 2'd2;
  localparam bit [1:0] EVENT_CLOSE = 2'd3;

  localparam bit [1:0] STATE_NEW = 2'd0;
  localparam bit [1:0] STATE_ESTABLISHED = 2'd1;
  localparam bit [1:0] STATE_CLOSED = 2'd2;

  localparam bit [23:0] DEFAULT_RESULT = 24'h000000;

  // REGISTER MAP
  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_CORE_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COMMIT = 12'h00C;
  localparam bit [11:0] ADDR_NODE_ADDR = 12'h010;
  localparam bit [11:0] ADDR_NODE_DATA_LO = 12'h014;
  localparam bit [11:0] ADDR_NODE_DATA_HI = 12'h018;
  localparam bit [11:0] ADDR_NODE_CMD = 12'h01C;
  localparam bit [11:0] ADDR_DROP_COUNT = 12'h020;

  localparam int STATUS_RESET_SEEN = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int CORE_DRAINED = 4;
  localparam int CORE_SCRUBBING = 6;
  localparam int CORE_COMMITTED = 7;
  localparam int CORE_TOO_DEEP = 16;
  localparam int CORE_EMPTY_BANK = 17;
  localparam int CORE_DROPPED = 18;

  localparam bit [31:0] NODE_CMD_WRITE = 32'd1;
  localparam bit [31:0] NODE_CMD_READ = 32'd2;

  // HASH
  function automatic bit [15:0] rotl16(bit [15:0] value, int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic bit [15:0] key_fold(bit [127:0] key);
    bit [15:0] folded = '0;
    for (int i = 0; i < 8; i++) folded ^= rotl16(key[16*i +: 16], i);
    return folded;
  endfunction

  function automatic int key_slice(bit [127:0] key);
    bit [15:0] folded = key_fold(key);
    return int'(folded[1:0]);
  endfunction

  function automatic int key_set(bit [127:0] key);
    bit [15:0] folded = key_fold(key);
    bit [8:0] set = folded[10:2] ^ {4'b0, folded[15:11]};
    return int'(set);
  endfunction

  // Rewrite the low half of the source address so that the key lands in the given slice and set.
  function automatic bit [127:0] key_place(bit [127:0] key, int slice, int set);
    bit [4:0] high = key[15:11];
    bit [8:0] set_bits = 9'(set);
    bit [15:0] target = {high, set_bits ^ {4'b0, high}, 2'(slice)};
    bit [15:0] rest = '0;
    for (int i = 1; i < 8; i++) rest ^= rotl16(key[16*i +: 16], i);
    key[15:0] = target ^ rest;
    return key;
  endfunction

  // STIMULUS RANDOM SOURCE
  class sgc_rand;
    bit [63:0] state;

    function new(bit [63:0] seed);
      reseed(seed);
    endfunction

    function void reseed(bit [63:0] seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15 ^ 64'hD1B5_4A32_D192_ED03;
      if (state == '0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      bit [31:0] bound = limit;
      if (limit <= 1) return 0;
      return int'(next() % bound);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  function automatic bit [127:0] flow_key(sgc_rand rng);
    bit [127:0] key = rng.wide();
    int pick = rng.below(20);
    key[103:96] = pick < 10 ? 8'd6 : pick < 17 ? 8'd17 : pick < 19 ? 8'd1 : 8'(rng.below(256));
    if (rng.chance(40)) key[95:80] = 16'(rng.below(1024));
    return key;
  endfunction

  // The class field of the metadata is a property of the flow.
  function automatic bit [5:0] flow_class(bit [127:0] key);
    return key[121:116] ^ key[37:32];
  endfunction

  // RULE TREES
  class sgc_tree;
    string name;
    bit [63:0] nodes [int];

    function new(string name);
      this.name = name;
    endfunction

    function void put(int index, bit [63:0] data);
      nodes[index] = data;
    endfunction
  endclass

  function automatic bit [63:0] node_leaf(bit [23:0] result, bit [38:0] ignored = '0);
    return {1'b1, ignored, result};
  endfunction

  function automatic bit [63:0] node_test(bit less_equal, int offset, int if_false, int if_true,
                                          bit [15:0] mask, bit [15:0] value, bit [5:0] reserved = '0);
    return {1'b0, less_equal, 4'(offset), 10'(if_false), 10'(if_true), reserved, mask, value};
  endfunction

  // The rule identifier holds the leaf and the load scrambled by the leaf, so verdicts of two loads
  // never agree and the upper verdict bits are set even by low load numbers.
  function automatic bit [23:0] leaf_result(int load, int leaf);
    bit [15:0] rule = {8'(load) ^ 8'(leaf * 75), 8'(leaf)};
    bit [4:0] qos = 5'(leaf * 7 + load);
    return {rule, qos, 1'(leaf % 5 == 2), 1'(leaf % 3 == 1), 1'(leaf % 4 != 3)};
  endfunction

  function automatic int marker_node(int load);
    return 1000 + load % 16;
  endfunction

  function automatic bit [63:0] marker_data(int load);
    return {32'h5EED_0000 | 32'(load), 32'hC0DE_0000 | 32'(load)};
  endfunction

  // Protocol, port, class and address tests, up to five levels.
  function automatic sgc_tree tree_standard(int load);
    sgc_tree tree = new($sformatf("standard-%0d", load));
    int base = 16 + (load * 53) % 900;
    tree.put(0,         node_test(0, 12, base + 2, base + 1, 16'h00FF, 16'h0006));
    tree.put(base + 1,  node_test(1, 10, base + 4, base + 3, 16'hFFFF, 16'd1023));
    tree.put(base + 3,  node_test(0, 2, base + 16, base + 15, 16'h2000, 16'h2000));
    tree.put(base + 15, node_leaf(leaf_result(load, 1)));
    tree.put(base + 16, node_leaf(leaf_result(load, 9)));
    tree.put(base + 4,  node_test(0, 15, base + 6, base + 5, 16'h0400, 16'h0400));
    tree.put(base + 5,  node_leaf(leaf_result(load, 2)));
    tree.put(base + 6,  node_test(1, 13, base + 8, base + 7, 16'h00FF, 16'h007F));
    tree.put(base + 7,  node_leaf(leaf_result(load, 3)));
    tree.put(base + 8,  node_leaf(leaf_result(load, 4)));
    tree.put(base + 2,  node_test(0, 12, base + 10, base + 9, 16'h00FF, 16'h0011));
    tree.put(base + 9,  node_test(1, 8, base + 12, base + 11, 16'hFFFF, 16'h8000));
    tree.put(base + 10, node_leaf(leaf_result(load, 5)));
    tree.put(base + 11, node_leaf(leaf_result(load, 6)));
    tree.put(base + 12, node_test(0, 6, base + 14, base + 13, 16'h0100, 16'h0100));
    tree.put(base + 13, node_leaf(leaf_result(load, 7)));
    tree.put(base + 14, node_leaf(leaf_result(load, 8)));
    tree.put(marker_node(load), marker_data(load));
    return tree;
  endfunction

  // Every walk reads exactly twelve nodes: an eight-node chain, three binary levels, then leaves.
  function automatic sgc_tree tree_chain12(int load);
    sgc_tree tree = new($sformatf("chain12-%0d", load));
    int base = 32 + (load * 97) % 800;
    int chain [8];
    chain[0] = 0;
    for (int i = 1; i < 8; i++) chain[i] = base + i;
    for (int i = 0; i < 8; i++) begin
      int after = (i == 7) ? base + 8 : chain[i + 1];
      tree.put(chain[i], node_test(1'(i % 2), (i * 5) % 16, after, after, 16'(16'h0F0F << i), 16'(i * 77)));
    end
    tree.put(base + 8,  node_test(0, 0, base + 10, base + 9, 16'h0010, 16'h0010));
    tree.put(base + 9,  node_test(0, 4, base + 12, base + 11, 16'h0200, 16'h0200));
    tree.put(base + 10, node_test(1, 10, base + 14, base + 13, 16'hFFFF, 16'd1023));
    tree.put(base + 11, node_test(0, 12, base + 16, base + 15, 16'h00FF, 16'h0006));
    tree.put(base + 12, node_test(0, 12, base + 18, base + 17, 16'h00FF, 16'h0011));
    tree.put(base + 13, node_test(1, 13, base + 20, base + 19, 16'h00FF, 16'h0080));
    tree.put(base + 14, node_test(0, 15, base + 22, base + 21, 16'h0800, 16'h0800));
    for (int leaf = 0; leaf < 8; leaf++) tree.put(base + 15 + leaf, node_leaf(leaf_result(load, 20 + leaf)));
    tree.put(marker_node(load), marker_data(load));
    return tree;
  endfunction

  // TCP walks run past twelve levels, UDP walks end on a leaf at exactly level twelve.
  function automatic sgc_tree tree_too_deep(int load);
    sgc_tree tree = new($sformatf("too-deep-%0d", load));
    int base = 100 + (load * 31) % 700;
    tree.put(0, node_test(0, 12, base + 40, base + 1, 16'h00FF, 16'h0006));
    for (int level = 2; level <= 13; level++)
      tree.put(base + level - 1, node_test(1'(level % 2), level % 16, base + level, base + level, 16'h00FF, 16'h0040));
    tree.put(base + 13, node_leaf(leaf_result(load, 40)));
    tree.put(base + 40, node_test(0, 12, base + 41, base + 50, 16'h00FF, 16'h0011));
    tree.put(base + 41, node_leaf(leaf_result(load, 41)));
    for (int level = 3; level <= 11; level++)
      tree.put(base + 47 + level, node_test(0, 14, base + 48 + level, base + 48 + level, 16'h0000, 16'h0000));
    tree.put(base + 59, node_test(1, 10, base + 61, base + 60, 16'hFFFF, 16'd1023));
    tree.put(base + 60, node_leaf(leaf_result(load, 42)));
    tree.put(base + 61, node_leaf(leaf_result(load, 43)));
    tree.put(marker_node(load), marker_data(load));
    return tree;
  endfunction

  // UDP walks enter a three-node loop; other walks end after two levels.
  function automatic sgc_tree tree_loop(int load);
    sgc_tree tree = new($sformatf("loop-%0d", load));
    int base = 200 + (load * 29) % 600;
    tree.put(0, node_test(0, 12, base + 9, base + 1, 16'h00FF, 16'h0011));
    tree.put(base + 1, node_test(1, 10, base + 2, base + 2, 16'hFFFF, 16'd1023));
    tree.put(base + 2, node_test(0, 8, base + 3, base + 3, 16'h0001, 16'h0001));
    tree.put(base + 3, node_test(0, 2, base + 1, base + 1, 16'h0000, 16'h0000));
    tree.put(base + 9, node_test(1, 10, base + 11, base + 10, 16'hFFFF, 16'd1023));
    tree.put(base + 10, node_leaf(leaf_result(load, 50)));
    tree.put(base + 11, node_leaf(leaf_result(load, 51)));
    tree.put(marker_node(load), marker_data(load));
    return tree;
  endfunction

  // REFERENCE MODEL
  typedef enum int {HIT_FRESH, HIT_STALE, HIT_PENDING, MISS_ALLOC, MISS_FULL} outcome_e;

  function automatic string outcome_name(outcome_e outcome);
    case (outcome)
      HIT_FRESH: return "fresh hit";
      HIT_STALE: return "stale hit";
      HIT_PENDING: return "pending hit";
      MISS_ALLOC: return "miss with allocation";
      default: return "miss on two pending ways";
    endcase
  endfunction

  typedef struct packed {
    bit valid;
    bit pending;
    bit [1:0] state;
    bit [3:0] gen;
    bit [23:0] verdict;
  } way_t;

  typedef struct {
    outcome_e outcome;
    int way;
    bit install;
    bit toggle_victim;
    bit [23:0] cached;
    way_t after;
  } lookup_t;

  typedef struct {
    bit [23:0] result;
    bit too_deep;
    bit empty_bank;
    bit unknown_node;
  } walk_t;

  class sgc_model;
    bit [127:0] keys [SLICES][SETS][WAYS];
    way_t ways [SLICES][SETS][WAYS];
    bit victim [SLICES];
    int drops [SLICES];
    bit [3:0] gen;
    bit committed [2];
    bit [63:0] node_data [2][NODES];
    bit node_known [2][NODES];
    bit too_deep_seen;
    bit empty_bank_seen;
    bit drop_seen;
    bit scrub_maybe;                  // a scrub pass may still be running
    bit scrub_touched [SLICES][SETS];

    function new();
      foreach (node_known[b, n]) node_known[b][n] = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (ways[s, i, w]) ways[s][i][w] = '0;
      foreach (scrub_touched[s, i]) scrub_touched[s][i] = 0;
      foreach (victim[s]) begin
        victim[s] = 0;
        drops[s] = 0;
      end
      gen = '0;
      committed[0] = 0;
      committed[1] = 0;
      too_deep_seen = 0;
      empty_bank_seen = 0;
      drop_seen = 0;
      scrub_maybe = 0;
    endfunction

    static function bit [1:0] next_state(bit [1:0] state, bit [1:0] event_code, bit on_pending);
      case (event_code)
        EVENT_CLOSE: return STATE_CLOSED;
        EVENT_OPEN: return state[1] ? STATE_NEW : state;
        EVENT_CONFIRM: return (state == STATE_NEW && !on_pending) ? STATE_ESTABLISHED : state;
        default: return state;
      endcase
    endfunction

    static function bit stale(bit [3:0] stamp, bit [3:0] entry_gen);
      bit [3:0] age = stamp - entry_gen;
      return age >= 4'd1 && age <= 4'd7;
    endfunction

    function lookup_t peek(int slice, int set, bit [127:0] key, bit [7:0] meta, bit [3:0] stamp);
      lookup_t look;
      int match = -1;
      way_t entry;
      look.outcome = MISS_FULL;
      look.way = -1;
      look.install = 0;
      look.toggle_victim = 0;
      look.cached = '0;
      look.after = '0;
      for (int w = 0; w < WAYS; w++)
        if (ways[slice][set][w].valid && keys[slice][set][w] == key) match = w;

      // hit
      if (match >= 0) begin
        entry = ways[slice][set][match];
        look.way = match;
        if (entry.pending) begin
          look.outcome = HIT_PENDING;
          entry.state = next_state(entry.state, meta[1:0], 1'b1);
        end else if (stale(stamp, entry.gen)) begin
          look.outcome = HIT_STALE;
          look.install = 1;
          entry.pending = 1;
          entry.gen = stamp;
          entry.state = next_state(entry.state, meta[1:0], 1'b0);
        end else begin
          look.outcome = HIT_FRESH;
          look.cached = entry.verdict;
          entry.state = next_state(entry.state, meta[1:0], 1'b0);
        end
        look.after = entry;
        return look;
      end

      // miss
      if (!ways[slice][set][0].valid) look.way = 0;
      else if (!ways[slice][set][1].valid) look.way = 1;
      else if (!ways[slice][set][0].pending && !ways[slice][set][1].pending) begin
        look.way = int'(victim[slice]);
        look.toggle_victim = 1;
      end
      else if (!ways[slice][set][0].pending) look.way = 0;
      else if (!ways[slice][set][1].pending) look.way = 1;
      if (look.way < 0) return look;
      look.outcome = MISS_ALLOC;
      look.install = 1;
      entry = '0;
      entry.valid = 1;
      entry.pending = 1;
      entry.state = STATE_NEW;
      entry.gen = stamp;
      entry.verdict = DEFAULT_RESULT;
      look.after = entry;
      return look;
    endfunction

    function void apply(int slice, int set, bit [127:0] key, lookup_t look);
      if (look.way < 0) return;
      ways[slice][set][look.way] = look.after;
      if (look.outcome == MISS_ALLOC) keys[slice][set][look.way] = key;
      if (look.toggle_victim) victim[slice] = !victim[slice];
    endfunction

    function bit install(int slice, int set, int way, bit [3:0] walk_gen, bit [23:0] result);
      way_t entry = ways[slice][set][way];
      if (entry.valid && entry.pending && entry.gen == walk_gen) begin
        entry.pending = 0;
        entry.verdict = result;
        ways[slice][set][way] = entry;
        return 1;
      end
      if (drops[slice] < 255) drops[slice]++;
      drop_seen = 1;
      return 0;
    endfunction

    static function bit kept_by_scrub(way_t entry, bit [3:0] current);
      return !entry.valid || entry.pending || entry.gen == current || entry.gen == current - 4'd1;
    endfunction

    function bit doomed(int slice, int set, bit [3:0] current);
      for (int w = 0; w < WAYS; w++)
        if (!kept_by_scrub(ways[slice][set][w], current)) return 1;
      return 0;
    endfunction

    // The pass is applied at once; the stimulus keeps away from the sets it changes until it has ended.
    function void scrub(bit [3:0] current);
      foreach (ways[s, i, w])
        if (!kept_by_scrub(ways[s][i][w], current)) begin
          ways[s][i][w].valid = 0;
          scrub_touched[s][i] = 1;
        end
      scrub_maybe = 1;
    endfunction

    function void scrub_finished();
      foreach (scrub_touched[s, i]) scrub_touched[s][i] = 0;
      scrub_maybe = 0;
    endfunction

    function bit find(bit [127:0] key, output way_t entry);
      int slice = key_slice(key);
      int set = key_set(key);
      for (int w = 0; w < WAYS; w++)
        if (ways[slice][set][w].valid && keys[slice][set][w] == key) begin
          entry = ways[slice][set][w];
          return 1;
        end
      entry = '0;
      return 0;
    endfunction

    function int free_ways(int slice, int set);
      int count = 0;
      for (int w = 0; w < WAYS; w++) if (!ways[slice][set][w].valid) count++;
      return count;
    endfunction

    function string describe_set(int slice, int set);
      string text = "";
      for (int w = 0; w < WAYS; w++)
        text = {text, $sformatf(" way%0d v%0d p%0d g%0d", w, ways[slice][set][w].valid, ways[slice][set][w].pending,
                                ways[slice][set][w].gen)};
      return text;
    endfunction

    function walk_t walk(bit [3:0] stamp, bit [127:0] key, bit [7:0] meta, bit bank_committed);
      walk_t outcome;
      int bank = int'(stamp[0]);
      bit [135:0] vector = {meta, key};
      int index = 0;
      outcome.result = DEFAULT_RESULT;
      outcome.too_deep = 0;
      outcome.empty_bank = 0;
      outcome.unknown_node = 0;
      if (!bank_committed) begin
        outcome.empty_bank = 1;
        return outcome;
      end
      for (int level = 1; level <= WALK_LEVELS; level++) begin
        bit [63:0] node = node_data[bank][index];
        bit [15:0] field;
        bit [15:0] masked;
        bit taken;
        if (!node_known[bank][index]) outcome.unknown_node = 1;
        if (node[63]) begin
          outcome.result = node[23:0];
          return outcome;
        end
        field = vector[8 * int'(node[61:58]) +: 16];
        masked = field & node[31:16];
        taken = node[62] ? (masked <= node[15:0]) : (masked == node[15:0]);
        index = taken ? int'(node[47:38]) : int'(node[57:48]);
      end
      outcome.too_deep = 1;
      return outcome;
    endfunction
  endclass

  // TRANSACTIONS
  class sgc_window;
    longint start;
    longint finish;
    bit open;
    bit performed;
    bit cancelled;
    bit [3:0] old_gen;
    bit [3:0] new_gen;
    longint low;                      // the commit edge lies in [low, high]
    longint high;
  endclass

  class sgc_txn;
    bit [127:0] key;
    bit [15:0] tag;
    bit [7:0] meta;
    string label;
    int gap;
    longint accept_cycle;
    int slice;
    int set;

    // stamp
    bit two_gens;
    bit [3:0] gen_a;
    bit [3:0] gen_b;
    sgc_window window;
    bit gen_known;
    bit [3:0] gen;

    // prediction
    bit processed;
    bit applied;
    outcome_e outcome;
    int way;
    bit install;
    bit exact;
    bit [23:0] expect_fresh;
    walk_t walk_a;
    walk_t walk_b;

    // observation
    bit seen;
    longint seen_cycle;
    int unsigned seen_serial;
    bit [23:0] seen_result;
    bit seen_exact;

    function string describe();
      return $sformatf("tag %h (%s, slice %0d set %0d, accepted at %0d)", tag, label, slice, set, accept_cycle);
    endfunction
  endclass

  class sgc_drain_probe;
    string what;
    int bank;
    longint start;
    longint finish;
    bit closed;
    bit observed;
    sgc_txn watched [$];
  endclass

  // SCOREBOARD
  class sgc_scoreboard;
    sgc_model model;
    string test_name = "";
    int errors = 0;
    int printed = 0;
    bit verbose = 0;
    longint cycle = 0;
    bit clean = 0;
    bit clean_ring [256];

    sgc_txn inflight [bit [15:0]];
    sgc_txn waiting [$];              // accepted, not judged yet
    sgc_txn events [$];               // verdicts not applied to the model yet
    sgc_txn fresh_order [$];
    sgc_txn owner [int];              // ways whose generation waits for a walk verdict
    int installs_open [int];
    sgc_window window;
    sgc_drain_probe probes [$];
    int unsigned verdict_serial = 0;

    // counts
    int accepted = 0;
    int verdicts = 0;
    int fresh_hits = 0;
    int walks = 0;
    int max_hit_latency = 0;
    longint last_accept_cycle = 0;
    longint last_reset_cycle = -1000;

    // walker slot audit
    bit watch_slots = 0;
    sgc_txn verdict_at [longint];
    longint ready_low_edges [$];
    longint empty_slots [$];          // unexplained cycles of the last audit

    function new(sgc_model model);
      this.model = model;
      foreach (clean_ring[i]) clean_ring[i] = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (printed < 60) begin
        printed++;
        $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      end
    endfunction

    function int set_index(int slice, int set);
      return slice * SETS + set;
    endfunction

    function int way_index(int slice, int set, int way);
      return (slice * SETS + set) * WAYS + way;
    endfunction

    // The output queue is empty after a cycle without vrd_valid and stays empty while no verdict
    // stalls. Every verdict then leaves exactly 8 cycles after its slot, which dates the installs.
    function void on_edge(longint now, bit valid, bit ready);
      cycle = now;
      clean = !valid || (clean && ready);
      clean_ring[int'(now % 256)] = clean;
    endfunction

    function void on_accept(sgc_txn txn);
      txn.accept_cycle = cycle;
      txn.slice = key_slice(txn.key);
      txn.set = key_set(txn.key);
      if (window != null && window.open) begin
        txn.two_gens = 1;
        txn.window = window;
        txn.gen_a = window.old_gen;
        txn.gen_b = window.new_gen;
        txn.gen_known = 0;
      end else begin
        txn.two_gens = 0;
        txn.gen_a = model.gen;
        txn.gen_b = model.gen;
        txn.gen = model.gen;
        txn.gen_known = 1;
      end
      if (inflight.exists(txn.tag)) fail($sformatf("stimulus reused tag %h while it was in flight", txn.tag));
      inflight[txn.tag] = txn;
      waiting.push_back(txn);
      foreach (probes[i]) if (!probes[i].closed) probes[i].watched.push_back(txn);
      accepted++;
      last_accept_cycle = cycle;
    endfunction

    function void on_verdict(bit [15:0] tag, bit [23:0] result);
      sgc_txn txn;
      if (!inflight.exists(tag)) begin
        fail($sformatf("verdict %h for tag %h, which has no accepted descriptor waiting (%s)", result, tag,
                       cycle - last_reset_cycle < 8 ? $sformatf("transferred %0d cycles after a core reset began, which discards it",
                                                                 cycle - last_reset_cycle)
                                                      : "duplicate or unknown"));
        return;
      end
      txn = inflight[tag];
      inflight.delete(tag);
      txn.seen = 1;
      txn.seen_cycle = cycle;
      txn.seen_serial = ++verdict_serial;
      txn.seen_result = result;
      txn.seen_exact = clean;
      verdicts++;
      if (watch_slots) verdict_at[cycle] = txn;
      if (txn.processed) judge_value(txn);
      events.push_back(txn);
    endfunction

    // Lookups are judged 8 cycles after acceptance, after every install whose verdict left by then.
    function void advance();
      while (waiting.size() > 0 && waiting[0].accept_cycle + HIT_LATENCY <= cycle) begin
        sgc_txn txn = waiting[0];
        while (events.size() > 0 && events[0] != txn && events[0].processed &&
               events[0].seen_cycle - HIT_LATENCY <= txn.accept_cycle)
          apply_event(events.pop_front());
        void'(waiting.pop_front());
        judge_lookup(txn);
      end
      while (events.size() > 0 && events[0].processed &&
             (waiting.size() == 0 || events[0].seen_cycle - HIT_LATENCY < waiting[0].accept_cycle))
        apply_event(events.pop_front());
    endfunction

    function bit busy();
      return inflight.size() > 0 || waiting.size() > 0;
    endfunction

    function bit same_lookup(lookup_t first, lookup_t second);
      return first.outcome == second.outcome && first.way == second.way && first.install == second.install &&
             first.cached == second.cached;
    endfunction

    function bit bank_committed(sgc_txn txn, bit [3:0] stamp);
      if (txn.window != null && stamp == txn.window.new_gen && !txn.window.cancelled) return 1;
      return model.committed[stamp[0]];
    endfunction

    function void narrow_gen(sgc_txn txn);
      sgc_window w = txn.window;
      if (txn.gen_known || w == null) return;
      if (!w.open && !w.performed) resolve_gen(txn, w.old_gen);
      else if (txn.accept_cycle <= w.low) resolve_gen(txn, w.old_gen);
      else if (txn.accept_cycle > w.high) resolve_gen(txn, w.new_gen);
    endfunction

    function void resolve_gen(sgc_txn txn, bit [3:0] stamp);
      sgc_window w = txn.window;
      if (txn.gen_known) return;
      txn.gen = stamp;
      txn.gen_known = 1;
      if (w != null) begin
        if (stamp == w.old_gen) begin
          if (txn.accept_cycle > w.low) w.low = txn.accept_cycle;
        end else begin
          if (txn.accept_cycle - 1 < w.high) w.high = txn.accept_cycle - 1;
          if (!w.open && !w.performed)
            fail($sformatf("%s carries generation %0d of a commit that was never performed", txn.describe(), stamp));
        end
        if (w.low > w.high)
          fail($sformatf("%s: generation stamps around the commit opened at cycle %0d are out of acceptance order",
                         txn.describe(), w.start));
      end
      for (int way = 0; way < WAYS; way++) begin
        int index = way_index(txn.slice, txn.set, way);
        if (owner.exists(index) && owner[index] == txn) begin
          model.ways[txn.slice][txn.set][way].gen = stamp;
          owner.delete(index);
        end
      end
    endfunction

    function void judge_lookup(sgc_txn txn);
      lookup_t look;
      lookup_t other;
      bit seen_as_hit;
      int set_id = set_index(txn.slice, txn.set);
      txn.exact = clean_ring[int'((txn.accept_cycle + HIT_LATENCY) % 256)];
      seen_as_hit = txn.seen && txn.seen_cycle == txn.accept_cycle + HIT_LATENCY;
      narrow_gen(txn);

      if (txn.two_gens && (model.doomed(txn.slice, txn.set, txn.gen_b) || model.scrub_touched[txn.slice][txn.set]))
        fail($sformatf("stimulus sent %s to a set that the scrub pass may or may not have reached:%s", txn.describe(),
                       model.describe_set(txn.slice, txn.set)));
      else if (model.scrub_maybe && model.scrub_touched[txn.slice][txn.set])
        fail($sformatf("stimulus sent %s to a set that the scrub pass may or may not have reached:%s", txn.describe(),
                       model.describe_set(txn.slice, txn.set)));
      if (!txn.exact && installs_open.exists(set_id) && installs_open[set_id] > 0)
        fail($sformatf("stimulus sent %s while an install to its set was outstanding and the output queue was not empty",
                       txn.describe()));

      look = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_known ? txn.gen : txn.gen_a);
      if (!txn.gen_known) begin
        other = model.peek(txn.slice, txn.set, txn.key, txn.meta, txn.gen_b);
        if (!same_lookup(look, other)) begin
          if (!txn.exact)
            fail($sformatf("stimulus sent %s during a commit while the output queue was not empty", txn.describe()));
          else if ((look.outcome == HIT_FRESH) != seen_as_hit) begin
            look = other;
            resolve_gen(txn, txn.gen_b);
          end else resolve_gen(txn, txn.gen_a);
        end
      end

      txn.outcome = look.outcome;
      txn.way = look.way;
      txn.install = look.install;
      if (txn.exact) begin
        if (look.outcome == HIT_FRESH && !seen_as_hit)
          fail($sformatf("%s: expected a fresh hit answered %0d cycles after acceptance, %s", txn.describe(), HIT_LATENCY,
                         txn.seen ? $sformatf("answered after %0d", txn.seen_cycle - txn.accept_cycle) : "not answered yet"));
        else if (look.outcome != HIT_FRESH && seen_as_hit)
          fail($sformatf("%s: expected a %s answered by a walk, got a %0d-cycle hit", txn.describe(),
                         outcome_name(look.outcome), HIT_LATENCY));
      end

      model.apply(txn.slice, txn.set, txn.key, look);
      if (look.outcome == MISS_ALLOC || look.outcome == HIT_STALE) begin
        int index = way_index(txn.slice, txn.set, look.way);
        if (owner.exists(index)) owner.delete(index);
        if (!txn.gen_known) owner[index] = txn;
      end
      if (look.install) begin
        if (!installs_open.exists(set_id)) installs_open[set_id] = 0;
        installs_open[set_id]++;
      end

      if (look.outcome == HIT_FRESH) begin
        txn.expect_fresh = look.cached;
        fresh_hits++;
        fresh_order.push_back(txn);
      end else begin
        txn.walk_a = model.walk(txn.gen_a, txn.key, txn.meta, bank_committed(txn, txn.gen_a));
        txn.walk_b = model.walk(txn.gen_b, txn.key, txn.meta, bank_committed(txn, txn.gen_b));
        if (txn.walk_a.unknown_node || (txn.two_gens && txn.walk_b.unknown_node))
          fail($sformatf("stimulus: the walk of %s reaches a node the bench never wrote", txn.describe()));
        walks++;
      end
      txn.processed = 1;
      if (txn.seen) judge_value(txn);
    endfunction

    function void judge_value(sgc_txn txn);
      walk_t expected;
      if (txn.outcome == HIT_FRESH) begin
        if (txn.seen_result != txn.expect_fresh)
          fail($sformatf("%s: fresh hit verdict %h, cached verdict is %h", txn.describe(), txn.seen_result,
                         txn.expect_fresh));
        if (txn.seen_exact && txn.seen_cycle - txn.accept_cycle > longint'(max_hit_latency))
          max_hit_latency = int'(txn.seen_cycle - txn.accept_cycle);
        note_fresh(txn);
        return;
      end
      if (!txn.gen_known) begin
        bit match_a = txn.seen_result == txn.walk_a.result;
        bit match_b = txn.seen_result == txn.walk_b.result;
        if (match_a && !match_b) resolve_gen(txn, txn.gen_a);
        else if (match_b && !match_a) resolve_gen(txn, txn.gen_b);
        else if (!match_a)
          fail($sformatf("%s: walk verdict %h, expected %h (generation %0d) or %h (generation %0d)", txn.describe(),
                         txn.seen_result, txn.walk_a.result, txn.gen_a, txn.walk_b.result, txn.gen_b));
      end
      if (!txn.gen_known) begin
        if (txn.walk_a.too_deep && txn.walk_b.too_deep) model.too_deep_seen = 1;
        if (txn.walk_a.empty_bank && txn.walk_b.empty_bank) model.empty_bank_seen = 1;
        return;
      end
      expected = (txn.gen == txn.gen_a) ? txn.walk_a : txn.walk_b;
      if (txn.seen_result != expected.result)
        fail($sformatf("%s: %s, walk verdict %h, expected %h from bank %0d (generation %0d)", txn.describe(),
                       outcome_name(txn.outcome), txn.seen_result, expected.result, txn.gen[0], txn.gen));
      if (expected.too_deep) model.too_deep_seen = 1;
      if (expected.empty_bank) model.empty_bank_seen = 1;
    endfunction

    function void note_fresh(sgc_txn txn);
      int position = -1;
      foreach (fresh_order[i]) if (fresh_order[i] == txn) position = i;
      if (position > 0)
        fail($sformatf("%s left before the fresh hit %s (hit order)", txn.describe(), fresh_order[0].describe()));
      if (position >= 0) fresh_order.delete(position);
    endfunction

    function void apply_event(sgc_txn txn);
      bit [3:0] stamp;
      walk_t expected;
      int set_id;
      int index;
      txn.applied = 1;
      if (txn.outcome == HIT_FRESH || !txn.install) return;
      set_id = set_index(txn.slice, txn.set);
      if (installs_open.exists(set_id)) installs_open[set_id]--;
      stamp = txn.gen_known ? txn.gen : txn.gen_a;
      expected = (stamp == txn.gen_a) ? txn.walk_a : txn.walk_b;
      index = way_index(txn.slice, txn.set, txn.way);
      if (owner.exists(index) && owner[index] == txn) owner.delete(index);
      void'(model.install(txn.slice, txn.set, txn.way, stamp, expected.result));
      if (model.scrub_maybe && !sgc_model::kept_by_scrub(model.ways[txn.slice][txn.set][txn.way], model.gen))
        model.scrub_touched[txn.slice][txn.set] = 1;
    endfunction

    function void core_reset();
      last_reset_cycle = cycle;
      inflight.delete();
      waiting.delete();
      events.delete();
      fresh_order.delete();
      owner.delete();
      installs_open.delete();
      probes.delete();
      if (window != null) begin
        window.open = 0;
        window.cancelled = 1;
      end
      window = null;
      model.core_reset();
    endfunction

    // COMMITS
    function sgc_window commit_open();
      window = new;
      window.open = 1;
      window.start = cycle;
      window.old_gen = model.gen;
      window.new_gen = model.gen + 4'd1;
      window.low = cycle;
      window.high = 64'h3FFF_FFFF_FFFF_FFFF;
      if (verbose) $display("BENCH INFO cycle %0d: commit to generation %0d opened", cycle, window.new_gen);
      return window;
    endfunction

    function void commit_close(sgc_window w, bit performed);
      if (w == null || w.cancelled || !w.open) return;
      w.open = 0;
      w.finish = cycle;
      w.performed = performed;
      if (verbose)
        $display("BENCH INFO cycle %0d: commit to generation %0d %s", cycle, w.new_gen, performed ? "performed" : "not performed");
      if (performed) begin
        if (cycle - 1 < w.high) w.high = cycle - 1;
        if (w.low > w.high)
          fail($sformatf("generation stamps around the commit opened at cycle %0d are out of acceptance order", w.start));
        model.gen = w.new_gen;
        model.committed[w.new_gen[0]] = 1;
        model.scrub(w.new_gen);
      end
    endfunction

    // Pending ways count too: an install lands with the walk's generation, possibly a doomed one.
    function bit set_settled(int slice, int set);
      if (window != null && window.open) begin
        if (model.doomed(slice, set, window.new_gen)) return 0;
        for (int w = 0; w < WAYS; w++)
          if (model.ways[slice][set][w].valid && model.ways[slice][set][w].pending &&
              !sgc_model::kept_by_scrub('{valid: 1'b1, pending: 1'b0, state: 2'b0, gen: model.ways[slice][set][w].gen,
                                         verdict: 24'h0}, window.new_gen))
            return 0;
      end
      if (model.scrub_maybe && model.scrub_touched[slice][set]) return 0;
      return 1;
    endfunction

    // DRAIN PROBES
    function sgc_drain_probe probe_open(int bank, string what);
      sgc_drain_probe probe = new;
      probe.bank = bank;
      probe.what = what;
      probe.start = cycle;
      foreach (inflight[tag]) probe.watched.push_back(inflight[tag]);
      probes.push_back(probe);
      return probe;
    endfunction

    function void probe_close(sgc_drain_probe probe, bit observed_drained);
      probe.closed = 1;
      probe.finish = cycle;
      probe.observed = observed_drained;
    endfunction

    function void probe_drop(sgc_drain_probe probe);
      foreach (probes[i]) if (probes[i] == probe) begin
        probes.delete(i);
        return;
      end
    endfunction

    // A verdict that left at cycle h with an empty output queue passed the merge stage at h - 2.
    function void evaluate_probes();
      sgc_drain_probe keep [$];
      foreach (probes[i]) begin
        sgc_drain_probe probe = probes[i];
        bit ready = probe.closed;
        bit surely_drained = 1;
        bit surely_busy = 0;
        foreach (probe.watched[j]) if (!probe.watched[j].seen) ready = 0;
        if (!ready) begin
          keep.push_back(probe);
          continue;
        end
        foreach (probe.watched[j]) begin
          sgc_txn txn = probe.watched[j];
          bit maybe_bank = txn.gen_known ? (int'(txn.gen[0]) == probe.bank) : 1'b1;
          bit surely_bank = txn.gen_known && int'(txn.gen[0]) == probe.bank;
          if (!maybe_bank) continue;
          if (txn.seen_cycle > probe.start + 2) surely_drained = 0;
          if (surely_bank && txn.accept_cycle <= probe.start && txn.seen_exact && txn.seen_cycle - 2 > probe.finish)
            surely_busy = 1;
        end
        if (probe.observed && surely_busy)
          fail($sformatf("%s between cycles %0d and %0d: bank %0d reported drained while one of its descriptors had not reached the merge stage",
                         probe.what, probe.start, probe.finish, probe.bank));
        if (!probe.observed && surely_drained)
          fail($sformatf("%s between cycles %0d and %0d: bank %0d reported not drained with none of its descriptors in flight",
                         probe.what, probe.start, probe.finish, probe.bank));
      end
      probes = keep;
    endfunction

    // WALKER SLOT AUDIT
    // Counts the cycles with desc_ready low that carried no walker operation, and fails on them
    // unless the caller expects scrub slots among them.
    function int audit_slots(bit scrub_slots_allowed = 0);
      int unexplained = 0;
      empty_slots.delete();
      foreach (ready_low_edges[i]) begin
        longint slot = ready_low_edges[i];
        if (!verdict_at.exists(slot + HIT_LATENCY) || verdict_at[slot + HIT_LATENCY].outcome == HIT_FRESH ||
            !verdict_at[slot + HIT_LATENCY].seen_exact) begin
          unexplained++;
          empty_slots.push_back(slot);
          if (!scrub_slots_allowed) fail($sformatf("desc_ready was low at cycle %0d, which carried no walker operation", slot));
        end
      end
      ready_low_edges.delete();
      verdict_at.delete();
      return unexplained;
    endfunction

    function void report_lost();
      int shown = 0;
      foreach (inflight[tag]) begin
        if (shown < 8) fail($sformatf("no verdict for %s", inflight[tag].describe()));
        shown++;
      end
      if (shown > 8) fail($sformatf("%0d more descriptors without a verdict", shown - 8));
    endfunction
  endclass

endpackage
