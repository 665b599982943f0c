// Stage C decision of the flow-cache slice for one operation on one set.
module sgc_slice_next
  import sgc_pkg::*;
#(
  localparam int WAY_META_BITS = 32
) (
  input  logic                       op_lookup,
  input  logic                       op_walker,
  input  logic                       op_scrub,
  input  logic [GEN_BITS-1:0]        gen,
  input  logic [15:0]                stale_by_gen,   // stale flag for each stored generation
  input  logic                       event_open,
  input  logic                       event_confirm,
  input  logic                       event_close,
  input  logic                       install,
  input  logic                       install_way,
  input  logic [RESULT_BITS-1:0]     install_result,
  input  logic [15:0]                expire_by_gen,  // scrub invalidates this stored generation
  input  logic                       victim,
  input  logic [2*WAY_META_BITS-1:0] meta_current,
  input  logic [1:0]                 match,          // valid way holding the request key
  output logic [2*WAY_META_BITS-1:0] meta_next,
  output logic [1:0]                 allocate_way,   // way that takes the request key
  output logic                       write,
  output logic                       verdict_valid,
  output logic [RESULT_BITS-1:0]     verdict,
  output logic                       walk,
  output logic                       walk_way,
  output logic                       walk_install,
  output logic                       victim_toggle,
  output logic                       drop,
  output logic                       lookup_return,
  output logic                       write_return
);

  typedef struct packed {
    logic                   valid;
    logic                   pending;
    logic [1:0]             state;
    logic [GEN_BITS-1:0]    gen;
    logic [RESULT_BITS-1:0] result;
  } way_meta_t;

  way_meta_t meta_in [2];
  way_meta_t meta_out [2];

  logic [1:0] pending;
  logic [1:0] stale;
  logic [1:0] changed;
  logic [1:0] installable;
  logic [1:0] expired;
  logic [1:0] state_next [2];

  logic hit;
  logic hit_pending;
  logic hit_stale;
  logic hit_fresh;
  logic hit_changed;
  logic victim_found;
  logic victim_way;
  logic victim_uses_bit;
  logic allocate;
  logic install_ok;

  // METADATA FIELDS
  assign meta_in[0] = meta_current[WAY_META_BITS-1:0];
  assign meta_in[1] = meta_current[2*WAY_META_BITS-1:WAY_META_BITS];

  // PER-WAY STATUS
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic closed;

    assign pending[way] = meta_in[way].pending;
    assign stale[way] = stale_by_gen[meta_in[way].gen];
    assign closed = meta_in[way].state[1];

    // State 3 reads as closed and is written back as closed.
    always_comb begin
      if (event_close) begin
        state_next[way] = STATE_CLOSED;
      end else if (event_open && closed) begin
        state_next[way] = STATE_NEW;
      end else if (event_confirm && meta_in[way].state == STATE_NEW && !pending[way]) begin
        state_next[way] = STATE_ESTABLISHED;
      end else if (closed) begin
        state_next[way] = STATE_CLOSED;
      end else begin
        state_next[way] = meta_in[way].state;
      end
    end

    assign changed[way] = state_next[way] != meta_in[way].state;
    assign installable[way] = meta_in[way].valid && meta_in[way].pending && meta_in[way].gen == gen;

    assign expired[way] = meta_in[way].valid && !meta_in[way].pending && expire_by_gen[meta_in[way].gen];
  end

  // LOOKUP OUTCOME
  assign hit = |match;
  assign hit_pending = |(match & pending);
  assign hit_stale = |(match & ~pending & stale);
  assign hit_fresh = hit && !hit_pending && !hit_stale;
  assign hit_changed = |(match & changed);

  // MISS VICTIM
  always_comb begin
    victim_found = 1'b1;
    victim_way = 1'b0;
    victim_uses_bit = 1'b0;
    if (!meta_in[0].valid) begin
      victim_way = 1'b0;
    end else if (!meta_in[1].valid) begin
      victim_way = 1'b1;
    end else if (!pending[0] && !pending[1]) begin
      victim_way = victim;
      victim_uses_bit = 1'b1;
    end else if (!pending[0]) begin
      victim_way = 1'b0;
    end else if (!pending[1]) begin
      victim_way = 1'b1;
    end else begin
      victim_found = 1'b0;
    end
  end

  assign allocate = op_lookup && !hit && victim_found;
  assign allocate_way[0] = allocate && !victim_way;
  assign allocate_way[1] = allocate && victim_way;
  assign victim_toggle = allocate && victim_uses_bit;

  // INSTALL CHECK
  assign install_ok = installable[install_way];
  assign drop = op_walker && install && !install_ok;

  // NEXT CONTENTS
  for (genvar way = 0; way < 2; way++) begin : g_next
    always_comb begin
      meta_out[way] = meta_in[way];

      if (allocate_way[way]) begin
        meta_out[way].valid = 1'b1;
        meta_out[way].pending = 1'b1;
        meta_out[way].state = STATE_NEW;
        meta_out[way].gen = gen;
        meta_out[way].result = DEFAULT_RESULT;
      end

      if (op_lookup && match[way]) begin
        meta_out[way].state = state_next[way];
        if (!pending[way] && stale[way]) begin
          meta_out[way].pending = 1'b1;
          meta_out[way].gen = gen;
        end
      end

      if (op_walker && install && install_way == way && install_ok) begin
        meta_out[way].pending = 1'b0;
        meta_out[way].result = install_result;
      end

      if (op_scrub && expired[way]) begin
        meta_out[way].valid = 1'b0;
      end
    end
  end

  assign meta_next = {meta_out[1], meta_out[0]};

  // WRITE DECISION
  always_comb begin
    write = 1'b0;
    if (op_lookup) begin
      write = hit ? (hit_stale || hit_changed) : victim_found;
    end else if (op_walker) begin
      write = install && install_ok;
    end else if (op_scrub) begin
      write = |expired;
    end
  end

  // VERDICT AND WALK REQUEST
  assign verdict_valid = (op_lookup && hit_fresh) || op_walker;
  assign verdict = op_walker ? install_result : (match[1] ? meta_in[1].result : meta_in[0].result);

  assign walk = op_lookup && !hit_fresh;
  assign walk_install = hit_stale || allocate;
  assign walk_way = hit ? match[1] : (victim_found && victim_way);

  // CREDIT RETURNS
  assign lookup_return = op_lookup && hit_fresh;
  assign write_return = (op_lookup || op_walker) && !write;

endmodule
