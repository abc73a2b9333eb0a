// ============================================================================
// umq_key_ram.sv : wrapper of one 64x256 key SRAM
// ============================================================================

module umq_key_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Shift never touches the memory
  logic enable;

  assign enable = chip_enable & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
