// Verdict merge, output queue and drain counts at the east end of the band.
module sgc_merge
  import sgc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // SLICE VERDICTS
  input  logic [SLICES-1:0]                    hv_valid,
  input  logic [SLICES-1:0][TAG_BITS-1:0]      hv_tag,
  input  logic [SLICES-1:0][RESULT_BITS-1:0]   hv_result,
  input  logic [SLICES-1:0]                    hv_bank,

  // SLOT AND DRAIN EVENTS FROM THE INGRESS
  input  logic                                 slot_used,
  input  logic                                 ingress_valid,
  input  logic                                 ingress_bank,

  // VERDICT PORT
  output logic                                 vrd_valid,
  input  logic                                 vrd_ready,
  output logic [TAG_BITS-1:0]                  vrd_tag,
  output logic [RESULT_BITS-1:0]               vrd_result,

  output logic [1:0]                           out_credit,
  output logic [1:0]                           drained
);

  localparam int QUEUE = OUT_DEPTH - 1;                // entries behind O
  localparam int POINTER_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS = $clog2(QUEUE + 1);
  localparam int DRAIN_BITS = 8;

  logic [3:0] slot_delay;                              // slot marks of edges 2 to 5
  logic any_verdict;
  logic [TAG_BITS-1:0] verdict_tag;
  logic [RESULT_BITS-1:0] verdict_result;
  logic verdict_bank;

  logic merge_valid;
  logic merge_unused;                                  // the slot in M took a credit and has no verdict
  logic [TAG_BITS-1:0] merge_tag;
  logic [RESULT_BITS-1:0] merge_result;
  logic merge_bank;
  logic merge_clock;

  logic leaving;
  logic head_free;
  logic queue_empty;
  logic take_queue;
  logic take_merge;
  logic push;
  logic head_load;
  logic head_clock;
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS-1:0] queue_write;
  logic [COUNT_BITS-1:0] queue_count;
  logic [TAG_BITS+RESULT_BITS-1:0] queue_entry [QUEUE];
  logic [TAG_BITS+RESULT_BITS-1:0] queue_head;

  logic [1:0][DRAIN_BITS-1:0] drain_count;
  logic [1:0] drain_up;
  logic [1:0] drain_down;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // SLOT MARKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[2:0], slot_used};
    end
  end

  // M REGISTER
  always_comb begin
    verdict_tag = '0;
    verdict_result = '0;
    verdict_bank = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      verdict_tag = verdict_tag | (hv_tag[s] & {TAG_BITS{hv_valid[s]}});
      verdict_result = verdict_result | (hv_result[s] & {RESULT_BITS{hv_valid[s]}});
      verdict_bank = verdict_bank | (hv_bank[s] & hv_valid[s]);
    end
  end

  assign any_verdict = |hv_valid;

  sgc_icg u_merge_gate (
    .clk         (clk),
    .enable      (any_verdict),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_tag <= verdict_tag;
    merge_result <= verdict_result;
    merge_bank <= verdict_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_unused <= 1'b0;
    end else begin
      merge_valid <= any_verdict;
      merge_unused <= slot_delay[3] & ~any_verdict;
    end
  end

  // OUTPUT QUEUE
  // O is the head, so a verdict in M only goes straight to O when nothing older waits behind it.
  assign leaving = vrd_valid & vrd_ready;
  assign head_free = ~vrd_valid | vrd_ready;
  assign queue_empty = queue_count == '0;
  assign take_queue = head_free & ~queue_empty;
  assign take_merge = head_free & queue_empty & merge_valid;
  assign push = merge_valid & ~take_merge;
  assign head_load = take_queue | take_merge;

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic entry_clock;
    logic [TAG_BITS+RESULT_BITS-1:0] entry;

    sgc_icg u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {merge_tag, merge_result};
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (take_queue) begin
        queue_read <= advance(queue_read);
      end
      if (push) begin
        queue_write <= advance(queue_write);
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(take_queue);
    end
  end

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE; e++) begin
      queue_head = queue_head | (queue_entry[e] & {(TAG_BITS + RESULT_BITS){queue_read == POINTER_BITS'(e)}});
    end
  end

  // O REGISTER
  sgc_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (queue_empty) begin
      {vrd_tag, vrd_result} <= {merge_tag, merge_result};
    end else begin
      {vrd_tag, vrd_result} <= queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= '0;
    end else begin
      out_credit <= 2'(leaving) + 2'(merge_unused);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= head_load | ~head_free;
    end
  end

  // DRAIN COUNTS
  // The counters take the increment from I and the decrement from M one edge late, so the drained
  // flags add both back in.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_up[b] = ingress_valid && ingress_bank == 1'(b);
      drain_down[b] = merge_valid && merge_bank == 1'(b);
      drained[b] = drain_up[b] ? 1'b0
                 : drain_down[b] ? drain_count[b] == DRAIN_BITS'(1)
                 : drain_count[b] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        drain_count[b] <= drain_count[b] + DRAIN_BITS'(drain_up[b]) - DRAIN_BITS'(drain_down[b]);
      end
    end
  end

  // CHECKS
  // A check starts two edges after the reset has been seen, so that a random power-up state is not checked.
  one_verdict : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
    $onehot0(hv_valid));

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) && push |-> queue_count < COUNT_BITS'(QUEUE));

  for (genvar b = 0; b < 2; b++) begin : g_drain_check
    drain_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
      !(drain_down[b] && !drain_up[b] && drain_count[b] == '0) &&
      !(drain_up[b] && !drain_down[b] && drain_count[b] == '1));
  end

endmodule
