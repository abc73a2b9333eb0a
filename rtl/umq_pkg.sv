// ============================================================================
// umq_pkg.sv : shared sizes, codes and hash index functions
// ============================================================================

package umq_pkg;

  import umq_h3_pkg::*;

  // Block sizes
  localparam int NUM_BANKS       = 8;
  localparam int ROWS            = 64;
  localparam int SLOTS           = 8;
  localparam int ENTRIES         = ROWS * SLOTS;
  localparam int ROW_W           = 6;
  localparam int SLOT_W          = 3;
  localparam int ENTRY_W         = 9;
  localparam int LIVE_W          = 10;

  // Field widths
  localparam int KEY_W           = 64;
  localparam int DESC_W          = 48;
  localparam int SEQ_W           = 16;
  localparam int TAG_W           = 8;

  // Filters
  localparam int FILTER_COUNTERS = 96;
  localparam int IW              = $clog2(FILTER_COUNTERS);
  localparam int REBUILD_LOSSES  = 8;

  // Queues
  localparam int RECORDS         = 10;
  localparam int FLAGQ_DEPTH     = 10;
  localparam int RESQ_DEPTH      = 9;

  // Filter choice codes
  localparam logic [1:0] FILTER_CST  = 2'd0;
  localparam logic [1:0] FILTER_CS   = 2'd1;
  localparam logic [1:0] FILTER_NONE = 2'd2;

  // H3 hash of up to 60 input bits, one matrix row per set bit
  function automatic logic [15:0] h3_cst(input logic [59:0] x, input logic [59:0][15:0] q);
    logic [15:0] h;
    h = '0;
    for (int i = 0; i < 60; i++) begin
      h = h ^ (q[i] & {16{x[i]}});
    end
    return h;
  endfunction

  function automatic logic [15:0] h3_cs(input logic [35:0] x, input logic [35:0][15:0] q);
    logic [15:0] h;
    h = '0;
    for (int i = 0; i < 36; i++) begin
      h = h ^ (q[i] & {16{x[i]}});
    end
    return h;
  endfunction

  // Counter index (h * N) >> 16
  function automatic logic [IW-1:0] filter_index(input logic [15:0] h);
    logic [31:0] product;
    product = 32'(h) * 32'(FILTER_COUNTERS);
    return product[16 +: IW];
  endfunction

endpackage
