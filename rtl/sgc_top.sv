// Top level of the classifier, built around its four flow-cache slices.
module sgc_top
  import sgc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_key,
  input  logic [15:0]  desc_tag,
  input  logic [7:0]   desc_meta,
  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [15:0]  vrd_tag,
  output logic [23:0]  vrd_result,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Matches the default of the slice, which is instantiated without an override.
  localparam int LK_CREDITS = SLICE_REQ_DEPTH + RQ_SKID;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  // ingress and H
  logic ingress_valid;
  logic [KEY_BITS-1:0] ingress_key;
  logic [TAG_BITS-1:0] ingress_tag;
  logic [META_BITS-1:0] ingress_meta;
  logic [GEN_BITS-1:0] ingress_gen;
  logic [1:0] ingress_slice;
  logic slot_used;
  logic hash_valid;
  logic [KEY_BITS-1:0] hash_key;
  logic [TAG_BITS-1:0] hash_tag;
  logic [META_BITS-1:0] hash_meta;
  logic [GEN_BITS-1:0] hash_gen;
  logic [1:0] hash_slice;
  logic [SET_BITS-1:0] hash_set;

  // walker
  logic offer_valid;
  logic [1:0] offer_slice;
  logic grant;
  logic walk_valid;
  logic [1:0] walk_slice;
  logic walk_install;
  logic [SET_BITS-1:0] walk_set;
  logic walk_way;
  logic [GEN_BITS-1:0] walk_gen;
  logic [TAG_BITS-1:0] walk_tag;
  logic [RESULT_BITS-1:0] walk_result;
  logic read_enable;
  logic read_bank;
  logic [NODE_INDEX_BITS-1:0] read_node;
  logic [NODE_BITS-1:0] read_data;
  logic too_deep;
  logic empty_bank;

  // merge
  logic [1:0] out_credit;
  logic [1:0] drained;

  // registers
  logic request;
  logic [2:0] request_op;
  logic [NODE_INDEX_BITS-1:0] request_node;
  logic [NODE_BITS-1:0] request_data;
  logic acknowledge;
  logic response_error;
  logic [NODE_BITS-1:0] response_data;
  logic core_flag;
  logic flag_ack;
  logic [GEN_BITS-1:0] generation;
  logic [1:0] bank_committed;
  logic scrub_start;
  logic host_enable;
  logic host_write;
  logic host_bank;
  logic [NODE_INDEX_BITS-1:0] host_node;
  logic [NODE_BITS-1:0] host_write_data;
  logic [NODE_BITS-1:0] host_read_data;

  // slice ports
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] lk_valid;
  logic [SLICES-1:0][KEY_BITS-1:0] lk_key;
  logic [SLICES-1:0][TAG_BITS-1:0] lk_tag;
  logic [SLICES-1:0][META_BITS-1:0] lk_meta;
  logic [SLICES-1:0][GEN_BITS-1:0] lk_gen;
  logic [SLICES-1:0][SET_BITS-1:0] lk_set;
  logic [SLICES-1:0] wk_valid;
  logic [SLICES-1:0] wk_install;
  logic [SLICES-1:0][SET_BITS-1:0] wk_set;
  logic [SLICES-1:0] wk_way;
  logic [SLICES-1:0][GEN_BITS-1:0] wk_gen;
  logic [SLICES-1:0][TAG_BITS-1:0] wk_tag;
  logic [SLICES-1:0][RESULT_BITS-1:0] wk_result;
  logic [SLICES-1:0] hv_valid;
  logic [SLICES-1:0][TAG_BITS-1:0] hv_tag;
  logic [SLICES-1:0][RESULT_BITS-1:0] hv_result;
  logic [SLICES-1:0] hv_bank;
  logic [SLICES-1:0] rq_valid;
  logic [SLICES-1:0][KEY_BITS-1:0] rq_key;
  logic [SLICES-1:0][TAG_BITS-1:0] rq_tag;
  logic [SLICES-1:0][META_BITS-1:0] rq_meta;
  logic [SLICES-1:0][GEN_BITS-1:0] rq_gen;
  logic [SLICES-1:0][SET_BITS-1:0] rq_set;
  logic [SLICES-1:0] rq_way;
  logic [SLICES-1:0] rq_install;
  logic [SLICES-1:0] rq_credit;
  logic [SLICES-1:0][1:0] lk_credit;
  logic [SLICES-1:0][1:0] wb_credit;
  logic [SLICES-1:0] scrub_done;
  logic [SLICES-1:0] slot_request;
  logic [SLICES-1:0] drop;

  // RESETS
  sgc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  sgc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // INGRESS
  sgc_ingress #(
    .LK_CREDITS (LK_CREDITS)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_key      (desc_key),
    .desc_tag      (desc_tag),
    .desc_meta     (desc_meta),
    .generation    (generation),
    .ingress_valid (ingress_valid),
    .ingress_key   (ingress_key),
    .ingress_tag   (ingress_tag),
    .ingress_meta  (ingress_meta),
    .ingress_gen   (ingress_gen),
    .ingress_slice (ingress_slice),
    .lk_credit     (lk_credit),
    .wb_credit     (wb_credit),
    .out_credit    (out_credit),
    .slot_request  (slot_request),
    .offer_valid   (offer_valid),
    .offer_slice   (offer_slice),
    .grant         (grant),
    .slot_used     (slot_used)
  );

  sgc_hash u_hash (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ingress_valid (ingress_valid),
    .ingress_key   (ingress_key),
    .ingress_tag   (ingress_tag),
    .ingress_meta  (ingress_meta),
    .ingress_gen   (ingress_gen),
    .ingress_slice (ingress_slice),
    .hash_valid    (hash_valid),
    .hash_key      (hash_key),
    .hash_tag      (hash_tag),
    .hash_meta     (hash_meta),
    .hash_gen      (hash_gen),
    .hash_slice    (hash_slice),
    .hash_set      (hash_set)
  );

  // DISPATCH
  sgc_dispatch #(
    .SLICE (2'd0)
  ) u_dispatch0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hash_valid   (hash_valid),
    .hash_slice   (hash_slice),
    .hash_key     (hash_key),
    .hash_tag     (hash_tag),
    .hash_meta    (hash_meta),
    .hash_gen     (hash_gen),
    .hash_set     (hash_set),
    .walk_valid   (walk_valid),
    .walk_slice   (walk_slice),
    .walk_install (walk_install),
    .walk_set     (walk_set),
    .walk_way     (walk_way),
    .walk_gen     (walk_gen),
    .walk_tag     (walk_tag),
    .walk_result  (walk_result),
    .slice_rst_n  (slice_rst_n[0]),
    .lk_valid     (lk_valid[0]),
    .lk_key       (lk_key[0]),
    .lk_tag       (lk_tag[0]),
    .lk_meta      (lk_meta[0]),
    .lk_gen       (lk_gen[0]),
    .lk_set       (lk_set[0]),
    .wk_valid     (wk_valid[0]),
    .wk_install   (wk_install[0]),
    .wk_set       (wk_set[0]),
    .wk_way       (wk_way[0]),
    .wk_gen       (wk_gen[0]),
    .wk_tag       (wk_tag[0]),
    .wk_result    (wk_result[0])
  );

  sgc_dispatch #(
    .SLICE (2'd1)
  ) u_dispatch1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hash_valid   (hash_valid),
    .hash_slice   (hash_slice),
    .hash_key     (hash_key),
    .hash_tag     (hash_tag),
    .hash_meta    (hash_meta),
    .hash_gen     (hash_gen),
    .hash_set     (hash_set),
    .walk_valid   (walk_valid),
    .walk_slice   (walk_slice),
    .walk_install (walk_install),
    .walk_set     (walk_set),
    .walk_way     (walk_way),
    .walk_gen     (walk_gen),
    .walk_tag     (walk_tag),
    .walk_result  (walk_result),
    .slice_rst_n  (slice_rst_n[1]),
    .lk_valid     (lk_valid[1]),
    .lk_key       (lk_key[1]),
    .lk_tag       (lk_tag[1]),
    .lk_meta      (lk_meta[1]),
    .lk_gen       (lk_gen[1]),
    .lk_set       (lk_set[1]),
    .wk_valid     (wk_valid[1]),
    .wk_install   (wk_install[1]),
    .wk_set       (wk_set[1]),
    .wk_way       (wk_way[1]),
    .wk_gen       (wk_gen[1]),
    .wk_tag       (wk_tag[1]),
    .wk_result    (wk_result[1])
  );

  sgc_dispatch #(
    .SLICE (2'd2)
  ) u_dispatch2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hash_valid   (hash_valid),
    .hash_slice   (hash_slice),
    .hash_key     (hash_key),
    .hash_tag     (hash_tag),
    .hash_meta    (hash_meta),
    .hash_gen     (hash_gen),
    .hash_set     (hash_set),
    .walk_valid   (walk_valid),
    .walk_slice   (walk_slice),
    .walk_install (walk_install),
    .walk_set     (walk_set),
    .walk_way     (walk_way),
    .walk_gen     (walk_gen),
    .walk_tag     (walk_tag),
    .walk_result  (walk_result),
    .slice_rst_n  (slice_rst_n[2]),
    .lk_valid     (lk_valid[2]),
    .lk_key       (lk_key[2]),
    .lk_tag       (lk_tag[2]),
    .lk_meta      (lk_meta[2]),
    .lk_gen       (lk_gen[2]),
    .lk_set       (lk_set[2]),
    .wk_valid     (wk_valid[2]),
    .wk_install   (wk_install[2]),
    .wk_set       (wk_set[2]),
    .wk_way       (wk_way[2]),
    .wk_gen       (wk_gen[2]),
    .wk_tag       (wk_tag[2]),
    .wk_result    (wk_result[2])
  );

  sgc_dispatch #(
    .SLICE (2'd3)
  ) u_dispatch3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hash_valid   (hash_valid),
    .hash_slice   (hash_slice),
    .hash_key     (hash_key),
    .hash_tag     (hash_tag),
    .hash_meta    (hash_meta),
    .hash_gen     (hash_gen),
    .hash_set     (hash_set),
    .walk_valid   (walk_valid),
    .walk_slice   (walk_slice),
    .walk_install (walk_install),
    .walk_set     (walk_set),
    .walk_way     (walk_way),
    .walk_gen     (walk_gen),
    .walk_tag     (walk_tag),
    .walk_result  (walk_result),
    .slice_rst_n  (slice_rst_n[3]),
    .lk_valid     (lk_valid[3]),
    .lk_key       (lk_key[3]),
    .lk_tag       (lk_tag[3]),
    .lk_meta      (lk_meta[3]),
    .lk_gen       (lk_gen[3]),
    .lk_set       (lk_set[3]),
    .wk_valid     (wk_valid[3]),
    .wk_install   (wk_install[3]),
    .wk_set       (wk_set[3]),
    .wk_way       (wk_way[3]),
    .wk_gen       (wk_gen[3]),
    .wk_tag       (wk_tag[3]),
    .wk_result    (wk_result[3])
  );

  // SLICES
  sgc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .lk_valid        (lk_valid[0]),
    .lk_key          (lk_key[0]),
    .lk_tag          (lk_tag[0]),
    .lk_meta         (lk_meta[0]),
    .lk_gen          (lk_gen[0]),
    .lk_set          (lk_set[0]),
    .wk_valid        (wk_valid[0]),
    .wk_install      (wk_install[0]),
    .wk_set          (wk_set[0]),
    .wk_way          (wk_way[0]),
    .wk_gen          (wk_gen[0]),
    .wk_tag          (wk_tag[0]),
    .wk_result       (wk_result[0]),
    .hv_valid        (hv_valid[0]),
    .hv_tag          (hv_tag[0]),
    .hv_result       (hv_result[0]),
    .hv_bank         (hv_bank[0]),
    .rq_valid        (rq_valid[0]),
    .rq_key          (rq_key[0]),
    .rq_tag          (rq_tag[0]),
    .rq_meta         (rq_meta[0]),
    .rq_gen          (rq_gen[0]),
    .rq_set          (rq_set[0]),
    .rq_way          (rq_way[0]),
    .rq_install      (rq_install[0]),
    .rq_credit       (rq_credit[0]),
    .lk_credit       (lk_credit[0]),
    .wb_credit       (wb_credit[0]),
    .ctl_gen         (generation),
    .ctl_scrub_start (scrub_start),
    .cfg_spare       (1'b0),
    .ctl_scrub_done  (scrub_done[0]),
    .ctl_slot_req    (slot_request[0]),
    .ctl_drop        (drop[0])
  );

  sgc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .lk_valid        (lk_valid[1]),
    .lk_key          (lk_key[1]),
    .lk_tag          (lk_tag[1]),
    .lk_meta         (lk_meta[1]),
    .lk_gen          (lk_gen[1]),
    .lk_set          (lk_set[1]),
    .wk_valid        (wk_valid[1]),
    .wk_install      (wk_install[1]),
    .wk_set          (wk_set[1]),
    .wk_way          (wk_way[1]),
    .wk_gen          (wk_gen[1]),
    .wk_tag          (wk_tag[1]),
    .wk_result       (wk_result[1]),
    .hv_valid        (hv_valid[1]),
    .hv_tag          (hv_tag[1]),
    .hv_result       (hv_result[1]),
    .hv_bank         (hv_bank[1]),
    .rq_valid        (rq_valid[1]),
    .rq_key          (rq_key[1]),
    .rq_tag          (rq_tag[1]),
    .rq_meta         (rq_meta[1]),
    .rq_gen          (rq_gen[1]),
    .rq_set          (rq_set[1]),
    .rq_way          (rq_way[1]),
    .rq_install      (rq_install[1]),
    .rq_credit       (rq_credit[1]),
    .lk_credit       (lk_credit[1]),
    .wb_credit       (wb_credit[1]),
    .ctl_gen         (generation),
    .ctl_scrub_start (scrub_start),
    .cfg_spare       (1'b0),
    .ctl_scrub_done  (scrub_done[1]),
    .ctl_slot_req    (slot_request[1]),
    .ctl_drop        (drop[1])
  );

  sgc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .lk_valid        (lk_valid[2]),
    .lk_key          (lk_key[2]),
    .lk_tag          (lk_tag[2]),
    .lk_meta         (lk_meta[2]),
    .lk_gen          (lk_gen[2]),
    .lk_set          (lk_set[2]),
    .wk_valid        (wk_valid[2]),
    .wk_install      (wk_install[2]),
    .wk_set          (wk_set[2]),
    .wk_way          (wk_way[2]),
    .wk_gen          (wk_gen[2]),
    .wk_tag          (wk_tag[2]),
    .wk_result       (wk_result[2]),
    .hv_valid        (hv_valid[2]),
    .hv_tag          (hv_tag[2]),
    .hv_result       (hv_result[2]),
    .hv_bank         (hv_bank[2]),
    .rq_valid        (rq_valid[2]),
    .rq_key          (rq_key[2]),
    .rq_tag          (rq_tag[2]),
    .rq_meta         (rq_meta[2]),
    .rq_gen          (rq_gen[2]),
    .rq_set          (rq_set[2]),
    .rq_way          (rq_way[2]),
    .rq_install      (rq_install[2]),
    .rq_credit       (rq_credit[2]),
    .lk_credit       (lk_credit[2]),
    .wb_credit       (wb_credit[2]),
    .ctl_gen         (generation),
    .ctl_scrub_start (scrub_start),
    .cfg_spare       (1'b0),
    .ctl_scrub_done  (scrub_done[2]),
    .ctl_slot_req    (slot_request[2]),
    .ctl_drop        (drop[2])
  );

  sgc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .lk_valid        (lk_valid[3]),
    .lk_key          (lk_key[3]),
    .lk_tag          (lk_tag[3]),
    .lk_meta         (lk_meta[3]),
    .lk_gen          (lk_gen[3]),
    .lk_set          (lk_set[3]),
    .wk_valid        (wk_valid[3]),
    .wk_install      (wk_install[3]),
    .wk_set          (wk_set[3]),
    .wk_way          (wk_way[3]),
    .wk_gen          (wk_gen[3]),
    .wk_tag          (wk_tag[3]),
    .wk_result       (wk_result[3]),
    .hv_valid        (hv_valid[3]),
    .hv_tag          (hv_tag[3]),
    .hv_result       (hv_result[3]),
    .hv_bank         (hv_bank[3]),
    .rq_valid        (rq_valid[3]),
    .rq_key          (rq_key[3]),
    .rq_tag          (rq_tag[3]),
    .rq_meta         (rq_meta[3]),
    .rq_gen          (rq_gen[3]),
    .rq_set          (rq_set[3]),
    .rq_way          (rq_way[3]),
    .rq_install      (rq_install[3]),
    .rq_credit       (rq_credit[3]),
    .lk_credit       (lk_credit[3]),
    .wb_credit       (wb_credit[3]),
    .ctl_gen         (generation),
    .ctl_scrub_start (scrub_start),
    .cfg_spare       (1'b0),
    .ctl_scrub_done  (scrub_done[3]),
    .ctl_slot_req    (slot_request[3]),
    .ctl_drop        (drop[3])
  );

  // WALKER
  sgc_walker u_walker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rq_valid       (rq_valid),
    .rq_key         (rq_key),
    .rq_tag         (rq_tag),
    .rq_meta        (rq_meta),
    .rq_gen         (rq_gen),
    .rq_set         (rq_set),
    .rq_way         (rq_way),
    .rq_install     (rq_install),
    .rq_credit      (rq_credit),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_node      (read_node),
    .read_data      (read_data),
    .bank_committed (bank_committed),
    .offer_valid    (offer_valid),
    .offer_slice    (offer_slice),
    .grant          (grant),
    .walk_valid     (walk_valid),
    .walk_slice     (walk_slice),
    .walk_install   (walk_install),
    .walk_set       (walk_set),
    .walk_way       (walk_way),
    .walk_gen       (walk_gen),
    .walk_tag       (walk_tag),
    .walk_result    (walk_result),
    .too_deep       (too_deep),
    .empty_bank     (empty_bank)
  );

  sgc_nodemem u_nodemem (
    .clk             (clk),
    .walk_enable     (read_enable),
    .walk_bank       (read_bank),
    .walk_node       (read_node),
    .walk_data       (read_data),
    .host_enable     (host_enable),
    .host_write      (host_write),
    .host_bank       (host_bank),
    .host_node       (host_node),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data)
  );

  // MERGE
  sgc_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hv_valid      (hv_valid),
    .hv_tag        (hv_tag),
    .hv_result     (hv_result),
    .hv_bank       (hv_bank),
    .slot_used     (slot_used),
    .ingress_valid (ingress_valid),
    .ingress_bank  (ingress_gen[0]),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_tag       (vrd_tag),
    .vrd_result    (vrd_result),
    .out_credit    (out_credit),
    .drained       (drained)
  );

  // REGISTERS
  sgc_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_op     (request_op),
    .request_node   (request_node),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .core_flag      (core_flag),
    .flag_ack       (flag_ack),
    .core_rst_n     (core_rst_n)
  );

  sgc_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_op      (request_op),
    .request_node    (request_node),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_flag       (core_flag),
    .flag_ack        (flag_ack),
    .scrub_done      (scrub_done),
    .scrub_start     (scrub_start),
    .drop            (drop),
    .too_deep        (too_deep),
    .empty_bank      (empty_bank),
    .drained         (drained),
    .generation      (generation),
    .bank_committed  (bank_committed),
    .host_enable     (host_enable),
    .host_write      (host_write),
    .host_bank       (host_bank),
    .host_node       (host_node),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = '0;

endmodule
