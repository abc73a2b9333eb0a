// ============================================================================
// umq_postctl.sv : post sequencer, flagged-post queue, window guard
// ============================================================================

module umq_postctl
  import umq_pkg::*;
#(
  parameter int RESULT_COUNT_W = $clog2(RESQ_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      core_reset_n,
  input  logic                      test_enable,
  input  logic                      filter_bypass,

  // Accepted post, cycle 1
  input  logic                      probe_valid,
  input  logic [KEY_W-1:0]          probe_key,
  input  logic [KEY_W-1:0]          probe_mask,
  input  logic [TAG_W-1:0]          probe_tag,
  input  logic [IW-1:0]             probe_cst_index_a,
  input  logic [IW-1:0]             probe_cst_index_b,
  input  logic [IW-1:0]             probe_cs_index_a,
  input  logic [IW-1:0]             probe_cs_index_b,

  // Bank probe port, cycle 2
  output logic                      bank_post_valid,
  output logic [1:0]                bank_post_filter,
  output logic [IW-1:0]             bank_post_index_a,
  output logic [IW-1:0]             bank_post_index_b,
  input  logic [NUM_BANKS-1:0]      bank_flag,

  // Bank scan port
  output logic [NUM_BANKS-1:0]      bank_scan_start,
  output logic [KEY_W-1:0]          bank_post_key,
  output logic [KEY_W-1:0]          bank_post_mask,
  input  logic [NUM_BANKS-1:0]      bank_report_valid,
  input  logic [NUM_BANKS-1:0]      bank_rebuilding,

  // Selected answer
  output logic [NUM_BANKS-1:0]      service_banks,
  input  logic [NUM_BANKS-1:0]      answer_bank,
  input  logic [ENTRY_W-1:0]        answer_entry,
  input  logic [KEY_W-1:0]          answer_key,
  input  logic [SEQ_W-1:0]          answer_seq,

  // Removal hash
  output logic [KEY_W-1:0]          removal_key,
  input  logic [IW-1:0]             removal_cst_index_a,
  input  logic [IW-1:0]             removal_cst_index_b,
  input  logic [IW-1:0]             removal_cs_index_a,
  input  logic [IW-1:0]             removal_cs_index_b,

  // Bank removal port
  output logic [NUM_BANKS-1:0]      bank_remove_valid,
  output logic [ENTRY_W-1:0]        bank_remove_entry,
  output logic [IW-1:0]             bank_remove_cst_index_a,
  output logic [IW-1:0]             bank_remove_cst_index_b,
  output logic [IW-1:0]             bank_remove_cs_index_a,
  output logic [IW-1:0]             bank_remove_cs_index_b,

  // Result queue
  output logic                      miss_write,
  output logic [TAG_W-1:0]          miss_tag,
  output logic                      answer_write,
  output logic [TAG_W-1:0]          answer_tag,
  input  logic [RESULT_COUNT_W-1:0] result_count,

  // Post ready
  input  logic                      post_accept,
  output logic                      post_room,

  // Sequence window guard
  input  logic                      insert_accept,
  input  logic                      insert_valid,
  input  logic [SEQ_W-1:0]          insert_seq,
  input  logic [SEQ_W-1:0]          expected_seq,
  output logic                      window_block,
  output logic                      window_stall,

  // Status
  output logic                      stat_flagged,
  output logic                      rebuilding
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SCAN,
    PHASE_SELECT
  } phase_t;

  localparam int QUEUE_W            = $clog2(FLAGQ_DEPTH);
  localparam int QUEUE_COUNT_W      = $clog2(FLAGQ_DEPTH + 1);
  localparam int FLIGHT_W           = 3;
  localparam int ROOM_W             = 5;
  localparam int ANSWER_QUEUE_LIMIT = 1;
  localparam int BUCKETS            = 32;
  localparam int BUCKET_W           = $clog2(BUCKETS);
  localparam int BUCKET_COUNT_W     = $clog2(NUM_BANKS * ENTRIES + 1);

  // Post pipeline
  logic [5:2]                              stage_valid;
  logic [5:2][KEY_W-1:0]                   stage_key;
  logic [5:2][KEY_W-1:0]                   stage_mask;
  logic [5:2][TAG_W-1:0]                   stage_tag;
  logic [NUM_BANKS-1:0]                    flag_held;
  logic                                    flagged;

  // Filter choice
  logic                                    exact_mask;
  logic                                    tag_mask;
  logic [1:0]                              filter;

  // Flagged-post queue
  logic [FLAGQ_DEPTH-1:0][KEY_W-1:0]       queue_key;
  logic [FLAGQ_DEPTH-1:0][KEY_W-1:0]       queue_mask;
  logic [FLAGQ_DEPTH-1:0][TAG_W-1:0]       queue_tag;
  logic [FLAGQ_DEPTH-1:0][NUM_BANKS-1:0]   queue_banks;
  logic [QUEUE_W-1:0]                      queue_head;
  logic [QUEUE_W-1:0]                      queue_tail;
  logic [QUEUE_COUNT_W-1:0]                queue_count;
  logic                                    queue_empty;
  logic                                    queue_full;
  logic [FLAGQ_DEPTH-1:0]                  place_write;

  // Scan sequencing
  phase_t                                  phase;
  logic                                    issue;
  logic                                    scan_clock;
  logic [KEY_W-1:0]                        source_key;
  logic [KEY_W-1:0]                        source_mask;
  logic [TAG_W-1:0]                        source_tag;
  logic [NUM_BANKS-1:0]                    source_banks;
  logic [TAG_W-1:0]                        service_tag;
  logic [NUM_BANKS-1:0]                    report_held;
  logic [NUM_BANKS-1:0]                    reported;
  logic                                    scan_done;

  // Removal stage
  logic [NUM_BANKS-1:0]                    removal_banks;
  logic [ENTRY_W-1:0]                      removal_entry;
  logic [BUCKET_W-1:0]                     removal_bucket;

  // Room accounting
  logic [FLIGHT_W-1:0]                     posts_in_flight;
  logic [ROOM_W-1:0]                       result_occupancy;
  logic [ROOM_W-1:0]                       flag_occupancy;
  logic [3:0]                              result_space;
  logic [3:0]                              flag_space;
  logic [1:0]                              result_index;
  logic [1:0]                              flag_index;
  logic                                    result_fits;
  logic                                    answer_waiting;
  logic                                    flag_fits;

  // Window guard
  logic [BUCKETS-1:0][BUCKET_COUNT_W-1:0]  bucket_count;
  logic [BUCKETS-1:0]                      bucket_live;
  logic [BUCKETS-1:0]                      bucket_add;
  logic [BUCKETS-1:0]                      bucket_sub;
  logic [2:0]                              held_old_live;
  logic [2:0]                              idle_old_live;
  logic [2:0]                              old_live;

  // ==========================================================================
  // Probe, cycles 1 and 2
  // ==========================================================================

  // Mask class
  assign exact_mask = probe_mask[63:4] == '0;
  assign tag_mask   = probe_mask[63:28] == '0;

  always_comb begin
    if (filter_bypass) begin
      filter = FILTER_NONE;
    end else if (exact_mask) begin
      filter = FILTER_CST;
    end else if (tag_mask) begin
      filter = FILTER_CS;
    end else begin
      filter = FILTER_NONE;
    end
  end

  // Bank probe port
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bank_post_valid <= 1'b0;
    end else begin
      bank_post_valid <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_post_filter  <= filter;
    bank_post_index_a <= exact_mask ? probe_cst_index_a : probe_cs_index_a;
    bank_post_index_b <= exact_mask ? probe_cst_index_b : probe_cs_index_b;
  end

  // ==========================================================================
  // Post pipeline, cycles 2 to 5
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:2], probe_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_key  <= {stage_key[4:2], probe_key};
    stage_mask <= {stage_mask[4:2], probe_mask};
    stage_tag  <= {stage_tag[4:2], probe_tag};
    flag_held  <= bank_flag;
  end

  // Flag decision, cycle 5
  assign flagged    = stage_valid[5] & (|flag_held);
  assign miss_write = stage_valid[5] & ~(|flag_held);
  assign miss_tag   = stage_tag[5];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stat_flagged <= 1'b0;
    end else begin
      stat_flagged <= flagged;
    end
  end

  // ==========================================================================
  // Flagged-post queue
  // ==========================================================================

  assign queue_empty = queue_count == '0;
  assign queue_full  = queue_count == QUEUE_COUNT_W'(FLAGQ_DEPTH);

  // Queue places
  // The place at the tail takes every cycle-5 post while it is free, so its
  // clock enable hangs on the count alone. The tail moves only for a
  // flagged post.
  always_comb begin
    for (int e = 0; e < FLAGQ_DEPTH; e++) begin
      place_write[e] = ~queue_full & (queue_tail == QUEUE_W'(e));
    end
  end

  for (genvar e = 0; e < FLAGQ_DEPTH; e++) begin : g_place
    logic                 place_clock;
    logic [KEY_W-1:0]     place_key;
    logic [KEY_W-1:0]     place_mask;
    logic [TAG_W-1:0]     place_tag;
    logic [NUM_BANKS-1:0] place_banks;

    umq_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_write[e]),
      .test_enable (test_enable),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge place_clock) begin
      place_key   <= stage_key[5];
      place_mask  <= stage_mask[5];
      place_tag   <= stage_tag[5];
      place_banks <= flag_held;
    end

    assign queue_key[e]   = place_key;
    assign queue_mask[e]  = place_mask;
    assign queue_tag[e]   = place_tag;
    assign queue_banks[e] = place_banks;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (flagged) begin
        queue_tail <= (queue_tail == QUEUE_W'(FLAGQ_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (answer_write) begin
        queue_head <= (queue_head == QUEUE_W'(FLAGQ_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT_W'(flagged) - QUEUE_COUNT_W'(answer_write);
    end
  end

  // ==========================================================================
  // Scan sequencing
  // ==========================================================================

  // Next post to scan
  // A flagged post that meets an empty queue and an idle sequencer goes to
  // the scan port in its own cycle 5, beside its write into the queue.
  always_comb begin
    if (queue_empty) begin
      source_key   = stage_key[5];
      source_mask  = stage_mask[5];
      source_tag   = stage_tag[5];
      source_banks = flag_held;
    end else begin
      source_key   = queue_key[queue_head];
      source_mask  = queue_mask[queue_head];
      source_tag   = queue_tag[queue_head];
      source_banks = queue_banks[queue_head];
    end
  end

  assign issue = (phase == PHASE_IDLE) & ~(|removal_banks) & (~queue_empty | flagged);

  // Bank scan port
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bank_scan_start <= '0;
    end else begin
      bank_scan_start <= issue ? source_banks : '0;
    end
  end

  umq_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    bank_post_key  <= source_key;
    bank_post_mask <= source_mask;
    service_banks  <= source_banks;
    service_tag    <= source_tag;
  end

  // Report collection
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      report_held <= '0;
      reported    <= '0;
    end else begin
      report_held <= bank_report_valid;
      if (issue) begin
        reported <= '0;
      end else begin
        reported <= reported | report_held;
      end
    end
  end

  assign scan_done = &(~service_banks | reported | report_held);

  // Sequencer phase
  // The selector registers its winner in the cycle that scan_done rises, and
  // the answer leaves from PHASE_SELECT once the result queue has room. A
  // hit's removal waits a cycle in the removal stage, and the next scan
  // leaves a cycle after the removal, never beside it. The case is
  // not unique, because a unique case is checked before the reset has acted;
  // phase_known below makes the same check once it has.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (issue) begin
            phase <= PHASE_SCAN;
          end
        end
        PHASE_SCAN: begin
          if (scan_done) begin
            phase <= PHASE_SELECT;
          end
        end
        PHASE_SELECT: begin
          if (answer_write) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign answer_tag = service_tag;

  // Removal stage
  // The winner's key is registered before the removal hash, so that the
  // selector's pick and the hash with its index multiply fall in different
  // cycles. The fields load every cycle without an enable, because an
  // unknown entry after a reset makes a bank's valid bits unknown in a
  // four-state simulation even while remove_valid is low.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      removal_banks <= '0;
    end else begin
      removal_banks <= answer_write ? answer_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    removal_key    <= answer_key;
    removal_entry  <= answer_entry;
    removal_bucket <= answer_seq[SEQ_W-1 -: BUCKET_W];
  end

  // Bank removal port
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bank_remove_valid <= '0;
    end else begin
      bank_remove_valid <= removal_banks;
    end
  end

  always_ff @(posedge clk) begin
    bank_remove_entry       <= removal_entry;
    bank_remove_cst_index_a <= removal_cst_index_a;
    bank_remove_cst_index_b <= removal_cst_index_b;
    bank_remove_cs_index_a  <= removal_cs_index_a;
    bank_remove_cs_index_b  <= removal_cs_index_b;
  end

  // ==========================================================================
  // Room accounting
  // ==========================================================================

  // Every post between ingress and its cycle 5 holds a place in the result
  // queue, and one in the flagged-post queue, so unflagged misses always
  // find room.
  always_comb begin
    posts_in_flight = FLIGHT_W'(probe_valid);
    for (int s = 2; s <= 5; s++) begin
      posts_in_flight = posts_in_flight + FLIGHT_W'(stage_valid[s]);
    end
  end

  assign result_occupancy = ROOM_W'(result_count) + ROOM_W'(posts_in_flight);
  assign flag_occupancy   = ROOM_W'(queue_count) + ROOM_W'(posts_in_flight);

  // Answer write
  // A flagged answer is written while the result queue holds at most one
  // entry. With five posts in flight at most and one more taken in this
  // cycle, every one of them still finds a place. The limit is tighter than
  // room alone, because answers written beside misses could otherwise stack
  // up ahead of later misses. A miss then reached the port as late as ten
  // cycles after its post while res_ready stayed high, and with the limit
  // it takes at most seven.
  assign answer_write   = (phase == PHASE_SELECT) & (result_count <= RESULT_COUNT_W'(ANSWER_QUEUE_LIMIT));
  assign answer_waiting = (phase == PHASE_SELECT) & ~answer_write;

  // Room for the next post
  // Each comparison is prepared from registers for every shift of the
  // occupancy by this cycle's events. The flag decision, the answer write
  // and then the late post_valid only pick among them. An answer taken at
  // the result port in this cycle still holds its place here, because
  // res_ready ends in the result unit's count at the east edge. The result
  // queue's ninth place covers that cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      result_space[k] = result_occupancy + ROOM_W'(k) <= ROOM_W'(RESQ_DEPTH);
      flag_space[k]   = flag_occupancy + ROOM_W'(k) <= ROOM_W'(FLAGQ_DEPTH + 1);
    end
  end

  assign result_index = 2'd1 + 2'(answer_write) - 2'(flagged);
  assign flag_index   = 2'd2 - 2'(miss_write) - 2'(answer_write);

  always_comb begin
    if (post_accept) begin
      result_fits = result_space[result_index + 2'd1];
      flag_fits   = flag_space[flag_index + 2'd1];
    end else begin
      result_fits = result_space[result_index];
      flag_fits   = flag_space[flag_index];
    end
  end

  // A waiting answer stops admission, since posts taken at the rate that the
  // port drains would otherwise keep the queue above the answer's limit.
  assign post_room = result_fits & flag_fits & ~answer_waiting;

  // ==========================================================================
  // Sequence window guard
  // ==========================================================================

  // Bucket events
  // Both events reach the counts one cycle late as one-hot flops. An
  // allocation lands in the newest buckets, which the guard never tests,
  // and a removal counts in the cycle its command is on the bank pins.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bucket_add <= '0;
      bucket_sub <= '0;
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_add[b] <= insert_valid & (insert_seq[SEQ_W-1 -: BUCKET_W] == BUCKET_W'(b));
        bucket_sub[b] <= (|removal_banks) & (removal_bucket == BUCKET_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bucket_count <= '0;
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (bucket_add[b] && !bucket_sub[b]) begin
          bucket_count[b] <= bucket_count[b] + 1'b1;
        end else if (bucket_sub[b] && !bucket_add[b]) begin
          bucket_count[b] <= bucket_count[b] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_live[b] = bucket_count[b] != '0;
    end
  end

  // Buckets half the sequence space behind the next two inserts
  // The guard for the next cycle tests the sequence E that its insert must
  // carry, and E + 1. E is one more than the insert held in the ingress
  // register, or expected_seq without one, and one more again when an
  // insert is accepted in this cycle. The three candidate lookups of each
  // case are prepared, and the held insert's valid, then the late accept,
  // pick among them.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      held_old_live[k] = bucket_live[old_bucket(insert_seq + SEQ_W'(k + 1))];
      idle_old_live[k] = bucket_live[old_bucket(expected_seq + SEQ_W'(k))];
    end
  end

  assign old_live     = insert_valid ? held_old_live : idle_old_live;
  assign window_block = insert_accept ? (old_live[1] | old_live[2]) : (old_live[0] | old_live[1]);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      window_stall <= 1'b0;
      rebuilding   <= 1'b0;
    end else begin
      window_stall <= window_block;
      rebuilding   <= |bank_rebuilding;
    end
  end

  // Bucket half the sequence space behind a sequence
  function automatic logic [BUCKET_W-1:0] old_bucket(input logic [SEQ_W-1:0] seq);
    return seq[SEQ_W-1 -: BUCKET_W] - BUCKET_W'(BUCKETS / 2);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start after a core reset of two cycles or more. Flops may
  // power up at any value, and so may the reset path for a single cycle.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= !core_reset_n;
    if (!core_reset_n && reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  flagged_queue_no_overflow : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    !(flagged && queue_full));

  result_places_held : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    result_occupancy <= ROOM_W'(RESQ_DEPTH));

  flag_places_held : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    flag_occupancy <= ROOM_W'(FLAGQ_DEPTH));

  answer_has_post : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    !(answer_write && queue_empty));

  scan_apart_from_removal : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    (bank_scan_start & bank_remove_valid) == '0);

  phase_known : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    phase == PHASE_IDLE || phase == PHASE_SCAN || phase == PHASE_SELECT);

endmodule
