// Flow-cache slice: a two-way set-associative cache of 512 sets in two SRAM banks.
module sgc_slice
  import sgc_pkg::*;
#(
  parameter int REQ_DEPTH = SLICE_REQ_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         lk_valid,
  input  logic [127:0] lk_key,
  input  logic [15:0]  lk_tag,
  input  logic [7:0]   lk_meta,
  input  logic [3:0]   lk_gen,
  input  logic [8:0]   lk_set,
  input  logic         wk_valid,
  input  logic         wk_install,
  input  logic [8:0]   wk_set,
  input  logic         wk_way,
  input  logic [3:0]   wk_gen,
  input  logic [15:0]  wk_tag,
  input  logic [23:0]  wk_result,
  output logic         hv_valid,
  output logic [15:0]  hv_tag,
  output logic [23:0]  hv_result,
  output logic         hv_bank,
  output logic         rq_valid,
  output logic [127:0] rq_key,
  output logic [15:0]  rq_tag,
  output logic [7:0]   rq_meta,
  output logic [3:0]   rq_gen,
  output logic [8:0]   rq_set,
  output logic         rq_way,
  output logic         rq_install,
  input  logic         rq_credit,
  output logic [1:0]   lk_credit,
  output logic [1:0]   wb_credit,
  input  logic [3:0]   ctl_gen,
  input  logic         ctl_scrub_start,
  input  logic         cfg_spare,
  output logic         ctl_scrub_done,
  output logic         ctl_slot_req,
  output logic         ctl_drop
);

  localparam int LK_CREDITS = REQ_DEPTH + RQ_SKID;
  localparam int WAY_META_BITS = 32;
  localparam int SET_DATA_BITS = 2 * (KEY_BITS + WAY_META_BITS);
  localparam int REQUEST_BITS = KEY_BITS + TAG_BITS + META_BITS + GEN_BITS + SET_BITS + 2;
  localparam int ROW_BITS = SET_BITS - 1;
  localparam int LK_OWED_BITS = $clog2(LK_CREDITS + 3);
  localparam int WB_OWED_BITS = $clog2(WB_CREDITS + 4);

  assign scan_out = '0;

  // RESET
  // Register the reset once more, because it comes in late in the cycle and fans out to every control register.
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // PIPELINE
  logic                     r_valid;
  logic                     r_scrub;
  logic [SET_BITS-1:0]      r_set;
  logic                     c_scrub;
  logic                     w_write;
  logic                     w_scrub;
  logic [SET_BITS-1:0]      w_set;
  logic [SET_DATA_BITS-1:0] w_data;
  logic                     w_walk;
  logic [REQUEST_BITS-1:0]  w_request;
  logic                     lookup_return;
  logic                     write_return;

  logic                     wb_hit;
  logic [SET_DATA_BITS-1:0] wb_hit_data;
  logic [SET_DATA_BITS-1:0] bank0_data;
  logic [SET_DATA_BITS-1:0] bank1_data;

  logic                     scrub_step;
  logic [SET_BITS-1:0]      scrub_set;

  sgc_slice_pipe u_pipe (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .lk_valid      (lk_valid),
    .lk_key        (lk_key),
    .lk_tag        (lk_tag),
    .lk_meta       (lk_meta),
    .lk_gen        (lk_gen),
    .lk_set        (lk_set),
    .wk_valid      (wk_valid),
    .wk_install    (wk_install),
    .wk_set        (wk_set),
    .wk_way        (wk_way),
    .wk_gen        (wk_gen),
    .wk_tag        (wk_tag),
    .wk_result     (wk_result),
    .scrub_step    (scrub_step),
    .scrub_set     (scrub_set),
    .scrub_gen     (ctl_gen),
    .r_valid       (r_valid),
    .r_scrub       (r_scrub),
    .r_set         (r_set),
    .wb_hit        (wb_hit),
    .wb_hit_data   (wb_hit_data),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .c_scrub       (c_scrub),
    .w_write       (w_write),
    .w_scrub       (w_scrub),
    .w_set         (w_set),
    .w_data        (w_data),
    .w_walk        (w_walk),
    .w_request     (w_request),
    .hv_valid      (hv_valid),
    .hv_tag        (hv_tag),
    .hv_result     (hv_result),
    .hv_bank       (hv_bank),
    .ctl_drop      (ctl_drop),
    .lookup_return (lookup_return),
    .write_return  (write_return)
  );

  // WRITE BUFFER
  logic [1:0]               drain_bank;
  logic [ROW_BITS-1:0]      drain_row;
  logic [SET_DATA_BITS-1:0] drain_data;
  logic [1:0]               buffer_return;
  logic                     scrub_held;

  sgc_slice_wbuf u_wbuf (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .w_write       (w_write),
    .w_scrub       (w_scrub),
    .w_set         (w_set),
    .w_data        (w_data),
    .r_valid       (r_valid),
    .r_set         (r_set),
    .hit           (wb_hit),
    .hit_data      (wb_hit_data),
    .drain_bank    (drain_bank),
    .drain_row     (drain_row),
    .drain_data    (drain_data),
    .credit_return (buffer_return),
    .scrub_held    (scrub_held)
  );

  // REQUEST QUEUE
  logic                    send;
  logic [REQUEST_BITS-1:0] rq_request;

  sgc_slice_reqq #(
    .ENTRIES (LK_CREDITS)
  ) u_reqq (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .push       (w_walk),
    .request    (w_request),
    .rq_credit  (rq_credit),
    .send       (send),
    .rq_valid   (rq_valid),
    .rq_request (rq_request)
  );

  assign {rq_install, rq_way, rq_set, rq_gen, rq_meta, rq_tag, rq_key} = rq_request;

  // SCRUB AND RESET CLEARING
  logic                clearing;
  logic [ROW_BITS-1:0] clear_row;
  logic                scrub_busy;

  assign scrub_busy = r_scrub || c_scrub || (w_write && w_scrub) || scrub_held;

  sgc_slice_scrub u_scrub (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .ctl_scrub_start (ctl_scrub_start),
    .lk_valid        (lk_valid),
    .wk_valid        (wk_valid),
    .busy            (scrub_busy),
    .r_scrub         (r_scrub),
    .step            (scrub_step),
    .step_set        (scrub_set),
    .clearing        (clearing),
    .clear_row       (clear_row),
    .ctl_scrub_done  (ctl_scrub_done),
    .ctl_slot_req    (ctl_slot_req)
  );

  // MEMORY PORTS
  logic [1:0]          bank_read;
  logic [1:0]          bank_write;
  logic [1:0]          bank_enable;
  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] bank_address [2];

  assign write_row = clearing ? clear_row : drain_row;

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign bank_read[bank] = r_valid && r_set[0] == bank;
    assign bank_write[bank] = clearing || drain_bank[bank];
    assign bank_enable[bank] = bank_read[bank] || bank_write[bank];
    assign bank_address[bank] = bank_write[bank] ? write_row : r_set[SET_BITS-1:1];
  end

  // MEMORIES
  sgc_sram_256x128 u_key_way0_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (drain_data[KEY_BITS-1:0]),
    .read_data  (bank0_data[KEY_BITS-1:0])
  );

  sgc_sram_256x128 u_key_way1_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (drain_data[2*KEY_BITS-1:KEY_BITS]),
    .read_data  (bank0_data[2*KEY_BITS-1:KEY_BITS])
  );

  sgc_sram_256x64 u_meta_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (drain_data[SET_DATA_BITS-1:2*KEY_BITS]),
    .read_data  (bank0_data[SET_DATA_BITS-1:2*KEY_BITS])
  );

  sgc_sram_256x128 u_key_way0_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (drain_data[KEY_BITS-1:0]),
    .read_data  (bank1_data[KEY_BITS-1:0])
  );

  sgc_sram_256x128 u_key_way1_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (drain_data[2*KEY_BITS-1:KEY_BITS]),
    .read_data  (bank1_data[2*KEY_BITS-1:KEY_BITS])
  );

  sgc_sram_256x64 u_meta_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (drain_data[SET_DATA_BITS-1:2*KEY_BITS]),
    .read_data  (bank1_data[SET_DATA_BITS-1:2*KEY_BITS])
  );

  // CREDIT RETURNS
  // Three write credits can come back in one cycle, against two on the port. The excess waits
  // in the owed count, which also holds the credits given out after reset.
  logic [LK_OWED_BITS-1:0] lk_owed;
  logic [LK_OWED_BITS-1:0] lk_early;
  logic [LK_OWED_BITS-1:0] lk_owed_next [2];
  logic [1:0]              lk_now [2];
  logic [WB_OWED_BITS-1:0] wb_owed;
  logic [WB_OWED_BITS-1:0] wb_early;
  logic [WB_OWED_BITS-1:0] wb_owed_next [2];
  logic [1:0]              wb_now [2];

  // Both outcomes of the late stage C return
  assign lk_early = lk_owed + LK_OWED_BITS'(send);
  assign wb_early = wb_owed + WB_OWED_BITS'(buffer_return);

  for (genvar late = 0; late < 2; late++) begin : g_return
    logic [LK_OWED_BITS-1:0] lk_total;
    logic [WB_OWED_BITS-1:0] wb_total;

    assign lk_total = lk_early + LK_OWED_BITS'(late);
    assign wb_total = wb_early + WB_OWED_BITS'(late);

    always_comb begin
      if (clearing) begin
        lk_now[late] = 2'd0;
        wb_now[late] = 2'd0;
      end else begin
        lk_now[late] = lk_total >= 2 ? 2'd2 : lk_total[1:0];
        wb_now[late] = wb_total >= 2 ? 2'd2 : wb_total[1:0];
      end
    end

    assign lk_owed_next[late] = lk_total - LK_OWED_BITS'(lk_now[late]);
    assign wb_owed_next[late] = wb_total - WB_OWED_BITS'(wb_now[late]);
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      lk_owed <= LK_OWED_BITS'(LK_CREDITS);
      wb_owed <= WB_OWED_BITS'(WB_CREDITS);
      lk_credit <= 2'd0;
      wb_credit <= 2'd0;
    end else begin
      lk_owed <= lk_owed_next[lookup_return];
      wb_owed <= wb_owed_next[write_return];
      lk_credit <= lk_now[lookup_return];
      wb_credit <= wb_now[write_return];
    end
  end

  // CHECKS
  // Simulation may start from a random state, so the checks begin once the reset has been held for
  // eight cycles, which flushes random values out of the reset's own registers too.
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (slice_rst_n != 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || slice_rst_n !== 1'b1) !(lk_valid && wk_valid))
    else $error("lookup and walker operation at stage R together");

  assert property (@(posedge clk) disable iff (!checks_armed || slice_rst_n !== 1'b1) !(clearing && r_valid))
    else $error("operation during the reset clearing");

  assert property (@(posedge clk) disable iff (!checks_armed || slice_rst_n !== 1'b1) !(bank_read[0] && bank_write[0]) && !(bank_read[1] && bank_write[1]))
    else $error("bank read and written in one cycle");

endmodule
