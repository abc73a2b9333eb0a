// ============================================================================
// umq_ingress.sv : stream input registers, ready flops, sequence check
// ============================================================================

module umq_ingress
  import umq_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset_n,

  // Insert stream
  input  logic              ins_valid,
  output logic              ins_ready,
  input  logic [KEY_W-1:0]  ins_key,
  input  logic [DESC_W-1:0] ins_desc,
  input  logic [SEQ_W-1:0]  ins_seq,

  // Post stream
  input  logic              post_valid,
  output logic              post_ready,
  input  logic [KEY_W-1:0]  post_key,
  input  logic [KEY_W-1:0]  post_mask,
  input  logic [TAG_W-1:0]  post_tag,

  // Ready conditions
  input  logic              insert_enable,
  input  logic              post_enable,
  input  logic              credit_room,
  input  logic              window_block,
  input  logic              post_room,
  output logic              insert_accept,
  output logic              post_accept,

  // Accepted insert, cycle 1
  output logic              insert_valid,
  output logic [KEY_W-1:0]  insert_key,
  output logic [DESC_W-1:0] insert_desc,
  output logic [SEQ_W-1:0]  insert_seq,

  // Accepted post, cycle 1
  output logic              probe_valid,
  output logic [KEY_W-1:0]  probe_key,
  output logic [KEY_W-1:0]  probe_mask,
  output logic [TAG_W-1:0]  probe_tag,

  // Sequence tracking
  output logic [SEQ_W-1:0]  expected_seq,
  output logic              seq_error
);

  logic             insert_ready_q;
  logic             post_ready_q;
  logic             expected_known;

  // Ready outputs
  // The core reset flop gates both outputs, so they fall on the reset edge
  // itself and no transfer is counted while the reset takes effect.
  assign ins_ready     = insert_ready_q & core_reset_n;
  assign post_ready    = post_ready_q & core_reset_n;
  assign insert_accept = ins_valid & ins_ready;
  assign post_accept   = post_valid & post_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      insert_ready_q <= 1'b0;
      post_ready_q   <= 1'b0;
    end else begin
      insert_ready_q <= insert_enable & credit_room & ~window_block;
      post_ready_q   <= post_enable & post_room;
    end
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      insert_valid <= 1'b0;
      probe_valid  <= 1'b0;
    end else begin
      insert_valid <= insert_accept;
      probe_valid  <= post_accept;
    end
  end

  always_ff @(posedge clk) begin
    insert_key  <= ins_key;
    insert_desc <= ins_desc;
    insert_seq  <= ins_seq;
    probe_key   <= post_key;
    probe_mask  <= post_mask;
    probe_tag   <= post_tag;
  end

  // Sequence check
  // expected_seq follows the inserts that have left this register. The
  // first insert after a core reset sets it and is never an error.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      expected_seq   <= '0;
      expected_known <= 1'b0;
      seq_error      <= 1'b0;
    end else begin
      if (insert_valid) begin
        expected_seq   <= insert_seq + 1'b1;
        expected_known <= 1'b1;
      end
      if (insert_valid && expected_known && insert_seq != expected_seq) begin
        seq_error <= 1'b1;
      end
    end
  end

endmodule
