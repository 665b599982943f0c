// Core side of the register handshake, with the generation, commit and status state.
module sgc_core_regs
  import sgc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // CORE HANDSHAKE
  input  logic                          request,
  input  logic [2:0]                    request_op,
  input  logic [NODE_INDEX_BITS-1:0]    request_node,
  input  logic [NODE_BITS-1:0]          request_data,
  output logic                          acknowledge,
  output logic                          response_error,
  output logic [NODE_BITS-1:0]          response_data,

  // CORE RESET FLAG
  output logic                          core_flag,
  input  logic                          flag_ack,

  // SLICE CONTROL
  input  logic [SLICES-1:0]             scrub_done,
  output logic                          scrub_start,
  input  logic [SLICES-1:0]             drop,

  // WALKER AND MERGE
  input  logic                          too_deep,
  input  logic                          empty_bank,
  input  logic [1:0]                    drained,
  output logic [GEN_BITS-1:0]           generation,
  output logic [1:0]                    bank_committed,

  // NODE MEMORY HOST PORT
  output logic                          host_enable,
  output logic                          host_write,
  output logic                          host_bank,
  output logic [NODE_INDEX_BITS-1:0]    host_node,
  output logic [NODE_BITS-1:0]          host_write_data,
  input  logic [NODE_BITS-1:0]          host_read_data
);

  // core operations, also encoded by the APB slave
  localparam logic [2:0] OP_STATUS_READ = 3'd0;
  localparam logic [2:0] OP_STATUS_CLEAR = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_NODE_WRITE = 3'd3;
  localparam logic [2:0] OP_NODE_READ = 3'd4;
  localparam logic [2:0] OP_DROP_READ = 3'd5;

  localparam int DROP_BITS = 8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_WRITE,
    STATE_READ,
    STATE_CAPTURE,
    STATE_ANSWERED,
    STATE_RESTART
  } state_t;

  state_t state;
  state_t state_next;

  logic request_seen;
  logic flag_ack_seen;
  logic all_done;
  logic node_allowed;
  logic answer;
  logic answer_error;
  logic [NODE_BITS-1:0] answer_data;
  logic commit;
  logic clear;
  logic response_clock;
  logic capture;
  logic capture_clock;
  logic [NODE_INDEX_BITS-1:0] host_node_held;
  logic [NODE_BITS-1:0] host_data_held;

  logic [31:0] status;
  logic [31:0] drop_word;
  logic sticky_deep;
  logic sticky_empty;
  logic sticky_dropped;
  logic [SLICES-1:0] drop_seen;
  logic [SLICES-1:0][DROP_BITS-1:0] drop_count;

  // CROSSINGS
  // The request synchronizer resets to 1 and the sequence to STATE_RESTART, so after a core reset no request is
  // answered before it has been seen low. The pclk side answers an access open across the reset itself and may
  // still be taking the response given before the reset, which must not be loaded again.
  sgc_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  sgc_sync #(.RESET_VALUE(1'b0)) u_flag_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (flag_ack),
    .sync_out (flag_ack_seen)
  );

  // STATUS WORDS
  assign all_done = &scrub_done;
  assign node_allowed = drained[~generation[0]];

  always_comb begin
    status = '0;
    status[3:0] = generation;
    status[4] = drained[0];
    status[5] = drained[1];
    status[6] = ~all_done;
    status[7] = bank_committed[0];
    status[8] = bank_committed[1];
    status[16] = sticky_deep;
    status[17] = sticky_empty;
    status[18] = sticky_dropped;
  end

  assign drop_word = drop_count;

  // ACCESS SEQUENCE
  // Nothing is performed for a request that falls while a commit is held, which cancels it.
  always_comb begin
    state_next = state;
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    commit = 1'b0;
    clear = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (request_seen) begin
          if (core_flag) begin
            answer = 1'b1;
            answer_error = 1'b1;
          end else begin
            case (request_op)
              OP_STATUS_READ: begin
                answer = 1'b1;
                answer_data = {32'b0, status};
              end
              OP_STATUS_CLEAR: begin
                answer = 1'b1;
                clear = 1'b1;
              end
              // A commit into a bank that is not drained could let an old walk install a verdict
              // whose generation later aliases, so it is refused like a node access.
              OP_COMMIT: begin
                if (!node_allowed) begin
                  answer = 1'b1;
                  answer_error = 1'b1;
                end else if (all_done) begin
                  answer = 1'b1;
                  commit = 1'b1;
                end else begin
                  state_next = STATE_HOLD;
                end
              end
              OP_NODE_WRITE: begin
                if (node_allowed) begin
                  state_next = STATE_WRITE;
                end else begin
                  answer = 1'b1;
                  answer_error = 1'b1;
                end
              end
              OP_NODE_READ: begin
                if (node_allowed) begin
                  state_next = STATE_READ;
                end else begin
                  answer = 1'b1;
                  answer_error = 1'b1;
                end
              end
              OP_DROP_READ: begin
                answer = 1'b1;
                answer_data = {32'b0, drop_word};
              end
              default: begin
                answer = 1'b1;
                answer_error = 1'b1;
              end
            endcase
          end
        end
      end
      STATE_HOLD: begin
        if (!request_seen) begin
          state_next = STATE_IDLE;
        end else if (all_done) begin
          answer = 1'b1;
          commit = 1'b1;
        end
      end
      STATE_WRITE: begin
        answer = 1'b1;
      end
      STATE_READ: begin
        state_next = STATE_CAPTURE;
      end
      STATE_CAPTURE: begin
        answer = 1'b1;
        answer_data = host_read_data;
      end
      STATE_ANSWERED, STATE_RESTART: begin
        if (!request_seen) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
    if (answer) begin
      state_next = STATE_ANSWERED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RESTART;
      acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= state_next == STATE_ANSWERED;
    end
  end

  // RESPONSE
  sgc_icg u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= answer_error;
    response_data <= answer_data;
  end

  // NODE MEMORY HOST PORT
  // The node index and data are taken into the core domain when an access starts, so that the crossing
  // ends beside the APB logic and the macros at the far end of the band are reached in a full core cycle.
  assign capture = state == STATE_IDLE && request_seen;

  sgc_icg u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    host_node_held <= request_node;
    host_data_held <= request_data;
  end

  assign host_enable = state == STATE_WRITE || state == STATE_READ;
  assign host_write = state == STATE_WRITE;
  assign host_bank = ~generation[0];
  assign host_node = host_node_held;
  assign host_write_data = host_data_held;

  // GENERATION AND COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= '0;
      bank_committed <= '0;
      scrub_start <= 1'b0;
    end else begin
      scrub_start <= commit;
      if (commit) begin
        generation <= generation + GEN_BITS'(1);
        bank_committed[~generation[0]] <= 1'b1;
      end
    end
  end

  // CORE RESET FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_flag <= 1'b1;
    end else if (flag_ack_seen) begin
      core_flag <= 1'b0;
    end
  end

  // STICKY BITS AND DROP COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_deep <= 1'b0;
      sticky_empty <= 1'b0;
      sticky_dropped <= 1'b0;
      drop_seen <= '0;
      drop_count <= '0;
    end else begin
      drop_seen <= drop;
      sticky_deep <= too_deep | (sticky_deep & ~(clear & request_data[16]));
      sticky_empty <= empty_bank | (sticky_empty & ~(clear & request_data[17]));
      sticky_dropped <= (|drop_seen) | (sticky_dropped & ~(clear & request_data[18]));
      for (int s = 0; s < SLICES; s++) begin
        if (drop_seen[s] && drop_count[s] != '1) begin
          drop_count[s] <= drop_count[s] + DROP_BITS'(1);
        end
      end
    end
  end

endmodule
