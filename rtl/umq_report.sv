// ============================================================================
// umq_report.sv : candidate registers and scan report
// ============================================================================

module umq_report
  import umq_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Candidate from the compare stage
  input  logic                     candidate_done,
  input  logic                     candidate_hit,
  input  logic [ENTRY_W-1:0]       candidate_entry,
  input  logic [KEY_W-1:0]         candidate_key,

  // Registered descriptor SRAM word
  input  logic [DESC_W+SEQ_W-1:0]  read_data,
  output logic                     scan_ending,

  // Report
  output logic                     report_valid,
  output logic                     report_hit,
  output logic [ENTRY_W-1:0]       report_entry,
  output logic [KEY_W-1:0]         report_key,
  output logic [DESC_W-1:0]        report_desc,
  output logic [SEQ_W-1:0]         report_seq
);

  logic reading;

  // Descriptor read, then its register, then the report
  always_ff @(posedge clk) begin
    if (reset) begin
      reading      <= 1'b0;
      scan_ending  <= 1'b0;
      report_valid <= 1'b0;
      report_hit   <= 1'b0;
    end else begin
      reading      <= candidate_done;
      scan_ending  <= reading;
      report_valid <= scan_ending;
      if (candidate_done) begin
        report_hit <= candidate_hit;
      end
    end
  end

  // Candidate fields are taken at the compare and held to the next hit
  always_ff @(posedge clk) begin
    if (candidate_hit) begin
      report_entry <= candidate_entry;
      report_key   <= candidate_key;
    end
    if (scan_ending && report_hit) begin
      {report_desc, report_seq} <= read_data;
    end
  end

endmodule
