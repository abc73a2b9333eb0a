// ============================================================================
// umq_select.sv : eight-way oldest-match selector over two cycles
// ============================================================================

module umq_select
  import umq_pkg::*;
(
  input  logic                             clk,

  // Bank reports
  input  logic [NUM_BANKS-1:0]             report_hit,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0] report_entry,
  input  logic [NUM_BANKS-1:0][KEY_W-1:0]  report_key,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0] report_desc,
  input  logic [NUM_BANKS-1:0][SEQ_W-1:0]  report_seq,
  input  logic [NUM_BANKS-1:0]             service_banks,

  // Selected answer
  output logic                             answer_hit,
  output logic [NUM_BANKS-1:0]             answer_bank,
  output logic [ENTRY_W-1:0]               answer_entry,
  output logic [KEY_W-1:0]                 answer_key,
  output logic [DESC_W-1:0]                answer_desc,
  output logic [SEQ_W-1:0]                 answer_seq
);

  logic [NUM_BANKS-1:0]                hit_held;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]   entry_held;
  logic [NUM_BANKS-1:0][KEY_W-1:0]     key_held;
  logic [NUM_BANKS-1:0][DESC_W-1:0]    desc_held;
  logic [NUM_BANKS-1:0][SEQ_W-1:0]     seq_held;
  logic [NUM_BANKS-1:0]                candidate;
  logic [NUM_BANKS-1:0]                winner;
  logic [NUM_BANKS-1:0]                winner_held;

  // Unpacked, as Icarus cannot index a packed array twice by loop variables
  logic [NUM_BANKS-1:0]                beats [NUM_BANKS];

  // Report input registers
  // Reports hold until the next scan command, so these follow the pins
  // without an enable.
  always_ff @(posedge clk) begin
    hit_held   <= report_hit;
    entry_held <= report_entry;
    key_held   <= report_key;
    desc_held  <= report_desc;
    seq_held   <= report_seq;
  end

  // ==========================================================================
  // First cycle, order and winner
  // ==========================================================================

  // Pairwise order
  // Bank j is older than bank i when bit 15 of (seq j - seq i) is set. Equal
  // sequences go to the lower bank, so exactly one candidate wins while the
  // sequences lie within the guarded window.
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        beats[j][i] = is_older(seq_held[j], seq_held[i]);
        beats[i][j] = ~beats[j][i];
      end
    end
  end

  assign candidate = service_banks & hit_held;

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      winner[i] = candidate[i] & (&(beats[i] | ~candidate));
    end
  end

  always_ff @(posedge clk) begin
    winner_held <= winner;
  end

  // ==========================================================================
  // Second cycle, answer fields
  // ==========================================================================

  // One-hot pick
  // A miss leaves every field at zero, as the result port requires.
  always_comb begin
    answer_entry = '0;
    answer_key   = '0;
    answer_desc  = '0;
    answer_seq   = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      answer_entry = answer_entry | (entry_held[k] & {ENTRY_W{winner_held[k]}});
      answer_key   = answer_key | (key_held[k] & {KEY_W{winner_held[k]}});
      answer_desc  = answer_desc | (desc_held[k] & {DESC_W{winner_held[k]}});
      answer_seq   = answer_seq | (seq_held[k] & {SEQ_W{winner_held[k]}});
    end
  end

  assign answer_hit  = |winner_held;
  assign answer_bank = winner_held;

  // Modular age test, a older than b
  function automatic logic is_older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[SEQ_W-1];
  endfunction

endmodule
