// Write buffer of the flow-cache slice: merges writes by set and drains the oldest first.
module sgc_slice_wbuf
  import sgc_pkg::*;
#(
  localparam int WAY_META_BITS = 32,
  localparam int SET_DATA_BITS = 2 * (KEY_BITS + WAY_META_BITS),
  localparam int ENTRIES = WB_CREDITS + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     w_write,
  input  logic                     w_scrub,
  input  logic [SET_BITS-1:0]      w_set,
  input  logic [SET_DATA_BITS-1:0] w_data,

  input  logic                     r_valid,
  input  logic [SET_BITS-1:0]      r_set,
  output logic                     hit,
  output logic [SET_DATA_BITS-1:0] hit_data,

  output logic [1:0]               drain_bank,     // bank written from the buffer at this edge
  output logic [SET_BITS-2:0]      drain_row,
  output logic [SET_DATA_BITS-1:0] drain_data,

  output logic [1:0]               credit_return,
  output logic                     scrub_held       // an entry taken by a scrub write is left
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] credit;       // entry returns a write credit when written
  logic [ENTRIES-1:0] scrub;        // entry was taken by a scrub write
  logic [ENTRIES-1:0] ahead [ENTRIES];  // ahead[i][j]: entry j is older than entry i
  logic               drain_credit;

  logic [SET_BITS-1:0]      entry_set [ENTRIES];
  logic [SET_DATA_BITS-1:0] entry_data [ENTRIES];

  // LOOKUP MATCH
  logic [ENTRIES-1:0] r_match;

  always_comb begin
    hit_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      r_match[entry] = valid[entry] && entry_set[entry] == r_set;
      hit_data |= {SET_DATA_BITS{r_match[entry]}} & entry_data[entry];
    end
  end

  assign hit = |r_match;

  // DRAIN SELECT
  // Find the oldest entry overall and in each bank from the buffer alone, and let stage R pick
  // among them last, to keep its set off the path to the SRAM pins.
  logic [ENTRIES-1:0] in_bank1;
  logic [ENTRIES-1:0] oldest_any;
  logic [ENTRIES-1:0] oldest_bank0;
  logic [ENTRIES-1:0] oldest_bank1;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] candidates_bank0;
  logic [ENTRIES-1:0] candidates_bank1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      in_bank1[entry] = entry_set[entry][0];
    end
  end

  assign candidates_bank0 = valid & ~in_bank1;
  assign candidates_bank1 = valid & in_bank1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_any[entry] = valid[entry] && !(|(ahead[entry] & valid));
      oldest_bank0[entry] = candidates_bank0[entry] && !(|(ahead[entry] & candidates_bank0));
      oldest_bank1[entry] = candidates_bank1[entry] && !(|(ahead[entry] & candidates_bank1));
    end
  end

  always_comb begin
    if (!r_valid) begin
      leaving = oldest_any;
      drain_bank[0] = |valid && !(|(oldest_any & in_bank1));
      drain_bank[1] = |(oldest_any & in_bank1);
      drain_credit = |(oldest_any & credit);
    end else if (r_set[0]) begin
      leaving = oldest_bank0;
      drain_bank[0] = |candidates_bank0;
      drain_bank[1] = 1'b0;
      drain_credit = |(oldest_bank0 & credit);
    end else begin
      leaving = oldest_bank1;
      drain_bank[0] = 1'b0;
      drain_bank[1] = |candidates_bank1;
      drain_credit = |(oldest_bank1 & credit);
    end
  end

  // An empty select gives zero data, which the reset clearing writes.
  always_comb begin
    drain_row = '0;
    drain_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_row |= {SET_BITS-1{leaving[entry]}} & entry_set[entry][SET_BITS-1:1];
      drain_data |= {SET_DATA_BITS{leaving[entry]}} & entry_data[entry];
    end
  end

  // MERGE OR ALLOCATE
  logic [ENTRIES-1:0] w_match;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] load;
  logic               merge;

  // A write never merges into the entry leaving at the same edge, and takes a new one instead.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      w_match[entry] = valid[entry] && !leaving[entry] && entry_set[entry] == w_set;
    end
  end

  always_comb begin
    free_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign merge = w_write && |w_match;
  assign allocate = (w_write && !merge) ? free_first : '0;
  assign load = allocate | (w_write ? w_match : '0);

  assign credit_return = 2'(merge && !w_scrub) + 2'(drain_credit);
  assign scrub_held = |(valid & scrub);

  // ENTRY STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      credit <= '0;
      scrub <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        ahead[entry] <= '0;
      end
    end else begin
      valid <= (valid & ~leaving) | allocate;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate[entry]) begin
          credit[entry] <= !w_scrub;
          scrub[entry] <= w_scrub;
          ahead[entry] <= valid & ~leaving & ~(ENTRIES'(1) << entry);
        end else begin
          ahead[entry] <= ahead[entry] & ~allocate;
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                     entry_clk;
    logic [SET_BITS-1:0]      set_q;
    logic [SET_DATA_BITS-1:0] data_q;

    sgc_icg u_icg (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= w_set;
      data_q <= w_data;
    end

    assign entry_set[entry] = set_q;
    assign entry_data[entry] = data_q;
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

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(w_write && !merge && valid == '1))
    else $error("write buffer occupancy above its depth");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(r_match) && $onehot0(w_match))
    else $error("write buffer holds one set twice");

endmodule
