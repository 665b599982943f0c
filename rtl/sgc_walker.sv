// Tree walker with per-slice request buffers, two walk contexts and the W1 and W2 stages.
module sgc_walker
  import sgc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // WALK REQUESTS
  input  logic [SLICES-1:0]                   rq_valid,
  input  logic [SLICES-1:0][KEY_BITS-1:0]     rq_key,
  input  logic [SLICES-1:0][TAG_BITS-1:0]     rq_tag,
  input  logic [SLICES-1:0][META_BITS-1:0]    rq_meta,
  input  logic [SLICES-1:0][GEN_BITS-1:0]     rq_gen,
  input  logic [SLICES-1:0][SET_BITS-1:0]     rq_set,
  input  logic [SLICES-1:0]                   rq_way,
  input  logic [SLICES-1:0]                   rq_install,
  output logic [SLICES-1:0]                   rq_credit,

  // NODE MEMORY
  output logic                                read_enable,
  output logic                                read_bank,
  output logic [NODE_INDEX_BITS-1:0]          read_node,
  input  logic [NODE_BITS-1:0]                read_data,
  input  logic [1:0]                          bank_committed,

  // INGRESS SLOT
  output logic                                offer_valid,
  output logic [1:0]                          offer_slice,
  input  logic                                grant,

  // W2 REGISTER
  output logic                                walk_valid,
  output logic [1:0]                          walk_slice,
  output logic                                walk_install,
  output logic [SET_BITS-1:0]                 walk_set,
  output logic                                walk_way,
  output logic [GEN_BITS-1:0]                 walk_gen,
  output logic [TAG_BITS-1:0]                 walk_tag,
  output logic [RESULT_BITS-1:0]              walk_result,

  // STICKY EVENTS
  output logic                                too_deep,
  output logic                                empty_bank
);

  localparam int CONTEXTS = 2;
  localparam int LEVEL_BITS = $clog2(WALK_LEVELS + 1);

  typedef struct packed {
    logic                   install;
    logic                   way;
    logic [SET_BITS-1:0]    set;
    logic [GEN_BITS-1:0]    gen;
    logic [TAG_BITS-1:0]    tag;
    logic [META_BITS-1:0]   meta;
    logic [KEY_BITS-1:0]    key;
  } request_t;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_READ,
    CONTEXT_EVALUATE,
    CONTEXT_DONE
  } context_state_t;

  // request buffers
  request_t buffer_entry [SLICES][WALKER_BUFFER];
  logic [SLICES-1:0][1:0] buffer_count;
  logic [SLICES-1:0] buffer_write;
  logic [SLICES-1:0] buffer_read;
  logic [SLICES-1:0] pop;

  // round robin
  logic [1:0] last_served;
  logic pick_valid;
  logic [1:0] pick_slice;
  logic load;
  logic load_context;
  request_t load_request;

  // contexts
  context_state_t context_state [CONTEXTS];
  context_state_t state_next [CONTEXTS];
  request_t context_request [CONTEXTS];
  logic [1:0] context_slice [CONTEXTS];
  logic [NODE_INDEX_BITS-1:0] context_true_node [CONTEXTS];
  logic [NODE_INDEX_BITS-1:0] context_false_node [CONTEXTS];
  logic context_outcome [CONTEXTS];
  logic [LEVEL_BITS-1:0] context_level [CONTEXTS];
  logic [RESULT_BITS-1:0] context_result [CONTEXTS];
  logic [CONTEXTS-1:0] idle;
  logic [CONTEXTS-1:0] wants_read;
  logic [CONTEXTS-1:0] evaluating;
  logic [CONTEXTS-1:0] done_now;
  logic [CONTEXTS-1:0] done_next;
  logic reader;
  logic evaluator;

  // node evaluation
  logic [META_BITS+KEY_BITS-1:0] vector;
  logic walked_bank;
  logic is_leaf;
  logic compare_less;
  logic [3:0] byte_offset;
  logic [15:0] field;
  logic [15:0] masked;
  logic outcome;
  logic [LEVEL_BITS-1:0] level_next;
  logic bank_is_empty;
  logic out_of_levels;
  logic finished;
  logic [RESULT_BITS-1:0] final_result;

  // offer and W1
  logic offer_context;
  logic offer_context_next;
  logic w1_valid;
  logic w1_clock;
  logic w2_clock;
  logic [1:0] w1_slice;
  logic w1_install;
  logic [SET_BITS-1:0] w1_set;
  logic w1_way;
  logic [GEN_BITS-1:0] w1_gen;
  logic [TAG_BITS-1:0] w1_tag;
  logic [RESULT_BITS-1:0] w1_result;

  // REQUEST BUFFERS
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar e = 0; e < WALKER_BUFFER; e++) begin : g_entry
      logic entry_clock;
      request_t entry;

      sgc_icg u_entry_gate (
        .clk         (clk),
        .enable      (rq_valid[s] && buffer_write[s] == 1'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry.install <= rq_install[s];
        entry.way <= rq_way[s];
        entry.set <= rq_set[s];
        entry.gen <= rq_gen[s];
        entry.tag <= rq_tag[s];
        entry.meta <= rq_meta[s];
        entry.key <= rq_key[s];
      end

      assign buffer_entry[s][e] = entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        buffer_count[s] <= buffer_count[s] + 2'(rq_valid[s]) - 2'(pop[s]);
        if (rq_valid[s]) begin
          buffer_write[s] <= ~buffer_write[s];
        end
        if (pop[s]) begin
          buffer_read[s] <= ~buffer_read[s];
        end
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    logic [1:0] candidate;
    pick_valid = 1'b0;
    pick_slice = last_served;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last_served + 2'(step);
      if (!pick_valid && buffer_count[candidate] != 2'd0) begin
        pick_valid = 1'b1;
        pick_slice = candidate;
      end
    end
  end

  assign load = pick_valid & (idle[0] | idle[1]);
  assign load_context = ~idle[0];
  assign load_request = buffer_entry[pick_slice][buffer_read[pick_slice]];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pop[s] = load && pick_slice == 2'(s);
    end
  end

  // Slice 0 is served first after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'(SLICES - 1);
      rq_credit <= '0;
    end else begin
      if (load) begin
        last_served <= pick_slice;
      end
      rq_credit <= pop;
    end
  end

  // CONTEXT STATUS
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      idle[c] = context_state[c] == CONTEXT_IDLE;
      wants_read[c] = context_state[c] == CONTEXT_READ;
      evaluating[c] = context_state[c] == CONTEXT_EVALUATE;
      done_now[c] = context_state[c] == CONTEXT_DONE;
    end
  end

  // Context 0 reads first when both want the port.
  assign reader = ~wants_read[0];
  assign evaluator = ~evaluating[0];

  // NODE READ
  assign read_enable = |wants_read;
  assign read_bank = context_request[reader].gen[0];
  assign read_node = context_outcome[reader] ? context_true_node[reader] : context_false_node[reader];

  // NODE EVALUATION
  assign vector = {context_request[evaluator].meta, context_request[evaluator].key};
  assign walked_bank = context_request[evaluator].gen[0];
  assign is_leaf = read_data[63];
  assign compare_less = read_data[62];
  assign byte_offset = read_data[61:58];
  assign field = vector[8*byte_offset +: 16];
  assign masked = field & read_data[31:16];
  assign outcome = compare_less ? (masked <= read_data[15:0]) : (masked == read_data[15:0]);

  assign level_next = context_level[evaluator] + LEVEL_BITS'(1);
  assign bank_is_empty = context_level[evaluator] == '0 && !bank_committed[walked_bank];
  assign out_of_levels = level_next == LEVEL_BITS'(WALK_LEVELS);
  assign finished = bank_is_empty | is_leaf | out_of_levels;
  assign final_result = (is_leaf && !bank_is_empty) ? read_data[RESULT_BITS-1:0] : DEFAULT_RESULT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      too_deep <= 1'b0;
      empty_bank <= 1'b0;
    end else begin
      too_deep <= (|evaluating) && !bank_is_empty && !is_leaf && out_of_levels;
      empty_bank <= (|evaluating) && bank_is_empty;
    end
  end

  // CONTEXT STATES
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      state_next[c] = context_state[c];
      case (context_state[c])
        CONTEXT_IDLE: begin
          if (load && load_context == 1'(c)) begin
            state_next[c] = CONTEXT_READ;
          end
        end
        CONTEXT_READ: begin
          if (reader == 1'(c)) begin
            state_next[c] = CONTEXT_EVALUATE;
          end
        end
        CONTEXT_EVALUATE: begin
          state_next[c] = finished ? CONTEXT_DONE : CONTEXT_READ;
        end
        CONTEXT_DONE: begin
          if (grant && offer_context == 1'(c)) begin
            state_next[c] = CONTEXT_IDLE;
          end
        end
        default: begin
          state_next[c] = CONTEXT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_state[c] <= CONTEXT_IDLE;
      end
    end else begin
      context_state <= state_next;
    end
  end

  // CONTEXT REGISTERS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic context_clock;
    request_t held_request;
    logic [1:0] held_slice;

    sgc_icg u_context_gate (
      .clk         (clk),
      .enable      (load && load_context == 1'(c)),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    always_ff @(posedge context_clock) begin
      held_request <= load_request;
      held_slice <= pick_slice;
    end

    assign context_request[c] = held_request;
    assign context_slice[c] = held_slice;

    // Both successors are kept and the outcome picks one as the next read address, so the
    // compare ends at a single flop.
    always_ff @(posedge clk) begin
      if (load && load_context == 1'(c)) begin
        context_true_node[c] <= '0;
        context_false_node[c] <= '0;
        context_level[c] <= '0;
      end else if (evaluating[c]) begin
        context_true_node[c] <= read_data[47:38];
        context_false_node[c] <= read_data[57:48];
        context_outcome[c] <= outcome;
        context_level[c] <= level_next;
        context_result[c] <= final_result;
      end
    end
  end

  // OFFER
  // Only one context can finish at an edge, so with both done the older one is the one already done.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      done_next[c] = (evaluating[c] && finished) || (done_now[c] && !(grant && offer_context == 1'(c)));
    end
    if (&done_next) begin
      offer_context_next = (&done_now) ? offer_context : ~done_now[0];
    end else begin
      offer_context_next = ~done_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= |done_next;
    end
  end

  always_ff @(posedge clk) begin
    offer_context <= offer_context_next;
    offer_slice <= context_slice[offer_context_next];
  end

  // W1 REGISTER
  sgc_icg u_w1_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (w1_clock)
  );

  always_ff @(posedge w1_clock) begin
    w1_slice <= context_slice[offer_context];
    w1_install <= context_request[offer_context].install;
    w1_set <= context_request[offer_context].set;
    w1_way <= context_request[offer_context].way;
    w1_gen <= context_request[offer_context].gen;
    w1_tag <= context_request[offer_context].tag;
    w1_result <= context_result[offer_context];
  end

  // W2 REGISTER
  sgc_icg u_w2_gate (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clock)
  );

  always_ff @(posedge w2_clock) begin
    walk_slice <= w1_slice;
    walk_install <= w1_install;
    walk_set <= w1_set;
    walk_way <= w1_way;
    walk_gen <= w1_gen;
    walk_tag <= w1_tag;
    walk_result <= w1_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      w1_valid <= grant;
      walk_valid <= w1_valid;
    end
  end

  // CHECKS
  // A check starts two edges after the reset has been seen, so that a random power-up state is not checked.
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer_check
    no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) && rq_valid[s] |-> buffer_count[s] < 2'(WALKER_BUFFER));
  end

  granted_offer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) && grant |-> offer_valid && done_now[offer_context]);

endmodule
