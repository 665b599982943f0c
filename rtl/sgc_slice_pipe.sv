// Stages R, C and W of the flow-cache slice with the set bypass.
module sgc_slice_pipe
  import sgc_pkg::*;
#(
  localparam int WAY_META_BITS = 32,
  localparam int SET_DATA_BITS = 2 * (KEY_BITS + WAY_META_BITS),
  localparam int REQUEST_BITS = KEY_BITS + TAG_BITS + META_BITS + GEN_BITS + SET_BITS + 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lk_valid,
  input  logic [KEY_BITS-1:0]      lk_key,
  input  logic [TAG_BITS-1:0]      lk_tag,
  input  logic [META_BITS-1:0]     lk_meta,
  input  logic [GEN_BITS-1:0]      lk_gen,
  input  logic [SET_BITS-1:0]      lk_set,
  input  logic                     wk_valid,
  input  logic                     wk_install,
  input  logic [SET_BITS-1:0]      wk_set,
  input  logic                     wk_way,
  input  logic [GEN_BITS-1:0]      wk_gen,
  input  logic [TAG_BITS-1:0]      wk_tag,
  input  logic [RESULT_BITS-1:0]   wk_result,
  input  logic                     scrub_step,
  input  logic [SET_BITS-1:0]      scrub_set,
  input  logic [GEN_BITS-1:0]      scrub_gen,

  output logic                     r_valid,
  output logic                     r_scrub,
  output logic [SET_BITS-1:0]      r_set,
  input  logic                     wb_hit,
  input  logic [SET_DATA_BITS-1:0] wb_hit_data,
  input  logic [SET_DATA_BITS-1:0] bank0_data,
  input  logic [SET_DATA_BITS-1:0] bank1_data,

  output logic                     c_scrub,
  output logic                     w_write,
  output logic                     w_scrub,
  output logic [SET_BITS-1:0]      w_set,
  output logic [SET_DATA_BITS-1:0] w_data,
  output logic                     w_walk,
  output logic [REQUEST_BITS-1:0]  w_request,

  output logic                     hv_valid,
  output logic [TAG_BITS-1:0]      hv_tag,
  output logic [RESULT_BITS-1:0]   hv_result,
  output logic                     hv_bank,
  output logic                     ctl_drop,
  output logic                     lookup_return,
  output logic                     write_return
);

  // STAGE R
  logic                   r_lookup;
  logic                   r_walker;
  logic [KEY_BITS-1:0]    r_key;
  logic [TAG_BITS-1:0]    r_tag;
  logic [META_BITS-1:0]   r_meta;
  logic [GEN_BITS-1:0]    r_gen;
  logic                   r_install;
  logic                   r_way;
  logic [RESULT_BITS-1:0] r_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_lookup <= 1'b0;
      r_walker <= 1'b0;
      r_scrub <= 1'b0;
    end else begin
      r_lookup <= lk_valid;
      r_walker <= wk_valid;
      r_scrub <= scrub_step;
    end
  end

  always_ff @(posedge clk) begin
    r_key <= lk_key;
    r_meta <= lk_meta;
    r_tag <= lk_valid ? lk_tag : wk_tag;
    r_gen <= lk_valid ? lk_gen : wk_gen;
    r_install <= wk_install;
    r_way <= wk_way;
    r_result <= wk_result;
    if (lk_valid) begin
      r_set <= lk_set;
    end else if (wk_valid) begin
      r_set <= wk_set;
    end else begin
      r_set <= scrub_set;
    end
  end

  assign r_valid = r_lookup || r_walker || r_scrub;

  // STAGE C
  logic                     c_lookup;
  logic                     c_walker;
  logic                     c_valid;
  logic [KEY_BITS-1:0]      c_key;
  logic [TAG_BITS-1:0]      c_tag;
  logic [META_BITS-1:0]     c_meta;
  logic [GEN_BITS-1:0]      c_gen;
  logic [SET_BITS-1:0]      c_set;
  logic                     c_install;
  logic                     c_way;
  logic [RESULT_BITS-1:0]   c_result;
  logic                     c_event_open;
  logic                     c_event_confirm;
  logic                     c_event_close;
  logic [15:0]              c_stale_by_gen;
  logic [15:0]              c_expire_by_gen;
  logic                     c_from_w;       // set comes from stage W
  logic                     c_from_p;       // set comes from the preselect register
  logic                     c_from_bank0;
  logic                     c_from_bank1;
  logic [SET_DATA_BITS-1:0] p_data;

  logic [15:0]              stale_by_gen;
  logic [15:0]              expire_by_gen;
  logic                     same_as_c;
  logic                     same_as_w;

  // STAGE W
  logic                       w_valid;
  logic [2*KEY_BITS-1:0]      w_keys;         // keys as read, before the new key goes in
  logic [2*WAY_META_BITS-1:0] w_meta;
  logic [1:0]                 w_allocate;     // way that takes the request key

  // Staleness by stored generation
  always_comb begin
    for (int stored = 0; stored < 16; stored++) begin
      logic [GEN_BITS-1:0] age;
      age = r_gen - GEN_BITS'(stored);
      stale_by_gen[stored] = age != '0 && !age[GEN_BITS-1];
    end
  end

  // The scrub reads ctl_gen one cycle ahead of stage C. The value cannot change while a pass
  // runs, because the next commit waits for ctl_scrub_done.
  always_comb begin
    for (int stored = 0; stored < 16; stored++) begin
      expire_by_gen[stored] = GEN_BITS'(stored) != scrub_gen && GEN_BITS'(stored) != scrub_gen - 1'b1;
    end
  end

  // Bypass sources, newest first
  assign same_as_c = r_valid && c_valid && r_set == c_set;
  assign same_as_w = w_valid && w_set == r_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_lookup <= 1'b0;
      c_walker <= 1'b0;
      c_scrub <= 1'b0;
    end else begin
      c_lookup <= r_lookup;
      c_walker <= r_walker;
      c_scrub <= r_scrub;
    end
  end

  always_ff @(posedge clk) begin
    c_key <= r_key;
    c_tag <= r_tag;
    c_meta <= r_meta;
    c_gen <= r_gen;
    c_set <= r_set;
    c_install <= r_install;
    c_way <= r_way;
    c_result <= r_result;
    c_event_open <= r_meta[1:0] == EVENT_OPEN;
    c_event_confirm <= r_meta[1:0] == EVENT_CONFIRM;
    c_event_close <= r_meta[1:0] == EVENT_CLOSE;
    c_stale_by_gen <= stale_by_gen;
    c_expire_by_gen <= expire_by_gen;
    c_from_w <= same_as_c;
    c_from_p <= !same_as_c && (same_as_w || wb_hit);
    c_from_bank0 <= !same_as_c && !same_as_w && !wb_hit && !r_set[0];
    c_from_bank1 <= !same_as_c && !same_as_w && !wb_hit && r_set[0];
    p_data <= same_as_w ? w_data : wb_hit_data;
  end

  assign c_valid = c_lookup || c_walker || c_scrub;

  // SET SELECT
  logic [SET_DATA_BITS-1:0] set_current;
  logic [1:0]               key_equal;
  logic [1:0]               match;
  logic                     equal_w_request;

  assign set_current = ({SET_DATA_BITS{c_from_w}} & w_data)
                     | ({SET_DATA_BITS{c_from_p}} & p_data)
                     | ({SET_DATA_BITS{c_from_bank0}} & bank0_data)
                     | ({SET_DATA_BITS{c_from_bank1}} & bank1_data);

  // Compare the key with every source before the select, to keep the wide select off the compare path.
  assign equal_w_request = w_request[KEY_BITS-1:0] == c_key;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    localparam int KEY_LOW = way * KEY_BITS;
    localparam int VALID_BIT = 2 * KEY_BITS + way * WAY_META_BITS + WAY_META_BITS - 1;

    logic equal_w;
    logic equal_p;
    logic equal_bank0;
    logic equal_bank1;

    assign equal_w = w_allocate[way] ? equal_w_request : w_keys[KEY_LOW +: KEY_BITS] == c_key;
    assign equal_p = p_data[KEY_LOW +: KEY_BITS] == c_key;
    assign equal_bank0 = bank0_data[KEY_LOW +: KEY_BITS] == c_key;
    assign equal_bank1 = bank1_data[KEY_LOW +: KEY_BITS] == c_key;

    assign key_equal[way] = (c_from_w && equal_w) || (c_from_p && equal_p)
                         || (c_from_bank0 && equal_bank0) || (c_from_bank1 && equal_bank1);
    assign match[way] = key_equal[way] && set_current[VALID_BIT];
  end

  // NEXT STATE
  logic [2*WAY_META_BITS-1:0] meta_next;
  logic [1:0]                 allocate_way;
  logic                       write;
  logic                       verdict_valid;
  logic [RESULT_BITS-1:0]     verdict;
  logic                       walk;
  logic                       walk_way;
  logic                       walk_install;
  logic                       victim;
  logic                       victim_toggle;
  logic                       drop;

  sgc_slice_next u_next (
    .op_lookup      (c_lookup),
    .op_walker      (c_walker),
    .op_scrub       (c_scrub),
    .gen            (c_gen),
    .stale_by_gen   (c_stale_by_gen),
    .event_open     (c_event_open),
    .event_confirm  (c_event_confirm),
    .event_close    (c_event_close),
    .install        (c_install),
    .install_way    (c_way),
    .install_result (c_result),
    .expire_by_gen  (c_expire_by_gen),
    .victim         (victim),
    .meta_current   (set_current[SET_DATA_BITS-1:2*KEY_BITS]),
    .match          (match),
    .meta_next      (meta_next),
    .allocate_way   (allocate_way),
    .write          (write),
    .verdict_valid  (verdict_valid),
    .verdict        (verdict),
    .walk           (walk),
    .walk_way       (walk_way),
    .walk_install   (walk_install),
    .victim_toggle  (victim_toggle),
    .drop           (drop),
    .lookup_return  (lookup_return),
    .write_return   (write_return)
  );

  // STAGE W AND VERDICT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
      w_walk <= 1'b0;
      hv_valid <= 1'b0;
      ctl_drop <= 1'b0;
      victim <= 1'b0;
    end else begin
      w_valid <= c_valid;
      w_write <= write;
      w_walk <= walk;
      hv_valid <= verdict_valid;
      ctl_drop <= drop;
      victim <= victim ^ victim_toggle;
    end
  end

  always_ff @(posedge clk) begin
    w_scrub <= c_scrub;
    w_set <= c_set;
    w_keys <= set_current[2*KEY_BITS-1:0];
    w_meta <= meta_next;
    w_allocate <= allocate_way;
    w_request <= {walk_install, walk_way, c_set, c_gen, c_meta, c_tag, c_key};
    hv_tag <= c_tag;
    hv_result <= verdict;
    hv_bank <= c_gen[0];
  end

  // A new key goes into the set after stage W, which keeps the way select off the loop.
  assign w_data[KEY_BITS-1:0] = w_allocate[0] ? w_request[KEY_BITS-1:0] : w_keys[KEY_BITS-1:0];
  assign w_data[2*KEY_BITS-1:KEY_BITS] = w_allocate[1] ? w_request[KEY_BITS-1:0] : w_keys[2*KEY_BITS-1:KEY_BITS];
  assign w_data[SET_DATA_BITS-1:2*KEY_BITS] = w_meta;

endmodule
