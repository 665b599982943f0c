// Runs sgc_top from power-up X through both resets and flags any unknown control output.
`timescale 1ns / 1ps
module xprop_tb;

  localparam realtime CLK_HALF = 0.625ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam int SETTLE_CLK_EDGES = 8;       // two synchronizer flops, the slice reset register, output registers
  localparam int SETTLE_PCLK_EDGES = 4;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int RESET_CLK_CYCLES = 48;
  localparam int RUN_CLK_CYCLES = 600;       // past the metadata clearing and the credit returns
  localparam int DESCRIPTORS = 32;
  localparam int DRAIN_CLK_CYCLES = 800;
  localparam int READY_WAIT_LIMIT = 1000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int SHOWN = 12;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_key = '0;
  logic [15:0] desc_tag = '0;
  logic [7:0] desc_meta = '0;
  logic vrd_valid;
  logic vrd_ready = 1'b1;
  logic [15:0] vrd_tag;
  logic [23:0] vrd_result;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  sgc_top dut (.*);

  always #CLK_HALF clk = ~clk;

  initial begin
    #0.3ns;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("unknown: %s = %0b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic sample_core();
    sample("desc_ready", desc_ready);
    sample("vrd_valid", vrd_valid);
    sample("u_slice0.hv_valid", dut.u_slice0.hv_valid);
    sample("u_slice1.hv_valid", dut.u_slice1.hv_valid);
    sample("u_slice2.hv_valid", dut.u_slice2.hv_valid);
    sample("u_slice3.hv_valid", dut.u_slice3.hv_valid);
    sample("u_slice0.rq_valid", dut.u_slice0.rq_valid);
    sample("u_slice1.rq_valid", dut.u_slice1.rq_valid);
    sample("u_slice2.rq_valid", dut.u_slice2.rq_valid);
    sample("u_slice3.rq_valid", dut.u_slice3.rq_valid);
    sample("u_slice0.lk_credit", dut.u_slice0.lk_credit);
    sample("u_slice1.lk_credit", dut.u_slice1.lk_credit);
    sample("u_slice2.lk_credit", dut.u_slice2.lk_credit);
    sample("u_slice3.lk_credit", dut.u_slice3.lk_credit);
    sample("u_slice0.wb_credit", dut.u_slice0.wb_credit);
    sample("u_slice1.wb_credit", dut.u_slice1.wb_credit);
    sample("u_slice2.wb_credit", dut.u_slice2.wb_credit);
    sample("u_slice3.wb_credit", dut.u_slice3.wb_credit);
    sample("u_slice0.ctl_gen", dut.u_slice0.ctl_gen);
    sample("u_slice1.ctl_gen", dut.u_slice1.ctl_gen);
    sample("u_slice2.ctl_gen", dut.u_slice2.ctl_gen);
    sample("u_slice3.ctl_gen", dut.u_slice3.ctl_gen);
    sample("u_slice0.ctl_scrub_start", dut.u_slice0.ctl_scrub_start);
    sample("u_slice1.ctl_scrub_start", dut.u_slice1.ctl_scrub_start);
    sample("u_slice2.ctl_scrub_start", dut.u_slice2.ctl_scrub_start);
    sample("u_slice3.ctl_scrub_start", dut.u_slice3.ctl_scrub_start);
    sample("u_slice0.ctl_scrub_done", dut.u_slice0.ctl_scrub_done);
    sample("u_slice1.ctl_scrub_done", dut.u_slice1.ctl_scrub_done);
    sample("u_slice2.ctl_scrub_done", dut.u_slice2.ctl_scrub_done);
    sample("u_slice3.ctl_scrub_done", dut.u_slice3.ctl_scrub_done);
    sample("u_slice0.ctl_slot_req", dut.u_slice0.ctl_slot_req);
    sample("u_slice1.ctl_slot_req", dut.u_slice1.ctl_slot_req);
    sample("u_slice2.ctl_slot_req", dut.u_slice2.ctl_slot_req);
    sample("u_slice3.ctl_slot_req", dut.u_slice3.ctl_slot_req);
    sample("u_slice0.ctl_drop", dut.u_slice0.ctl_drop);
    sample("u_slice1.ctl_drop", dut.u_slice1.ctl_drop);
    sample("u_slice2.ctl_drop", dut.u_slice2.ctl_drop);
    sample("u_slice3.ctl_drop", dut.u_slice3.ctl_drop);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample_core();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end
  end

  int verdicts = 0;

  always @(posedge clk) begin
    if (vrd_valid === 1'b1 && vrd_ready === 1'b1) begin
      verdicts++;
    end
  end

  // APB ACCESS
  int apb_faults = 0;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge pclk);
    #0.2ns;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.2ns;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      apb_faults++;
      $display("apb: access to 0x%03h did not complete in %0d pclk cycles", address, APB_WAIT_LIMIT);
    end else begin
      $display("apb: %s 0x%03h, prdata %h, pslverr %b", write ? "write" : "read", address, apb_prdata, apb_pslverr);
    end
    #0.2ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // DESCRIPTORS
  // First packets of distinct flows, so that lookups read never-written keys and walks read an uncommitted bank.
  int ready_faults = 0;

  task automatic send_descriptors();
    for (int index = 0; index < DESCRIPTORS; index++) begin
      int waited;
      #0.2ns;
      desc_valid = 1'b1;
      desc_key = {4{32'h9e3779b9 * (index + 1)}};
      desc_tag = 16'(index);
      desc_meta = 8'(index % 4);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (desc_ready !== 1'b1 && waited < READY_WAIT_LIMIT);
      if (desc_ready !== 1'b1) begin
        ready_faults++;
        $display("desc: descriptor %0d not accepted in %0d cycles", index, READY_WAIT_LIMIT);
        break;
      end
    end
    #0.2ns;
    desc_valid = 1'b0;
  endtask

  // RESET AND RUN
  initial begin
    fork
      repeat (SETTLE_CLK_EDGES) @(posedge clk);
      repeat (SETTLE_PCLK_EDGES) @(posedge pclk);
    join
    checking = 1'b1;
  end

  initial begin
    fork
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        #0.2ns presetn = 1'b1;
        repeat (4) @(posedge pclk);
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b1, 12'h004, 32'h1);
        apb_access(1'b0, 12'h008, '0);
        apb_access(1'b0, 12'h0fc, '0);
      end
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        #0.2ns rst_n = 1'b1;
        repeat (RUN_CLK_CYCLES) @(posedge clk);
        send_descriptors();
        repeat (DRAIN_CLK_CYCLES) @(posedge clk);
      end
    join
    @(negedge clk);
    if (!checking || samples == 0) begin
      $error("xprop: nothing was sampled");
    end else if (unknown != 0 || apb_faults != 0 || ready_faults != 0) begin
      $display("xprop: fail, %0d of %0d samples unknown, %0d accesses incomplete", unknown, samples,
               apb_faults + ready_faults);
      $error("xprop failed");
    end else begin
      $display("xprop: pass, %0d samples known, %0d of %0d verdicts returned", samples, verdicts, DESCRIPTORS);
    end
    $finish;
  end

endmodule
