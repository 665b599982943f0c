// Reset synchronizer: both edges of the reset reach the domain on its clock.
module sgc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // No scan flop has an asynchronous reset, so assertion is synchronous too.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = second_stage;

endmodule
