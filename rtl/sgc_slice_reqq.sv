// Walk request queue of the flow-cache slice and its walker credits.
module sgc_slice_reqq
  import sgc_pkg::*;
#(
  parameter int ENTRIES = 17,
  localparam int REQUEST_BITS = KEY_BITS + TAG_BITS + META_BITS + GEN_BITS + SET_BITS + 2,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1),
  localparam int CREDIT_BITS = $clog2(WALKER_BUFFER + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [REQUEST_BITS-1:0] request,

  input  logic                    rq_credit,
  output logic                    send,
  output logic                    rq_valid,
  output logic [REQUEST_BITS-1:0] rq_request
);

  logic [ENTRIES-1:0]     head;       // one-hot read position
  logic [ENTRIES-1:0]     tail;       // one-hot write position
  logic [COUNT_BITS-1:0]  count;
  logic [CREDIT_BITS-1:0] credits;

  logic [REQUEST_BITS-1:0] entry_request [ENTRIES];
  logic [REQUEST_BITS-1:0] head_request;

  // SEND
  assign send = count != '0 && credits != '0;

  always_comb begin
    head_request = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_request |= {REQUEST_BITS{head[entry]}} & entry_request[entry];
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      count <= '0;
      credits <= CREDIT_BITS'(WALKER_BUFFER);
      rq_valid <= 1'b0;
    end else begin
      if (send) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (push) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(send);
      credits <= credits + CREDIT_BITS'(rq_credit) - CREDIT_BITS'(send);
      rq_valid <= send;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                    entry_clk;
    logic [REQUEST_BITS-1:0] request_q;

    sgc_icg u_icg (
      .clk         (clk),
      .enable      (push && tail[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_q <= request;
    end

    assign entry_request[entry] = request_q;
  end

  // OUTPUT REGISTER
  logic out_clk;

  sgc_icg u_icg_out (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rq_request <= head_request;
  end

  // CHECKS
  // Simulation may start from a random state, so the checks begin once the reset has been held for
  // eight cycles, which flushes random values out of the reset's own registers too.
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n != 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(push && !send && count == COUNT_BITS'(ENTRIES)))
    else $error("request queue occupancy above its depth");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) rq_valid |-> $past(credits) != '0)
    else $error("rq_valid without a walker credit");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(rq_credit && !send && credits == CREDIT_BITS'(WALKER_BUFFER)))
    else $error("walker credit returned beyond its buffer");

endmodule
