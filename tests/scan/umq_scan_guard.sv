// ============================================================================
// umq_scan_guard.sv : counts bank SRAM chip enables during the shift
// ============================================================================

module umq_scan_guard (
  input logic clk,
  input logic ce_in
);

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (umq_scan_tb.memory_enables == 0) begin
        $display("SCAN FAIL chip enable of %m high while scan_en is high");
      end
      umq_scan_tb.memory_enables++;
    end
  end

endmodule
