// Ingress register, credit pools and the arbitration of each pipeline slot.
module sgc_ingress
  import sgc_pkg::*;
#(
  parameter int LK_CREDITS = 17
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // DESCRIPTOR PORT
  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [KEY_BITS-1:0]          desc_key,
  input  logic [TAG_BITS-1:0]          desc_tag,
  input  logic [META_BITS-1:0]         desc_meta,
  input  logic [GEN_BITS-1:0]          generation,

  // INGRESS REGISTER
  output logic                         ingress_valid,
  output logic [KEY_BITS-1:0]          ingress_key,
  output logic [TAG_BITS-1:0]          ingress_tag,
  output logic [META_BITS-1:0]         ingress_meta,
  output logic [GEN_BITS-1:0]          ingress_gen,
  input  logic [1:0]                   ingress_slice,

  // CREDIT RETURNS
  input  logic [SLICES-1:0][1:0]       lk_credit,
  input  logic [SLICES-1:0][1:0]       wb_credit,
  input  logic [1:0]                   out_credit,
  input  logic [SLICES-1:0]            slot_request,

  // WALKER SLOT
  input  logic                         offer_valid,
  input  logic [1:0]                   offer_slice,
  output logic                         grant,

  output logic                         slot_used           // the slot now at H took an out credit
);

  localparam int LK_TRIP = 5;                              // edges a lookup that queues nothing holds its credit
  localparam int LK_BITS = $clog2(LK_CREDITS + 1);
  localparam int TRIP_BITS = $clog2(LK_TRIP + 1);
  localparam int WB_BITS = $clog2(WB_CREDITS + 1);
  localparam int OUT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int WIDEST_BITS = (LK_BITS > WB_BITS) ? ((LK_BITS > OUT_BITS) ? LK_BITS : OUT_BITS)
                                                   : ((WB_BITS > OUT_BITS) ? WB_BITS : OUT_BITS);

  logic accept;
  logic in_use;
  logic ingress_clock;

  logic [1:0] grant_slice;
  logic walker_valid;                                      // W1 holds an operation
  logic [1:0] walker_slice;
  logic slot_owed;
  logic owed_after;

  logic [SLICES-1:0][LK_BITS-1:0] lk_count;
  logic [SLICES-1:0][WB_BITS-1:0] wb_count;
  logic [OUT_BITS-1:0] out_count;

  logic [SLICES-1:0] lk_charge;
  logic [SLICES-1:0] wb_charge;
  logic out_charge;

  logic [SLICES-1:0][LK_BITS-1:0] lk_next;
  logic [SLICES-1:0][WB_BITS-1:0] wb_next;
  logic [OUT_BITS-1:0] out_next;

  logic [SLICES-1:0][LK_TRIP-1:0] lk_recent;           // lookups charged at the last edges
  logic [SLICES-1:0][TRIP_BITS-1:0] lk_in_flight;
  logic [SLICES-1:0] queue_full;
  logic [SLICES-1:0][1:0] lk_room;                      // count after the edge reaches {2, 1}
  logic [SLICES-1:0][1:0] wb_room;
  logic [1:0] out_room;
  logic room_one;
  logic room_two;
  logic [1:0] offer_room;
  logic walker_room;
  logic grant_next;
  logic ready_next;

  // The return arrives late from across the band, so the count is compared with every threshold it
  // may need first and the charge and return then pick the flags: bit 0 is next >= 1, bit 1 is next >= 2.
  function automatic logic [1:0] room_flags(input logic [WIDEST_BITS-1:0] count, input logic charge,
                                            input logic [1:0] credit_return);
    logic at_least_one;
    logic at_least_two;
    logic at_least_three;
    at_least_one = count >= WIDEST_BITS'(1);
    at_least_two = count >= WIDEST_BITS'(2);
    at_least_three = count >= WIDEST_BITS'(3);
    case ({charge, credit_return})
      3'b000: return {at_least_two, at_least_one};
      3'b001: return {at_least_one, 1'b1};
      3'b100: return {at_least_three, at_least_two};
      3'b101: return {at_least_two, at_least_one};
      3'b110: return {at_least_one, 1'b1};
      default: return 2'b11;
    endcase
  endfunction

  // INGRESS REGISTER
  assign accept = desc_valid & desc_ready;

  sgc_icg u_ingress_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ingress_clock)
  );

  always_ff @(posedge ingress_clock) begin
    ingress_key <= desc_key;
    ingress_tag <= desc_tag;
    ingress_meta <= desc_meta;
    ingress_gen <= generation;
  end

  // SLOT OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      walker_valid <= 1'b0;
      slot_used <= 1'b0;
    end else begin
      ingress_valid <= accept;
      walker_valid <= grant;
      slot_used <= ingress_valid | walker_valid;
    end
  end

  always_ff @(posedge clk) begin
    walker_slice <= grant_slice;
  end

  // CHARGES
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lk_charge[s] = ingress_valid && ingress_slice == 2'(s);
      wb_charge[s] = lk_charge[s] || (walker_valid && walker_slice == 2'(s));
    end
  end

  assign out_charge = ingress_valid | walker_valid;

  // COUNTS AFTER THE EDGE
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lk_next[s] = lk_count[s] - LK_BITS'(lk_charge[s]) + LK_BITS'(lk_credit[s]);
      wb_next[s] = wb_count[s] - WB_BITS'(wb_charge[s]) + WB_BITS'(wb_credit[s]);
    end
  end

  assign out_next = out_count - OUT_BITS'(out_charge) + OUT_BITS'(out_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_count <= '0;
      wb_count <= '0;
      out_count <= OUT_BITS'(OUT_DEPTH);
    end else begin
      lk_count <= lk_next;
      wb_count <= wb_next;
      out_count <= out_next;
    end
  end

  // WAITING REQUESTS
  // A lookup credit still held after the round trip belongs to a request waiting in the slice's queue, so the
  // held credits less the lookups of the last LK_TRIP edges count the waiting requests. The input stops once
  // REQ_DEPTH wait, which leaves the pool's other RQ_SKID credits to hits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_recent <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        lk_recent[s] <= {lk_recent[s][LK_TRIP-2:0], lk_charge[s]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lk_in_flight[s] = '0;
      for (int edge_index = 0; edge_index < LK_TRIP; edge_index++) begin
        lk_in_flight[s] = lk_in_flight[s] + TRIP_BITS'(lk_recent[s][edge_index]);
      end
      queue_full[s] = int'(lk_count[s]) + int'(lk_in_flight[s]) <= RQ_SKID;
    end
  end

  // ROOM
  // desc_valid only picks between the flags for one and two credits.
  always_comb begin
    out_room = room_flags(WIDEST_BITS'(out_count), out_charge, out_credit);
    room_one = out_room[0];
    room_two = out_room[1];
    for (int s = 0; s < SLICES; s++) begin
      lk_room[s] = room_flags(WIDEST_BITS'(lk_count[s]), lk_charge[s], lk_credit[s]);
      wb_room[s] = room_flags(WIDEST_BITS'(wb_count[s]), wb_charge[s], wb_credit[s]);
      room_one = room_one & lk_room[s][0] & wb_room[s][0];
      room_two = room_two & lk_room[s][1] & wb_room[s][1];
    end
  end

  assign in_use = accept | grant;
  assign offer_room = wb_room[offer_slice] & out_room;
  assign walker_room = in_use ? offer_room[1] : offer_room[0];

  // SLOT DECISION
  assign owed_after = slot_owed | (|slot_request);
  assign grant_next = offer_valid & ~grant & walker_room;
  assign ready_next = ~grant_next & ~owed_after & ~(|queue_full) & (in_use ? room_two : room_one);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      slot_owed <= 1'b0;
    end else begin
      grant <= grant_next;
      slot_owed <= owed_after & grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    grant_slice <= offer_slice;
  end

  // CHECKS
  // A check starts two edges after the reset has been seen, so that a random power-up state is not checked.
  for (genvar s = 0; s < SLICES; s++) begin : g_pool_check
    lk_pool : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
      int'(lk_count[s]) - int'(lk_charge[s]) + int'(lk_credit[s]) >= 0 &&
      int'(lk_count[s]) - int'(lk_charge[s]) + int'(lk_credit[s]) <= LK_CREDITS);
    wb_pool : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
      int'(wb_count[s]) - int'(wb_charge[s]) + int'(wb_credit[s]) >= 0 &&
      int'(wb_count[s]) - int'(wb_charge[s]) + int'(wb_credit[s]) <= WB_CREDITS);
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_flight_check
    lk_flight : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, LK_TRIP + 2) |->
      int'(lk_count[s]) + int'(lk_in_flight[s]) <= LK_CREDITS);
  end

  out_pool : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
    int'(out_count) - int'(out_charge) + int'(out_credit) >= 0 &&
    int'(out_count) - int'(out_charge) + int'(out_credit) <= OUT_DEPTH);

  one_operation : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |->
    !(ingress_valid && walker_valid));

endmodule
