// Replays one trace case against sgc_top and writes its handshake trace.
`timescale 1ps/1ps

module sgc_trace_tb;

  localparam int MAX_PHASES = 8;
  localparam int MAX_NODES = 1024 * MAX_PHASES;
  localparam int MAX_DESCRIPTORS = 16384;
  localparam int MAX_STALLS = 8192;
  localparam int MAX_CYCLES = 65536;
  localparam int SETTLE_CYCLES = 64;     // clk cycles between the end of the scrub pass and cycle 0
  localparam int LOAD_ATTEMPTS = 3;
  localparam int APB_WAIT_LIMIT = 40000; // pclk cycles; a commit may wait for a whole scrub pass
  localparam int POLL_LIMIT = 2000;

  // APB ADDRESSES
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_NODE_ADDR = 12'h010;
  localparam logic [11:0] ADDR_NODE_DATA_LO = 12'h014;
  localparam logic [11:0] ADDR_NODE_DATA_HI = 12'h018;
  localparam logic [11:0] ADDR_NODE_CMD = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h020;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #625 clk = ~clk;    // 800 MHz
  always #5000 pclk = ~pclk; // 100 MHz

  // DEVICE UNDER TEST
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_key = '0;
  logic [15:0]  desc_tag = '0;
  logic [7:0]   desc_meta = '0;
  logic         vrd_valid;
  logic         vrd_ready = 1'b1;
  logic [15:0]  vrd_tag;
  logic [23:0]  vrd_result;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  sgc_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_key    (desc_key),
    .desc_tag    (desc_tag),
    .desc_meta   (desc_meta),
    .vrd_valid   (vrd_valid),
    .vrd_ready   (vrd_ready),
    .vrd_tag     (vrd_tag),
    .vrd_result  (vrd_result),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // CASE CONTENTS
  // Phase p owns the nodes, descriptors and stalls from its first index up to the next phase's.
  int           phase_count;
  int           phase_cycles [MAX_PHASES];
  int           phase_node_first [MAX_PHASES + 1];
  int           phase_desc_first [MAX_PHASES + 1];
  int           phase_stall_first [MAX_PHASES + 1];
  bit           ctrl_given;
  logic [31:0]  ctrl_value;
  int           node_count;
  logic [9:0]   node_index [MAX_NODES];
  logic [63:0]  node_data [MAX_NODES];
  int           desc_count;
  int           desc_earliest [MAX_DESCRIPTORS];
  logic [127:0] desc_key_list [MAX_DESCRIPTORS];
  logic [15:0]  desc_tag_list [MAX_DESCRIPTORS];
  logic [7:0]   desc_meta_list [MAX_DESCRIPTORS];
  int           stall_count;
  int           stall_start [MAX_STALLS];
  int           stall_length [MAX_STALLS];
  bit           vrd_stalled [MAX_CYCLES];

  string case_path;
  string trace_path;
  int    trace_file = 0;

  task automatic fail(input string message);
    $display("ERROR %s", message);
    if (trace_file != 0) begin
      $fwrite(trace_file, "ERROR %s\n", message);
      $fclose(trace_file);
      trace_file = 0;
    end
    $fatal(1, "%s", message);
  endtask

  task automatic read_case();
    int          file;
    int          line_number;
    string       line;
    int          number;
    int          first;
    int          second;
    logic [63:0] data;
    logic [127:0] key;
    logic [15:0] tag;
    logic [7:0]  meta;
    bit          started;

    phase_count = 1;
    phase_cycles[0] = 0;
    phase_node_first[0] = 0;
    phase_desc_first[0] = 0;
    phase_stall_first[0] = 0;
    ctrl_given = 1'b0;
    ctrl_value = '0;
    node_count = 0;
    desc_count = 0;
    stall_count = 0;
    started = 1'b0;
    file = $fopen(case_path, "r");
    if (file == 0) fail($sformatf("cannot open case %s", case_path));
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if (!started && $sscanf(line, "ctrl %h", data) == 1) begin
        ctrl_given = 1'b1;
        ctrl_value = data[31:0];
      end else if (line.len() >= 6 && line.substr(0, 5) == "commit") begin
        if (phase_count == MAX_PHASES) fail("too many phases");
        phase_cycles[phase_count] = 0;
        phase_node_first[phase_count] = node_count;
        phase_desc_first[phase_count] = desc_count;
        phase_stall_first[phase_count] = stall_count;
        phase_count++;
      end else if ($sscanf(line, "cycles %d", number) == 1) begin
        if (number <= 0 || number > MAX_CYCLES) fail($sformatf("cycle count %0d out of range", number));
        phase_cycles[phase_count - 1] = number;
      end else if ($sscanf(line, "node %h %h", first, data) == 2) begin
        if (node_count == MAX_NODES) fail("too many nodes");
        node_index[node_count] = first[9:0];
        node_data[node_count] = data;
        node_count++;
      end else if ($sscanf(line, "desc %d %h %h %h", number, key, tag, meta) == 4) begin
        if (desc_count == MAX_DESCRIPTORS) fail("too many descriptors");
        desc_earliest[desc_count] = number;
        desc_key_list[desc_count] = key;
        desc_tag_list[desc_count] = tag;
        desc_meta_list[desc_count] = meta;
        desc_count++;
      end else if ($sscanf(line, "stall %d %d", first, second) == 2) begin
        if (stall_count == MAX_STALLS) fail("too many stalls");
        stall_start[stall_count] = first;
        stall_length[stall_count] = second;
        stall_count++;
      end else begin
        fail($sformatf("%s:%0d: cannot read %s", case_path, line_number, line));
      end
      started = 1'b1;
    end
    $fclose(file);
    phase_node_first[phase_count] = node_count;
    phase_desc_first[phase_count] = desc_count;
    phase_stall_first[phase_count] = stall_count;
    for (int phase = 0; phase < phase_count; phase++) begin
      if (phase_cycles[phase] == 0) fail($sformatf("phase %0d has no cycle count", phase));
    end
  endtask

  // APB
  // Signals are driven and sampled at the falling edge of pclk, where every output of the
  // block is settled, and a transfer completes at the rising edge that follows pready.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at address %03h", address));
      if (++waited > APB_WAIT_LIMIT) fail($sformatf("APB transfer to %03h never completes", address));
      @(negedge pclk);
      #1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(read_data))) begin
      fail($sformatf("unknown APB response at address %03h", address));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, '0, data, error);
  endtask

  // Wait for the core to leave reset, then clear CORE_RESET_SEEN so that core accesses work.
  task automatic clear_reset_seen(input bit expect_seen);
    logic [31:0] status;
    bit          error;
    bit          seen;
    int          polls;

    seen = !expect_seen;
    polls = 0;
    forever begin
      if (++polls > POLL_LIMIT) fail("CORE_RESET_SEEN never clears");
      apb_read(ADDR_STATUS, status, error);
      if (error) fail("STATUS read fails");
      if (seen && status[1:0] == 2'b00) break;
      if (status[0] && !status[1]) begin
        apb_write(ADDR_STATUS, 32'h1, error);
        seen = 1'b1;
      end
      repeat (8) @(posedge pclk);
    end
  endtask

  // Load a phase's nodes into the idle bank and commit them. Before a later phase the traffic of
  // the previous one must have drained, or the node writes would be refused.
  task automatic load_rules(input int phase);
    logic [31:0] status;
    logic [3:0]  generation;
    bit          error;
    bit          loaded;
    int          polls;

    if (phase > 0) begin
      generation = phase[3:0];
      apb_read(ADDR_CORE_STATUS, status, error);
      if (error) fail("CORE_STATUS read fails");
      if (!status[4 + !generation[0]]) fail($sformatf("phase %0d ends with traffic in flight", phase - 1));
    end

    loaded = 1'b0;
    for (int attempt = 0; attempt < LOAD_ATTEMPTS && !loaded; attempt++) begin
      clear_reset_seen(phase == 0 && attempt == 0);
      loaded = 1'b1;
      for (int node = phase_node_first[phase]; node < phase_node_first[phase + 1] && loaded; node++) begin
        apb_write(ADDR_NODE_ADDR, {22'd0, node_index[node]}, error);
        loaded &= !error;
        apb_write(ADDR_NODE_DATA_LO, node_data[node][31:0], error);
        loaded &= !error;
        apb_write(ADDR_NODE_DATA_HI, node_data[node][63:32], error);
        loaded &= !error;
        apb_write(ADDR_NODE_CMD, 32'd1, error);
        loaded &= !error;
      end
      if (loaded) begin
        apb_write(ADDR_COMMIT, 32'd0, error);
        loaded = !error;
      end
    end
    if (!loaded) fail("rule load keeps failing with pslverr");

    // scrub pass after the commit
    polls = 0;
    do begin
      if (++polls > POLL_LIMIT) fail("scrub pass never ends");
      apb_read(ADDR_CORE_STATUS, status, error);
      if (error) fail("CORE_STATUS read fails");
    end while (status[6]);
    generation = 4'(phase + 1);
    if (status[3:0] != generation || !status[7 + generation[0]] || status[8 - generation[0]] != (phase > 0)) begin
      fail($sformatf("unexpected CORE_STATUS %08h after the commit of phase %0d", status, phase));
    end
  endtask

  // Replay one phase from cycle 0, which starts at the next rising edge.
  task automatic run_phase(input int phase);
    int next;
    bit offered;
    bit accepted;

    foreach (vrd_stalled[index]) vrd_stalled[index] = 1'b0;
    for (int stall = phase_stall_first[phase]; stall < phase_stall_first[phase + 1]; stall++) begin
      for (int cycle = stall_start[stall]; cycle < stall_start[stall] + stall_length[stall] && cycle < MAX_CYCLES;
           cycle++) begin
        vrd_stalled[cycle] = 1'b1;
      end
    end

    if (phase > 0) $fwrite(trace_file, "P %0d\n", phase);
    @(posedge clk);
    next = phase_desc_first[phase];
    for (int cycle = 0; cycle < phase_cycles[phase]; cycle++) begin
      @(negedge clk);
      if ($isunknown(desc_ready) || $isunknown(vrd_valid)) begin
        fail($sformatf("desc_ready or vrd_valid unknown in cycle %0d of phase %0d", cycle, phase));
      end
      offered = next < phase_desc_first[phase + 1] && desc_earliest[next] <= cycle;
      accepted = offered && desc_ready;
      desc_valid = offered;
      desc_key = offered ? desc_key_list[next] : '0;
      desc_tag = offered ? desc_tag_list[next] : '0;
      desc_meta = offered ? desc_meta_list[next] : '0;
      vrd_ready = !vrd_stalled[cycle];
      $fwrite(trace_file, "R %0d %0d\n", cycle, desc_ready);
      if (vrd_valid && vrd_ready) begin
        if ($isunknown({vrd_tag, vrd_result})) fail($sformatf("unknown verdict in cycle %0d", cycle));
        $fwrite(trace_file, "V %0d %04h %06h\n", cycle, vrd_tag, vrd_result);
      end
      if (accepted) next++;
      @(posedge clk);
    end

    // quiet ports
    @(negedge clk);
    desc_valid = 1'b0;
    desc_key = '0;
    desc_tag = '0;
    desc_meta = '0;
    vrd_ready = 1'b1;
  endtask

  // RUN
  initial begin
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] ctrl;
    bit          error;

    if (!$value$plusargs("case=%s", case_path)) fail("no +case=FILE");
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
    read_case();
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) fail($sformatf("cannot write %s", trace_path));

    // resets
    repeat (10) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Both resets pass through synchronizers, and a transfer started inside them never completes.
    repeat (10) @(posedge pclk);

    // The base revision reads CTRL as 0, so the value read back goes into the trace.
    if (ctrl_given) begin
      apb_write(ADDR_CTRL, ctrl_value, error);
      if (error) fail("CTRL write fails");
      apb_read(ADDR_CTRL, ctrl, error);
      if (error) fail("CTRL read fails");
      $fwrite(trace_file, "C %08h\n", ctrl);
    end

    for (int phase = 0; phase < phase_count; phase++) begin
      load_rules(phase);
      repeat (SETTLE_CYCLES) @(posedge clk);
      run_phase(phase);
    end

    // sticky status
    apb_read(ADDR_CORE_STATUS, status, error);
    if (error) fail("CORE_STATUS read fails at the end");
    apb_read(ADDR_DROP_COUNT, drops, error);
    if (error) fail("DROP_COUNT read fails at the end");
    $fwrite(trace_file, "S %08h %08h\n", status, drops);
    $fwrite(trace_file, "E %0d\n", phase_cycles[phase_count - 1]);
    $fclose(trace_file);
    trace_file = 0;
    $finish;
  end

endmodule
