// ============================================================================
// umq_descstore.sv : descriptor SRAMs with a one-entry write buffer
// ============================================================================

module umq_descstore
  import umq_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     test_enable,

  // Insert write
  input  logic                     write_valid,
  input  logic [ENTRY_W-1:0]       write_entry,
  input  logic [DESC_W+SEQ_W-1:0]  write_data,

  // Candidate read
  input  logic                     read_valid,
  input  logic [ENTRY_W-1:0]       read_entry,
  output logic [DESC_W+SEQ_W-1:0]  read_data
);

  localparam int WORD_W    = DESC_W + SEQ_W;
  localparam int ADDRESS_W = ENTRY_W - 1;

  // Write buffer
  logic                 buffer_valid;
  logic                 buffer_select;
  logic [ADDRESS_W-1:0] buffer_address;
  logic [WORD_W-1:0]    buffer_data;
  logic                 write_blocked;

  // SRAM pins and data registers
  logic [1:0]                   read_bank;
  logic [1:0]                   write_bank;
  logic [1:0]                   buffer_bank;
  logic [1:0]                   chip_enable;
  logic [1:0]                   write_enable;
  logic [1:0][ADDRESS_W-1:0]    address;
  logic [1:0][WORD_W-1:0]       sram_write_data;
  logic [1:0][WORD_W-1:0]       sram_read_data;
  logic [1:0][WORD_W-1:0]       stored;
  logic [1:0]                   capture;
  logic [1:0]                   stored_clock;
  logic                         read_select;

  // Port choice per SRAM: the read goes first, then the buffer, then the insert
  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic [WORD_W-1:0] word;

    assign read_bank[k]       = read_valid && read_entry[0] == 1'(k);
    assign write_bank[k]      = write_valid && write_entry[0] == 1'(k);
    assign buffer_bank[k]     = buffer_valid && buffer_select == 1'(k);
    assign chip_enable[k]     = read_bank[k] | write_bank[k] | buffer_bank[k];
    assign write_enable[k]    = ~read_bank[k] & (write_bank[k] | buffer_bank[k]);
    assign address[k]         = read_bank[k]   ? read_entry[ENTRY_W-1:1] :
                                buffer_bank[k] ? buffer_address :
                                                 write_entry[ENTRY_W-1:1];
    assign sram_write_data[k] = buffer_bank[k] ? buffer_data : write_data;

    umq_desc_ram u_desc_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable[k]),
      .write_enable (write_enable[k]),
      .address      (address[k]),
      .write_data   (sram_write_data[k]),
      .read_data    (sram_read_data[k])
    );

    umq_clock_gate u_stored_gate (
      .clk         (clk),
      .enable      (capture[k]),
      .test_enable (test_enable),
      .gated_clk   (stored_clock[k])
    );

    always_ff @(posedge stored_clock[k]) begin
      word <= sram_read_data[k];
    end

    assign stored[k] = word;
  end

  // Write that meets the read waits one cycle
  assign write_blocked = write_valid && read_valid && write_entry[0] == read_entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= write_blocked;
    end
  end

  // The buffer loads on every write, so that its enable never waits for
  // the candidate read. Only buffer_valid records that the write was held.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      buffer_select  <= write_entry[0];
      buffer_address <= write_entry[ENTRY_W-1:1];
      buffer_data    <= write_data;
    end
  end

  // Read data select
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 2'b00;
    end else begin
      capture <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_select <= read_entry[0];
    end
  end

  assign read_data = stored[read_select];

  // Checks start after a reset of two cycles or more. Flops may
  // power up at any value, and so may the reset path for a single cycle.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= reset;
    if (reset && reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  // Reads come once a scan, so the buffer drains in the next cycle and is never read
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      buffer_drains : assert (!(buffer_valid && read_valid));
      buffer_alone  : assert (!(buffer_valid && write_valid && write_entry[0] == buffer_select));
    end
  end

endmodule
