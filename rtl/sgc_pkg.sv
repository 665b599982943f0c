// Shared widths, codes and sizes of the classifier.
package sgc_pkg;

  // DATA WIDTHS
  localparam int KEY_BITS = 128;
  localparam int TAG_BITS = 16;
  localparam int META_BITS = 8;
  localparam int GEN_BITS = 4;
  localparam int SET_BITS = 9;
  localparam int RESULT_BITS = 24;
  localparam int NODE_BITS = 64;
  localparam int NODE_INDEX_BITS = 10;

  // SIZES
  localparam int SLICES = 4;
  localparam int SLICE_REQ_DEPTH = 12;
  localparam int WB_CREDITS = 8;
  localparam int RQ_SKID = 7;
  localparam int OUT_DEPTH = 12;
  localparam int WALK_LEVELS = 12;
  localparam int WALKER_BUFFER = 2;
  localparam int SCRUB_WAIT = 256;
  localparam int SLICE_CHAINS = 4;
  localparam int SCAN_CHAINS = 20;

  localparam logic [RESULT_BITS-1:0] DEFAULT_RESULT = '0;

  // CONNECTION STATES
  localparam logic [1:0] STATE_NEW = 2'd0;
  localparam logic [1:0] STATE_ESTABLISHED = 2'd1;
  localparam logic [1:0] STATE_CLOSED = 2'd2;

  // PACKET EVENTS
  localparam logic [1:0] EVENT_DATA = 2'd0;
  localparam logic [1:0] EVENT_OPEN = 2'd1;
  localparam logic [1:0] EVENT_CONFIRM = 2'd2;
  localparam logic [1:0] EVENT_CLOSE = 2'd3;

endpackage
