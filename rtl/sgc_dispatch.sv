// Dispatch registers D and W3 and the reset register placed below one slice.
module sgc_dispatch
  import sgc_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // H REGISTER
  input  logic                     hash_valid,
  input  logic [1:0]               hash_slice,
  input  logic [KEY_BITS-1:0]      hash_key,
  input  logic [TAG_BITS-1:0]      hash_tag,
  input  logic [META_BITS-1:0]     hash_meta,
  input  logic [GEN_BITS-1:0]      hash_gen,
  input  logic [SET_BITS-1:0]      hash_set,

  // W2 REGISTER
  input  logic                     walk_valid,
  input  logic [1:0]               walk_slice,
  input  logic                     walk_install,
  input  logic [SET_BITS-1:0]      walk_set,
  input  logic                     walk_way,
  input  logic [GEN_BITS-1:0]      walk_gen,
  input  logic [TAG_BITS-1:0]      walk_tag,
  input  logic [RESULT_BITS-1:0]   walk_result,

  // SLICE PORTS
  output logic                     slice_rst_n,
  output logic                     lk_valid,
  output logic [KEY_BITS-1:0]      lk_key,
  output logic [TAG_BITS-1:0]      lk_tag,
  output logic [META_BITS-1:0]     lk_meta,
  output logic [GEN_BITS-1:0]      lk_gen,
  output logic [SET_BITS-1:0]      lk_set,
  output logic                     wk_valid,
  output logic                     wk_install,
  output logic [SET_BITS-1:0]      wk_set,
  output logic                     wk_way,
  output logic [GEN_BITS-1:0]      wk_gen,
  output logic [TAG_BITS-1:0]      wk_tag,
  output logic [RESULT_BITS-1:0]   wk_result
);

  logic lookup_load;
  logic walk_load;
  logic lookup_clock;
  logic walk_clock;

  assign lookup_load = hash_valid && hash_slice == SLICE;
  assign walk_load = walk_valid && walk_slice == SLICE;

  // SLICE RESET
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // D REGISTER
  sgc_icg u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lk_key <= hash_key;
    lk_tag <= hash_tag;
    lk_meta <= hash_meta;
    lk_gen <= hash_gen;
    lk_set <= hash_set;
  end

  // W3 REGISTER
  sgc_icg u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    wk_install <= walk_install;
    wk_set <= walk_set;
    wk_way <= walk_way;
    wk_gen <= walk_gen;
    wk_tag <= walk_tag;
    wk_result <= walk_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      wk_valid <= 1'b0;
    end else begin
      lk_valid <= lookup_load;
      wk_valid <= walk_load;
    end
  end

  // CHECKS
  // A check starts two edges after the reset has been seen, so that a random power-up state is not checked.
  one_operation : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
    !(lk_valid && wk_valid));

endmodule
