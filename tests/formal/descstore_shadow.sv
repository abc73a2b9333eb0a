// ============================================================================
// descstore_shadow.sv : second descriptor store and report beside a bank's
// ============================================================================

module descstore_shadow
  import umq_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     test_enable,

  // Inputs of the bank's own pair
  input  logic                     insert_valid,
  input  logic [ENTRY_W-1:0]       insert_entry,
  input  logic [DESC_W-1:0]        insert_desc,
  input  logic [SEQ_W-1:0]         insert_seq,
  input  logic                     candidate_done,
  input  logic                     candidate_hit,
  input  logic [ENTRY_W-1:0]       candidate_entry,
  input  logic [KEY_W-1:0]         candidate_key,

  // Outputs of the bank's own report
  input  logic                     original_scan_ending,
  input  logic                     original_report_valid,
  input  logic                     original_report_hit,
  input  logic [ENTRY_W-1:0]       original_report_entry,
  input  logic [KEY_W-1:0]         original_report_key,
  input  logic [DESC_W-1:0]        original_report_desc,
  input  logic [SEQ_W-1:0]         original_report_seq
);

  logic [DESC_W+SEQ_W-1:0] read_data;
  logic                    scan_ending;
  logic                    report_valid;
  logic                    report_hit;
  logic [ENTRY_W-1:0]      report_entry;
  logic [KEY_W-1:0]        report_key;
  logic [DESC_W-1:0]       report_desc;
  logic [SEQ_W-1:0]        report_seq;

  // Connected as in umq_bank; the proof script mutates this copy alone
  umq_descstore u_descstore (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .test_enable (test_enable),
    .write_valid (insert_valid),
    .write_entry (insert_entry),
    .write_data  ({insert_desc, insert_seq}),
    .read_valid  (candidate_hit),
    .read_entry  (candidate_entry),
    .read_data   (read_data)
  );

  umq_report u_report (
    .clk             (clk),
    .reset           (reset),
    .candidate_done  (candidate_done),
    .candidate_hit   (candidate_hit),
    .candidate_entry (candidate_entry),
    .candidate_key   (candidate_key),
    .read_data       (read_data),
    .scan_ending     (scan_ending),
    .report_valid    (report_valid),
    .report_hit      (report_hit),
    .report_entry    (report_entry),
    .report_key      (report_key),
    .report_desc     (report_desc),
    .report_seq      (report_seq)
  );

  // The bank reads the descriptor store through the report alone
  always_comb begin
    same_scan_ending  : assert (scan_ending == original_scan_ending);
    same_report_valid : assert (report_valid == original_report_valid);
    same_report_hit   : assert (report_hit == original_report_hit);
    same_report_entry : assert (report_entry == original_report_entry);
    same_report_key   : assert (report_key == original_report_key);
    same_report_desc  : assert (report_desc == original_report_desc);
    same_report_seq   : assert (report_seq == original_report_seq);
  end

endmodule

bind umq_bank descstore_shadow u_descstore_shadow (
  .clk                   (clk),
  .reset                 (reset),
  .scan_en               (scan_en),
  .test_enable           (test_enable),
  .insert_valid          (insert_valid),
  .insert_entry          (insert_entry),
  .insert_desc           (insert_desc),
  .insert_seq            (insert_seq),
  .candidate_done        (candidate_done),
  .candidate_hit         (candidate_hit),
  .candidate_entry       (candidate_entry),
  .candidate_key         (candidate_key),
  .original_scan_ending  (scan_ending),
  .original_report_valid (report_valid),
  .original_report_hit   (report_hit),
  .original_report_entry (report_entry),
  .original_report_key   (report_key),
  .original_report_desc  (report_desc),
  .original_report_seq   (report_seq)
);
