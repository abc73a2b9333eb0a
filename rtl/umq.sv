// ============================================================================
// umq.sv : Gilding-UMQ top level
// ============================================================================

module umq
  import umq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              ahb_hresetn,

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

  // Result stream
  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_hit,
  output logic [TAG_W-1:0]  res_tag,
  output logic [KEY_W-1:0]  res_key,
  output logic [DESC_W-1:0] res_desc,
  output logic [SEQ_W-1:0]  res_seq,

  // AHB-Lite
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  // Test
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [4:0]        scan_in,
  output logic [4:0]        scan_out
);

  localparam int LIVE_TOTAL_W   = $clog2(NUM_BANKS * ENTRIES + 1);
  localparam int RESULT_COUNT_W = $clog2(RESQ_DEPTH + 1);

  // Reset and control
  logic                                 synchronized_reset_n;
  logic                                 core_reset_n;
  logic                                 test_enable;
  logic                                 ctrl_insert_en;
  logic                                 ctrl_post_en;
  logic                                 ctrl_filter_bypass;

  // Ingress
  logic                                 insert_accept;
  logic                                 post_accept;
  logic                                 credit_room;
  logic                                 window_block;
  logic                                 post_room;
  logic                                 insert_valid;
  logic [KEY_W-1:0]                     insert_key;
  logic [DESC_W-1:0]                    insert_desc;
  logic [SEQ_W-1:0]                     insert_seq;
  logic                                 probe_valid;
  logic [KEY_W-1:0]                     probe_key;
  logic [KEY_W-1:0]                     probe_mask;
  logic [TAG_W-1:0]                     probe_tag;
  logic [SEQ_W-1:0]                     expected_seq;
  logic                                 seq_error;

  // Hashes
  logic [IW-1:0]                        insert_cst_index_a;
  logic [IW-1:0]                        insert_cst_index_b;
  logic [IW-1:0]                        insert_cs_index_a;
  logic [IW-1:0]                        insert_cs_index_b;
  logic [IW-1:0]                        probe_cst_index_a;
  logic [IW-1:0]                        probe_cst_index_b;
  logic [IW-1:0]                        probe_cs_index_a;
  logic [IW-1:0]                        probe_cs_index_b;
  logic [KEY_W-1:0]                     removal_key;
  logic [IW-1:0]                        removal_cst_index_a;
  logic [IW-1:0]                        removal_cst_index_b;
  logic [IW-1:0]                        removal_cs_index_a;
  logic [IW-1:0]                        removal_cs_index_b;

  // Bank command buses
  logic [NUM_BANKS-1:0]                 bank_ins_valid;
  logic [KEY_W-1:0]                     bank_ins_key;
  logic [DESC_W-1:0]                    bank_ins_desc;
  logic [SEQ_W-1:0]                     bank_ins_seq;
  logic [IW-1:0]                        bank_ins_cst_index_a;
  logic [IW-1:0]                        bank_ins_cst_index_b;
  logic [IW-1:0]                        bank_ins_cs_index_a;
  logic [IW-1:0]                        bank_ins_cs_index_b;
  logic                                 bank_post_valid;
  logic [1:0]                           bank_post_filter;
  logic [IW-1:0]                        bank_post_index_a;
  logic [IW-1:0]                        bank_post_index_b;
  logic [NUM_BANKS-1:0]                 bank_scan_start;
  logic [KEY_W-1:0]                     bank_post_key;
  logic [KEY_W-1:0]                     bank_post_mask;
  logic [NUM_BANKS-1:0]                 bank_remove_valid;
  logic [ENTRY_W-1:0]                   bank_remove_entry;
  logic [IW-1:0]                        bank_remove_cst_index_a;
  logic [IW-1:0]                        bank_remove_cst_index_b;
  logic [IW-1:0]                        bank_remove_cs_index_a;
  logic [IW-1:0]                        bank_remove_cs_index_b;

  // Bank outputs
  logic [NUM_BANKS-1:0]                 bank_flag;
  logic [NUM_BANKS-1:0]                 bank_report_valid;
  logic [NUM_BANKS-1:0]                 bank_report_hit;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]    bank_report_entry;
  logic [NUM_BANKS-1:0][KEY_W-1:0]      bank_report_key;
  logic [NUM_BANKS-1:0][DESC_W-1:0]     bank_report_desc;
  logic [NUM_BANKS-1:0][SEQ_W-1:0]      bank_report_seq;
  logic [NUM_BANKS-1:0]                 bank_credit_grant;
  logic [NUM_BANKS-1:0]                 bank_rebuilding;
  logic [NUM_BANKS-1:0][3:0]            bank_scan_chain;

  // Post sequencing and answers
  logic [NUM_BANKS-1:0]                 service_banks;
  logic                                 answer_hit;
  logic [NUM_BANKS-1:0]                 answer_bank;
  logic [ENTRY_W-1:0]                   answer_entry;
  logic [KEY_W-1:0]                     answer_key;
  logic [DESC_W-1:0]                    answer_desc;
  logic [SEQ_W-1:0]                     answer_seq;
  logic                                 miss_write;
  logic [TAG_W-1:0]                     miss_tag;
  logic                                 answer_write;
  logic [TAG_W-1:0]                     answer_tag;
  logic [RESULT_COUNT_W-1:0]            result_count;

  // Status
  logic [LIVE_TOTAL_W-1:0]              live_total;
  logic                                 window_stall;
  logic                                 insert_stall;
  logic                                 stat_flagged;
  logic                                 stat_hit;
  logic                                 rebuilding;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  umq_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synchronized_reset_n)
  );

  // Scan test drives the reset from the pin, past the synchronizer.
  assign core_reset_n = test_mode ? rst_n : synchronized_reset_n;

  // Clock gates open in test
  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  umq_ingress u_ingress (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .ins_valid     (ins_valid),
    .ins_ready     (ins_ready),
    .ins_key       (ins_key),
    .ins_desc      (ins_desc),
    .ins_seq       (ins_seq),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_key      (post_key),
    .post_mask     (post_mask),
    .post_tag      (post_tag),
    .insert_enable (ctrl_insert_en),
    .post_enable   (ctrl_post_en),
    .credit_room   (credit_room),
    .window_block  (window_block),
    .post_room     (post_room),
    .insert_accept (insert_accept),
    .post_accept   (post_accept),
    .insert_valid  (insert_valid),
    .insert_key    (insert_key),
    .insert_desc   (insert_desc),
    .insert_seq    (insert_seq),
    .probe_valid   (probe_valid),
    .probe_key     (probe_key),
    .probe_mask    (probe_mask),
    .probe_tag     (probe_tag),
    .expected_seq  (expected_seq),
    .seq_error     (seq_error)
  );

  // ==========================================================================
  // Hashes
  // ==========================================================================

  umq_hash u_hash_insert (
    .key         (insert_key),
    .cst_index_a (insert_cst_index_a),
    .cst_index_b (insert_cst_index_b),
    .cs_index_a  (insert_cs_index_a),
    .cs_index_b  (insert_cs_index_b)
  );

  umq_hash u_hash_post (
    .key         (probe_key),
    .cst_index_a (probe_cst_index_a),
    .cst_index_b (probe_cst_index_b),
    .cs_index_a  (probe_cs_index_a),
    .cs_index_b  (probe_cs_index_b)
  );

  umq_hash u_hash_remove (
    .key         (removal_key),
    .cst_index_a (removal_cst_index_a),
    .cst_index_b (removal_cst_index_b),
    .cs_index_a  (removal_cs_index_a),
    .cs_index_b  (removal_cs_index_b)
  );

  // ==========================================================================
  // Allocation
  // ==========================================================================

  umq_alloc u_alloc (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .insert_accept        (insert_accept),
    .insert_valid         (insert_valid),
    .insert_key           (insert_key),
    .insert_desc          (insert_desc),
    .insert_seq           (insert_seq),
    .insert_cst_index_a   (insert_cst_index_a),
    .insert_cst_index_b   (insert_cst_index_b),
    .insert_cs_index_a    (insert_cs_index_a),
    .insert_cs_index_b    (insert_cs_index_b),
    .credit_room          (credit_room),
    .insert_stall         (insert_stall),
    .bank_ins_valid       (bank_ins_valid),
    .bank_ins_key         (bank_ins_key),
    .bank_ins_desc        (bank_ins_desc),
    .bank_ins_seq         (bank_ins_seq),
    .bank_ins_cst_index_a (bank_ins_cst_index_a),
    .bank_ins_cst_index_b (bank_ins_cst_index_b),
    .bank_ins_cs_index_a  (bank_ins_cs_index_a),
    .bank_ins_cs_index_b  (bank_ins_cs_index_b),
    .credit_grant         (bank_credit_grant),
    .remove_sent          (bank_remove_valid),
    .live_total           (live_total)
  );

  // ==========================================================================
  // Post sequencing
  // ==========================================================================

  umq_postctl u_postctl (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .test_enable             (test_enable),
    .filter_bypass           (ctrl_filter_bypass),
    .probe_valid             (probe_valid),
    .probe_key               (probe_key),
    .probe_mask              (probe_mask),
    .probe_tag               (probe_tag),
    .probe_cst_index_a       (probe_cst_index_a),
    .probe_cst_index_b       (probe_cst_index_b),
    .probe_cs_index_a        (probe_cs_index_a),
    .probe_cs_index_b        (probe_cs_index_b),
    .bank_post_valid         (bank_post_valid),
    .bank_post_filter        (bank_post_filter),
    .bank_post_index_a       (bank_post_index_a),
    .bank_post_index_b       (bank_post_index_b),
    .bank_flag               (bank_flag),
    .bank_scan_start         (bank_scan_start),
    .bank_post_key           (bank_post_key),
    .bank_post_mask          (bank_post_mask),
    .bank_report_valid       (bank_report_valid),
    .bank_rebuilding         (bank_rebuilding),
    .service_banks           (service_banks),
    .answer_bank             (answer_bank),
    .answer_entry            (answer_entry),
    .answer_key              (answer_key),
    .answer_seq              (answer_seq),
    .removal_key             (removal_key),
    .removal_cst_index_a     (removal_cst_index_a),
    .removal_cst_index_b     (removal_cst_index_b),
    .removal_cs_index_a      (removal_cs_index_a),
    .removal_cs_index_b      (removal_cs_index_b),
    .bank_remove_valid       (bank_remove_valid),
    .bank_remove_entry       (bank_remove_entry),
    .bank_remove_cst_index_a (bank_remove_cst_index_a),
    .bank_remove_cst_index_b (bank_remove_cst_index_b),
    .bank_remove_cs_index_a  (bank_remove_cs_index_a),
    .bank_remove_cs_index_b  (bank_remove_cs_index_b),
    .miss_write              (miss_write),
    .miss_tag                (miss_tag),
    .answer_write            (answer_write),
    .answer_tag              (answer_tag),
    .result_count            (result_count),
    .post_accept             (post_accept),
    .post_room               (post_room),
    .insert_accept           (insert_accept),
    .insert_valid            (insert_valid),
    .insert_seq              (insert_seq),
    .expected_seq            (expected_seq),
    .window_block            (window_block),
    .window_stall            (window_stall),
    .stat_flagged            (stat_flagged),
    .rebuilding              (rebuilding)
  );

  umq_select u_select (
    .clk           (clk),
    .report_hit    (bank_report_hit),
    .report_entry  (bank_report_entry),
    .report_key    (bank_report_key),
    .report_desc   (bank_report_desc),
    .report_seq    (bank_report_seq),
    .service_banks (service_banks),
    .answer_hit    (answer_hit),
    .answer_bank   (answer_bank),
    .answer_entry  (answer_entry),
    .answer_key    (answer_key),
    .answer_desc   (answer_desc),
    .answer_seq    (answer_seq)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  umq_result u_result (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .test_enable  (test_enable),
    .miss_write   (miss_write),
    .miss_tag     (miss_tag),
    .answer_write (answer_write),
    .answer_hit   (answer_hit),
    .answer_tag   (answer_tag),
    .answer_key   (answer_key),
    .answer_desc  (answer_desc),
    .answer_seq   (answer_seq),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_hit      (res_hit),
    .res_tag      (res_tag),
    .res_key      (res_key),
    .res_desc     (res_desc),
    .res_seq      (res_seq),
    .result_count (result_count),
    .stat_hit     (stat_hit)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  umq_regs u_regs (
    .hclk               (hclk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .ctrl_insert_en     (ctrl_insert_en),
    .ctrl_post_en       (ctrl_post_en),
    .ctrl_filter_bypass (ctrl_filter_bypass),
    .stat_insert        (insert_valid),
    .stat_post          (probe_valid),
    .stat_hit           (stat_hit),
    .stat_flagged       (stat_flagged),
    .live_count         (live_total),
    .window_stall       (window_stall),
    .seq_error          (seq_error),
    .rebuilding         (rebuilding),
    .insert_stall       (insert_stall)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Bank scan chains run in bank order. The stitching script puts the top's
  // own flops ahead of them and builds chain 4 on hclk.
  umq_bank u_bank0 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (bank_scan_chain[0]),
    .ins_valid          (bank_ins_valid[0]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[0]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[0]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[0]),
    .report_valid       (bank_report_valid[0]),
    .report_hit         (bank_report_hit[0]),
    .report_entry       (bank_report_entry[0]),
    .report_key         (bank_report_key[0]),
    .report_desc        (bank_report_desc[0]),
    .report_seq         (bank_report_seq[0]),
    .credit_grant       (bank_credit_grant[0]),
    .rebuilding         (bank_rebuilding[0])
  );

  umq_bank u_bank1 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[0]),
    .scan_out           (bank_scan_chain[1]),
    .ins_valid          (bank_ins_valid[1]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[1]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[1]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[1]),
    .report_valid       (bank_report_valid[1]),
    .report_hit         (bank_report_hit[1]),
    .report_entry       (bank_report_entry[1]),
    .report_key         (bank_report_key[1]),
    .report_desc        (bank_report_desc[1]),
    .report_seq         (bank_report_seq[1]),
    .credit_grant       (bank_credit_grant[1]),
    .rebuilding         (bank_rebuilding[1])
  );

  umq_bank u_bank2 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[1]),
    .scan_out           (bank_scan_chain[2]),
    .ins_valid          (bank_ins_valid[2]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[2]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[2]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[2]),
    .report_valid       (bank_report_valid[2]),
    .report_hit         (bank_report_hit[2]),
    .report_entry       (bank_report_entry[2]),
    .report_key         (bank_report_key[2]),
    .report_desc        (bank_report_desc[2]),
    .report_seq         (bank_report_seq[2]),
    .credit_grant       (bank_credit_grant[2]),
    .rebuilding         (bank_rebuilding[2])
  );

  umq_bank u_bank3 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[2]),
    .scan_out           (bank_scan_chain[3]),
    .ins_valid          (bank_ins_valid[3]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[3]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[3]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[3]),
    .report_valid       (bank_report_valid[3]),
    .report_hit         (bank_report_hit[3]),
    .report_entry       (bank_report_entry[3]),
    .report_key         (bank_report_key[3]),
    .report_desc        (bank_report_desc[3]),
    .report_seq         (bank_report_seq[3]),
    .credit_grant       (bank_credit_grant[3]),
    .rebuilding         (bank_rebuilding[3])
  );

  umq_bank u_bank4 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[3]),
    .scan_out           (bank_scan_chain[4]),
    .ins_valid          (bank_ins_valid[4]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[4]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[4]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[4]),
    .report_valid       (bank_report_valid[4]),
    .report_hit         (bank_report_hit[4]),
    .report_entry       (bank_report_entry[4]),
    .report_key         (bank_report_key[4]),
    .report_desc        (bank_report_desc[4]),
    .report_seq         (bank_report_seq[4]),
    .credit_grant       (bank_credit_grant[4]),
    .rebuilding         (bank_rebuilding[4])
  );

  umq_bank u_bank5 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[4]),
    .scan_out           (bank_scan_chain[5]),
    .ins_valid          (bank_ins_valid[5]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[5]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[5]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[5]),
    .report_valid       (bank_report_valid[5]),
    .report_hit         (bank_report_hit[5]),
    .report_entry       (bank_report_entry[5]),
    .report_key         (bank_report_key[5]),
    .report_desc        (bank_report_desc[5]),
    .report_seq         (bank_report_seq[5]),
    .credit_grant       (bank_credit_grant[5]),
    .rebuilding         (bank_rebuilding[5])
  );

  umq_bank u_bank6 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[5]),
    .scan_out           (bank_scan_chain[6]),
    .ins_valid          (bank_ins_valid[6]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[6]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[6]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[6]),
    .report_valid       (bank_report_valid[6]),
    .report_hit         (bank_report_hit[6]),
    .report_entry       (bank_report_entry[6]),
    .report_key         (bank_report_key[6]),
    .report_desc        (bank_report_desc[6]),
    .report_seq         (bank_report_seq[6]),
    .credit_grant       (bank_credit_grant[6]),
    .rebuilding         (bank_rebuilding[6])
  );

  umq_bank u_bank7 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (bank_scan_chain[6]),
    .scan_out           (bank_scan_chain[7]),
    .ins_valid          (bank_ins_valid[7]),
    .ins_key            (bank_ins_key),
    .ins_desc           (bank_ins_desc),
    .ins_seq            (bank_ins_seq),
    .ins_cst_index_a    (bank_ins_cst_index_a),
    .ins_cst_index_b    (bank_ins_cst_index_b),
    .ins_cs_index_a     (bank_ins_cs_index_a),
    .ins_cs_index_b     (bank_ins_cs_index_b),
    .post_valid         (bank_post_valid),
    .post_filter        (bank_post_filter),
    .post_index_a       (bank_post_index_a),
    .post_index_b       (bank_post_index_b),
    .scan_start         (bank_scan_start[7]),
    .post_key           (bank_post_key),
    .post_mask          (bank_post_mask),
    .remove_valid       (bank_remove_valid[7]),
    .remove_entry       (bank_remove_entry),
    .remove_cst_index_a (bank_remove_cst_index_a),
    .remove_cst_index_b (bank_remove_cst_index_b),
    .remove_cs_index_a  (bank_remove_cs_index_a),
    .remove_cs_index_b  (bank_remove_cs_index_b),
    .flag               (bank_flag[7]),
    .report_valid       (bank_report_valid[7]),
    .report_hit         (bank_report_hit[7]),
    .report_entry       (bank_report_entry[7]),
    .report_key         (bank_report_key[7]),
    .report_desc        (bank_report_desc[7]),
    .report_seq         (bank_report_seq[7]),
    .credit_grant       (bank_credit_grant[7]),
    .rebuilding         (bank_rebuilding[7])
  );

  assign scan_out = {1'b0, bank_scan_chain[NUM_BANKS-1]};

endmodule
