// ============================================================================
// umq_tb.sv : self-checking top-level testbench of the matcher
// ============================================================================

module umq_tb;

  import umq_pkg::*;
  import umq_ref_pkg::*;
  import umq_tb_pkg::*;

  // Run selection
  string  test_name = "workload";
  longint seed      = 1;
  real    period_ns = 1.0;

  // Clocks and resets
  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic rst_n       = 1'b0;
  logic ahb_hresetn = 1'b0;

  // Insert stream
  logic              ins_valid = 1'b0;
  logic              ins_ready;
  logic [KEY_W-1:0]  ins_key   = '0;
  logic [DESC_W-1:0] ins_desc  = '0;
  logic [SEQ_W-1:0]  ins_seq   = '0;

  // Post stream
  logic              post_valid = 1'b0;
  logic              post_ready;
  logic [KEY_W-1:0]  post_key   = '0;
  logic [KEY_W-1:0]  post_mask  = '0;
  logic [TAG_W-1:0]  post_tag   = '0;

  // Result stream
  logic              res_valid;
  logic              res_ready = 1'b0;
  logic              res_hit;
  logic [TAG_W-1:0]  res_tag;
  logic [KEY_W-1:0]  res_key;
  logic [DESC_W-1:0] res_desc;
  logic [SEQ_W-1:0]  res_seq;

  // AHB-Lite
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // Test ports, held in mode func
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  logic [4:0] scan_in   = '0;
  logic [4:0] scan_out;

  umq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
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
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_hit       (res_hit),
    .res_tag       (res_tag),
    .res_key       (res_key),
    .res_desc      (res_desc),
    .res_seq       (res_seq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = period_ns > 0.0 ? period_ns : 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk runs 0.3% slow from an odd offset, so its edges sweep across the clk cycle
  initial begin
    #0.37;
    forever begin
      #1.003;
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {
    CORE_RUNNING,
    CORE_ASSERTED,
    CORE_DROPPED,
    CORE_RELEASED
  } core_phase_t;

  typedef struct {
    logic [KEY_W-1:0]  key;
    logic [DESC_W-1:0] desc;
    longint            at;
    bit                skip;
  } insert_op_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] mask;
    longint           at;
  } post_op_t;

  typedef struct {
    bit               busy;
    answer_t          expected;
    flag_class_t      flags;
    longint           accepted;
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] mask;
  } pending_t;

  umq_ref_model model;
  umq_random    rng;

  longint cycle      = 0;
  int     errors     = 0;
  real    last_edge  = 0.0;
  longint hclk_edges = 0;

  // Stimulus queues and the op on each stream
  insert_op_t       insert_queue[$];
  post_op_t         post_queue[$];
  logic [SEQ_W-1:0] next_seq         = 16'h0000;
  longint           desc_counter     = 0;

  // Scenario playback
  scenario_op_t     scenario[$];
  int               scenario_next    = 0;
  longint           scenario_planned = 0;

  // Scoreboard
  pending_t         pending[256];
  int               free_tags[$];
  int               flagged_order[$];
  int               outstanding      = 0;
  int               maybe_flagged    = 0;

  // Counts since the last core reset
  longint           count_insert     = 0;
  longint           count_post       = 0;
  longint           count_hit        = 0;
  longint           count_flag_sure  = 0;
  longint           count_flag_maybe = 0;
  longint           last_insert_cycle = -1;
  longint           last_post_cycle  = -1;
  logic [KEY_W-1:0] accepted_keys[$];
  bit               keep_accepted    = 0;

  // Result stream control
  int               res_percent      = 100;
  int               res_stall        = 0;
  longint           res_low_last     = 0;
  bit               res_was_stalled  = 0;
  logic [136:0]     res_held         = '0;

  // Core reset tracking
  core_phase_t      core_phase       = CORE_DROPPED;
  int               reset_edges      = 0;
  bit               reset_checked    = 0;
  int               ready_after_reset = 0;

  // Watches enabled by a run
  bit               watch_insert_stall = 0;
  int               insert_stall_run   = 0;
  bit               watch_post_rate    = 0;
  bit               watch_outputs      = 0;

  // Measurements
  longint           insert_window_start = -1;
  longint           insert_window_count = 0;
  longint           post_window_start   = -1;
  longint           post_window_count   = 0;
  int               latency_max         = -1;
  int               latency_late        = 0;
  bit               probe_next          = 0;
  bit               probe_armed         = 0;
  longint           probe_accepted      = -1;
  longint           probe_valid         = -1;
  int               post_ready_falls    = 0;
  int               post_ready_rises    = 0;
  bit               post_ready_last     = 0;

  // AHB
  bit               ahb_busy            = 0;
  logic [31:0]      ctrl_value          = CTRL_RESET;

  // Rebuild observation
  bit               poll_stop           = 0;
  bit               rebuilding_seen     = 0;
  bit               rebuilding_allowed  = 1;
  int               quiet_reads         = 0;

  // Post acceptance log for runs that check acceptance cycles
  bit               log_posts           = 0;
  longint           post_log[$];

  // Posts taken in test mode are misses that remove nothing
  bit               capture_posts       = 0;

  // One post followed from acceptance to answer, by key
  logic [KEY_W-1:0] watch_key           = '0;
  bit               watch_armed         = 0;
  int               watch_tag           = -1;
  longint           watch_accepted      = -1;
  longint           watch_answered      = -1;

  // res_ready high in even cycles only
  bit               res_alternate       = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic string answer_text(bit hit, logic [KEY_W-1:0] key, logic [DESC_W-1:0] desc,
                                        logic [SEQ_W-1:0] seq);
    return hit ? $sformatf("hit key %016h desc %012h seq %04h", key, desc, seq) : "miss";
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void reset_scoreboard();
    int offered_tag;
    offered_tag = post_valid ? int'(post_tag) : -1;
    free_tags.delete();
    for (int tag = 0; tag < 256; tag++) begin
      pending[tag].busy = 0;
      if (tag != offered_tag) begin
        free_tags.push_back(tag);
      end
    end
    flagged_order.delete();
    accepted_keys.delete();
    outstanding      = 0;
    maybe_flagged    = 0;
    count_insert     = 0;
    count_post       = 0;
    count_hit        = 0;
    count_flag_sure  = 0;
    count_flag_maybe = 0;
    res_was_stalled  = 0;
    probe_armed      = 0;
    model.reset();
  endfunction

  function automatic void take_insert();
    string complaint;
    complaint = model.insert(ins_key, ins_desc, ins_seq, cycle);
    if (complaint != "") begin
      fail($sformatf("%s; last post accepted in cycle %0d", complaint, last_post_cycle));
    end
    count_insert++;
    last_insert_cycle = cycle;
    if (keep_accepted) begin
      accepted_keys.push_back(ins_key);
    end
    if (insert_window_start >= 0 && cycle >= insert_window_start && cycle < insert_window_start + 1000) begin
      insert_window_count++;
    end
  endfunction

  function automatic void take_post();
    int          tag;
    answer_t     expected;
    flag_class_t flags;
    tag = int'(post_tag);
    if (capture_posts) begin
      expected = '{default: '0};
      flags    = model.find(post_key, post_mask) >= 0 ? FLAG_ALWAYS : model.classify(post_key, post_mask, cycle);
    end else begin
      flags = model.post(post_key, post_mask, tag, cycle, expected);
    end
    if (pending[tag].busy) begin
      fail($sformatf("bench reused tag %0d", tag));
    end
    pending[tag].busy     = 1;
    pending[tag].expected   = expected;
    pending[tag].flags    = flags;
    pending[tag].accepted = cycle;
    pending[tag].key      = post_key;
    pending[tag].mask     = post_mask;
    outstanding++;
    count_post++;
    if (flags == FLAG_ALWAYS) begin
      flagged_order.push_back(tag);
      count_flag_sure++;
    end
    if (flags == FLAG_UNKNOWN) begin
      count_flag_maybe++;
    end
    if (flags != FLAG_NEVER) begin
      maybe_flagged++;
    end
    last_post_cycle = cycle;
    if (log_posts) begin
      post_log.push_back(cycle);
    end
    if (post_window_start >= 0 && cycle >= post_window_start && cycle < post_window_start + 1000
        && flags == FLAG_NEVER) begin
      post_window_count++;
    end
    if (probe_next) begin
      probe_next     = 0;
      probe_armed    = 1;
      probe_accepted = cycle;
      probe_valid    = -1;
    end
    if (watch_armed && post_key == watch_key && post_mask == MASK_EXACT) begin
      watch_armed    = 0;
      watch_tag      = tag;
      watch_accepted = cycle;
    end
  endfunction

  function automatic void take_answer();
    int       tag;
    int       latency;
    pending_t entry;
    bit       wrong;
    tag = int'(res_tag);
    if (!pending[tag].busy) begin
      fail($sformatf("answer with tag %0d, which no outstanding post carries (lost or repeated): %s",
                     tag, answer_text(res_hit, res_key, res_desc, res_seq)));
      return;
    end
    entry = pending[tag];
    wrong = res_hit != entry.expected.hit;
    if (entry.expected.hit) begin
      wrong = wrong || res_key != entry.expected.key || res_desc != entry.expected.desc || res_seq != entry.expected.seq;
    end else begin
      wrong = wrong || res_key != '0 || res_desc != '0 || res_seq != '0;
    end
    if (wrong) begin
      fail($sformatf("post tag %0d key %016h mask %016h accepted in cycle %0d: got %s, expected %s",
                     tag, entry.key, entry.mask, entry.accepted, answer_text(res_hit, res_key, res_desc, res_seq),
                     answer_text(entry.expected.hit, entry.expected.key, entry.expected.desc, entry.expected.seq)));
    end
    if (entry.flags == FLAG_ALWAYS) begin
      if (flagged_order.size() == 0 || flagged_order[0] != tag) begin
        fail($sformatf("flagged post tag %0d (accepted in cycle %0d) answered ahead of flagged post tag %0d",
                       tag, entry.accepted, flagged_order.size() > 0 ? flagged_order[0] : -1));
      end
      foreach (flagged_order[i]) begin
        if (flagged_order[i] == tag) begin
          flagged_order.delete(i);
          break;
        end
      end
    end
    latency = int'(cycle - entry.accepted);
    if (entry.flags == FLAG_NEVER && res_low_last < entry.accepted - 8) begin
      if (latency > 8) begin
        fail($sformatf("unflagged post tag %0d key %016h accepted in cycle %0d answered after %0d cycles",
                       tag, entry.key, entry.accepted, latency));
      end
      if (latency > 6) begin
        latency_late++;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (entry.flags != FLAG_NEVER) begin
      maybe_flagged--;
    end
    if (res_hit && !wrong) begin
      count_hit++;
    end
    if (tag == watch_tag) begin
      watch_tag      = -1;
      watch_answered = cycle;
    end
    model.answered(tag, cycle);
    pending[tag].busy = 0;
    free_tags.push_back(tag);
    outstanding--;
  endfunction

  // ==========================================================================
  // Cycle process: transfers, checks, then the drive for the next cycle
  // ==========================================================================

  // Outputs are flops on clk, before and during a core reset alike
  always @(ins_ready or post_ready or res_valid) begin
    if (watch_outputs && $realtime != last_edge) begin
      fail($sformatf("ready/valid output changed at %0.3f ns, between clk edges (last edge %0.3f ns)",
                     $realtime, last_edge));
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (hclk_edges > 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  function automatic void track_core_reset();
    bit outputs_low;
    outputs_low = !ins_ready && !post_ready && !res_valid;
    if (core_phase == CORE_RUNNING && !rst_n) begin
      core_phase  = CORE_ASSERTED;
      reset_edges = 0;
    end
    case (core_phase)
      CORE_ASSERTED: begin
        reset_edges++;
        if (reset_edges >= 2 && outputs_low) begin
          reset_scoreboard();
          core_phase    = CORE_DROPPED;
          reset_checked = 1;
        end else if (reset_edges >= 4) begin
          fail("ins_ready, post_ready or res_valid still high three clk edges after rst_n fell");
          reset_scoreboard();
          core_phase = CORE_DROPPED;
        end
      end
      CORE_DROPPED: begin
        reset_edges++;
        if (reset_edges >= 4 && !reset_checked) begin
          reset_checked = 1;
        end
        if (rst_n) begin
          core_phase  = CORE_RELEASED;
          reset_edges = 0;
        end else if (reset_checked && !outputs_low) begin
          fail("ins_ready, post_ready or res_valid high while the core is in reset");
        end
      end
      CORE_RELEASED: begin
        reset_edges++;
        if (ins_ready || post_ready) begin
          core_phase        = CORE_RUNNING;
          ready_after_reset = reset_edges;
        end else if (reset_edges > 32) begin
          fail("neither ins_ready nor post_ready rose within 32 clk edges of the core reset's release");
          core_phase = CORE_RUNNING;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_result_hold();
    logic [136:0] shown;
    shown = {res_hit, res_tag, res_key, res_desc, res_seq};
    if (res_was_stalled && core_phase == CORE_RUNNING && (!res_valid || shown != res_held)) begin
      fail("res_valid or the answer changed before the answer was taken");
    end
    res_was_stalled = res_valid && !res_ready && core_phase == CORE_RUNNING;
    res_held        = shown;
  endfunction

  function automatic void check_ready_watches();
    if (watch_insert_stall && ins_valid && !ins_ready && !model.guard_holds(ins_seq)
        && model.live_count() < NUM_BANKS * ENTRIES - 64) begin
      insert_stall_run++;
      if (insert_stall_run == 100) begin
        fail($sformatf("ins_ready low for 100 cycles with %0d live entries and no window stall",
                       model.live_count()));
      end
    end else begin
      insert_stall_run = 0;
    end
    if (watch_post_rate && post_valid && !post_ready && res_low_last < cycle - 16 && maybe_flagged == 0) begin
      fail("post_ready low while res_ready is high and no post can be flagged");
    end
    if (post_ready != post_ready_last) begin
      if (post_ready) begin
        post_ready_rises++;
      end else begin
        post_ready_falls++;
      end
    end
    post_ready_last = post_ready;
  endfunction

  function automatic void offer_insert(insert_op_t op);
    logic [SEQ_W-1:0] seq;
    seq            = op.skip ? next_seq + 16'd1 : next_seq;
    next_seq       = seq + 16'd1;
    ins_valid     <= 1'b1;
    ins_key       <= op.key;
    ins_desc      <= op.desc;
    ins_seq       <= seq;
  endfunction

  function automatic bit offer_post(post_op_t op);
    int tag;
    if (free_tags.size() == 0) begin
      return 0;
    end
    tag           = free_tags.pop_front();
    post_valid   <= 1'b1;
    post_key     <= op.key;
    post_mask    <= op.mask;
    post_tag     <= TAG_W'(tag);
    return 1;
  endfunction

  // Scenario lines are offered in file order, each delay counted from the previous offer
  function automatic void play_scenario(ref bit insert_free, ref bit post_free);
    insert_op_t insert_op;
    post_op_t   post_op;
    while (scenario_next < scenario.size() && cycle >= scenario_planned) begin
      if (scenario[scenario_next].is_stall) begin
        res_stall = scenario[scenario_next].stall;
      end else if (scenario[scenario_next].is_post) begin
        if (!post_free) begin
          break;
        end
        post_op.key  = scenario[scenario_next].key;
        post_op.mask = scenario[scenario_next].mask;
        post_op.at   = cycle;
        if (!offer_post(post_op)) begin
          break;
        end
        post_free = 0;
      end else begin
        if (!insert_free) begin
          break;
        end
        insert_op.key  = scenario[scenario_next].key;
        insert_op.desc = scenario[scenario_next].desc;
        insert_op.at   = cycle;
        insert_op.skip = 0;
        offer_insert(insert_op);
        insert_free = 0;
      end
      scenario_next++;
      if (scenario_next < scenario.size()) begin
        scenario_planned = cycle + longint'(scenario[scenario_next].delay);
      end
    end
  endfunction

  function automatic void drive_streams(bit insert_taken, bit post_taken);
    bit insert_free;
    bit post_free;
    bit offered;
    bit ready;
    insert_free = !ins_valid || insert_taken;
    post_free   = !post_valid || post_taken;
    play_scenario(insert_free, post_free);
    if (insert_free) begin
      if (insert_queue.size() > 0 && insert_queue[0].at <= cycle) begin
        offer_insert(insert_queue.pop_front());
      end else begin
        ins_valid <= 1'b0;
      end
    end
    if (post_free) begin
      offered = 0;
      if (post_queue.size() > 0 && post_queue[0].at <= cycle) begin
        offered = offer_post(post_queue[0]);
      end
      if (offered) begin
        void'(post_queue.pop_front());
      end else begin
        post_valid <= 1'b0;
      end
    end
    if (res_stall > 0) begin
      res_stall--;
      ready = 0;
    end else if (res_alternate) begin
      ready = cycle[0] == 1'b0;
    end else begin
      ready = res_percent >= 100 ? 1'b1 : rng.chance(res_percent);
    end
    res_ready <= ready;
    if (!ready) begin
      res_low_last = cycle;
    end
  endfunction

  always @(posedge clk) begin : cycle_process
    bit insert_taken;
    bit post_taken;
    bit answer_taken;
    last_edge    = $realtime;
    insert_taken = ins_valid && ins_ready;
    post_taken   = post_valid && post_ready;
    answer_taken = res_valid && res_ready;
    track_core_reset();
    if (core_phase != CORE_DROPPED) begin
      check_result_hold();
      if (probe_armed && res_valid && cycle > probe_accepted) begin
        probe_armed = 0;
        probe_valid = cycle;
      end
      if (answer_taken) begin
        take_answer();
      end
      if (post_taken) begin
        take_post();
      end
      if (insert_taken) begin
        take_insert();
      end
      check_ready_watches();
    end
    model.tick(cycle);
    cycle++;
    drive_streams(insert_taken, post_taken);
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [DESC_W-1:0] fresh_desc();
    desc_counter++;
    return {16'hDE5C, 32'(desc_counter)};
  endfunction

  function automatic void push_insert(logic [KEY_W-1:0] key, longint at = 0, bit skip = 0);
    insert_op_t op;
    op.key  = key;
    op.desc = fresh_desc();
    op.at   = at;
    op.skip = skip;
    insert_queue.push_back(op);
  endfunction

  function automatic void push_post(logic [KEY_W-1:0] key, logic [KEY_W-1:0] mask, longint at = 0);
    post_op_t op;
    op.key  = key;
    op.mask = mask;
    op.at   = at;
    post_queue.push_back(op);
  endfunction

  function automatic bit streams_idle();
    return insert_queue.size() == 0 && post_queue.size() == 0 && !ins_valid && !post_valid && outstanding == 0
           && scenario_next >= scenario.size();
  endfunction

  // Every offered transfer taken and every post answered
  task automatic drain(string what, int limit = 4000);
    int waited;
    waited = 0;
    while (!streams_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!streams_idle()) begin
      fail($sformatf("%s: not idle after %0d cycles (%0d inserts and %0d posts queued, %0d answers outstanding)",
                     what, limit, insert_queue.size() + int'(ins_valid), post_queue.size() + int'(post_valid),
                     outstanding));
    end
  endtask

  task automatic wait_inserts_taken(int limit = 20000);
    int waited;
    waited = 0;
    while ((insert_queue.size() > 0 || ins_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic logic [KEY_W-1:0] random_key(int contexts, int sources, int tags);
    return make_key(16'h1000 + 16'(rng.below(contexts)), 20'h10000 + 20'(rng.below(sources)),
                    24'(rng.below(tags)), 4'(rng.below(16)));
  endfunction

  function automatic logic [KEY_W-1:0] wide_key();
    logic [63:0] value;
    value = rng.next();
    return make_key(16'h2000 + 16'(value[63:52]), value[51:32], value[31:8], value[7:4]);
  endfunction

  // A post key that no bank can flag now; the class is checked again at acceptance
  function automatic logic [KEY_W-1:0] unflagged_key();
    logic [KEY_W-1:0] key;
    logic [63:0]      value;
    for (int attempt = 0; attempt < 64; attempt++) begin
      value = rng.next();
      key   = make_key(16'hE000 + 16'(value[63:52]), value[51:32], value[31:8], value[7:4]);
      if (model.classify(key, MASK_EXACT, cycle + 2) == FLAG_NEVER) begin
        break;
      end
    end
    return key;
  endfunction

  function automatic logic [KEY_W-1:0] live_key();
    if (model.live_count() == 0) begin
      return wide_key();
    end
    return model.live[rng.below(model.live_count())].key;
  endfunction

  function automatic logic [SEQ_W-1:0] upcoming_seq();
    return ins_valid ? ins_seq : next_seq;
  endfunction

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  // One beat is one hclk cycle of address-phase signals; data phases follow on their own
  typedef struct {
    bit          resetn;
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    bit          ready;
    logic [31:0] data;
    bit          counted;
  } ahb_beat_t;

  ahb_beat_t   ahb_beats[$];
  logic [31:0] ahb_reads[$];
  ahb_beat_t   ahb_address_beat = '{resetn: 1'b0, select: 1'b0, trans: 2'b00, write: 1'b0, address: 12'h000,
                                    size: 3'b010, ready: 1'b1, data: 32'h0, counted: 1'b0};
  ahb_beat_t   ahb_data_beat    = '{resetn: 1'b0, select: 1'b0, trans: 2'b00, write: 1'b0, address: 12'h000,
                                    size: 3'b010, ready: 1'b1, data: 32'h0, counted: 1'b0};
  int          ahb_inflight = 0;

  function automatic ahb_beat_t beat(bit write, logic [11:0] address, logic [31:0] data = '0,
                                     logic [1:0] trans = 2'b10, bit select = 1, logic [2:0] size = 3'b010,
                                     bit ready = 1, bit resetn = 1);
    ahb_beat_t result;
    result.resetn  = resetn;
    result.select  = select;
    result.trans   = trans;
    result.write   = write;
    result.address = address;
    result.size    = size;
    result.ready   = ready;
    result.data    = data;
    result.counted = 0;
    return result;
  endfunction

  function automatic ahb_beat_t idle_beat(bit resetn = 1);
    return beat(0, 12'h000, '0, 2'b00, 0, 3'b010, 1, resetn);
  endfunction

  function automatic bit beat_transfers(ahb_beat_t item);
    return item.resetn && item.select && item.trans[1] && item.ready;
  endfunction

  // Reads are taken at the edge that ends their data phase, like any flop
  always @(posedge hclk) begin : ahb_engine
    ahb_beat_t next;
    if (ahb_data_beat.counted && beat_transfers(ahb_data_beat) && !ahb_data_beat.write) begin
      ahb_reads.push_back(ahb_hrdata);
    end
    if (ahb_data_beat.counted) begin
      ahb_inflight--;
    end
    ahb_data_beat = ahb_address_beat;
    if (ahb_data_beat.write) begin
      ahb_hwdata <= ahb_data_beat.data;
    end
    next = ahb_beats.size() > 0 ? ahb_beats.pop_front() : idle_beat(ahb_address_beat.resetn);
    ahb_address_beat = next;
    ahb_hresetn <= next.resetn;
    ahb_hsel    <= next.select;
    ahb_htrans  <= next.trans;
    ahb_hwrite  <= next.write;
    ahb_haddr   <= next.address;
    ahb_hsize   <= next.size;
    ahb_hready  <= next.ready;
  end

  // Runs beats back to back and returns what the reads among them saw
  task automatic ahb_run(ahb_beat_t beats[$], output logic [31:0] reads[$]);
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1;
    ahb_reads.delete();
    foreach (beats[i]) begin
      beats[i].counted = 1;
    end
    ahb_inflight = beats.size();
    ahb_beats    = beats;
    while (ahb_inflight > 0 || ahb_beats.size() > 0) begin
      @(negedge hclk);
    end
    reads    = ahb_reads;
    ahb_busy = 0;
  endtask

  task automatic ahb_write_beat(ahb_beat_t item);
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    beats.push_back(item);
    ahb_run(beats, reads);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    beats.push_back(beat(1, address, data));
    ahb_run(beats, reads);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    beats.push_back(beat(0, address));
    ahb_run(beats, reads);
    data = reads.size() > 0 ? reads[0] : 32'hXXXX_XXXX;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the bit reads as wanted; false on a time-out
  task automatic wait_status(int bit_index, bit wanted, int reads, output bit reached);
    logic [31:0] status;
    reached = 0;
    for (int i = 0; i < reads && !reached; i++) begin
      read_status(status);
      reached = status[bit_index] == wanted;
    end
  endtask

  // A CTRL value reaches the core through the handshake
  task automatic set_ctrl(logic [31:0] value);
    bit done;
    if (value[2] != ctrl_value[2]) begin
      model.bypass = BYPASS_CHANGING;
    end
    ahb_write(REG_CTRL, value);
    ctrl_value = value;
    wait_status(STATUS_CTRL_BUSY, 0, 20, done);
    if (!done) begin
      fail("STATUS.CTRL_BUSY did not clear after a CTRL write");
    end
    wait_cycles(30);
    model.bypass = value[2] ? BYPASS_ON : BYPASS_OFF;
  endtask

  task automatic snapshot(output logic [31:0] values[5]);
    bit done;
    ahb_write(REG_SNAPSHOT, 32'h1);
    wait_status(STATUS_SNAP_BUSY, 0, 20, done);
    if (!done) begin
      fail("STATUS.SNAP_BUSY did not clear after a snapshot");
    end
    ahb_read(REG_INSERTS, values[0]);
    ahb_read(REG_POSTS, values[1]);
    ahb_read(REG_HITS, values[2]);
    ahb_read(REG_FLAGGED, values[3]);
    ahb_read(REG_LIVE, values[4]);
  endtask

  // Statistics against the bench's own counts, on an idle block
  task automatic check_statistics(string what);
    logic [31:0] values[5];
    logic [31:0] later;
    drain(what);
    wait_cycles(8);
    snapshot(values);
    if (values[0] != 32'(count_insert) || values[1] != 32'(count_post) || values[2] != 32'(count_hit)
        || values[4] != 32'(model.live_count())) begin
      wait_cycles(100);
      ahb_read(REG_INSERTS, later);
      fail($sformatf("%s: statistics inserts %0d posts %0d hits %0d live %0d, expected %0d %0d %0d %0d (INSERT_COUNT %0d when read 100 cycles later)",
                     what, values[0], values[1], values[2], values[4], count_insert, count_post, count_hit,
                     model.live_count(), later));
    end
    if (values[3] < 32'(count_flag_sure) || values[3] > 32'(count_flag_sure + count_flag_maybe)) begin
      fail($sformatf("%s: FLAGGED_COUNT %0d outside %0d to %0d", what, values[3], count_flag_sure,
                     count_flag_sure + count_flag_maybe));
    end
    note($sformatf("%s: inserts %0d posts %0d hits %0d flagged %0d live %0d", what, values[0], values[1],
                   values[2], values[3], values[4]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Fabric reset first, then the core reset released mid-cycle
  task automatic power_on();
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    rst_n = 1'b0;
    for (int i = 0; i < 6; i++) begin
      beats.push_back(idle_beat(0));
    end
    beats.push_back(idle_beat(1));
    ahb_run(beats, reads);
    repeat (8) @(posedge clk);
    #(0.41 * period_ns);
    rst_n = 1'b1;
    wait_cycles(2);
    watch_outputs = 1;
    wait (core_phase == CORE_RUNNING);
    wait_cycles(1);
  endtask

  // rst_n falls at a fraction of a cycle after an edge while both streams offer a transfer
  task automatic core_reset(real fall, real rise, int low_cycles);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(ins_valid && post_valid && ins_ready && post_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("core reset: both streams never offered and ready together");
    end
    @(posedge clk);
    #(fall * period_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(rise * period_ns);
    rst_n = 1'b1;
  endtask

  // Core reset on an idle block, for a fresh start
  task automatic restart_core();
    drain("before restart");
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    wait (core_phase == CORE_RUNNING);
    wait_cycles(1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained load: post rate, unflagged latency, insert rate under scans, scan hold
  task automatic run_workload();
    longint           start;
    logic [31:0]      status;
    int               hold;
    int               hold_worst;
    logic [KEY_W-1:0] any_source_key;

    watch_post_rate = 1;
    res_percent     = 100;
    any_source_key  = make_key(16'hFFFF, 20'h0, 24'h0, 4'h0);

    // low occupancy
    for (int i = 0; i < 32; i++) begin
      push_insert(random_key(4, 4, 16));
    end
    drain("workload preload");

    // one certainly unflagged post per cycle
    start             = cycle + 24;
    post_window_start = start;
    while (cycle < start + 1010) begin
      @(negedge clk);
      if (post_queue.size() < 2) begin
        push_post(unflagged_key(), MASK_EXACT);
      end
    end
    drain("post rate");

    // unflagged posts right behind flagged ones
    for (int step = 0; step < 1600; step++) begin
      @(negedge clk);
      if (step % 12 == 0) begin
        push_insert(random_key(4, 4, 16));
      end
      if (post_queue.size() < 2) begin
        if ((step % 150 < 4 || step % 17 == 0) && model.live_count() > 8) begin
          push_post(live_key(), rng.chance(70) ? MASK_EXACT : MASK_TAG);
        end else begin
          push_post(unflagged_key(), MASK_EXACT);
        end
      end
    end
    drain("unflagged latency");
    watch_post_rate = 0;

    // inserts every cycle while source wildcard posts keep all eight banks scanning
    while (model.live_count() < 96) begin
      push_insert(wide_key());
      wait_inserts_taken();
    end
    start               = cycle + 120;
    insert_window_start = start;
    while (cycle < start + 1010) begin
      @(negedge clk);
      if (insert_queue.size() < 2) begin
        push_insert(wide_key());
      end
      if (post_queue.size() < 2) begin
        push_post(any_source_key, MASK_SOURCE);
      end
    end
    drain("insert rate", 8000);

    // rows with removed entries are not refilled, so the fill starts from an empty block
    restart_core();

    // fill to 4,088: every bank at 511 with one credit left
    while (model.live_count() + insert_queue.size() + int'(ins_valid) < NUM_BANKS * ENTRIES - 8) begin
      push_insert(wide_key());
      if (insert_queue.size() > 4) begin
        @(negedge clk);
      end
    end
    drain("fill", 8000);

    // scan hold with a row write lent, bank by bank: the last key of one bank's fill row lands
    // in mid-walk; 64 rows, the lent cycle, 2 of read and compare, 3 of report
    hold_worst = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      probe_next = 1;
      push_post(any_source_key, MASK_SOURCE, cycle + 1);
      push_insert(wide_key(), cycle + 20);
      drain("scan hold with an insert");
      hold = int'(probe_valid - probe_accepted) - 10;
      hold_worst = hold > hold_worst ? hold : hold_worst;
      if (hold != 70) begin
        fail($sformatf("scan hold %0d over 64 rows with the row write of insert %0d lent, expected 70", hold, bank));
      end
    end
    note($sformatf("scan hold with a row write lent: %0d", hold_worst));

    // full block: 64 rows in every bank
    if (model.live_count() != NUM_BANKS * ENTRIES) begin
      fail($sformatf("block holds %0d entries, expected 4096", model.live_count()));
    end
    wait_cycles(20);
    read_status(status);
    if (ins_ready || !status[STATUS_INSERT_STALL]) begin
      fail($sformatf("ins_ready %b, STATUS.INSERT_STALL %b with 4,096 live entries", ins_ready,
                     status[STATUS_INSERT_STALL]));
    end
    probe_next = 1;
    push_post(any_source_key, MASK_SOURCE);
    while (outstanding > 0 || post_queue.size() > 0 || post_valid) begin
      @(negedge clk);
    end
    hold = int'(probe_valid - probe_accepted) - 10;
    note($sformatf("scan hold on a full block: %0d", hold));
    if (hold != 69) begin
      fail($sformatf("scan hold %0d over 64 rows with no row write waiting, expected 69", hold));
    end
    hold_worst = hold > hold_worst ? hold : hold_worst;
    if (hold_worst > 70) begin
      fail($sformatf("scan hold %0d exceeds the specification's 70 cycles", hold_worst));
    end

    // removals leave holes in full rows, which take no inserts
    for (int i = 0; i < 6; i++) begin
      push_post(live_key(), MASK_EXACT);
    end
    drain("full block removals");
    check_statistics("workload");

    $display("FIGURE insert_per_kcycle %0d", insert_window_count);
    $display("FIGURE post_per_kcycle %0d", post_window_count);
    $display("FIGURE unflagged_latency %0d", latency_max);
    $display("FIGURE scan_hold %0d", hold_worst);
  endtask

  // Visibility, removal order, masks, class and the sequence wrap
  task automatic run_order();
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] group[8];
    longint           base;

    watch_post_rate = 0;

    // oldest first across banks through the wrap at 0xFFFF
    next_seq = 16'hFFFA;
    key      = make_key(16'h0A00, 20'h00A00, 24'h0000A0, 4'h1);
    for (int i = 0; i < 12; i++) begin
      push_insert({key[63:4], 4'(i)});
    end
    wait_inserts_taken();
    wait_cycles(2);
    for (int i = 0; i < 13; i++) begin
      push_post(key, MASK_EXACT);
    end
    drain("wrap");

    // insert and matching post one cycle apart, singly and back to back
    for (int i = 0; i < 8; i++) begin
      key  = make_key(16'h0B00, 20'h00B00 + 20'(i), 24'h0000B0, 4'h2);
      base = cycle + 3;
      push_insert(key, base);
      push_post(key, MASK_EXACT, base + 1);
      drain("one cycle apart");
      if (last_post_cycle != last_insert_cycle + 1) begin
        fail($sformatf("post accepted in cycle %0d, insert in %0d: not one cycle apart", last_post_cycle,
                       last_insert_cycle));
      end
    end
    base = cycle + 3;
    for (int i = 0; i < 16; i++) begin
      key = make_key(16'h0B10, 20'h00B10 + 20'(i), 24'h0000B1, 4'h3);
      push_insert(key, base + longint'(i));
      push_post(key, MASK_EXACT, base + longint'(i) + 1);
    end
    drain("one cycle apart, back to back");

    // insert and post in the same cycle: not seen, then seen
    log_posts = 1;
    for (int i = 0; i < 8; i++) begin
      key  = make_key(16'h0C00, 20'h00C00 + 20'(i), 24'h0000C0, 4'h4);
      base = cycle + 3;
      post_log.delete();
      push_insert(key, base);
      push_post(key, i % 2 == 0 ? MASK_EXACT : MASK_TAG, base);
      push_post(key, MASK_EXACT, base + 1);
      drain("same cycle");
      if (post_log.size() != 2 || post_log[0] != last_insert_cycle || post_log[1] != last_insert_cycle + 1) begin
        fail("same-cycle insert and post, and the post one cycle later, were not accepted as offered");
      end
    end
    log_posts = 0;

    // two posts that match one entry, and two entries of one key
    key  = make_key(16'h0D00, 20'h00D00, 24'h0000D0, 4'h5);
    push_insert(key);
    wait_inserts_taken();
    base = cycle + 3;
    push_post(key, MASK_EXACT, base);
    push_post(key, MASK_EXACT, base + 1);
    drain("two posts one entry");
    push_insert(key);
    push_insert(key);
    wait_inserts_taken();
    for (int i = 0; i < 3; i++) begin
      push_post(key, MASK_EXACT, cycle + 2);
    end
    drain("two entries one key");

    // masks of each filter class; the class is stored and returned, not compared
    for (int i = 0; i < 8; i++) begin
      group[i] = make_key(16'h0E00, 20'h00E00 + 20'(i % 2), 24'h0000E0 + 24'(i), 4'(i + 5));
      push_insert(group[i]);
    end
    push_insert(make_key(16'h0E01, 20'h00E00, 24'h0000E0, 4'h0));
    wait_inserts_taken();
    wait_cycles(2);
    push_post({group[3][63:4], 4'hA}, MASK_EXACT);
    push_post({group[5][63:4], 4'h0}, 64'h0000_0000_0000_000F);
    push_post(group[0], MASK_TAG);
    push_post(group[0], 64'h0000_0000_0000_0FF0);
    push_post(group[1], MASK_TAG);
    push_post(group[6], MASK_SOURCE | MASK_TAG);
    push_post(group[7], 64'h8000_0000_0000_0000);
    push_post(group[2], MASK_ALL);
    push_post(group[2], 64'hFFFF_0000_0000_0000);
    push_post(group[4], MASK_EXACT);
    drain("masks");

    // random traffic on a small key space, with answers stalled at times
    res_percent = 80;
    for (int step = 0; step < 2500; step++) begin
      @(negedge clk);
      if (insert_queue.size() < 1 && rng.chance(14)) begin
        push_insert(random_key(2, 2, 4), rng.chance(30) ? cycle + 1 : 0);
      end
      if (post_queue.size() < 1 && rng.chance(40)) begin
        case (rng.below(7))
          0, 1, 2: push_post(random_key(2, 2, 4), MASK_EXACT, rng.chance(30) ? cycle + 1 : 0);
          3: push_post(random_key(2, 2, 4), MASK_TAG);
          4: push_post(random_key(2, 2, 4), rng.next() & 64'h0000_0000_0FFF_FFFF);
          5: push_post(random_key(2, 2, 4), MASK_SOURCE);
          default: push_post(random_key(2, 2, 4), rng.chance(20) ? MASK_ALL : rng.next());
        endcase
      end
    end
    res_percent = 100;
    drain("random order", 8000);
  endtask

  // Matching traffic that keeps a few entries live and gives up at the window guard
  task automatic churn(int inserts, int live_limit, bit stop_at_guard);
    longint first;
    first         = count_insert;
    keep_accepted = 1;
    accepted_keys.delete();
    while (count_insert - first < longint'(inserts)) begin
      @(negedge clk);
      if (stop_at_guard && model.guard_holds(upcoming_seq())) begin
        break;
      end
      if (insert_queue.size() == 0 && model.live_count() < live_limit) begin
        push_insert(wide_key());
      end
      if (post_queue.size() < 2 && accepted_keys.size() > 0) begin
        push_post(accepted_keys.pop_front(), MASK_EXACT);
      end
    end
    keep_accepted = 0;
  endtask

  // Old entries held across the sequence window
  task automatic run_window();
    logic [KEY_W-1:0] aged_key;
    logic [31:0]      status;
    longint           count_then;
    bit               reached;

    watch_insert_stall = 1;

    // one old entry per bank and an aged key, all at the top of one bucket, so the guard
    // holds after about 30,720 inserts; the churn in between is the long run of the rows
    next_seq = 16'hC7F6;
    aged_key = make_key(16'h0F01, 20'h00F01, 24'h0000F1, 4'h7);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_insert(make_key(16'h0F00, 20'h00F00 + 20'(bank), 24'h0000F0, 4'h6));
    end
    push_insert(aged_key);
    wait_inserts_taken();

    churn(30600, 14, 0);
    drain("window churn", 8000);
    push_insert(aged_key);
    wait_inserts_taken();
    churn(1000, 14, 1);
    if (!model.guard_holds(upcoming_seq())) begin
      fail("window churn ended before the guard should hold");
    end
    watch_insert_stall = 0;

    // the guard holds: the offered insert waits
    note($sformatf("guard reached at sequence %04h", upcoming_seq()));
    if (insert_queue.size() == 0 && !ins_valid) begin
      push_insert(wide_key());
    end
    while (post_queue.size() > 0 || post_valid || outstanding > 0) begin
      @(negedge clk);
    end
    count_then = count_insert;
    wait_cycles(200);
    if (count_insert != count_then || ins_ready) begin
      fail("inserts taken while the sequence window guard must hold");
    end
    read_status(status);
    if (!status[STATUS_WINDOW_STALL]) begin
      fail("STATUS.WINDOW_STALL is 0 while the guard holds");
    end

    // the aged key still answers with the older entry, 30,700 arrivals back
    push_post(aged_key, MASK_EXACT);
    drain_posts("aged key");
    note($sformatf("aged-key post accepted in cycle %0d", last_post_cycle));
    wait_cycles(40);
    if (count_insert != count_then) begin
      fail("inserts taken while the old entry still stands");
    end

    // all-ones posts drain the oldest entries; inserts flow once the last old one is gone
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_post(make_key(16'h0, 20'h0, 24'h0, 4'h0), MASK_ALL);
      drain_posts("drain oldest");
      note($sformatf("all-ones post %0d accepted in cycle %0d", bank, last_post_cycle));
      wait_cycles(20);
      if (bank < NUM_BANKS - 1 && count_insert != count_then) begin
        fail($sformatf("inserts taken with %0d old entries left", NUM_BANKS - 1 - bank));
      end
    end
    drain("inserts after the drain", 400);
    wait_status(STATUS_WINDOW_STALL, 0, 20, reached);
    if (!reached) begin
      fail("STATUS.WINDOW_STALL stays 1 after the oldest entry left");
    end
    churn(200, 14, 0);
    drain("after the window");

    // a gap in ins_seq is reported, not absorbed
    read_status(status);
    if (status[STATUS_SEQ_ERROR]) begin
      fail("STATUS.SEQ_ERROR set without a sequence gap");
    end
    push_insert(wide_key(), 0, 1);
    drain("sequence gap");
    wait_status(STATUS_SEQ_ERROR, 1, 20, reached);
    if (!reached) begin
      fail("STATUS.SEQ_ERROR not set after an insert whose sequence skipped one");
    end

    // the guard's exact trip point at every bucket
    for (int bucket = 0; bucket < 32; bucket++) begin
      guard_bucket(bucket);
    end
  endtask

  // Guard at one bucket. The jump in ins_seq sets SEQ_ERROR, so every post here matches one
  // entry alone and no answer rests on the order.
  task automatic guard_bucket(int bucket);
    logic [KEY_W-1:0] old_key;
    logic [KEY_W-1:0] churned[$];
    logic [SEQ_W-1:0] trip;
    logic [31:0]      status;
    longint           count_then;
    longint           first;
    longint           base;
    int               waited;
    bit               reached;

    restart_core();
    next_seq = 16'(bucket * 2048);
    old_key  = wide_key();
    push_insert(old_key);
    wait_inserts_taken();

    // inserts every cycle while the posts of the earlier ones are answered
    base = cycle + 2;
    for (int i = 0; i < 40; i++) begin
      churned.push_back(wide_key());
      push_insert(churned[i], base);
      push_post(churned[i], MASK_EXACT, base + 4 + longint'(i));
    end
    drain($sformatf("bucket %0d churn", bucket));
    while (model.live_count() > 1) begin
      push_post(model.live[1].key, MASK_EXACT);
      drain($sformatf("bucket %0d churn left over", bucket));
    end

    // E + 1 reaches the bucket 16 ahead at the trip point: the insert before it is taken in
    // the next cycle, the one at it waits while the old entry stands
    trip       = 16'(((bucket + 16) % 32) * 2048) - 16'd1;
    next_seq   = trip - 16'd2;
    count_then = count_insert;
    for (int i = 0; i < 3; i++) begin
      push_insert(wide_key());
    end
    waited = 0;
    while (count_insert == count_then && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    first = last_insert_cycle;
    wait_cycles(40);
    if (count_insert != count_then + 2 || last_insert_cycle != first + 1) begin
      fail($sformatf("bucket %0d: %0d of the two inserts below the trip point %04h taken, the second %0d cycles after the first",
                     bucket, count_insert - count_then, trip, last_insert_cycle - first));
    end
    read_status(status);
    if (!status[STATUS_WINDOW_STALL]) begin
      fail($sformatf("bucket %0d: STATUS.WINDOW_STALL is 0 at the trip point", bucket));
    end

    // the old entry leaves, the waiting insert is taken and the stall ends
    push_post(old_key, MASK_EXACT);
    drain($sformatf("bucket %0d release", bucket));
    if (count_insert != count_then + 3) begin
      fail($sformatf("bucket %0d: the insert at the trip point was not taken after the old entry left", bucket));
    end
    wait_status(STATUS_WINDOW_STALL, 0, 20, reached);
    if (!reached) begin
      fail($sformatf("bucket %0d: STATUS.WINDOW_STALL stays 1 after the old entry left", bucket));
    end
  endtask

  task automatic drain_posts(string what);
    int waited;
    waited = 0;
    while ((post_queue.size() > 0 || post_valid || outstanding > 0) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("%s: posts not answered", what));
    end
  endtask

  // One old entry per bank while many inserts pass, then a fill after the block empties
  task automatic run_capacity();
    logic [KEY_W-1:0] old_keys[NUM_BANKS];
    int               removed;
    int               stalled;
    longint           count_then;
    logic [31:0]      status;
    logic [31:0]      values[5];

    watch_insert_stall = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      old_keys[bank] = make_key(16'h0A0A, 20'h0A0A0 + 20'(bank), 24'h00A0A0, 4'h8);
      push_insert(old_keys[bank]);
    end
    wait_inserts_taken();
    churn(5000, 24, 0);
    drain("capacity churn", 8000);
    note($sformatf("%0d inserts passed with one old entry per bank", count_insert));

    // emptied, every row but the fill rows returns to the pool
    while (accepted_keys.size() > 0) begin
      push_post(accepted_keys.pop_front(), MASK_EXACT);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_post(old_keys[bank], MASK_EXACT);
    end
    drain("capacity empty", 8000);
    if (model.live_count() != 0) begin
      fail($sformatf("bench: %0d entries left before the fill", model.live_count()));
    end
    watch_insert_stall = 0;

    // fill until ins_ready stays low; the slots that a fill row had used before the block
    // emptied stay dead, at most seven in each bank
    stalled = 0;
    while (stalled < 200) begin
      @(negedge clk);
      if (insert_queue.size() < 2) begin
        push_insert(wide_key());
      end
      stalled = ins_valid && !ins_ready ? stalled + 1 : 0;
    end
    insert_queue.delete();
    count_then = count_insert;
    note($sformatf("fill stopped at %0d live entries", model.live_count()));
    read_status(status);
    if (!status[STATUS_INSERT_STALL]) begin
      fail("STATUS.INSERT_STALL is 0 while no bank takes an insert");
    end
    if (model.live_count() < NUM_BANKS * (ENTRIES - 7)) begin
      fail($sformatf("inserts stop at %0d live entries, below 4,040", model.live_count()));
    end
    snapshot(values);
    if (values[4] != 32'(model.live_count())) begin
      fail($sformatf("LIVE_COUNT %0d with %0d live entries", values[4], model.live_count()));
    end

    // room again once a row empties: the oldest entries go first
    removed = 0;
    while (count_insert == count_then && removed < 64) begin
      push_post(model.live[0].key, MASK_EXACT);
      drain_posts("oldest removal");
      removed++;
      wait_cycles(20);
    end
    note($sformatf("waiting insert taken after %0d removals", removed));
    if (count_insert != count_then + 1) begin
      fail("the waiting insert was not taken after 64 of the oldest entries left");
    end
    drain("capacity end", 2000);

    // rows freed from the middle, and a full bank's rows and records
    middle_rows_relinked();
    full_block_rows();
  endtask

  // Keys of the rows run. The allocator deals a group's 64 inserts out one per bank in turn,
  // so a group fills one row in every bank; the rank orders the removals within that row.
  localparam logic [KEY_W-1:0] RANK_BITS  = 64'h0000_0000_0000_0700;
  localparam logic [KEY_W-1:0] GROUP_BITS = 64'h0000_FFFF_F000_0000;

  // The slot removed last from row r of bank b is (r + 3b) mod 8, so it moves with row and bank
  function automatic logic [KEY_W-1:0] row_group_key(int group, int index);
    int bank;
    int slot;
    int last;
    int rank;
    bank = index % NUM_BANKS;
    slot = index / NUM_BANKS;
    last = (group % ROWS + 3 * bank) % SLOTS;
    rank = (slot - last - 1 + 2 * SLOTS) % SLOTS;
    return make_key(16'h5300, 20'(group), {10'h15A, 6'(index), 1'b0, 3'(rank), 4'h0}, 4'(index));
  endfunction

  // A group of 64 inserts, one row in every bank; the pause lets every bank's credit return
  task automatic insert_group(int group);
    longint count_then;
    count_then = count_insert;
    for (int i = 0; i < NUM_BANKS * SLOTS; i++) begin
      push_insert(row_group_key(group, i));
    end
    wait_inserts_taken(2000);
    if (count_insert - count_then != longint'(NUM_BANKS * SLOTS)) begin
      fail($sformatf("group %0d: %0d of 64 inserts taken", group, count_insert - count_then));
    end
    wait_cycles(16);
  endtask

  // Rows go back to the pool only between rebuilds
  task automatic wait_rebuilds(string what);
    bit reached;
    wait_cycles(16);
    wait_status(STATUS_REBUILDING, 0, 400, reached);
    if (!reached) begin
      fail($sformatf("%s: STATUS.REBUILDING stays set", what));
    end
    wait_cycles(32);
  endtask

  // A full block takes no insert
  task automatic expect_full(string what);
    logic [31:0] status;
    wait_cycles(8);
    read_status(status);
    if (ins_ready || !status[STATUS_INSERT_STALL]) begin
      fail($sformatf("%s: ins_ready %b, STATUS.INSERT_STALL %b with %0d live entries", what, ins_ready,
                     status[STATUS_INSERT_STALL], model.live_count()));
    end
  endtask

  // Full block cycled row by row, rows freed from the middle of the list and the list walked again
  task automatic run_rows();
    // fill: group g in row g of every bank
    for (int group = 0; group < ROWS; group++) begin
      insert_group(group);
    end
    if (model.live_count() != NUM_BANKS * ENTRIES) begin
      fail($sformatf("rows: block holds %0d entries after the fill, expected 4096", model.live_count()));
    end
    expect_full("full block");
    note("rows: block filled");

    // the oldest row of every bank leaves, rank by rank, and exactly one row per bank returns;
    // after 64 rounds every row of every bank was emptied and refilled on a full block
    for (int round = 0; round < ROWS; round++) begin
      for (int rank = 0; rank < SLOTS; rank++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          push_post(64'(rank) << 8, ~RANK_BITS);
        end
      end
      drain($sformatf("row round %0d", round), 8000);
      wait_rebuilds($sformatf("row round %0d", round));
      insert_group(ROWS + round);
      expect_full($sformatf("row round %0d", round));
    end
    note("rows: every row of every bank emptied and refilled");

    // every fourth row from the middle of the list leaves, group by group, and its rows return
    for (int row = 1; row < ROWS; row += 4) begin
      for (int i = 0; i < NUM_BANKS * SLOTS; i++) begin
        push_post(64'(ROWS + row) << 28, ~GROUP_BITS);
      end
      drain($sformatf("middle row %0d", row), 8000);
    end
    wait_rebuilds("middle rows");
    for (int row = 1; row < ROWS; row += 4) begin
      insert_group(2 * ROWS + row);
    end
    expect_full("middle rows refilled");
    note("rows: middle rows emptied and refilled");

    // every row of every bank is still linked: the oldest entry of each bank's row leaves,
    // group by group, through the relinked list
    for (int group = ROWS; group < 3 * ROWS; group++) begin
      if (group < 2 * ROWS ? (group - ROWS) % 4 == 1 : (group - 2 * ROWS) % 4 != 1) begin
        continue;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_post(64'(group) << 28, ~GROUP_BITS);
      end
    end
    drain("groups after the relink", 60000);
    check_statistics("rows");
  endtask

  // Background traffic for the reset runs; unique keys keep answers free of order
  bit               traffic_on     = 0;
  bit               traffic_unique = 0;
  logic [KEY_W-1:0] unique_keys[$];

  task automatic traffic();
    logic [KEY_W-1:0] key;
    forever begin
      @(negedge clk);
      if (!traffic_on) begin
        continue;
      end
      if (insert_queue.size() == 0 && rng.chance(40)) begin
        key = traffic_unique ? wide_key() : random_key(4, 4, 8);
        push_insert(key);
        if (traffic_unique) begin
          unique_keys.push_back(key);
        end
      end
      if (post_queue.size() == 0 && rng.chance(50)) begin
        if (traffic_unique) begin
          if (unique_keys.size() > 4 && rng.chance(40)) begin
            push_post(unique_keys.pop_front(), MASK_EXACT);
          end else begin
            push_post(unflagged_key(), MASK_EXACT);
          end
        end else if (rng.chance(35)) begin
          push_post(live_key(), MASK_EXACT);
        end else begin
          push_post(rng.chance(50) ? unflagged_key() : random_key(4, 4, 8), rng.chance(80) ? MASK_EXACT : MASK_TAG);
        end
      end
    end
  endtask

  task automatic expect_statistics_zero(string what);
    expect_register(REG_INSERTS, 0, what);
    expect_register(REG_POSTS, 0, what);
    expect_register(REG_HITS, 0, what);
    expect_register(REG_FLAGGED, 0, what);
    expect_register(REG_LIVE, 0, what);
  endtask

  // Core reset mid-cycle with both streams offering; checks run in the cycle process
  task automatic mid_traffic_core_reset(real fall, real rise, logic [31:0] ctrl_in_reset, string what);
    logic [KEY_W-1:0] before_keys[$];
    logic [31:0]      status;
    bit               reached;
    for (int i = 0; i < model.live_count() && i < 12; i++) begin
      before_keys.push_back(model.live[i].key);
    end
    fork
      core_reset(fall, rise, 40);
      begin
        wait (core_phase == CORE_DROPPED);
        wait_status(STATUS_CORE_RESET, 1, 10, reached);
        if (!reached) begin
          fail($sformatf("%s: STATUS.CORE_RESET not set during the core reset", what));
        end
        expect_statistics_zero({what, ", during the core reset"});
        ahb_write(REG_SNAPSHOT, 32'h1);
        expect_statistics_zero({what, ", snapshot during the core reset"});
        if (ctrl_in_reset != ctrl_value) begin
          ahb_write(REG_CTRL, ctrl_in_reset);
          ctrl_value = ctrl_in_reset;
        end
      end
    join
    wait (core_phase == CORE_RUNNING);
    note($sformatf("%s: ready %0d clk edges after rst_n rose", what, ready_after_reset));
    wait_status(STATUS_CORE_RESET, 0, 10, reached);
    if (!reached) begin
      fail($sformatf("%s: STATUS.CORE_RESET stays set after the reset", what));
    end
    read_status(status);
    if (status[STATUS_SEQ_ERROR]) begin
      fail($sformatf("%s: STATUS.SEQ_ERROR survives a core reset", what));
    end
    expect_statistics_zero({what, ", after the core reset and before a snapshot"});

    // the first insert after the reset was taken, not dropped
    if (model.live_count() > 0) begin
      push_post(model.live[0].key, MASK_EXACT);
    end
    foreach (before_keys[i]) begin
      push_post(before_keys[i], MASK_EXACT);
    end
  endtask

  // A post 80 cycles after the last, answered with res_valid high in the given cycle
  task automatic lone_post(logic [KEY_W-1:0] key, logic [KEY_W-1:0] mask, int answer_cycle, string what);
    wait_cycles(80);
    probe_next = 1;
    push_post(key, mask);
    drain(what);
    if (probe_valid - probe_accepted != longint'(answer_cycle)) begin
      fail($sformatf("%s: answered in cycle %0d, expected %0d", what, probe_valid - probe_accepted, answer_cycle));
    end
  endtask

  // Test mode with scan_en low opens every clock gate: posts are answered as misses, and
  // the entries of written rows are kept for mode func
  task automatic test_mode_posts();
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] any_key;

    // one written row in every bank, and empty fill rows
    restart_core();
    res_percent = 100;
    any_key     = make_key(16'h0, 20'h0, 24'h0, 4'h0);
    for (int i = 0; i < NUM_BANKS * SLOTS; i++) begin
      keys.push_back(wide_key());
      push_insert(keys[i]);
    end
    drain("test mode preload");
    wait_cycles(20);

    @(negedge clk);
    test_mode     = 1'b1;
    capture_posts = 1;
    lone_post(keys[3], MASK_EXACT, 10, "test mode, exact post of an entry in bank 3");
    lone_post(keys[45], MASK_EXACT, 10, "test mode, exact post of an entry in bank 5");
    lone_post(unflagged_key(), MASK_EXACT, 6, "test mode, unflagged post");
    lone_post(any_key, MASK_ALL, 10, "test mode, all-ones mask");
    wait_cycles(80);
    @(negedge clk);
    test_mode     = 1'b0;
    capture_posts = 0;

    // the same posts in mode func find the entries that test mode left
    push_post(keys[3], MASK_EXACT);
    push_post(keys[45], MASK_EXACT);
    push_post(any_key, MASK_ALL);
    drain("test mode entries in mode func");
    check_statistics("test mode");
    test_mode_staged_key();
  endtask

  // Test mode overwrites a staged key with ins_key. Removing that entry must
  // leave every entry of a written row findable through the filters, here V,
  // whose only count on one cs counter the overwritten key shares.
  task automatic test_mode_staged_key();
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] staged_key;
    logic [KEY_W-1:0] written_key;
    logic [KEY_W-1:0] test_key;
    indices_t         index;
    int               cs_count[FILTER_COUNTERS];
    int               chosen;

    // row 0 written in every bank, then two removals and an insert in bank 0
    restart_core();
    res_percent = 100;
    for (int i = 0; i < NUM_BANKS * SLOTS; i++) begin
      keys.push_back(wide_key());
      push_insert(keys[i]);
    end
    drain("staged key preload");
    push_post(keys[0], MASK_EXACT);
    push_post(keys[NUM_BANKS], MASK_EXACT);
    drain("staged key removals");
    staged_key = wide_key();
    push_insert(staged_key);
    drain("staged key insert");

    // an entry of bank 0's written row alone on one of its cs counters
    foreach (cs_count[i]) begin
      cs_count[i] = 0;
    end
    for (int i = 2 * NUM_BANKS; i < NUM_BANKS * SLOTS; i += NUM_BANKS) begin
      index = indices_of(keys[i]);
      cs_count[index.cs_a]++;
      if (index.cs_b != index.cs_a) begin
        cs_count[index.cs_b]++;
      end
    end
    index = indices_of(staged_key);
    cs_count[index.cs_a]++;
    if (index.cs_b != index.cs_a) begin
      cs_count[index.cs_b]++;
    end
    chosen = -1;
    for (int i = 2 * NUM_BANKS; i < NUM_BANKS * SLOTS && chosen < 0; i += NUM_BANKS) begin
      index = indices_of(keys[i]);
      if (cs_count[index.cs_a] == 1 || cs_count[index.cs_b] == 1) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      fail("staged key: no entry of bank 0 alone on a cs counter");
      return;
    end
    written_key = keys[chosen];
    test_key    = {written_key[63:28], written_key[27:4] ^ 24'h5A5A5A, written_key[3:0]};

    // test mode with ins_key held at the written entry's context and source
    @(negedge clk);
    ins_key   = test_key;
    test_mode = 1'b1;
    wait_cycles(150);
    @(negedge clk);
    test_mode = 1'b0;
    foreach (model.live[i]) begin
      if (model.live[i].key == staged_key) begin
        model.live[i].key = test_key;
      end
    end
    model.count_key(staged_key, -1);
    model.count_key(test_key, 1);
    wait_cycles(20);

    // the staged entry now reads as the test key; the written entry stays findable
    push_post(test_key, 64'hFFFF_0000_0000_0000);
    drain("staged key, post of the test key");
    push_post(written_key, MASK_TAG);
    drain("staged key, post of the written entry through the cs filter");
  endtask

  // STATUS is read in every hclk cycle across a core reset of an idle block.
  // No bank holds an entry after the reset, so REBUILDING must stay clear
  // once CORE_RESET has cleared.
  task automatic status_after_core_reset();
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    longint      read_cycles[$];
    int          last_in_reset;
    int          in_reset;

    drain("status after a core reset");
    for (int i = 0; i < 40; i++) begin
      beats.push_back(beat(0, REG_STATUS));
    end

    // reads, reset and the cycle of each read
    fork
      ahb_run(beats, reads);
      begin
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        #(0.6 * period_ns);
        rst_n = 1'b1;
      end
      begin
        wait (ahb_busy);
        while (ahb_busy) begin
          @(negedge hclk);
          while (read_cycles.size() < ahb_reads.size()) begin
            read_cycles.push_back(cycle);
          end
        end
      end
    join
    wait (core_phase == CORE_RUNNING);
    wait_cycles(1);

    // reads from the end of the reset
    last_in_reset = -1;
    in_reset      = 0;
    foreach (reads[i]) begin
      if (reads[i][STATUS_CORE_RESET]) begin
        last_in_reset = i;
        in_reset++;
      end
    end
    if (last_in_reset < 0 || reads.size() - last_in_reset <= 16 || read_cycles.size() != reads.size()) begin
      fail($sformatf("status after a core reset: %0d reads, the last with CORE_RESET set is read %0d",
                     reads.size(), last_in_reset));
      return;
    end
    for (int i = last_in_reset + 1; i < reads.size(); i++) begin
      if (reads[i][STATUS_REBUILDING]) begin
        fail($sformatf("status after a core reset: STATUS.REBUILDING set in cycle %0d, %0d reads after CORE_RESET cleared, with no entry in any bank",
                       read_cycles[i], i - last_in_reset));
        break;
      end
    end
    note($sformatf("status after a core reset: %0d reads with CORE_RESET set, then %0d with it clear from cycle %0d",
                   in_reset, reads.size() - last_in_reset - 1, read_cycles[last_in_reset + 1]));
  endtask

  task automatic run_resets();
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    logic [31:0] status;
    logic [31:0] data;
    bit          reached;
    longint      count_then;

    fork
      traffic();
    join_none
    res_percent = 85;
    traffic_on  = 1;
    wait_cycles(400);
    traffic_on = 0;
    check_statistics("resets, before");

    // a sequence gap sets SEQ_ERROR until the next core reset
    read_status(status);
    if (status[STATUS_SEQ_ERROR]) begin
      fail("STATUS.SEQ_ERROR set without a sequence gap");
    end
    traffic_unique = 1;
    traffic_on     = 1;
    wait_cycles(30);
    push_insert(wide_key(), 0, 1);
    wait_cycles(30);
    wait_status(STATUS_SEQ_ERROR, 1, 20, reached);
    if (!reached) begin
      fail("STATUS.SEQ_ERROR not set after an insert whose sequence skipped one");
    end

    // core reset with a CTRL write held through it
    mid_traffic_core_reset(0.37, 0.52, 32'h1, "core reset 1");
    traffic_unique = 0;
    wait_cycles(60);
    count_then = count_post;
    wait_cycles(100);
    if (count_post != count_then || post_ready) begin
      fail("POST_EN written during the core reset did not reach the core");
    end
    set_ctrl(CTRL_RESET);
    wait_cycles(200);

    // core reset falling just before an edge
    mid_traffic_core_reset(0.93, 0.07, ctrl_value, "core reset 2");
    wait_cycles(300);

    // fabric reset in mid-traffic: matching goes on, CTRL returns to its default
    set_ctrl(32'h7);
    count_then   = count_insert + count_post;
    model.bypass = BYPASS_CHANGING;
    beats.delete();
    beats.push_back(idle_beat(0));
    beats.push_back(beat(1, REG_CTRL, 32'h0, 2'b10, 1, 3'b010, 1, 0));
    for (int i = 0; i < 5; i++) begin
      beats.push_back(idle_beat(0));
    end
    beats.push_back(beat(0, REG_CTRL));
    ahb_run(beats, reads);
    data = reads.size() > 0 ? reads[0] : 32'hXXXX_XXXX;
    if (data !== CTRL_RESET) begin
      fail($sformatf("CTRL reads %08h in the first address phase after the fabric reset", data));
    end
    if (count_insert + count_post == count_then) begin
      fail("no stream transfer during the fabric reset");
    end
    expect_statistics_zero("after the fabric reset and before a snapshot");
    ctrl_value = CTRL_RESET;
    wait_status(STATUS_CTRL_BUSY, 0, 20, reached);
    wait_cycles(30);
    model.bypass = BYPASS_OFF;
    wait_cycles(300);

    // fabric reset, then a write and read-back in the first address phases
    beats.delete();
    for (int i = 0; i < 4; i++) begin
      beats.push_back(idle_beat(0));
    end
    beats.push_back(beat(1, REG_CTRL, 32'h7));
    beats.push_back(beat(0, REG_CTRL));
    model.bypass = BYPASS_CHANGING;
    ahb_run(beats, reads);
    data = reads.size() > 0 ? reads[0] : 32'hXXXX_XXXX;
    if (data !== 32'h7) begin
      fail($sformatf("CTRL written in the first address phase after the fabric reset reads %08h", data));
    end
    ctrl_value = 32'h7;
    set_ctrl(CTRL_RESET);
    wait_cycles(200);
    traffic_on = 0;
    check_statistics("resets, after");

    status_after_core_reset();
    test_mode_posts();
  endtask

  // Register map, CTRL effects, snapshots and bus corners
  task automatic run_ahb();
    ahb_beat_t   beats[$];
    logic [31:0] reads[$];
    logic [31:0] status;
    logic [31:0] values[5];
    logic [31:0] later[5];
    longint      count_then;
    bit          reached;
    logic [11:0] unlisted[6];

    unlisted = '{12'h024, 12'h028, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL reset value");
    read_status(status);
    if (status[3:0] != 4'b0000 || status[STATUS_INSERT_STALL]) begin
      fail($sformatf("STATUS %08h on an idle block", status));
    end
    expect_statistics_zero("statistics after reset");
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 32'h0, "unlisted address");
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'h0, "unlisted address after a write");
    end
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after writes elsewhere");

    // transfer types, select and hready: none of these is a transfer
    beats.push_back(beat(1, REG_CTRL, 32'h0, 2'b00));
    beats.push_back(beat(1, REG_CTRL, 32'h0, 2'b01));
    beats.push_back(beat(1, REG_CTRL, 32'h0, 2'b10, 0));
    beats.push_back(beat(1, REG_CTRL, 32'h0, 2'b10, 1, 3'b010, 0));
    ahb_run(beats, reads);
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY, unselected and hready-low phases");

    // SEQ starts a transfer; the size is ignored
    model.bypass = BYPASS_CHANGING;
    ahb_write_beat(beat(1, REG_CTRL, 32'h7, 2'b11));
    ctrl_value = 32'h7;
    expect_register(REG_CTRL, 32'h7, "CTRL after a SEQ write");
    ahb_write_beat(beat(1, REG_CTRL, 32'h3, 2'b10, 1, 3'b000));
    ctrl_value = CTRL_RESET;
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a write of byte size");
    set_ctrl(CTRL_RESET);

    // two CTRL writes in a row: the core ends with the second
    beats.delete();
    beats.push_back(beat(1, REG_CTRL, 32'h1));
    beats.push_back(beat(1, REG_CTRL, 32'h2));
    beats.push_back(beat(0, REG_STATUS));
    ahb_run(beats, reads);
    status     = reads.size() > 0 ? reads[0] : 32'h0;
    ctrl_value = 32'h2;
    if (!status[STATUS_CTRL_BUSY]) begin
      fail("STATUS.CTRL_BUSY is 0 right after a CTRL write");
    end
    expect_register(REG_CTRL, 32'h2, "CTRL after two writes in a row");
    wait_status(STATUS_CTRL_BUSY, 0, 20, reached);
    if (!reached) begin
      fail("STATUS.CTRL_BUSY did not clear within 20 reads");
    end
    wait_cycles(8);
    for (int i = 0; i < 8; i++) begin
      push_insert(wide_key());
    end
    wait_cycles(100);
    if (count_insert != 0) begin
      fail("inserts taken with CTRL.INSERT_EN 0");
    end
    for (int i = 0; i < 8; i++) begin
      push_post(unflagged_key(), MASK_EXACT);
    end
    wait_cycles(40);
    if (count_post != 8) begin
      fail("posts not taken with CTRL.POST_EN 1");
    end
    set_ctrl(32'h1);
    wait_cycles(40);
    if (count_insert != 8) begin
      fail("inserts not taken after CTRL.INSERT_EN returned to 1");
    end
    for (int i = 0; i < 8; i++) begin
      push_post(live_key(), MASK_EXACT);
    end
    wait_cycles(100);
    if (count_post != 8) begin
      fail("posts taken with CTRL.POST_EN 0");
    end
    set_ctrl(CTRL_RESET);
    drain("CTRL enables");

    // traffic whose flags are known, then the statistics
    for (int i = 0; i < 40; i++) begin
      push_insert(random_key(2, 4, 8));
    end
    wait_inserts_taken();
    for (int i = 0; i < 60; i++) begin
      case (i % 3)
        0: push_post(live_key(), MASK_EXACT);
        1: push_post(unflagged_key(), MASK_EXACT);
        default: push_post(random_key(2, 4, 8), MASK_SOURCE);
      endcase
    end
    check_statistics("ahb statistics");
    snapshot(values);

    // statistics hold their snapshot until the next one
    for (int i = 0; i < 10; i++) begin
      push_insert(wide_key());
      push_post(unflagged_key(), MASK_EXACT);
    end
    drain("after the snapshot");
    ahb_read(REG_INSERTS, later[0]);
    ahb_read(REG_POSTS, later[1]);
    ahb_read(REG_LIVE, later[4]);
    if (later[0] != values[0] || later[1] != values[1] || later[4] != values[4]) begin
      fail("statistics changed without a snapshot");
    end

    // FILTER_BYPASS: every bank with a live entry flags every post
    set_ctrl(32'h7);
    count_then = count_flag_sure;
    for (int i = 0; i < 20; i++) begin
      push_post(unflagged_key(), MASK_EXACT);
    end
    drain("bypass posts");
    if (count_flag_sure != count_then + 20) begin
      fail("bench: bypass posts not classed as flagged");
    end
    set_ctrl(CTRL_RESET);
    check_statistics("ahb after bypass");

    // a fabric reset: no handshake starts before the core's acknowledge has been seen low, so
    // SNAP_BUSY and CTRL_BUSY are set in the first address phase after it
    beats.delete();
    beats.push_back(idle_beat(0));
    beats.push_back(beat(0, REG_STATUS));
    ahb_run(beats, reads);
    status = reads.size() > 0 ? reads[0] : 32'h0;
    if (!status[STATUS_SNAP_BUSY] || !status[STATUS_CTRL_BUSY]) begin
      fail($sformatf("STATUS %08h in the first address phase after a fabric reset: SNAP_BUSY and CTRL_BUSY must be set",
                     status));
    end
    wait_status(STATUS_SNAP_BUSY, 0, 20, reached);
    if (!reached) begin
      fail("STATUS.SNAP_BUSY did not clear after a fabric reset");
    end
    check_statistics("ahb after a fabric reset");
  endtask

  // Answers stalled in short and long runs at full post rate
  task automatic run_backpressure();
    longint start;
    longint count_then;

    for (int i = 0; i < 32; i++) begin
      push_insert(wide_key());
    end
    drain("backpressure preload");
    for (int phase = 0; phase < 3; phase++) begin
      for (int step = 0; step < 1200; step++) begin
        @(negedge clk);
        case (phase)
          0: res_percent = 50;
          1: begin
            res_percent = 100;
            if (step % 6 == 0) begin
              res_stall = 1 + rng.below(3);
            end
          end
          default: begin
            res_percent = 100;
            if (step % 300 == 0) begin
              res_stall = 100 + rng.below(100);
            end
          end
        endcase
        if (step % 8 == 0 && model.live_count() < 40) begin
          push_insert(wide_key());
        end
        if (post_queue.size() < 2) begin
          if (rng.chance(15) && model.live_count() > 8) begin
            push_post(live_key(), rng.chance(70) ? MASK_EXACT : MASK_TAG);
          end else begin
            push_post(unflagged_key(), MASK_EXACT);
          end
        end
      end
    end
    res_percent = 100;
    res_stall   = 0;
    drain("backpressure", 4000);

    // one post per cycle while res_ready is high
    watch_post_rate = 1;
    start           = cycle + 20;
    count_then          = 0;
    while (cycle < start + 500) begin
      @(negedge clk);
      if (post_queue.size() < 2) begin
        push_post(unflagged_key(), MASK_EXACT);
      end
      if (cycle == start) begin
        count_then = count_post;
      end
    end
    if (count_post - count_then < 495) begin
      fail($sformatf("%0d posts taken in 500 cycles with res_ready high, %0d of them maybe flagged",
                     count_post - count_then, count_flag_maybe));
    end
    watch_post_rate = 0;
    drain("post rate");
    flagged_behind_misses();
  endtask

  // A hit posted into a stream of misses while res_ready is high every other
  // cycle: the answer leaves once the queue drains to its limit
  task automatic flagged_behind_misses();
    logic [KEY_W-1:0] keys[$];
    longint           count_then;
    int               waited;

    restart_core();
    for (int n = 0; n < NUM_BANKS; n++) begin
      keys.push_back(make_key(16'h2000, 20'h40000 + 20'(7 * n), 24'h600000 + 24'(13 * n), 4'h0));
      push_insert(keys[n]);
    end
    drain("one entry in each bank");
    wait_cycles(20);

    res_alternate  = 1;
    watch_answered = -1;
    count_then     = count_post;
    for (int step = 0; step < 3300; step++) begin
      @(negedge clk);
      if (step == 300) begin
        watch_key   = keys[3];
        watch_armed = 1;
        push_post(keys[3], MASK_EXACT);
      end else if (post_queue.size() < 2) begin
        push_post(unflagged_key(), MASK_EXACT);
      end
    end
    if (watch_accepted < 0 || watch_armed) begin
      fail("flagged post behind misses: never accepted");
    end else if (watch_answered < 0) begin
      fail($sformatf("flagged post behind misses, accepted in cycle %0d: unanswered after %0d cycles, %0d later posts taken",
                     watch_accepted, cycle - watch_accepted, count_post - count_then));
    end else if (watch_answered - watch_accepted > longint'(FLAGGED_WAIT_LIMIT)) begin
      fail($sformatf("flagged post behind misses answered after %0d cycles, limit %0d",
                     watch_answered - watch_accepted, FLAGGED_WAIT_LIMIT));
    end else begin
      note($sformatf("flagged post behind misses answered after %0d cycles", watch_answered - watch_accepted));
    end
    if (count_post - count_then < 1400) begin
      fail($sformatf("%0d posts taken in 3,300 cycles at half the answer rate", count_post - count_then));
    end
    res_alternate = 0;
    drain("flagged post behind misses");
  endtask

  // Bursts of flagged posts at one per cycle
  task automatic run_flagged_burst();
    int falls;
    int rises;
    int run;

    for (int i = 0; i < 96; i++) begin
      push_insert(random_key(4, 2, 32));
    end
    drain("burst preload");
    log_posts = 1;
    for (int burst = 0; burst < 4; burst++) begin
      falls = post_ready_falls;
      rises = post_ready_rises;
      post_log.delete();
      for (int i = 0; i < 40; i++) begin
        if (burst == 3 && i % 2 == 1) begin
          push_post(unflagged_key(), MASK_EXACT);
        end else if (rng.chance(60)) begin
          push_post(live_key(), MASK_SOURCE);
        end else begin
          push_post(make_key(16'h1000 + 16'(rng.below(4)), 20'h0, 24'(rng.below(32)), 4'h0), MASK_SOURCE);
        end
      end
      if (burst == 1) begin
        res_stall = 150;
      end
      if (burst == 2) begin
        res_percent = 30;
      end
      while (post_queue.size() > 0 || post_valid) begin
        @(negedge clk);
      end
      res_percent = 100;
      drain("burst", 4000);

      // acceptances one per cycle from the burst's start
      run = post_log.size() > 0 ? 1 : 0;
      while (run < post_log.size() && post_log[run] == post_log[run - 1] + 1) begin
        run++;
      end
      note($sformatf("burst %0d: %0d posts accepted one per cycle at its start", burst, run));
      if (post_ready_falls == falls || post_ready_rises == rises) begin
        fail($sformatf("burst %0d: post_ready never fell and rose", burst));
      end
      if (burst == 0 && run < 5) begin
        fail("fewer than five flagged posts accepted one per cycle from an idle block");
      end
      for (int i = 0; i < 30; i++) begin
        push_insert(random_key(4, 2, 32));
      end
      drain("burst refill");
    end
    log_posts = 0;
  endtask

  // Counters driven to saturation, lost decrements, and the rebuild that follows
  task automatic poll_rebuilding();
    logic [31:0] status;
    while (!poll_stop) begin
      read_status(status);
      quiet_reads++;
      if (status[STATUS_REBUILDING]) begin
        quiet_reads     = 0;
        rebuilding_seen = 1;
        if (!rebuilding_allowed) begin
          fail("STATUS.REBUILDING set while no bank can have lost eight decrements");
        end
      end
    end
  endtask

  // Unrelated exact posts that no bank may flag, with their latency checked
  task automatic unrelated_posts(int cycles_long, bit with_entries);
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] unrelated[$];
    for (int step = 0; step < cycles_long; step++) begin
      @(negedge clk);
      if (post_queue.size() < 2) begin
        if (unrelated.size() > 0 && rng.chance(20)) begin
          push_post(unrelated.pop_front(), MASK_EXACT);
        end else begin
          push_post(unflagged_key(), MASK_EXACT);
        end
      end
      if (with_entries && insert_queue.size() == 0 && step % 16 == 0) begin
        key = clean_key();
        push_insert(key);
        unrelated.push_back(key);
      end
    end
    foreach (unrelated[i]) begin
      push_post(unrelated[i], MASK_EXACT);
    end
    drain("unrelated posts");
  endtask

  // A key whose counters the model holds exact, so its removal loses nothing
  function automatic logic [KEY_W-1:0] clean_key();
    logic [KEY_W-1:0] key;
    indices_t         index;
    for (int attempt = 0; attempt < 200; attempt++) begin
      key   = wide_key();
      index = indices_of(key);
      if (!model.cst_stale[index.cst_a] && !model.cst_stale[index.cst_b] && !model.cs_stale[index.cs_a]
          && !model.cs_stale[index.cs_b]) begin
        break;
      end
    end
    return key;
  endfunction

  task automatic run_rebuild();
    logic [KEY_W-1:0] group_key;
    logic [KEY_W-1:0] filler_key;
    logic [KEY_W-1:0] leader[NUM_BANKS];
    logic [KEY_W-1:0] saturate[NUM_BANKS][8];
    logic [KEY_W-1:0] trailer[NUM_BANKS];
    logic [KEY_W-1:0] witness[$];
    logic [KEY_W-1:0] key;
    indices_t         group_index;
    indices_t         filler_index;
    indices_t         index;
    int               waited;

    // one context and source for the group, another key for the fillers, on separate cs counters
    for (int attempt = 0; attempt < 400; attempt++) begin
      group_key    = make_key(16'h6000 + 16'(attempt), 20'h61000 + 20'(attempt), 24'h0, 4'h0);
      filler_key   = make_key(16'h7000 + 16'(attempt), 20'h71000 + 20'(attempt), 24'h777, 4'h0);
      group_index  = indices_of(group_key);
      filler_index = indices_of(filler_key);
      if (group_index.cs_a != group_index.cs_b && filler_index.cs_a != filler_index.cs_b
          && filler_index.cs_a != group_index.cs_a && filler_index.cs_a != group_index.cs_b
          && filler_index.cs_b != group_index.cs_a && filler_index.cs_b != group_index.cs_b) begin
        break;
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      leader[bank]  = {group_key[63:28], 24'h000100 + 24'(bank), 4'h1};
      trailer[bank] = {group_key[63:28], 24'h000300 + 24'(bank), 4'h3};
      for (int k = 0; k < 8; k++) begin
        saturate[bank][k] = {group_key[63:28], 24'h000200 + 24'(16 * k + bank), 4'h2};
      end
    end

    // witnesses: keys of their own counters, eight in each bank over every slot position, which
    // only the rebuild's count keeps findable
    while (witness.size() < 8 * NUM_BANKS) begin
      key   = wide_key();
      index = indices_of(key);
      if (index.cst_a != filler_index.cst_a && index.cst_a != filler_index.cst_b
          && index.cst_b != filler_index.cst_a && index.cst_b != filler_index.cst_b
          && index.cs_a != group_index.cs_a && index.cs_a != group_index.cs_b
          && index.cs_b != group_index.cs_a && index.cs_b != group_index.cs_b) begin
        witness.push_back(key);
      end
    end

    // round robin from an empty block: layer by layer, one entry per bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_insert(leader[bank]);
    end
    for (int k = 0; k < 8; k++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_insert(saturate[bank][k]);
      end
    end
    for (int layer = 0; layer < 24; layer++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_insert({filler_key[63:4], 4'(bank)});
      end
      if (layer == 11) begin
        foreach (witness[i]) begin
          push_insert(witness[i]);
        end
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_insert(trailer[bank]);
    end
    drain("rebuild preload");

    // saturated counters alone mark no rebuild
    rebuilding_allowed = 0;
    poll_stop          = 0;
    fork
      poll_rebuilding();
    join_none
    unrelated_posts(300, 0);

    // lost decrements: seven rounds mark no rebuild, then the eighth bank by bank
    for (int k = 0; k < 7; k++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_post(saturate[bank][k], MASK_EXACT);
      end
    end
    drain("lost decrements");
    wait_cycles(100);
    rebuilding_allowed = 1;

    // the eighth lost decrement marks the bank, which starts its rebuild between scans; the
    // trailer is removed while that rebuild has not reached it
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      waited = 0;
      while (quiet_reads < 3 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      rebuilding_seen = 0;
      push_post(saturate[bank][7], MASK_EXACT);
      drain("eighth lost decrement");
      waited = 0;
      while (!rebuilding_seen && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (!rebuilding_seen) begin
        fail($sformatf("STATUS.REBUILDING not set within 60 cycles of the eighth lost decrement in bank %0d", bank));
      end
      push_post(trailer[bank], MASK_EXACT);
      push_post(filler_key, MASK_EXACT);
      drain("trailer during the rebuild");
    end
    for (int i = 0; i < 6; i++) begin
      push_post(filler_key, MASK_EXACT);
    end
    drain("fillers during the rebuild");

    // wait for every rebuild to end
    waited = 0;
    while (!(rebuilding_seen && quiet_reads >= 12) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!rebuilding_seen) begin
      fail("STATUS.REBUILDING never seen after eight lost decrements in every bank");
    end

    // each witness is still found, so the rebuild counted every slot
    foreach (witness[i]) begin
      push_post(witness[i], MASK_EXACT);
    end
    drain("witnesses after the rebuild");

    // each leader is found through the cs filter
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_post(group_key, MASK_TAG);
    end
    drain("leaders after the rebuild");

    // every bank rebuilt, so the leaders' removals cleared the group's cs counters exactly and
    // no bank flags the group again: a miss in the sixth cycle
    wait_cycles(20);
    probe_next = 1;
    push_post(group_key, MASK_TAG);
    drain("group after its last entry");
    if (probe_valid - probe_accepted != 6) begin
      fail($sformatf("group post after every rebuild and the last removal answered in cycle %0d, expected 6",
                     probe_valid - probe_accepted));
    end
    wait_cycles(60);
    poll_stop = 1;
    wait_cycles(20);
    model.filters_rebuilt();

    // afterwards, unflagged posts are answered within eight cycles again
    rebuilding_allowed = 0;
    poll_stop          = 0;
    fork
      poll_rebuilding();
    join_none
    unrelated_posts(600, 1);
    poll_stop = 1;
    wait_cycles(20);

    // again from an empty block, with the lost decrements one at a time
    restart_core();
    for (int k = 0; k < 8; k++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_insert(saturate[bank][k]);
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_insert(leader[bank]);
    end
    drain("second preload");
    rebuilding_allowed = 0;
    poll_stop          = 0;
    fork
      poll_rebuilding();
    join_none
    for (int k = 0; k < 7; k++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_post(saturate[bank][k], MASK_EXACT);
        drain("spaced lost decrement");
      end
    end
    wait_cycles(100);
    rebuilding_allowed = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      waited = 0;
      while (quiet_reads < 3 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      rebuilding_seen = 0;
      push_post(saturate[bank][7], MASK_EXACT);
      drain("spaced eighth lost decrement");
      waited = 0;
      while (!rebuilding_seen && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (!rebuilding_seen) begin
        fail($sformatf("STATUS.REBUILDING not set within 60 cycles of the eighth spaced lost decrement in bank %0d",
                       bank));
      end
    end
    waited = 0;
    while (quiet_reads < 12 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_post(group_key, MASK_TAG);
    end
    drain("leaders after the second rebuild");
    wait_cycles(20);
    probe_next = 1;
    push_post(group_key, MASK_TAG);
    drain("group after the second rebuild");
    if (probe_valid - probe_accepted != 6) begin
      fail($sformatf("group post after the second rebuild answered in cycle %0d, expected 6",
                     probe_valid - probe_accepted));
    end
    poll_stop = 1;
    wait_cycles(20);

    // inserts streaming into a rebuilding bank, started at several offsets from its mark, with
    // six keys in its fill row and with seven, the most that a rebuild can count there
    for (int staged = 6; staged <= 7; staged++) begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        for (int delay = 0; delay < 6; delay++) begin
          rebuild_with_inserts(target, delay, staged);
        end
      end
    end

    // every counter of both filters
    filter_counters();
  endtask

  // A rebuild that steps through the fill row while inserts stream into its bank: the slots
  // filled before it started are counted, even when the row fills up and is written meanwhile.
  // Slot 6 takes part only with seven keys staged.
  task automatic rebuild_with_inserts(int target, int delay, int staged);
    logic [KEY_W-1:0] saturating[8];
    logic [KEY_W-1:0] counted[$];
    logic [KEY_W-1:0] key;
    bit               reached;

    restart_core();
    for (int layer = 0; layer < 8; layer++) begin
      saturating[layer] = make_key(16'h6A00 + 16'(target), 20'h6A000, 24'(layer), 4'h0);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_insert(bank == target ? saturating[layer] : wide_key());
      end
    end
    for (int layer = 0; layer < staged; layer++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        key = wide_key();
        push_insert(key);
        if (bank == target) begin
          counted.push_back(key);
        end
      end
    end
    drain("preload of a rebuild with inserts");

    // eight lost decrements mark the bank, whose fill row then holds the staged keys to count
    for (int layer = 0; layer < 8; layer++) begin
      push_post(saturating[layer], MASK_EXACT);
    end
    drain_posts("lost decrements of a rebuild with inserts");
    wait_cycles(delay);
    for (int i = 0; i < 24; i++) begin
      push_insert(wide_key());
    end
    drain("inserts into a rebuilding bank");
    wait_cycles(16);
    wait_status(STATUS_REBUILDING, 0, 100, reached);
    if (!reached) begin
      fail($sformatf("rebuild of bank %0d with inserts: STATUS.REBUILDING stays set", target));
    end
    foreach (counted[i]) begin
      push_post(counted[i], MASK_EXACT);
    end
    drain("keys counted by a rebuild with inserts");
  endtask

  // Scenario files written by the project, then a held descriptor write, each from an empty block
  task automatic run_cases();
    string        files[9];
    string        complaint;
    scenario_op_t ops[$];
    files = '{"tests/cases/visibility.txt",
              "tests/cases/two_posts_one_entry.txt",
              "tests/cases/same_cycle_insert_post.txt",
              "tests/cases/insert_then_post_next_cycle.txt",
              "tests/cases/posts_compete_for_entry.txt",
              "tests/cases/post_behind_flagged_post.txt",
              "tests/cases/rebuild_end_last_increment.txt",
              "tests/cases/flagged_answer_result_places.txt",
              "tests/cases/result_port_pulses.txt"};
    res_percent = 100;
    foreach (files[i]) begin
      if (read_scenario(files[i], ops, complaint) == 0) begin
        fail(complaint == "" ? $sformatf("%s holds no operation", files[i]) : complaint);
        continue;
      end
      restart_core();
      next_seq = 16'(rng.next());
      @(negedge clk);
      scenario         = ops;
      scenario_planned = cycle + 1 + longint'(ops[0].delay);
      scenario_next    = 0;
      drain(files[i], 20000);
      note($sformatf("%s: %0d operations", files[i], ops.size()));
    end
    held_descriptor_write(0);
    held_descriptor_write(1);
  endtask

  // A descriptor write held in the write buffer, read back from the SRAM, once for each of
  // bank 0's two descriptor SRAMs (an entry's bit 0 picks the SRAM). Filled evenly from
  // empty, the block puts insert 8n of bank 0 in slot n. With slots 0 to sram + 1 of
  // every bank filled, the next insert lands in bank 0, slot sram + 2, beside slot sram in
  // the same descriptor SRAM. Accepted seven cycles after a post of slot sram's key, it
  // reaches the bank in the cycle of that post's candidate read, so its write waits a cycle
  // in the buffer.
  task automatic held_descriptor_write(int sram);
    logic [KEY_W-1:0] keys[$];
    longint           start;
    int               filled;

    restart_core();
    filled = (sram + 2) * NUM_BANKS;
    for (int i = 0; i <= filled; i++) begin
      keys.push_back(make_key(16'hB0F0, 20'hB0F00 + 20'(i), 24'hB0F0B0 + 24'(sram), 4'h0));
    end

    // slots 0 to sram + 1 of every bank
    for (int i = 0; i < filled; i++) begin
      push_insert(keys[i]);
    end
    drain($sformatf("slots 0 to %0d of every bank", sram + 1));
    wait_cycles(8);

    // flagged post of slot sram, then the insert of slot sram + 2
    log_posts = 1;
    post_log.delete();
    start = cycle + 2;
    push_post(keys[sram * NUM_BANKS], MASK_EXACT, start);
    push_insert(keys[filled], start + 7);
    drain("held descriptor write");
    log_posts = 0;

    // The held write itself is not seen at the ports, so the acceptance cycles that lead to it are checked.
    if (post_log.size() != 1 || post_log[0] != start || last_insert_cycle != start + 7) begin
      fail($sformatf("held descriptor write, SRAM %0d: post taken in cycle %0d and insert in cycle %0d, planned %0d and %0d",
                     sram, post_log.size() > 0 ? post_log[0] : -1, last_insert_cycle, start, start + 7));
    end

    // buffer refilled, then slot sram + 2 read
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      push_insert(wide_key());
    end
    drain("inserts behind the held write");
    push_post(keys[filled], MASK_EXACT);
    drain("read of the held write");
  endtask

  // A nonzero class other than the given one
  function automatic logic [3:0] other_class(logic [3:0] taken);
    logic [3:0] pick;
    pick = 4'(1 + rng.below(15));
    if (pick == taken) begin
      pick = pick == 4'hF ? 4'h1 : pick + 4'h1;
    end
    return pick;
  endfunction

  // Traffic class against every compare lane of every bank. An empty block
  // deals consecutive inserts to banks 0 to 7 in turn (emptiest bank, lowest
  // index on a tie), so insert i lands in bank i % 8, slot i / 8.
  task automatic run_class();
    logic [KEY_W-1:0] key;
    logic [3:0]       entry_class;
    logic [3:0]       last_class;
    int               entries;
    int               order[8];

    watch_post_rate = 0;

    // one key per lane: a class under the mask, another class, then the
    // entry's own class or class zero; round 2 leaves the keys staged
    for (int round = 0; round < 3; round++) begin
      restart_core();
      entries = round == 2 ? 56 : 64;
      for (int i = 0; i < entries; i++) begin
        entry_class = 4'((i * 7 + round * 5) % 16);
        push_insert(make_key(16'hC1A0 + 16'(round), 20'h0C100 + 20'(i), 24'h00C1A5, entry_class));
      end
      wait_inserts_taken();
      wait_cycles(4);
      for (int i = 0; i < entries; i++) begin
        entry_class = 4'((i * 7 + round * 5) % 16);
        key         = make_key(16'hC1A0 + 16'(round), 20'h0C100 + 20'(i), 24'h00C1A5, 4'h0);
        last_class  = (i + round) % 2 == 0 ? entry_class : 4'h0;
        push_post({key[63:4], other_class(entry_class)}, 64'h0000_0000_0000_000F);
        push_post({key[63:4], other_class(entry_class)}, MASK_EXACT);
        push_post({key[63:4], last_class}, MASK_EXACT);
      end
      drain($sformatf("class lanes, round %0d", round), 20000);
    end

    // one key per bank with eight classes: later lanes past older ones of
    // another class, an absent class, and class zero in the middle
    restart_core();
    for (int i = 0; i < 64; i++) begin
      push_insert(make_key(16'hC1B0, 20'h0C1B0 + 20'(i % 8), 24'h00C1B5, 4'(1 + (i % 8 + 2 * (i / 8)) % 15)));
    end
    wait_inserts_taken();
    wait_cycles(4);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      key   = make_key(16'hC1B0, 20'h0C1B0 + 20'(bank), 24'h00C1B5, 4'h0);
      order = '{(bank + 5) % 8, (bank + 2) % 8, (bank + 7) % 8, (bank + 3) % 8,
                (bank + 1) % 8, bank, (bank + 4) % 8, (bank + 6) % 8};
      push_post({key[63:4], 4'(1 + (bank + 1) % 15)}, MASK_EXACT);
      for (int step = 0; step < 8; step++) begin
        if (step == 4) begin
          push_post(key, 64'h0000_0000_0000_000F);
        end
        push_post({key[63:4], 4'(1 + (bank + 2 * order[step]) % 15)}, step % 2 == 0 ? MASK_EXACT : MASK_TAG);
      end
    end
    drain("class pick across lanes", 20000);
  endtask

  // ==========================================================================
  // Row links and post records
  // ==========================================================================

  // Keys dealt out one per bank in turn, with a pause after every eight layers for the credits
  task automatic insert_layers(logic [KEY_W-1:0] keys[$], string what);
    longint count_then;
    int     chunk;
    for (int first = 0; first < keys.size(); first += NUM_BANKS * SLOTS) begin
      count_then = count_insert;
      chunk      = 0;
      for (int i = first; i < keys.size() && i < first + NUM_BANKS * SLOTS; i++) begin
        push_insert(keys[i]);
        chunk++;
      end
      wait_inserts_taken(4000);
      if (count_insert - count_then != longint'(chunk)) begin
        fail($sformatf("%s: %0d of %0d inserts taken", what, count_insert - count_then, chunk));
      end
      wait_cycles(16);
    end
  endtask

  // Rows freed from the middle of the list and taken again from the pool. Group g fills row g
  // of every bank, and each bank frees a row when its last entry of the group leaves.
  task automatic middle_rows_relinked();
    int freed[5];
    int neighbours[8];

    restart_core();
    for (int group = 0; group < 48; group++) begin
      insert_group(group);
    end

    // oldest rows by rank, one post at a time
    // Every removal here is a lost decrement, so each bank rebuilds between the later scans.
    // Those posts match in every row, and the spacing moves each scan against the rebuild's reads.
    for (int step = 0; step < 12 * NUM_BANKS; step++) begin
      push_post(64'((step / NUM_BANKS) % SLOTS) << 8, ~RANK_BITS);
      drain_posts("oldest rows by rank");
      wait_cycles(rng.below(16));
    end
    wait_rebuilds("oldest rows by rank");

    // a near row, a far row, a neighbouring pair and the row after it
    // The posts are spread out, so that the banks free their rows at scattered cycles.
    freed = '{6, 44, 28, 29, 33};
    foreach (freed[i]) begin
      for (int k = 0; k < NUM_BANKS * SLOTS; k++) begin
        push_post(64'(freed[i]) << 28, ~GROUP_BITS);
        drain_posts($sformatf("middle row %0d", freed[i]));
        wait_cycles(rng.below(4));
      end
    end
    wait_rebuilds("middle rows");

    // row 48, then row 0 and the freed rows from the pool
    for (int group = 48; group < 54; group++) begin
      insert_group(group);
    end

    // oldest entry of every group, then every entry beside a freed row
    for (int group = 1; group < 48; group++) begin
      push_post(64'(group) << 28, ~GROUP_BITS);
    end
    neighbours = '{5, 7, 27, 30, 32, 34, 43, 45};
    foreach (neighbours[i]) begin
      for (int bank = 1; bank < NUM_BANKS; bank++) begin
        push_post(64'(neighbours[i]) << 28, ~GROUP_BITS);
      end
    end
    drain("groups after the middle rows", 20000);
  endtask

  // One key in every entry of a bank, so that its filters hold two counters of each kind
  function automatic logic [KEY_W-1:0] bank_key(int bank);
    return make_key(16'h5B00 + 16'(bank), 20'h5B000 + 20'(bank), 24'h5B0000, 4'h0);
  endfunction

  // Records that point to a fill row which is freed before their scans. Bank 0's fill row is
  // full and written with the pool empty. The posts in front empty it and then the head row,
  // and a post that bank 0 does not flag leaves it idle: the head row is freed and becomes the
  // fill row, and the old fill row is freed beside it. The eight posts recorded behind must
  // then scan to the old fill row's predecessor, and miss.
  task automatic records_at_freed_row(logic [KEY_W-1:0] staged_keys[$], string what);
    logic [KEY_W-1:0] gap_key;
    indices_t         index;
    bit               held[FILTER_COUNTERS];
    int               gap_bank;

    // a bank whose key has a cst counter that bank 0 leaves at zero
    held  = '{default: 0};
    index = indices_of(bank_key(0));
    held[index.cst_a] = 1;
    held[index.cst_b] = 1;
    foreach (staged_keys[i]) begin
      index = indices_of(staged_keys[i]);
      held[index.cst_a] = 1;
      held[index.cst_b] = 1;
    end
    gap_bank = 0;
    for (int bank = NUM_BANKS - 1; bank > 0; bank--) begin
      index = indices_of(bank_key(bank));
      if (!held[index.cst_a] || !held[index.cst_b]) begin
        gap_bank = bank;
      end
    end
    if (gap_bank == 0) begin
      fail($sformatf("%s: every bank's key shares both cst counters with bank 0", what));
    end
    gap_key = bank_key(gap_bank);

    // fill row, then head row, so that no row is freed before the gap
    foreach (staged_keys[i]) begin
      push_post(staged_keys[i], MASK_EXACT);
    end
    for (int i = 0; i < SLOTS; i++) begin
      push_post(bank_key(0), MASK_EXACT);
    end
    push_post(gap_key, MASK_EXACT);

    // misses flagged by bank 0's cs counters
    for (int i = 0; i < SLOTS; i++) begin
      push_post({bank_key(0)[63:28], 24'hA5A500 + 24'(16 * i), 4'h0}, 64'h0000_0000_0000_0010);
    end
    drain(what, 6000);
  endtask

  // Full block, from which bank 0 gives up two rows and takes them back during one scan
  task automatic full_block_rows();
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] staged_keys[$];
    logic [KEY_W-1:0] any_source_key;
    int               hold_idle;
    int               hold_writes;

    restart_core();
    for (int i = 0; i < NUM_BANKS * ENTRIES; i++) begin
      keys.push_back(bank_key(i % NUM_BANKS));
    end
    insert_layers(keys, "full block");
    if (model.live_count() != NUM_BANKS * ENTRIES) begin
      fail($sformatf("full block: %0d live entries, expected 4096", model.live_count()));
    end

    // two oldest rows of bank 0, freed after its rebuild
    for (int i = 0; i < 2 * SLOTS; i++) begin
      push_post(bank_key(0), MASK_EXACT);
    end
    drain("two rows of bank 0", 8000);
    wait_rebuilds("two rows of bank 0");

    // scan hold over 63 rows of bank 0 and 64 of the others
    any_source_key = make_key(16'hFFFF, 20'h0, 24'h0, 4'h0);
    probe_next     = 1;
    push_post(any_source_key, MASK_SOURCE);
    drain("scan hold of the full block");
    hold_idle = int'(probe_valid - probe_accepted) - 10;

    // again while bank 0 fills its fill row and the pool's row
    // The first row write takes the scan's lent cycle, and the second waits for the walk's end.
    probe_next = 1;
    push_post(any_source_key, MASK_SOURCE, cycle + 1);
    for (int i = 0; i < SLOTS; i++) begin
      push_insert(bank_key(0), cycle + 9);
    end
    for (int i = 0; i < SLOTS; i++) begin
      staged_keys.push_back(wide_key());
      push_insert(staged_keys[i], cycle + 9);
    end
    drain("scan hold with two row writes");
    hold_writes = int'(probe_valid - probe_accepted) - 10;
    if (hold_idle != 69 || hold_writes != 69) begin
      fail($sformatf("scan hold %0d with no insert and %0d with two row writes in bank 0, expected 69 and 69",
                     hold_idle, hold_writes));
    end

    // two rounds, which put the waiting records at every place of the record queue
    records_at_freed_row(staged_keys, "records at a freed fill row");
    staged_keys.delete();
    for (int i = 0; i < SLOTS; i++) begin
      push_insert(bank_key(0));
    end
    for (int i = 0; i < SLOTS; i++) begin
      staged_keys.push_back(wide_key());
      push_insert(staged_keys[i]);
    end
    drain("refill of bank 0");
    records_at_freed_row(staged_keys, "records at a freed fill row, second round");
  endtask

  // ==========================================================================
  // Filter counters
  // ==========================================================================

  // Index pair of a key in the cs filter, or in the cst filter
  function automatic void counter_pair(logic [KEY_W-1:0] key, bit cs, output int first, output int second);
    indices_t index;
    index  = indices_of(key);
    first  = cs ? int'(index.cs_a) : int'(index.cst_a);
    second = cs ? int'(index.cs_b) : int'(index.cst_b);
  endfunction

  // Candidate key; for the cs filter only the context and source vary
  function automatic logic [KEY_W-1:0] counter_key(bit cs, logic [3:0] prefix);
    logic [63:0] value;
    value = rng.next();
    if (cs) begin
      return make_key({prefix, value[63:52]}, value[51:32], 24'h0C5000, 4'h0);
    end
    return make_key({prefix, value[63:52]}, value[51:32], value[31:8], 4'h0);
  endfunction

  // Mask that sends a post to one filter
  function automatic logic [KEY_W-1:0] counter_mask(bit cs);
    return cs ? MASK_TAG : MASK_EXACT;
  endfunction

  // A removal moves its own two counters alone. Bank g holds a key with both indices among
  // counters 16g to 16g+15, away from the ends, and one entry on every other counter of that
  // block whose second index lies outside it. The key leaves, and every entry must still flag.
  task automatic removal_neighbours(bit cs);
    logic [KEY_W-1:0] remover[NUM_BANKS];
    logic [KEY_W-1:0] victims[NUM_BANKS][$];
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] key;
    int               first;
    int               second;
    int               blocks;
    int               layers;
    bit               found;

    blocks = (FILTER_COUNTERS + 15) / 16;
    restart_core();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      victims[bank].delete();
      remover[bank] = wide_key();
      if (bank >= blocks) begin
        continue;
      end
      for (int attempt = 0; attempt < 20000; attempt++) begin
        key = counter_key(cs, 4'hA);
        counter_pair(key, cs, first, second);
        if (first != second && first / 16 == bank && second / 16 == bank && first % 16 != 0
            && first % 16 != 15 && second % 16 != 0 && second % 16 != 15) begin
          remover[bank] = key;
          break;
        end
      end
      for (int counter = 16 * bank; counter < 16 * bank + 16 && counter < FILTER_COUNTERS; counter++) begin
        counter_pair(remover[bank], cs, first, second);
        if (counter == first || counter == second) begin
          continue;
        end
        found = 0;
        for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
          key = counter_key(cs, 4'hB);
          counter_pair(key, cs, first, second);
          found = (first == counter && second / 16 != bank) || (second == counter && first / 16 != bank);
        end
        if (!found) begin
          fail($sformatf("removal neighbours: no key for counter %0d", counter));
          continue;
        end
        victims[bank].push_back(key);
      end
    end

    // remover layer, then victim layers
    layers = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      layers = victims[bank].size() > layers ? victims[bank].size() : layers;
    end
    for (int layer = 0; layer <= layers; layer++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (layer == 0) begin
          keys.push_back(remover[bank]);
        end else if (layer <= victims[bank].size()) begin
          keys.push_back(victims[bank][layer - 1]);
        end else begin
          keys.push_back(wide_key());
        end
      end
    end
    insert_layers(keys, "removal neighbours");

    for (int bank = 0; bank < blocks && bank < NUM_BANKS; bank++) begin
      push_post(remover[bank], MASK_EXACT);
    end
    drain("removal neighbours: removers");
    for (int bank = 0; bank < blocks && bank < NUM_BANKS; bank++) begin
      foreach (victims[bank][i]) begin
        push_post(victims[bank][i], counter_mask(cs));
      end
    end
    drain("removal neighbours: victims", 8000);
  endtask

  // A counter that holds nothing never flags. Every bank holds keys on counters of one half,
  // and each counter of the other half is probed by two misses in consecutive cycles, beside
  // a held counter. The model finds every probe unflagged, so each is answered within eight.
  task automatic free_counters(bit cs);
    logic [KEY_W-1:0] occupants[$];
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] key;
    bit               held[FILTER_COUNTERS];
    int               first;
    int               second;
    int               half;
    int               base;
    bit               found;

    half = FILTER_COUNTERS / 2;
    for (int side = 0; side < 2; side++) begin
      restart_core();
      base = side * half;
      held = '{default: 0};
      occupants.delete();
      keys.delete();
      for (int attempt = 0; attempt < 20000 && occupants.size() < 16; attempt++) begin
        key = counter_key(cs, 4'hC);
        counter_pair(key, cs, first, second);
        if (first >= base && first < base + half && second >= base && second < base + half) begin
          occupants.push_back(key);
          held[first]  = 1;
          held[second] = 1;
        end
      end
      foreach (occupants[i]) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          keys.push_back(cs ? {occupants[i][63:28], 24'h0C5100 + 24'(bank), 4'h0} : {occupants[i][63:4], 4'(bank)});
        end
      end
      insert_layers(keys, "free counters");
      wait_cycles(8);

      for (int counter = half - base; counter < 2 * half - base; counter++) begin
        found = 0;
        for (int attempt = 0; attempt < 40000 && !found; attempt++) begin
          key = counter_key(cs, 4'hD);
          counter_pair(key, cs, first, second);
          found = (first == counter && held[second]) || (second == counter && held[first]);
        end
        if (!found) begin
          fail($sformatf("free counters: no probe for counter %0d", counter));
          continue;
        end
        push_post(key, counter_mask(cs));
        push_post(key, counter_mask(cs));
      end
      drain("free counters", 4000);
    end
  endtask

  // Each counter alone marks a rebuild with its lost decrements. Every bank saturates eight
  // counters of its share of the filter, each with six copies of one key, and holds one
  // remover per counter whose other three counters stay below 7. Seven rounds of removers
  // mark nothing, and each bank's eighth marks its rebuild. The rebuild then counts the
  // copies again, and each key must still flag through this filter.
  task automatic lost_per_counter(bit cs, int offset);
    int               count[NUM_BANKS][2][FILTER_COUNTERS];
    logic [KEY_W-1:0] saturator[NUM_BANKS][8];
    logic [KEY_W-1:0] remover[NUM_BANKS][8];
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] key;
    indices_t         index;
    int               first;
    int               second;
    int               other;
    int               target;
    int               waited;
    int               span;
    bit               clean;
    bit               tested[FILTER_COUNTERS];

    span = FILTER_COUNTERS / NUM_BANKS;
    restart_core();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      clean = 0;
      for (int plan = 0; plan < 20 && !clean; plan++) begin
        for (int filter = 0; filter < 2; filter++) begin
          for (int counter = 0; counter < FILTER_COUNTERS; counter++) begin
            count[bank][filter][counter] = 0;
          end
        end
        tested = '{default: 0};
        for (int j = 0; j < 8; j++) begin
          tested[span * bank + offset + j] = 1;
        end

        // saturators: the target and an untested counter
        for (int j = 0; j < 8; j++) begin
          target = span * bank + offset + j;
          for (int attempt = 0; attempt < 40000; attempt++) begin
            key = counter_key(cs, 4'h3);
            counter_pair(key, cs, first, second);
            other = first == target ? second : first;
            if (first != second && (first == target || second == target) && !tested[other]) begin
              break;
            end
          end
          saturator[bank][j] = key;
          for (int copy = 0; copy < 6; copy++) begin
            index = indices_of(cs ? {key[63:28], 24'h0C5200 + 24'(copy), 4'h0} : key);
            count[bank][0][index.cst_a]++;
            count[bank][1][index.cs_a]++;
            if (index.cst_b != index.cst_a) count[bank][0][index.cst_b]++;
            if (index.cs_b != index.cs_a) count[bank][1][index.cs_b]++;
          end
        end

        // removers: the target and counters that stay low
        for (int j = 0; j < 8; j++) begin
          target = span * bank + offset + j;
          for (int attempt = 0; attempt < 40000; attempt++) begin
            key   = counter_key(cs, 4'h4);
            key   = {key[63:28], 24'(rng.next()), 4'h0};
            index = indices_of(key);
            counter_pair(key, cs, first, second);
            other = first == target ? second : first;
            if (first != second && (first == target || second == target) && !tested[other]
                && count[bank][cs][other] <= 2
                && count[bank][!cs][cs ? index.cst_a : index.cs_a] <= 2
                && count[bank][!cs][cs ? index.cst_b : index.cs_b] <= 2) begin
              break;
            end
          end
          remover[bank][j] = key;
          count[bank][0][index.cst_a]++;
          count[bank][1][index.cs_a]++;
          if (index.cst_b != index.cst_a) count[bank][0][index.cst_b]++;
          if (index.cs_b != index.cs_a) count[bank][1][index.cs_b]++;
        end

        // every target saturated, every other counter of a remover below
        clean = 1;
        for (int j = 0; j < 8; j++) begin
          target = span * bank + offset + j;
          index  = indices_of(remover[bank][j]);
          clean  = clean && count[bank][cs][target] >= 7;
          if (int'(index.cst_a) != target || cs) clean = clean && count[bank][0][index.cst_a] < 7;
          if (int'(index.cst_b) != target || cs) clean = clean && count[bank][0][index.cst_b] < 7;
          if (int'(index.cs_a) != target || !cs) clean = clean && count[bank][1][index.cs_a] < 7;
          if (int'(index.cs_b) != target || !cs) clean = clean && count[bank][1][index.cs_b] < 7;
        end
      end
      if (!clean) begin
        fail($sformatf("lost per counter: no plan for bank %0d", bank));
      end
    end

    for (int layer = 0; layer < 56; layer++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        key = layer < 48 ? saturator[bank][layer / 6] : remover[bank][layer - 48];
        keys.push_back(layer < 48 && cs ? {key[63:28], 24'h0C5200 + 24'(layer % 6), 4'h0} : key);
      end
    end
    insert_layers(keys, "lost per counter");

    // seven rounds mark nothing
    rebuilding_allowed = 0;
    poll_stop          = 0;
    fork
      poll_rebuilding();
    join_none
    for (int j = 0; j < 7; j++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_post(remover[bank][j], MASK_EXACT);
      end
    end
    drain("lost per counter: seven rounds");
    wait_cycles(100);
    rebuilding_allowed = 1;

    // eighth lost decrement, bank by bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      waited = 0;
      while (quiet_reads < 3 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      rebuilding_seen = 0;
      push_post(remover[bank][7], MASK_EXACT);
      drain("lost per counter: eighth");
      waited = 0;
      while (!rebuilding_seen && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (!rebuilding_seen) begin
        fail($sformatf("STATUS.REBUILDING not set within 60 cycles of the eighth lost decrement in bank %0d (%s %0d to %0d)",
                       bank, cs ? "cs" : "cst", span * bank + offset, span * bank + offset + 7));
      end
    end
    waited = 0;
    while (quiet_reads < 12 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    poll_stop = 1;
    wait_cycles(20);

    // copies counted again at both indices
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int j = 0; j < 8; j++) begin
        push_post(saturator[bank][j], counter_mask(cs));
      end
    end
    drain("lost per counter: copies after the rebuild", 8000);
  endtask

  // Rebuild steps held by landing inserts, which take the increment port while the rebuild's
  // indices wait in their registers. Every key that the rebuild counted must still flag
  // through the cs filter. The streamed inserts share one context and source, so that they
  // hold two cs counters alone.
  task automatic rebuild_held_steps(int target, int delay);
    logic [KEY_W-1:0] saturating[8];
    logic [KEY_W-1:0] counted[$];
    logic [KEY_W-1:0] key;
    bit               reached;

    restart_core();
    for (int layer = 0; layer < 8; layer++) begin
      saturating[layer] = make_key(16'h6B00 + 16'(target), 20'h6B000, 24'(layer), 4'h0);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_insert(bank == target ? saturating[layer] : wide_key());
      end
    end
    for (int layer = 0; layer < 6; layer++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        key = wide_key();
        push_insert(key);
        if (bank == target) begin
          counted.push_back(key);
        end
      end
    end
    drain("preload of held rebuild steps");

    // eight lost decrements, then inserts into the rebuilding bank
    for (int layer = 0; layer < 8; layer++) begin
      push_post(saturating[layer], MASK_EXACT);
    end
    drain_posts("lost decrements of held rebuild steps");
    wait_cycles(delay);
    for (int i = 0; i < 24; i++) begin
      push_insert(make_key(16'h6C00, 20'h6C000, 24'(rng.next()), 4'h0));
    end
    drain("inserts beside held rebuild steps");
    wait_cycles(16);
    wait_status(STATUS_REBUILDING, 0, 100, reached);
    if (!reached) begin
      fail($sformatf("held rebuild steps in bank %0d: STATUS.REBUILDING stays set", target));
    end

    foreach (counted[i]) begin
      push_post(counted[i], MASK_TAG);
    end
    drain("keys counted by held rebuild steps");
  endtask

  // Every counter of both filters
  task automatic filter_counters();
    for (int cs = 0; cs < 2; cs++) begin
      removal_neighbours(cs);
      free_counters(cs);
      lost_per_counter(cs, 0);
      lost_per_counter(cs, FILTER_COUNTERS / NUM_BANKS - 8);
    end
    for (int target = 0; target < NUM_BANKS; target++) begin
      rebuild_held_steps(target, target);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint watchdog_cycles = 100000;

  initial begin
    string plusarg;
    if ($value$plusargs("test=%s", plusarg)) begin
      test_name = plusarg;
    end
    void'($value$plusargs("seed=%d", seed));
    model = new($test$plusargs("eco") ? RULE_ECO : RULE_BASE);
    rng   = new(seed);
    for (int i = 0; i < test_name.len(); i++) begin
      void'(rng.next());
      rng.state = rng.state ^ 64'(test_name[i]);
    end
    reset_scoreboard();
    next_seq = 16'(rng.next());

    case (test_name)
      "workload":      watchdog_cycles = 40000;
      "order":         watchdog_cycles = 40000;
      "window":        watchdog_cycles = 600000;
      "resets":        watchdog_cycles = 30000;
      "ahb":           watchdog_cycles = 30000;
      "backpressure":  watchdog_cycles = 30000;
      "capacity":      watchdog_cycles = 300000;
      "rebuild":       watchdog_cycles = 90000;
      "flagged_burst": watchdog_cycles = 30000;
      "rows":          watchdog_cycles = 500000;
      "cases":         watchdog_cycles = 60000;
      "class":         watchdog_cycles = 60000;
      default:         watchdog_cycles = 1000;
    endcase
    fork
      begin
        #(watchdog_cycles * period_ns);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "workload":      run_workload();
      "order":         run_order();
      "window":        run_window();
      "resets":        run_resets();
      "ahb":           run_ahb();
      "backpressure":  run_backpressure();
      "capacity":      run_capacity();
      "rebuild":       run_rebuild();
      "flagged_burst": run_flagged_burst();
      "rows":          run_rows();
      "cases":         run_cases();
      "class":         run_class();
      default:         fail($sformatf("no run named %s", test_name));
    endcase
    drain("end of run");
    poll_stop = 1;
    if (latency_late > 0) begin
      note($sformatf("%0d unflagged answers came after the sixth cycle", latency_late));
    end
    note($sformatf("run %s: %0d cycles, %0d inserts and %0d posts since the last core reset, longest unflagged latency %0d",
                   test_name, cycle, count_insert, count_post, latency_max));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
