// Metadata clearing after reset and the scrub passes of the flow-cache slice.
module sgc_slice_scrub
  import sgc_pkg::*;
#(
  localparam int ROW_BITS = SET_BITS - 1,
  localparam int WAIT_BITS = $clog2(SCRUB_WAIT)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ctl_scrub_start,
  input  logic                lk_valid,
  input  logic                wk_valid,
  input  logic                busy,         // a scrub step or its write is still held
  input  logic                r_scrub,

  output logic                step,
  output logic [SET_BITS-1:0] step_set,
  output logic                clearing,
  output logic [ROW_BITS-1:0] clear_row,
  output logic                ctl_scrub_done,
  output logic                ctl_slot_req
);

  logic                 issuing;
  logic                 issuing_next;
  logic                 clearing_next;
  logic [WAIT_BITS-1:0] starved;

  // RESET CLEARING
  assign clearing_next = clearing && clear_row != '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else begin
      clearing <= clearing_next;
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
      end
    end
  end

  // STEP ISSUE
  // Advance the set counter and the pass state from the step in stage R, to keep the late
  // lk_valid and wk_valid off their paths. The busy input holds the next step back until then.
  assign step = issuing && !clearing && !lk_valid && !wk_valid && !busy;
  assign issuing_next = ctl_scrub_start || (issuing && !(r_scrub && step_set == '1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step_set <= '0;
    end else begin
      issuing <= issuing_next;
      if (ctl_scrub_start) begin
        step_set <= '0;
      end else if (r_scrub) begin
        step_set <= step_set + 1'b1;
      end
    end
  end

  // STARVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= '0;
      ctl_slot_req <= 1'b0;
    end else if (!issuing || r_scrub || ctl_scrub_start) begin
      starved <= '0;
      ctl_slot_req <= 1'b0;
    end else begin
      starved <= starved + 1'b1;
      ctl_slot_req <= starved == WAIT_BITS'(SCRUB_WAIT - 1);
    end
  end

  // PASS STATUS
  // The pass ends when its last step leaves stage C, because that step reads the generation there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_scrub_done <= 1'b0;
    end else begin
      ctl_scrub_done <= !clearing_next && !issuing_next && !r_scrub;
    end
  end

endmodule
