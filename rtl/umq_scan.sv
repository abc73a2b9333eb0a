// ============================================================================
// umq_scan.sv : row walk, compare lanes, match pick and rebuild
// ============================================================================

module umq_scan
  import umq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Scan command
  input  logic                        scan_command,
  input  logic [KEY_W-1:4]            scan_key,
  input  logic [KEY_W-1:4]            scan_mask,
  input  logic                        scan_ending,

  // Row state
  input  logic [ROW_W-1:0]            record_row,
  input  logic [SLOT_W:0]             record_count,
  input  logic                        record_none,
  input  logic [ROW_W-1:0]            head,
  input  logic [ROWS-1:0]             pool,
  input  logic [ROW_W-1:0]            fill_row,
  input  logic [SLOT_W:0]             staged,
  input  logic                        fill_written,
  input  logic                        write_waiting,
  input  logic                        live_any,
  output logic                        write_grant,
  output logic                        free_enable,
  output logic                        fill_hold,

  // Row list read for the walks
  output logic [ROW_W-1:0]            list_row,
  input  logic [ROW_W-1:0]            list_next,
  input  logic [SLOTS-1:0]            list_valid,

  // Key store
  output logic                        read_valid,
  output logic [ROW_W-1:0]            read_row,
  output logic                        capture,
  output logic                        stage_load,
  output logic                        stage_select,
  input  logic [SLOTS-1:0][KEY_W-1:0] row_keys,

  // Candidate
  output logic                        candidate_done,
  output logic                        candidate_hit,
  output logic [ENTRY_W-1:0]          candidate_entry,
  output logic [KEY_W-1:0]            candidate_key,

  // Removal
  input  logic                        removal_valid,
  input  logic [ENTRY_W-1:0]          removal_entry,
  output logic                        removal_counted,

  // Rebuild
  input  logic                        insert_valid,
  input  logic                        lost,
  input  logic                        test_enable,
  output logic                        rebuild_start,
  output logic                        rebuilding,
  output logic                        rebuild_busy,
  output logic                        rebuild_done,
  output logic [KEY_W-1:4]            rehash_key,
  input  logic [IW-1:0]               rehash_cst_index_a,
  input  logic [IW-1:0]               rehash_cst_index_b,
  input  logic [IW-1:0]               rehash_cs_index_a,
  input  logic [IW-1:0]               rehash_cs_index_b,
  output logic                        rebuild_index_valid,
  output logic [IW-1:0]               rebuild_cst_index_a,
  output logic [IW-1:0]               rebuild_cst_index_b,
  output logic [IW-1:0]               rebuild_cs_index_a,
  output logic [IW-1:0]               rebuild_cs_index_b
);

  localparam int LOST_W = $clog2(REBUILD_LOSSES + 1);
  localparam int WALK_W = $clog2(ROWS + 2);

  typedef enum logic [1:0] {
    REBUILD_READ,
    REBUILD_WAIT,
    REBUILD_SLOTS,
    REBUILD_DRAIN
  } rebuild_phase_t;

  // Scan state
  logic                 scan_busy;
  logic                 searching;
  logic                 walk_active;
  logic                 lent_used;
  logic [ROW_W-1:0]     tail_row;
  logic [SLOT_W:0]      tail_count;
  logic                 tail_none;
  logic [WALK_W-1:0]    walk_rows;
  logic [ROW_W-1:0]     walk_row;

  // Address stage
  logic                 walk_staging;
  logic                 walk_last;
  logic [SLOTS-1:0]     walk_mask;
  logic                 lend;
  logic                 walk_issue;
  logic                 pause;
  logic                 rebuild_staging;
  logic                 rebuild_issue;

  // Read stage
  logic                 fetch_valid;
  logic                 fetch_rebuild;
  logic                 fetch_staging;
  logic                 fetch_last;
  logic [ROW_W-1:0]     fetch_row;
  logic [SLOTS-1:0]     fetch_mask;

  // Compare stage
  logic                 compare_valid;
  logic                 compare_rebuild;
  logic                 compare_last;
  logic [ROW_W-1:0]     compare_row;
  logic [SLOTS-1:0]     compare_mask;
  logic                 compare_enable;
  logic [SLOTS-1:0][KEY_W-1:4] lane_keys;
  logic [SLOTS-1:0]     lane_match;
  logic [SLOTS-1:0]     match_pick;
  logic [SLOT_W-1:0]    match_slot;

  // Rebuild state
  rebuild_phase_t       rebuild_phase;
  logic [SLOT_W:0]      rebuild_slot;
  logic [ROW_W-1:0]     rebuild_row;
  logic [ROW_W-1:0]     rebuild_tail_row;
  logic [SLOT_W:0]      rebuild_tail_count;
  logic [ROWS-1:0]      counted;
  logic [SLOTS-1:0]     rebuild_pending;
  logic [SLOTS-1:0]     rebuild_select;
  logic [SLOT_W-1:0]    rebuild_pick;
  logic [KEY_W-1:4]     rebuild_key;
  logic                 slot_issue;
  logic                 row_done;
  logic                 rebuild_finish;
  logic                 rehash_valid;
  logic                 rehash_advance;
  logic                 lost_pulse;
  logic [LOST_W-1:0]    lost_count;
  logic                 marked;
  logic                 test_marked;
  logic [ROW_W-1:0]     removal_row;
  logic [SLOT_W-1:0]    removal_slot;

  // --------------------------------------------------------------------------
  // Address stage: one row a cycle, or the row write once a scan
  // --------------------------------------------------------------------------
  assign walk_staging = walk_row == fill_row && !fill_written;
  assign walk_last    = tail_none || walk_row == tail_row;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      walk_mask[s] = ~tail_none & list_valid[s] & ((walk_row != tail_row) | ((SLOT_W+1)'(s) < tail_count));
    end
  end

  assign lend        = walk_active & write_waiting & ~lent_used;
  assign walk_issue  = walk_active & ~lend;
  assign write_grant = write_waiting & ~walk_issue;

  assign pause           = scan_command | scan_busy;
  assign rebuild_staging = rebuild_row == fill_row && !fill_written;
  assign rebuild_issue   = rebuilding && rebuild_phase == REBUILD_READ && !pause && !write_waiting;

  assign read_valid = (walk_issue & ~tail_none & ~walk_staging) | (rebuild_issue & ~rebuild_staging);
  assign read_row   = walk_active ? walk_row : rebuild_row;
  assign list_row   = read_row;

  // --------------------------------------------------------------------------
  // Scan control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_busy   <= 1'b0;
      searching   <= 1'b0;
      walk_active <= 1'b0;
      lent_used   <= 1'b0;
    end else if (scan_command) begin
      scan_busy   <= 1'b1;
      searching   <= 1'b1;
      walk_active <= 1'b1;
      lent_used   <= 1'b0;
    end else begin
      if (scan_ending) begin
        scan_busy <= 1'b0;
      end
      if (candidate_done) begin
        searching <= 1'b0;
      end
      if (candidate_done || (walk_issue && walk_last)) begin
        walk_active <= 1'b0;
      end
      if (lend) begin
        lent_used <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_command) begin
      walk_row   <= head;
      tail_row   <= record_row;
      tail_count <= record_count;
      tail_none  <= record_none;
    end else if (walk_issue) begin
      walk_row <= list_next;
    end
  end

  assign free_enable = ~(pause | rebuilding | rebuild_start);

  // --------------------------------------------------------------------------
  // Read and compare stages
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid   <= 1'b0;
      capture       <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      fetch_valid   <= walk_issue | rebuild_issue;
      capture       <= read_valid;
      compare_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_rebuild   <= rebuild_issue;
    fetch_staging   <= walk_active ? walk_staging : rebuild_staging;
    fetch_last      <= walk_last;
    fetch_row       <= read_row;
    fetch_mask      <= walk_mask;
    compare_rebuild <= fetch_rebuild;
    compare_last    <= fetch_last;
    compare_row     <= fetch_row;
    compare_mask    <= fetch_mask;
  end

  // Lane source register, kept in the key store beside the lanes
  assign stage_load   = fetch_valid;
  assign stage_select = fetch_staging;

  // Compare lanes; the class bits take no part
  for (genvar s = 0; s < SLOTS; s++) begin : g_lane
    assign lane_keys[s]  = row_keys[s][KEY_W-1:4];
    assign lane_match[s] = compare_mask[s] & ~|((lane_keys[s] ^ scan_key) & ~scan_mask);
  end

  // First match, its slot and its key
  always_comb begin
    logic lower;
    lower         = 1'b0;
    match_slot    = '0;
    candidate_key = '0;
    for (int s = 0; s < SLOTS; s++) begin
      match_pick[s] = lane_match[s] & ~lower;
      lower         = lower | lane_match[s];
      match_slot    = match_slot | (SLOT_W'(s) & {SLOT_W{match_pick[s]}});
      candidate_key = candidate_key | (row_keys[s] & {KEY_W{match_pick[s]}});
    end
  end

  assign compare_enable  = compare_valid & ~compare_rebuild & searching;
  assign candidate_hit   = compare_enable & (|lane_match);
  assign candidate_done  = compare_enable & ((|lane_match) | compare_last);
  assign candidate_entry = {compare_row, match_slot};

  // --------------------------------------------------------------------------
  // Lost decrements and rebuild mark
  // --------------------------------------------------------------------------
  assign marked        = lost_count == LOST_W'(REBUILD_LOSSES);
  assign rebuild_start = (marked | test_marked) & ~test_enable & ~rebuilding & ~pause & ~write_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_pulse <= 1'b0;
      lost_count <= '0;
    end else begin
      lost_pulse <= lost;
      if (rebuild_start || !live_any) begin
        lost_count <= '0;
      end else if (lost_pulse && !marked) begin
        lost_count <= lost_count + 1'b1;
      end
    end
  end

  // Test mode overwrites the staged keys but not the counts of the keys that
  // were inserted, so the filters are rebuilt on the keys as they read after
  // it. From the cycle after test mode until the rebuild starts the bank
  // flags every post.
  always_ff @(posedge clk) begin
    if (reset) begin
      test_marked <= 1'b0;
    end else if (rebuild_start || !live_any) begin
      test_marked <= 1'b0;
    end else if (test_enable) begin
      test_marked <= 1'b1;
    end
  end

  // A rebuild running or due, from a flop of its own for the bank's output
  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_busy <= 1'b0;
    end else begin
      rebuild_busy <= rebuild_start | (rebuilding & ~rebuild_finish) | (test_marked & live_any & ~test_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Rebuild walk: head to rebuild tail, one live slot a cycle
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rebuild_pending[s] = list_valid[s]
                         & ((SLOT_W+1)'(s) >= rebuild_slot)
                         & ((rebuild_row != rebuild_tail_row) | ((SLOT_W+1)'(s) < rebuild_tail_count))
                         & ~(removal_valid & (removal_entry == {rebuild_row, SLOT_W'(s)}));
    end
  end

  // Lowest pending slot, its number and its key
  always_comb begin
    logic lower;
    lower        = 1'b0;
    rebuild_pick = '0;
    rebuild_key  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rebuild_select[s] = rebuild_pending[s] & ~lower;
      lower             = lower | rebuild_pending[s];
      rebuild_pick      = rebuild_pick | (SLOT_W'(s) & {SLOT_W{rebuild_select[s]}});
      rebuild_key       = rebuild_key | (lane_keys[s] & {(KEY_W-4){rebuild_select[s]}});
    end
  end

  assign slot_issue   = rebuilding && rebuild_phase == REBUILD_SLOTS && !pause && rehash_advance && (|rebuild_pending);
  assign row_done     = rebuilding && rebuild_phase == REBUILD_SLOTS && !pause && !(|rebuild_pending);

  // The last increment is written in the finishing cycle, so no post meets a missing count
  assign rebuild_finish = rebuilding && rebuild_phase == REBUILD_DRAIN && !rehash_valid
                       && (!rebuild_index_valid || rehash_advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_done <= 1'b0;
    end else begin
      rebuild_done <= rebuild_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rebuilding    <= 1'b0;
      rebuild_phase <= REBUILD_READ;
    end else if (rebuild_start) begin
      rebuilding    <= 1'b1;
      rebuild_phase <= REBUILD_READ;
    end else if (rebuilding) begin
      // A scan takes the row pipeline, so the row is read again afterwards
      if (pause && rebuild_phase != REBUILD_DRAIN) begin
        rebuild_phase <= REBUILD_READ;
      end else begin
        case (rebuild_phase)
          REBUILD_READ: begin
            if (rebuild_issue) begin
              rebuild_phase <= REBUILD_WAIT;
            end
          end
          REBUILD_WAIT: begin
            if (fetch_valid && fetch_rebuild) begin
              rebuild_phase <= REBUILD_SLOTS;
            end
          end
          REBUILD_SLOTS: begin
            if (row_done && rebuild_row == rebuild_tail_row) begin
              rebuild_phase <= REBUILD_DRAIN;
            end else if (row_done) begin
              rebuild_phase <= REBUILD_READ;
            end
          end
          REBUILD_DRAIN: begin
            if (rebuild_finish) begin
              rebuilding <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_start) begin
      rebuild_row        <= head;
      rebuild_slot       <= '0;
      rebuild_tail_row   <= fill_row;
      rebuild_tail_count <= staged;
      counted            <= pool;
    end else begin
      if (slot_issue) begin
        rebuild_slot <= {1'b0, rebuild_pick} + 1'b1;
      end
      if (row_done) begin
        counted[rebuild_row] <= 1'b1;
        if (rebuild_row != rebuild_tail_row) begin
          rebuild_row  <= list_next;
          rebuild_slot <= '0;
        end
      end
    end
  end

  // Fill row stays while the rebuild steps through it in the staging row
  assign fill_hold = rebuilding
                  && (rebuild_phase == REBUILD_WAIT || rebuild_phase == REBUILD_SLOTS)
                  && rebuild_row == fill_row;

  // Rehash pipeline; a landing insert takes the increment port, so the pipeline waits
  assign rehash_advance = ~(insert_valid & rebuild_index_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      rehash_valid        <= 1'b0;
      rebuild_index_valid <= 1'b0;
    end else if (rehash_advance) begin
      rehash_valid        <= slot_issue;
      rebuild_index_valid <= rehash_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      rehash_key <= rebuild_key;
    end
    if (rehash_advance) begin
      rebuild_cst_index_a <= rehash_cst_index_a;
      rebuild_cst_index_b <= rehash_cst_index_b;
      rebuild_cs_index_a  <= rehash_cs_index_a;
      rebuild_cs_index_b  <= rehash_cs_index_b;
    end
  end

  // --------------------------------------------------------------------------
  // Removal during a rebuild falls only for a counted entry
  // --------------------------------------------------------------------------
  assign removal_row     = removal_entry[ENTRY_W-1:SLOT_W];
  assign removal_slot    = removal_entry[SLOT_W-1:0];
  assign removal_counted = ~rebuilding
                         | counted[removal_row]
                         | ((removal_row == rebuild_row) & ({1'b0, removal_slot} < rebuild_slot));

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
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

  always_ff @(posedge clk) begin
    if (scan_command) begin
      walk_rows <= '0;
    end else if (walk_issue) begin
      walk_rows <= walk_rows + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      scan_alone   : assert (!(scan_command && scan_busy));
      walk_bounded : assert (!(walk_issue && walk_rows == WALK_W'(ROWS)));
      walk_listed  : assert (!(walk_issue && !tail_none && pool[walk_row]));
      port_shared  : assert (!(read_valid && write_grant));
      command_once : assert (!(scan_command && removal_valid));
    end
  end

endmodule
