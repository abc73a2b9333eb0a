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
  localparam int SPAN   = 1 << IW;

  // Two-level decode, one AND per counter
  function automatic logic [FILTER_COUNTERS-1:0] decode(input logic [IW-1:0] index, input logic enable);
    logic [(1<<LOW_W)-1:0]  low;
    logic [(1<<HIGH_W)-1:0] high;
    logic [FILTER_COUNTERS-1:0] select;
    for (int i = 0; i < (1 << LOW_W); i++) begin
      low[i] = index[LOW_W-1:0] == LOW_W'(i);
    end
    for (int i = 0; i < (1 << HIGH_W); i++) begin
      high[i] = enable & (index[IW-1:LOW_W] == HIGH_W'(i));
    end
    for (int i = 0; i < FILTER_COUNTERS; i++) begin
      select[i] = low[i % (1 << LOW_W)] & high[i / (1 << LOW_W)];
    end
    return select;
  endfunction

  logic [2:0]                 counter [FILTER_COUNTERS];
  logic [SPAN-1:0]            nonzero;
  logic [FILTER_COUNTERS-1:0] saturated;
  logic [FILTER_COUNTERS-1:0] held;
  logic [FILTER_COUNTERS-1:0] increment_hit;
  logic [FILTER_COUNTERS-1:0] remove_hit;

  // Counter state, padded with zeros to the full index range
  always_comb begin
    nonzero = '0;
    for (int i = 0; i < FILTER_COUNTERS; i++) begin
      nonzero[i]   = |counter[i];
      saturated[i] = &counter[i];
    end
  end

  // Index decode
  assign increment_hit = decode(increment_index_a, increment_valid) | decode(increment_index_b, increment_valid);
  assign remove_hit    = decode(remove_index_a, remove_valid) | decode(remove_index_b, remove_valid);

  // Probe and lost decrement
  assign probe_hit   = nonzero[probe_index_a] & nonzero[probe_index_b];
  assign remove_lost = |(remove_hit & saturated & ~held) & ~clear;

  // Counter update; a saturated counter holds, and a counter at 0 never falls
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILTER_COUNTERS; i++) begin
      if (reset) begin
        counter[i] <= 3'd0;
      end else if (clear) begin
        counter[i] <= {2'b00, increment_hit[i]};
      end else if (!saturated[i] && increment_hit[i] && !remove_hit[i]) begin
        counter[i] <= counter[i] + 3'd1;
      end else if (!saturated[i] && nonzero[i] && remove_hit[i] && !increment_hit[i]) begin
        counter[i] <= counter[i] - 3'd1;
      end
    end
  end

  // Held bits clear with their counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILTER_COUNTERS; i++) begin
      if (reset || clear) begin
        held[i] <= 1'b0;
      end else if (hold && saturated[i]) begin
        held[i] <= 1'b1;
      end
    end
  end

endmodule
