// ============================================================================
// umq_rows.sv : row list, free pool, valid bits and post records
// ============================================================================

module umq_rows
  import umq_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Insert landing and removal
  input  logic                 insert_valid,
  input  logic                 removal_valid,
  input  logic [ENTRY_W-1:0]   removal_entry,
  output logic                 live_any,

  // Post probe
  input  logic                 probe_valid,
  input  logic [1:0]           probe_filter,
  input  logic                 cst_hit,
  input  logic                 cs_hit,
  input  logic                 rebuilding,
  output logic                 flag,

  // Oldest post record
  input  logic                 record_pop,
  output logic [ROW_W-1:0]     record_row,
  output logic [SLOT_W:0]      record_count,
  output logic                 record_none,

  // Fill row
  input  logic                 write_grant,
  input  logic                 fill_hold,
  output logic [ROW_W-1:0]     fill_row,
  output logic [SLOT_W:0]      staged,
  output logic                 fill_written,
  output logic                 write_waiting,
  output logic                 credit_grant,

  // List and walks
  input  logic                 free_enable,
  output logic [ROW_W-1:0]     head,
  output logic [ROWS-1:0]      pool,
  input  logic [ROW_W-1:0]     list_row,
  output logic [ROW_W-1:0]     list_next,
  output logic [SLOTS-1:0]     list_valid
);

  localparam int GROUPS    = ROWS / SLOTS;
  localparam int RECORD_W  = $clog2(RECORDS);
  localparam int USED_W    = $clog2(RECORDS + 1);

  // Lowest set bit of a row map, in groups of eight
  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [SLOTS-1:0] map);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (map[i]) begin
        index = SLOT_W'(i);
      end
    end
    return index;
  endfunction

  // One-hot decodes, rows through two eight-way groups
  function automatic logic [SLOTS-1:0] slot_select(input logic [SLOT_W-1:0] slot, input logic enable);
    return SLOTS'(enable) << slot;
  endfunction

  function automatic logic [ROWS-1:0] row_select(input logic [ROW_W-1:0] row, input logic enable);
    logic [GROUPS-1:0] high;
    logic [SLOTS-1:0]  low;
    logic [ROWS-1:0]   select;
    high = slot_select(row[ROW_W-1:SLOT_W], enable);
    low  = slot_select(row[SLOT_W-1:0], 1'b1);
    for (int g = 0; g < GROUPS; g++) begin
      select[g*SLOTS +: SLOTS] = low & {SLOTS{high[g]}};
    end
    return select;
  endfunction

  function automatic logic [ROW_W-1:0] lowest_row(input logic [ROWS-1:0] map);
    logic [GROUPS-1:0]     group_any;
    logic [SLOT_W-1:0]     group;
    logic [SLOTS-1:0]      members;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |map[g*SLOTS +: SLOTS];
    end
    group   = lowest_slot(group_any);
    members = map[group*SLOTS +: SLOTS];
    return {group, lowest_slot(members)};
  endfunction

  // Entries and list
  logic [ENTRIES-1:0]          valid;
  logic [LIVE_W-1:0]           live_count;
  logic [LIVE_W-1:0]           live_update;
  logic [ROWS-1:0][ROW_W-1:0]  successor;
  logic [ROWS-1:0][ROW_W-1:0]  predecessor;

  // Decoded rows and slots
  logic [ROWS-1:0]             fill_select;
  logic [SLOTS-1:0]            insert_slot_select;
  logic [ROWS-1:0]             removal_row_select;
  logic [SLOTS-1:0]            removal_slot_select;
  logic [ROWS-1:0]             new_select;
  logic [ROWS-1:0]             free_select;
  logic [ROWS-1:0]             predecessor_select;
  logic [ROWS-1:0]             successor_select;

  // Row taken from the pool
  logic                        new_fill;
  logic [ROW_W-1:0]            new_row;

  // Row returned to the pool
  logic [ROWS-1:0]             row_empty;
  logic [ROWS-1:0]             freeable;
  logic                        free_candidate_valid;
  logic [ROW_W-1:0]            free_candidate;
  logic                        free_fire;
  logic                        free_at_head;
  logic [ROW_W-1:0]            free_predecessor;
  logic [ROW_W-1:0]            free_successor;
  logic [ROW_W-1:0]            read_row;

  // Record queue
  logic [ROW_W-1:0]            records_row   [RECORDS];
  logic [SLOT_W:0]             records_count [RECORDS];
  logic                        records_none  [RECORDS];
  logic [RECORD_W-1:0]         record_read;
  logic [RECORD_W-1:0]         record_write;
  logic [USED_W-1:0]           record_used;
  logic                        filter_hit;
  logic                        flag_next;

  // --------------------------------------------------------------------------
  // Valid bits and live count
  // --------------------------------------------------------------------------
  assign fill_select         = row_select(fill_row, 1'b1);
  assign insert_slot_select  = slot_select(staged[SLOT_W-1:0], insert_valid);
  assign removal_row_select  = row_select(removal_entry[ENTRY_W-1:SLOT_W], 1'b1);
  assign removal_slot_select = slot_select(removal_entry[SLOT_W-1:0], removal_valid);

  // The insert wins over a removal of the same slot. The row loop runs only
  // on an insert or a removal, which keeps it out of the simulator's idle cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (insert_valid || removal_valid) begin
      for (int r = 0; r < ROWS; r++) begin
        valid[r*SLOTS +: SLOTS] <= (valid[r*SLOTS +: SLOTS] & ~(removal_slot_select & {SLOTS{removal_row_select[r]}}))
                                 | (insert_slot_select & {SLOTS{fill_select[r]}});
      end
    end
  end

  assign live_update = live_count + LIVE_W'(insert_valid) - LIVE_W'(removal_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      live_count <= '0;
      live_any   <= 1'b0;
    end else begin
      live_count <= live_update;
      live_any   <= live_update != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Fill row
  // --------------------------------------------------------------------------
  assign write_waiting = staged[SLOT_W] & ~fill_written;
  assign new_fill      = (fill_written | write_grant) & (|pool) & ~fill_hold;
  assign new_row       = lowest_row(pool);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_row     <= '0;
      staged       <= '0;
      fill_written <= 1'b0;
      credit_grant <= 1'b0;
    end else begin
      credit_grant <= new_fill;
      if (new_fill) begin
        fill_row     <= new_row;
        staged       <= '0;
        fill_written <= 1'b0;
      end else begin
        if (insert_valid) begin
          staged <= staged + 1'b1;
        end
        if (write_grant) begin
          fill_written <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free rows, chosen one cycle ahead
  // --------------------------------------------------------------------------
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_empty[r] = ~|valid[r*SLOTS +: SLOTS];
    end
  end

  // The row freed this cycle is still linked, so it is kept out of the next choice
  assign free_select = row_select(free_candidate, free_fire);
  assign freeable    = row_empty & ~pool & ~fill_select & ~free_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_candidate_valid <= 1'b0;
    end else begin
      free_candidate_valid <= |freeable;
    end
  end

  always_ff @(posedge clk) begin
    free_candidate <= lowest_row(freeable);
  end

  assign free_fire        = free_candidate_valid & free_enable;
  assign free_at_head     = free_candidate == head;
  assign free_predecessor = predecessor[free_candidate];
  assign free_successor   = list_next;

  // --------------------------------------------------------------------------
  // Row list
  // --------------------------------------------------------------------------
  assign new_select         = row_select(new_row, new_fill);
  assign predecessor_select = row_select(free_predecessor, free_fire & ~free_at_head);
  assign successor_select   = row_select(free_successor, free_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else if (free_fire && free_at_head) begin
      head <= free_successor;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool <= ~ROWS'(1);
    end else begin
      pool <= (pool | free_select) & ~new_select;
    end
  end

  // Links of rows outside the list are never read. Links change only on a
  // new fill row or a free, and the outer test keeps the row loop out of
  // the simulator's other cycles.
  always_ff @(posedge clk) begin
    if (new_fill || free_fire) begin
      for (int r = 0; r < ROWS; r++) begin
        if (new_fill && fill_select[r]) begin
          successor[r] <= new_row;
        end else if (predecessor_select[r]) begin
          successor[r] <= free_successor;
        end
        if (new_select[r]) begin
          predecessor[r] <= fill_row;
        end else if (successor_select[r]) begin
          predecessor[r] <= free_predecessor;
        end
      end
    end
  end

  // One read port: scans, rebuilds and frees never overlap
  assign read_row   = free_enable ? free_candidate : list_row;
  assign list_next  = successor[read_row];
  assign list_valid = valid[read_row*SLOTS +: SLOTS];

  // --------------------------------------------------------------------------
  // Probe flag and post records
  // --------------------------------------------------------------------------
  always_comb begin
    case (probe_filter)
      FILTER_CST: filter_hit = cst_hit;
      FILTER_CS:  filter_hit = cs_hit;
      default:    filter_hit = 1'b1;
    endcase
  end
  assign flag_next  = probe_valid & (rebuilding | (live_any & filter_hit));

  always_ff @(posedge clk) begin
    if (reset) begin
      flag <= 1'b0;
    end else begin
      flag <= flag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_read  <= '0;
      record_write <= '0;
      record_used  <= '0;
    end else begin
      if (flag_next) begin
        record_write <= (record_write == RECORD_W'(RECORDS - 1)) ? '0 : record_write + 1'b1;
      end
      if (record_pop) begin
        record_read <= (record_read == RECORD_W'(RECORDS - 1)) ? '0 : record_read + 1'b1;
      end
      record_used <= record_used + USED_W'(flag_next) - USED_W'(record_pop);
    end
  end

  // A freed row hands its records to its predecessor, or to no row at the head
  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (flag_next && record_write == RECORD_W'(i)) begin
        records_row[i]   <= fill_row;
        records_count[i] <= staged;
        records_none[i]  <= 1'b0;
      end else if (free_fire && !records_none[i] && records_row[i] == free_candidate) begin
        if (free_at_head) begin
          records_none[i] <= 1'b1;
        end else begin
          records_row[i]   <= free_predecessor;
          records_count[i] <= (SLOT_W+1)'(SLOTS);
        end
      end
    end
  end

  assign record_row   = records_row[record_read];
  assign record_count = records_count[record_read];
  assign record_none  = records_none[record_read];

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
    if (reset_seen && !reset) begin
      record_overflow  : assert (!(flag_next && !record_pop && record_used == USED_W'(RECORDS)));
      record_underflow : assert (!(record_pop && record_used == '0));
      live_underflow   : assert (!(removal_valid && !insert_valid && live_count == '0));
      removal_live     : assert (!(removal_valid && !valid[removal_entry]));
      insert_room      : assert (!(insert_valid && staged[SLOT_W]));
      fill_kept        : assert (!(free_fire && free_candidate == fill_row));
    end
  end

endmodule
