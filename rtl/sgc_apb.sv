// APB slave with the local registers and the pclk side of the core handshake.
module sgc_apb
  import sgc_pkg::*;
(
  input  logic                          pclk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // APB PORT
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // CORE HANDSHAKE
  output logic                          request,
  output logic [2:0]                    request_op,
  output logic [NODE_INDEX_BITS-1:0]    request_node,
  output logic [NODE_BITS-1:0]          request_data,
  input  logic                          acknowledge,
  input  logic                          response_error,
  input  logic [NODE_BITS-1:0]          response_data,

  // CORE RESET
  input  logic                          core_flag,
  output logic                          flag_ack,
  input  logic                          core_rst_n
);

  // register word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] CORE_STATUS = 10'h002;
  localparam logic [9:0] COMMIT = 10'h003;
  localparam logic [9:0] NODE_ADDR = 10'h004;
  localparam logic [9:0] NODE_DATA_LO = 10'h005;
  localparam logic [9:0] NODE_DATA_HI = 10'h006;
  localparam logic [9:0] NODE_CMD = 10'h007;
  localparam logic [9:0] DROP_COUNT = 10'h008;

  // core operations, also decoded by the core registers
  localparam logic [2:0] OP_STATUS_READ = 3'd0;
  localparam logic [2:0] OP_STATUS_CLEAR = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_NODE_WRITE = 3'd3;
  localparam logic [2:0] OP_NODE_READ = 3'd4;
  localparam logic [2:0] OP_DROP_READ = 3'd5;

  logic [9:0] word;
  logic setup;
  logic access;
  logic completing;
  logic core_access;
  logic [2:0] core_op;
  logic local_error;
  logic [31:0] local_data;
  logic start;
  logic finish;
  logic abandon;
  logic held_clock;

  logic ack_seen;
  logic flag_seen;
  logic core_running;
  logic reset_seen;                                    // CORE_RESET_SEEN
  logic [NODE_INDEX_BITS-1:0] node_index;
  logic [31:0] node_low;
  logic [31:0] node_high;

  // CROSSINGS
  // The acknowledge synchronizer resets to 1, so after an APB reset no core access starts
  // until the core has dropped an acknowledge it may still hold.
  sgc_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (ack_seen)
  );

  sgc_sync #(.RESET_VALUE(1'b0)) u_flag_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_flag),
    .sync_out (flag_seen)
  );

  sgc_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // DECODE
  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign completing = access & apb_pready;

  always_comb begin
    core_access = 1'b0;
    core_op = OP_STATUS_READ;
    local_error = 1'b0;
    local_data = '0;
    case (word)
      CTRL: begin
        local_data = '0;
      end
      STATUS: begin
        local_data = {30'b0, ~core_running, reset_seen};
      end
      CORE_STATUS: begin
        core_access = 1'b1;
        core_op = apb_pwrite ? OP_STATUS_CLEAR : OP_STATUS_READ;
      end
      COMMIT: begin
        core_access = apb_pwrite;
        core_op = OP_COMMIT;
      end
      NODE_ADDR: begin
        local_data = {22'b0, node_index};
      end
      NODE_DATA_LO: begin
        local_data = node_low;
      end
      NODE_DATA_HI: begin
        local_data = node_high;
      end
      NODE_CMD: begin
        if (apb_pwrite) begin
          if (apb_pwdata == 32'd1) begin
            core_access = 1'b1;
            core_op = OP_NODE_WRITE;
          end else if (apb_pwdata == 32'd2) begin
            core_access = 1'b1;
            core_op = OP_NODE_READ;
          end else begin
            local_error = 1'b1;
          end
        end
      end
      DROP_COUNT: begin
        core_access = ~apb_pwrite;
        core_op = OP_DROP_READ;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // TRANSFER CONTROL
  // Local registers answer from the setup phase so that pready is high in the first access cycle, and
  // from the access phase when the setup phase fell inside the reset.
  // A core access is refused there too while CORE_RESET_SEEN is set, and then never starts, because the core may
  // already have cleared its flag when the request arrives.
  assign start = access & ~apb_pready & core_access & ~request & ~ack_seen & ~reset_seen;
  assign finish = request & ack_seen;

  // A core reset answers an open core access with an error at once instead of after the reset, and the
  // request falls, which cancels it. The core reacts to the fall within a few clk cycles, well inside
  // the two pclk cycles before another access can start, so a late acknowledge still blocks that start.
  assign abandon = request & flag_seen;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if ((setup || (access && !apb_pready && !request)) && (!core_access || reset_seen)) begin
        apb_pready <= 1'b1;
        apb_pslverr <= local_error | core_access;
        apb_prdata <= local_data;
      end
      if (abandon) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (finish) begin
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data[31:0];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish || abandon) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      flag_ack <= 1'b0;
    end else begin
      flag_ack <= flag_seen;
    end
  end

  // HELD REQUEST
  sgc_icg u_held_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    request_op <= core_op;
    request_node <= node_index;
    request_data <= (core_op == OP_STATUS_CLEAR) ? {32'b0, apb_pwdata} : {node_high, node_low};
  end

  // LOCAL REGISTERS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
      node_index <= '0;
      node_low <= '0;
      node_high <= '0;
    end else begin
      if (flag_seen) begin
        reset_seen <= 1'b1;
      end else if (completing && apb_pwrite && word == STATUS && apb_pwdata[0]) begin
        reset_seen <= 1'b0;
      end
      if (completing && apb_pwrite && !apb_pslverr) begin
        case (word)
          NODE_ADDR: node_index <= apb_pwdata[NODE_INDEX_BITS-1:0];
          NODE_DATA_LO: node_low <= apb_pwdata;
          NODE_DATA_HI: node_high <= apb_pwdata;
          default: begin
          end
        endcase
      end
      if (finish && !abandon && request_op == OP_NODE_READ && !response_error) begin
        {node_high, node_low} <= response_data;
      end
    end
  end

endmodule
