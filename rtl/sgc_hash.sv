// Flow hash and the H stage of the descriptor path.
module sgc_hash
  import sgc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INGRESS REGISTER
  input  logic                   ingress_valid,
  input  logic [KEY_BITS-1:0]    ingress_key,
  input  logic [TAG_BITS-1:0]    ingress_tag,
  input  logic [META_BITS-1:0]   ingress_meta,
  input  logic [GEN_BITS-1:0]    ingress_gen,
  output logic [1:0]             ingress_slice,

  // H REGISTER
  output logic                   hash_valid,
  output logic [KEY_BITS-1:0]    hash_key,
  output logic [TAG_BITS-1:0]    hash_tag,
  output logic [META_BITS-1:0]   hash_meta,
  output logic [GEN_BITS-1:0]    hash_gen,
  output logic [1:0]             hash_slice,
  output logic [SET_BITS-1:0]    hash_set
);

  localparam int WORDS = KEY_BITS / 16;

  logic [15:0] fold;
  logic [SET_BITS-1:0] ingress_set;
  logic hash_clock;

  function automatic logic [15:0] rotate_left(input logic [15:0] word, input int amount);
    return (word << amount) | (word >> (16 - amount));
  endfunction

  // FOLD
  always_comb begin
    fold = '0;
    for (int i = 0; i < WORDS; i++) begin
      fold = fold ^ rotate_left(ingress_key[16*i +: 16], i);
    end
  end

  assign ingress_slice = fold[1:0];
  assign ingress_set = fold[10:2] ^ {4'b0, fold[15:11]};

  // H REGISTER
  sgc_icg u_hash_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clock)
  );

  always_ff @(posedge hash_clock) begin
    hash_key <= ingress_key;
    hash_tag <= ingress_tag;
    hash_meta <= ingress_meta;
    hash_gen <= ingress_gen;
    hash_slice <= ingress_slice;
    hash_set <= ingress_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= ingress_valid;
    end
  end

endmodule
