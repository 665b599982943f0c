// Rule node memory: two banks of four 256 x 64 macros, with a walker port and a host port.
module sgc_nodemem
  import sgc_pkg::*;
(
  input  logic                          clk,

  // WALKER PORT
  input  logic                          walk_enable,
  input  logic                          walk_bank,
  input  logic [NODE_INDEX_BITS-1:0]    walk_node,
  output logic [NODE_BITS-1:0]          walk_data,

  // HOST PORT
  input  logic                          host_enable,
  input  logic                          host_write,
  input  logic                          host_bank,
  input  logic [NODE_INDEX_BITS-1:0]    host_node,
  input  logic [NODE_BITS-1:0]          host_write_data,
  output logic [NODE_BITS-1:0]          host_read_data
);

  localparam int MACROS = 8;

  logic [MACROS-1:0] walk_select;
  logic [MACROS-1:0] host_select;
  logic [MACROS-1:0] walk_reading;                  // macro read for the walker at the last edge
  logic [MACROS-1:0] host_reading;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0][7:0] macro_address;
  logic [MACROS-1:0][NODE_BITS-1:0] macro_data;

  // MACRO SELECT
  // The host only reaches the idle bank once it is drained, so the two ports never meet on a macro.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      walk_select[m] = walk_enable && {walk_bank, walk_node[9:8]} == 3'(m);
      host_select[m] = host_enable && {host_bank, host_node[9:8]} == 3'(m);
      macro_enable[m] = walk_select[m] | host_select[m];
      macro_write[m] = host_select[m] & host_write;
      macro_address[m] = host_select[m] ? host_node[7:0] : walk_node[7:0];
    end
  end

  always_ff @(posedge clk) begin
    walk_reading <= walk_select;
    host_reading <= host_select & ~{MACROS{host_write}};
  end

  // READ DATA
  always_comb begin
    walk_data = '0;
    host_read_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      walk_data = walk_data | (macro_data[m] & {NODE_BITS{walk_reading[m]}});
      host_read_data = host_read_data | (macro_data[m] & {NODE_BITS{host_reading[m]}});
    end
  end

  // MACROS
  sgc_sram_256x64 u_bank0_macro0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (host_write_data),
    .read_data  (macro_data[0])
  );

  sgc_sram_256x64 u_bank0_macro1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (host_write_data),
    .read_data  (macro_data[1])
  );

  sgc_sram_256x64 u_bank0_macro2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (host_write_data),
    .read_data  (macro_data[2])
  );

  sgc_sram_256x64 u_bank0_macro3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (host_write_data),
    .read_data  (macro_data[3])
  );

  sgc_sram_256x64 u_bank1_macro0 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (host_write_data),
    .read_data  (macro_data[4])
  );

  sgc_sram_256x64 u_bank1_macro1 (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (host_write_data),
    .read_data  (macro_data[5])
  );

  sgc_sram_256x64 u_bank1_macro2 (
    .clk        (clk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (host_write_data),
    .read_data  (macro_data[6])
  );

  sgc_sram_256x64 u_bank1_macro3 (
    .clk        (clk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (host_write_data),
    .read_data  (macro_data[7])
  );

endmodule
