// ============================================================================
// umq_keystore.sv : staging row and key SRAMs
// ============================================================================

module umq_keystore
  import umq_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        test_enable,

  // Insert landing
  input  logic                        insert_valid,
  input  logic [SLOT_W-1:0]           insert_slot,
  input  logic [KEY_W-1:0]            insert_key,

  // Row write and row read
  input  logic                        write_valid,
  input  logic [ROW_W-1:0]            write_row,
  input  logic                        read_valid,
  input  logic [ROW_W-1:0]            read_row,

  // Data register load and lane source
  input  logic                        capture,
  input  logic                        stage_load,
  input  logic                        stage_select,
  output logic [SLOTS-1:0][KEY_W-1:0] row_keys
);

  localparam int HALF = SLOTS / 2;

  logic [SLOTS-1:0][KEY_W-1:0] staging;
  logic [SLOTS-1:0][KEY_W-1:0] stored;
  logic [SLOTS-1:0][KEY_W-1:0] read_data;
  logic [SLOTS-1:0]            slot_clock;
  logic                        stored_clock;
  logic                        chip_enable;
  logic [ROW_W-1:0]            address;

  // Staging slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_staging
    logic [KEY_W-1:0] slot_key;

    umq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (insert_valid && insert_slot == SLOT_W'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      slot_key <= insert_key;
    end

    assign staging[s] = slot_key;
  end

  // Key SRAMs, slots 0 to 3 and 4 to 7
  assign chip_enable = write_valid | read_valid;
  assign address     = write_valid ? write_row : read_row;

  umq_key_ram u_key_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (staging[HALF-1:0]),
    .read_data    (read_data[HALF-1:0])
  );

  umq_key_ram u_key_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (staging[SLOTS-1:HALF]),
    .read_data    (read_data[SLOTS-1:HALF])
  );

  // SRAM data register
  umq_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (stored_clock)
  );

  always_ff @(posedge stored_clock) begin
    stored <= read_data;
  end

  // Lanes: the fill row comes from the staging row. The source stays with
  // the last row read, for the rebuild's slot steps. Each lane has its own
  // copy of the select, kept through synthesis, because one register
  // driving all 512 lane bits set the bank's worst path.
  for (genvar s = 0; s < SLOTS; s++) begin : g_lane_source
    logic use_staging;

    (* keep *)
    always_ff @(posedge clk) begin
      if (stage_load) begin
        use_staging <= stage_select;
      end
    end

    assign row_keys[s] = use_staging ? staging[s] : stored[s];
  end

endmodule
