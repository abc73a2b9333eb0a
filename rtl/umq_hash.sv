// ============================================================================
// umq_hash.sv : four filter indices of one key
// ============================================================================

module umq_hash
  import umq_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [IW-1:0]    cst_index_a,
  output logic [IW-1:0]    cst_index_b,
  output logic [IW-1:0]    cs_index_a,
  output logic [IW-1:0]    cs_index_b
);

  assign cst_index_a = filter_index(h3_cst(key[63:4], umq_h3_pkg::CST_A));
  assign cst_index_b = filter_index(h3_cst(key[63:4], umq_h3_pkg::CST_B));
  assign cs_index_a  = filter_index(h3_cs(key[63:28], umq_h3_pkg::CS_A));
  assign cs_index_b  = filter_index(h3_cs(key[63:28], umq_h3_pkg::CS_B));

endmodule
