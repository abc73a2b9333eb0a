// ============================================================================
// umq_bank.sv : bank partition of 512 entries
// ============================================================================

module umq_bank
  import umq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,

  // Insert
  input  logic               ins_valid,
  input  logic [KEY_W-1:0]   ins_key,
  input  logic [DESC_W-1:0]  ins_desc,
  input  logic [SEQ_W-1:0]   ins_seq,
  input  logic [IW-1:0]      ins_cst_index_a,
  input  logic [IW-1:0]      ins_cst_index_b,
  input  logic [IW-1:0]      ins_cs_index_a,
  input  logic [IW-1:0]      ins_cs_index_b,

  // Post probe and scan
  input  logic               post_valid,
  input  logic [1:0]         post_filter,
  input  logic [IW-1:0]      post_index_a,
  input  logic [IW-1:0]      post_index_b,
  input  logic               scan_start,
  input  logic [KEY_W-1:0]   post_key,
  input  logic [KEY_W-1:0]   post_mask,

  // Removal
  input  logic               remove_valid,
  input  logic [ENTRY_W-1:0] remove_entry,
  input  logic [IW-1:0]      remove_cst_index_a,
  input  logic [IW-1:0]      remove_cst_index_b,
  input  logic [IW-1:0]      remove_cs_index_a,
  input  logic [IW-1:0]      remove_cs_index_b,

  // To the top
  output logic               flag,
  output logic               report_valid,
  output logic               report_hit,
  output logic [ENTRY_W-1:0] report_entry,
  output logic [KEY_W-1:0]   report_key,
  output logic [DESC_W-1:0]  report_desc,
  output logic [SEQ_W-1:0]   report_seq,
  output logic               credit_grant,
  output logic               rebuilding
);

  // Input registers
  logic                 reset;
  logic                 insert_valid;
  logic [KEY_W-1:0]     insert_key;
  logic [DESC_W-1:0]    insert_desc;
  logic [SEQ_W-1:0]     insert_seq;
  logic [IW-1:0]        insert_cst_index_a;
  logic [IW-1:0]        insert_cst_index_b;
  logic [IW-1:0]        insert_cs_index_a;
  logic [IW-1:0]        insert_cs_index_b;
  logic                 probe_valid;
  logic [1:0]           probe_filter;
  logic [IW-1:0]        probe_index_a;
  logic [IW-1:0]        probe_index_b;
  logic                 scan_command;
  logic [KEY_W-1:4]     scan_key;
  logic [KEY_W-1:4]     scan_mask;
  logic                 scan_key_clock;
  logic                 removal_valid;
  logic [ENTRY_W-1:0]   removal_entry;
  logic [IW-1:0]        removal_cst_index_a;
  logic [IW-1:0]        removal_cst_index_b;
  logic [IW-1:0]        removal_cs_index_a;
  logic [IW-1:0]        removal_cs_index_b;
  logic                 test_enable;

  // Filters
  logic                 filter_clear;
  logic                 filter_increment;
  logic [IW-1:0]        increment_cst_index_a;
  logic [IW-1:0]        increment_cst_index_b;
  logic [IW-1:0]        increment_cs_index_a;
  logic [IW-1:0]        increment_cs_index_b;
  logic                 filter_remove;
  logic                 cst_hit;
  logic                 cs_hit;
  logic                 cst_lost;
  logic                 cs_lost;

  // Rows
  logic                 live_any;
  logic [ROW_W-1:0]     record_row;
  logic [SLOT_W:0]      record_count;
  logic                 record_none;
  logic [ROW_W-1:0]     fill_row;
  logic [SLOT_W:0]      staged;
  logic                 fill_written;
  logic                 write_waiting;
  logic [ROW_W-1:0]     head;
  logic [ROWS-1:0]      pool;
  logic [ROW_W-1:0]     list_row;
  logic [ROW_W-1:0]     list_next;
  logic [SLOTS-1:0]     list_valid;
  logic [ENTRY_W-1:0]   insert_entry;

  // Scan and rebuild
  logic                 write_grant;
  logic                 free_enable;
  logic                 fill_hold;
  logic                 read_valid;
  logic [ROW_W-1:0]     read_row;
  logic                 capture;
  logic                 stage_load;
  logic                 stage_select;
  logic [SLOTS-1:0][KEY_W-1:0] row_keys;
  logic                 candidate_done;
  logic                 candidate_hit;
  logic [ENTRY_W-1:0]   candidate_entry;
  logic [KEY_W-1:0]     candidate_key;
  logic                 scan_ending;
  logic                 removal_counted;
  logic                 rebuild_start;
  logic                 rebuild_done;
  logic                 rebuild_active;
  logic [KEY_W-1:4]     rehash_key;
  logic [IW-1:0]        rehash_cst_index_a;
  logic [IW-1:0]        rehash_cst_index_b;
  logic [IW-1:0]        rehash_cs_index_a;
  logic [IW-1:0]        rehash_cs_index_b;
  logic                 rebuild_index_valid;
  logic [IW-1:0]        rebuild_cst_index_a;
  logic [IW-1:0]        rebuild_cst_index_b;
  logic [IW-1:0]        rebuild_cs_index_a;
  logic [IW-1:0]        rebuild_cs_index_b;

  // Descriptors
  logic [DESC_W+SEQ_W-1:0] read_data;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid  <= 1'b0;
      probe_valid   <= 1'b0;
      scan_command  <= 1'b0;
      removal_valid <= 1'b0;
    end else begin
      insert_valid  <= ins_valid;
      probe_valid   <= post_valid;
      scan_command  <= scan_start;
      removal_valid <= remove_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_key          <= ins_key;
    insert_desc         <= ins_desc;
    insert_seq          <= ins_seq;
    insert_cst_index_a  <= ins_cst_index_a;
    insert_cst_index_b  <= ins_cst_index_b;
    insert_cs_index_a   <= ins_cs_index_a;
    insert_cs_index_b   <= ins_cs_index_b;
    probe_filter        <= post_filter;
    probe_index_a       <= post_index_a;
    probe_index_b       <= post_index_b;
    removal_entry       <= remove_entry;
    removal_cst_index_a <= remove_cst_index_a;
    removal_cst_index_b <= remove_cst_index_b;
    removal_cs_index_a  <= remove_cs_index_a;
    removal_cs_index_b  <= remove_cs_index_b;
  end

  // Post key and mask are held for the whole scan; the class bits wait for the ECO
  assign test_enable = scan_en | test_mode;

  umq_clock_gate u_scan_key_gate (
    .clk         (clk),
    .enable      (scan_start),
    .test_enable (test_enable),
    .gated_clk   (scan_key_clock)
  );

  always_ff @(posedge scan_key_clock) begin
    scan_key  <= post_key[KEY_W-1:4];
    scan_mask <= post_mask[KEY_W-1:4];
  end

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Filters
  // --------------------------------------------------------------------------
  assign filter_clear  = ~live_any | rebuild_start;
  assign filter_remove = removal_valid & removal_counted;

  // A rebuild step uses the increment port when no insert lands, and is dropped in an empty bank
  assign filter_increment      = insert_valid | (rebuild_index_valid & live_any);
  assign increment_cst_index_a = insert_valid ? insert_cst_index_a : rebuild_cst_index_a;
  assign increment_cst_index_b = insert_valid ? insert_cst_index_b : rebuild_cst_index_b;
  assign increment_cs_index_a  = insert_valid ? insert_cs_index_a  : rebuild_cs_index_a;
  assign increment_cs_index_b  = insert_valid ? insert_cs_index_b  : rebuild_cs_index_b;

  umq_filter u_filter_cst (
    .clk               (clk),
    .reset             (reset),
    .clear             (filter_clear),
    .increment_valid   (filter_increment),
    .increment_index_a (increment_cst_index_a),
    .increment_index_b (increment_cst_index_b),
    .remove_valid      (filter_remove),
    .remove_index_a    (removal_cst_index_a),
    .remove_index_b    (removal_cst_index_b),
    .hold              (rebuild_done),
    .probe_index_a     (probe_index_a),
    .probe_index_b     (probe_index_b),
    .probe_hit         (cst_hit),
    .remove_lost       (cst_lost)
  );

  umq_filter u_filter_cs (
    .clk               (clk),
    .reset             (reset),
    .clear             (filter_clear),
    .increment_valid   (filter_increment),
    .increment_index_a (increment_cs_index_a),
    .increment_index_b (increment_cs_index_b),
    .remove_valid      (filter_remove),
    .remove_index_a    (removal_cs_index_a),
    .remove_index_b    (removal_cs_index_b),
    .hold              (rebuild_done),
    .probe_index_a     (probe_index_a),
    .probe_index_b     (probe_index_b),
    .probe_hit         (cs_hit),
    .remove_lost       (cs_lost)
  );

  // --------------------------------------------------------------------------
  // Keys
  // --------------------------------------------------------------------------
  umq_keystore u_keystore (
    .clk          (clk),
    .scan_en      (scan_en),
    .test_enable  (test_enable),
    .insert_valid (insert_valid),
    .insert_slot  (staged[SLOT_W-1:0]),
    .insert_key   (insert_key),
    .write_valid  (write_grant),
    .write_row    (fill_row),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .capture      (capture),
    .stage_load   (stage_load),
    .stage_select (stage_select),
    .row_keys     (row_keys)
  );

  // --------------------------------------------------------------------------
  // Rows, valid bits and records
  // --------------------------------------------------------------------------
  umq_rows u_rows (
    .clk           (clk),
    .reset         (reset),
    .insert_valid  (insert_valid),
    .removal_valid (removal_valid),
    .removal_entry (removal_entry),
    .live_any      (live_any),
    .probe_valid   (probe_valid),
    .probe_filter  (probe_filter),
    .cst_hit       (cst_hit),
    .cs_hit        (cs_hit),
    .rebuilding    (rebuilding),
    .flag          (flag),
    .record_pop    (scan_command),
    .record_row    (record_row),
    .record_count  (record_count),
    .record_none   (record_none),
    .write_grant   (write_grant),
    .fill_hold     (fill_hold),
    .fill_row      (fill_row),
    .staged        (staged),
    .fill_written  (fill_written),
    .write_waiting (write_waiting),
    .credit_grant  (credit_grant),
    .free_enable   (free_enable),
    .head          (head),
    .pool          (pool),
    .list_row      (list_row),
    .list_next     (list_next),
    .list_valid    (list_valid)
  );

  // --------------------------------------------------------------------------
  // Scan and rebuild
  // --------------------------------------------------------------------------
  umq_scan u_scan (
    .clk                 (clk),
    .reset               (reset),
    .scan_command        (scan_command),
    .scan_key            (scan_key),
    .scan_mask           (scan_mask),
    .scan_ending         (scan_ending),
    .record_row          (record_row),
    .record_count        (record_count),
    .record_none         (record_none),
    .head                (head),
    .pool                (pool),
    .fill_row            (fill_row),
    .staged              (staged),
    .fill_written        (fill_written),
    .write_waiting       (write_waiting),
    .live_any            (live_any),
    .write_grant         (write_grant),
    .free_enable         (free_enable),
    .fill_hold           (fill_hold),
    .list_row            (list_row),
    .list_next           (list_next),
    .list_valid          (list_valid),
    .read_valid          (read_valid),
    .read_row            (read_row),
    .capture             (capture),
    .stage_load          (stage_load),
    .stage_select        (stage_select),
    .row_keys            (row_keys),
    .candidate_done      (candidate_done),
    .candidate_hit       (candidate_hit),
    .candidate_entry     (candidate_entry),
    .candidate_key       (candidate_key),
    .removal_valid       (removal_valid),
    .removal_entry       (removal_entry),
    .removal_counted     (removal_counted),
    .insert_valid        (insert_valid),
    .lost                (cst_lost | cs_lost),
    .test_enable         (test_enable),
    .rebuild_start       (rebuild_start),
    .rebuilding          (rebuild_active),
    .rebuild_busy        (rebuilding),
    .rebuild_done        (rebuild_done),
    .rehash_key          (rehash_key),
    .rehash_cst_index_a  (rehash_cst_index_a),
    .rehash_cst_index_b  (rehash_cst_index_b),
    .rehash_cs_index_a   (rehash_cs_index_a),
    .rehash_cs_index_b   (rehash_cs_index_b),
    .rebuild_index_valid (rebuild_index_valid),
    .rebuild_cst_index_a (rebuild_cst_index_a),
    .rebuild_cst_index_b (rebuild_cst_index_b),
    .rebuild_cs_index_a  (rebuild_cs_index_a),
    .rebuild_cs_index_b  (rebuild_cs_index_b)
  );

  // Class bits take no part in the hash
  umq_hash u_rehash (
    .key         ({rehash_key, 4'b0000}),
    .cst_index_a (rehash_cst_index_a),
    .cst_index_b (rehash_cst_index_b),
    .cs_index_a  (rehash_cs_index_a),
    .cs_index_b  (rehash_cs_index_b)
  );

  // --------------------------------------------------------------------------
  // Descriptors and report
  // --------------------------------------------------------------------------
  assign insert_entry = {fill_row, staged[SLOT_W-1:0]};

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

endmodule
