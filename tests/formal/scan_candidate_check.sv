// ============================================================================
// scan_candidate_check.sv : candidate timing of a bank's scan
// ============================================================================

module scan_candidate_check (
  input  logic clk,
  input  logic candidate_done,
  input  logic candidate_hit
);

  logic done_last;

  always_ff @(posedge clk) begin
    done_last <= candidate_done;
  end

  always_comb begin
    hit_ends_scan : assert (!candidate_hit || candidate_done);
    done_apart    : assert (!(candidate_done && done_last));
  end

endmodule

bind umq_scan scan_candidate_check u_candidate_check (
  .clk            (clk),
  .candidate_done (candidate_done),
  .candidate_hit  (candidate_hit)
);
