// ============================================================================
// umq_filter.sv : counting Bloom filter of saturating counters
// ============================================================================

module umq_filter
  import umq_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          clear,

  // Increment of an insert or a rebuild step, and removal
  input  logic          increment_valid,
  input  logic [IW-1:0] increment_index_a,
  input  logic [IW-1:0] increment_index_b,
  input  logic          remove_valid,
  input  logic [IW-1:0] remove_index_a,
  input  logic [IW-1:0] remove_index_b,

  // End of a rebuild: saturated counters are held
  input  logic          hold,

  // Probe
  input  logic [IW-1:0] probe_index_a,
  input  logic [IW-1:0] probe_index_b,
  output logic          probe_hit,

  // Decrement that met a saturated counter not held by a rebuild
  output logic          remove_lost
);

  localparam int LOW_W  = 4;
  localparam int HIGH_W = IW - LOW_W;
  localparam int LOWS   = 1 << LOW_W;
  localparam int HIGHS  = 1 << HIGH_W;
  localparam int SPAN   = 1 << IW;

  // Two-level decode over the full index range, one AND per counter
  // The enable gates each upper compare rather than a shifted bit, so an
  // unknown index with the enable low decodes to zero in a four-state
  // simulation. The bank's idle increment index can be unknown after power-up.
  function automatic logic [FILTER_COUNTERS-1:0] decode(input logic [IW-1:0] index, input logic enable);
    logic [LOWS-1:0]  low;
    logic [HIGHS-1:0] high;
    logic [SPAN-1:0]  select;
    low = LOWS'(1) << index[LOW_W-1:0];
    for (int i = 0; i < HIGHS; i++) begin
      high[i]                = enable & (index[IW-1:LOW_W] == HIGH_W'(i));
      select[i*LOWS +: LOWS] = low & {LOWS{high[i]}};
    end
    return FILTER_COUNTERS'(select);
  endfunction

  // Counters as three bit planes, so every step is a vector operation
  logic [2:0][FILTER_COUNTERS-1:0] count;
  logic [SPAN-1:0]                 nonzero;
  logic [FILTER_COUNTERS-1:0]      saturated;
  logic [FILTER_COUNTERS-1:0]      held;
  logic [FILTER_COUNTERS-1:0]      increment_hit;
  logic [FILTER_COUNTERS-1:0]      remove_hit;
  logic [FILTER_COUNTERS-1:0]      count_up;
  logic [FILTER_COUNTERS-1:0]      count_down;
  logic [2:0][FILTER_COUNTERS-1:0] toggle;

  // Counter state, padded with zeros to the full index range
  always_comb begin
    nonzero                      = '0;
    nonzero[FILTER_COUNTERS-1:0] = count[0] | count[1] | count[2];
  end

  assign saturated = count[0] & count[1] & count[2];

  // Index decode
  assign increment_hit = decode(increment_index_a, increment_valid) | decode(increment_index_b, increment_valid);
  assign remove_hit    = decode(remove_index_a, remove_valid) | decode(remove_index_b, remove_valid);

  // Probe and lost decrement
  assign probe_hit   = nonzero[probe_index_a] & nonzero[probe_index_b];
  assign remove_lost = |(remove_hit & saturated & ~held) & ~clear;

  // Steps; a saturated counter holds, and a counter at 0 never falls
  assign count_up   = increment_hit & ~remove_hit & ~saturated;
  assign count_down = remove_hit & ~increment_hit & ~saturated & nonzero[FILTER_COUNTERS-1:0];

  // Bits that flip for +1 and for -1
  assign toggle[0] = count_up | count_down;
  assign toggle[1] = (count_up & count[0]) | (count_down & ~count[0]);
  assign toggle[2] = (count_up & count[0] & count[1]) | (count_down & ~count[0] & ~count[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (clear) begin
      count <= {{(2*FILTER_COUNTERS){1'b0}}, increment_hit};
    end else begin
      count <= count ^ toggle;
    end
  end

  // Held bits clear with their counters
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      held <= '0;
    end else if (hold) begin
      held <= held | saturated;
    end
  end

endmodule
