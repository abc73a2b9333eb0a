// ============================================================================
// umq_bank_scan_guard.sv : counts SRAM chip enables during the shift
// ============================================================================

module umq_bank_scan_guard (
  input logic clk,
  input logic ce_in
);

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (umq_bank_scan_tb.memory_enables == 0) begin
        $display("SCAN FAIL chip enable of %m high while scan_en is high");
      end
      umq_bank_scan_tb.memory_enables++;
    end
  end

endmodule
