// ============================================================================
// umq_ref_pkg.sv : transaction-level reference model of the matcher
// ============================================================================

package umq_ref_pkg;

  import umq_pkg::*;

  // Match rule revisions
  typedef enum bit {
    RULE_BASE,
    RULE_ECO
  } rule_t;

  // What the ports allow the bench to know about a post's flags
  typedef enum int {
    FLAG_UNKNOWN,
    FLAG_NEVER,
    FLAG_ALWAYS
  } flag_class_t;

  // CTRL.FILTER_BYPASS as the core may see it
  typedef enum int {
    BYPASS_OFF,
    BYPASS_ON,
    BYPASS_CHANGING
  } bypass_t;

  typedef struct {
    logic [KEY_W-1:0]  key;
    logic [DESC_W-1:0] desc;
    logic [SEQ_W-1:0]  seq;
    longint            arrival;
    longint            cycle;
  } entry_t;

  typedef struct {
    bit                hit;
    logic [KEY_W-1:0]  key;
    logic [DESC_W-1:0] desc;
    logic [SEQ_W-1:0]  seq;
  } answer_t;

  // Removed entry whose counters may still stand in some bank
  typedef struct {
    entry_t entry;
    int     tag;
    longint expire;
  } ghost_t;

  typedef struct {
    logic [IW-1:0] cst_a;
    logic [IW-1:0] cst_b;
    logic [IW-1:0] cs_a;
    logic [IW-1:0] cs_b;
  } indices_t;

  // Cycles that a removal may take to reach its bank after the answer leaves
  localparam int REMOVAL_MARGIN = 16;

  // Empty cycles after which no rebuild can still be running
  localparam int REBUILD_QUIET  = 600;

  // Arrivals that the sequence comparison orders exactly
  localparam int WINDOW         = 32767;

  function automatic indices_t indices_of(logic [KEY_W-1:0] key);
    indices_t result;
    result.cst_a = filter_index(h3_cst(key[63:4], umq_h3_pkg::CST_A));
    result.cst_b = filter_index(h3_cst(key[63:4], umq_h3_pkg::CST_B));
    result.cs_a  = filter_index(h3_cs(key[63:28], umq_h3_pkg::CS_A));
    result.cs_b  = filter_index(h3_cs(key[63:28], umq_h3_pkg::CS_B));
    return result;
  endfunction

  function automatic logic [1:0] filter_of(logic [KEY_W-1:0] mask);
    if (mask[63:4] == '0) begin
      return FILTER_CST;
    end
    if (mask[63:28] == '0) begin
      return FILTER_CS;
    end
    return FILTER_NONE;
  endfunction

  function automatic bit key_matches(rule_t rule, logic [KEY_W-1:0] entry_key, logic [KEY_W-1:0] post_key,
                                     logic [KEY_W-1:0] post_mask);
    logic [KEY_W-1:0] differ;
    bit               base;
    differ = (entry_key ^ post_key) & ~post_mask;
    base   = differ[63:4] == '0;
    if (rule == RULE_ECO) begin
      return base && (post_key[3:0] == 4'd0 || entry_key[3:0] == post_key[3:0]);
    end
    return base;
  endfunction

  // a is older than b when bit 15 of (a - b) is set
  function automatic bit seq_older(logic [SEQ_W-1:0] a, logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[SEQ_W-1];
  endfunction

  class umq_ref_model;

    rule_t   rule;
    bypass_t bypass;

    // Live entries, oldest first
    entry_t  live[$];
    ghost_t  ghosts[$];
    longint  arrivals;
    int      bucket_live[32];

    // Filter view over every bank at once
    int      cst_count[FILTER_COUNTERS];
    int      cs_count[FILTER_COUNTERS];
    bit      cst_stale[FILTER_COUNTERS];
    bit      cs_stale[FILTER_COUNTERS];
    bit      cst_touched[FILTER_COUNTERS];
    bit      cs_touched[FILTER_COUNTERS];
    int      lost_possible;
    bit      rebuild_possible;
    longint  empty_cycles;

    function new(rule_t chosen = RULE_BASE);
      rule      = chosen;
      bypass    = BYPASS_OFF;
      reset();
    endfunction

    // Core reset: every entry, filter and count is dropped
    function void reset();
      live.delete();
      ghosts.delete();
      arrivals = 0;
      foreach (bucket_live[i]) begin
        bucket_live[i] = 0;
      end
      clear_filters();
      rebuild_possible = 0;
      empty_cycles     = 0;
    endfunction

    function void clear_filters();
      for (int i = 0; i < FILTER_COUNTERS; i++) begin
        cst_count[i]   = 0;
        cs_count[i]    = 0;
        cst_stale[i]   = 0;
        cs_stale[i]    = 0;
        cst_touched[i] = 0;
        cs_touched[i]  = 0;
      end
      lost_possible = 0;
    endfunction

    function int live_count();
      return live.size();
    endfunction

    // Sequence window guard from the model's own live entries
    function bit guard_holds(logic [SEQ_W-1:0] expected);
      logic [SEQ_W-1:0] next;
      logic [4:0]       first;
      logic [4:0]       second;
      next   = expected + 16'd1;
      first  = expected[15:11] - 5'd16;
      second = next[15:11] - 5'd16;
      return bucket_live[first] > 0 || bucket_live[second] > 0;
    endfunction

    // Insert accepted in this cycle; returns a complaint or ""
    function string insert(logic [KEY_W-1:0] key, logic [DESC_W-1:0] desc, logic [SEQ_W-1:0] seq, longint cycle);
      entry_t entry;
      string  complaint;
      complaint = "";
      if (guard_holds(seq)) begin
        complaint = $sformatf("insert of sequence %04h accepted while the window guard must hold (oldest live entry %04h)",
                              seq, live[0].seq);
      end
      if (live.size() > 0 && arrivals - live[0].arrival > longint'(WINDOW)) begin
        complaint = $sformatf("insert of sequence %04h lies %0d arrivals past the oldest live entry (%04h)",
                              seq, arrivals - live[0].arrival, live[0].seq);
      end
      entry.key     = key;
      entry.desc    = desc;
      entry.seq     = seq;
      entry.arrival = arrivals;
      entry.cycle   = cycle;
      arrivals++;
      live.push_back(entry);
      bucket_live[seq[15:11]]++;
      count_key(key, 1);
      if (rebuild_possible) begin
        touch_key(key);
      end
      return complaint;
    endfunction

    // Post accepted in this cycle: answer and removal, in acceptance order
    function flag_class_t post(logic [KEY_W-1:0] key, logic [KEY_W-1:0] mask, int tag, longint cycle,
                               output answer_t answer);
      flag_class_t flags;
      flags  = classify(key, mask, cycle);
      answer = '{default: '0};
      foreach (live[i]) begin
        if (live[i].cycle < cycle && key_matches(rule, live[i].key, key, mask)) begin
          answer.hit  = 1;
          answer.key  = live[i].key;
          answer.desc = live[i].desc;
          answer.seq  = live[i].seq;
          remove_at(i, tag);
          break;
        end
      end
      if (answer.hit) begin
        flags = FLAG_ALWAYS;
      end
      return flags;
    endfunction

    function void remove_at(int position, int tag);
      ghost_t   ghost;
      indices_t index;
      ghost.entry  = live[position];
      ghost.tag    = tag;
      ghost.expire = -1;
      index        = indices_of(ghost.entry.key);
      if (cst_stale[index.cst_a] || cst_stale[index.cst_b] || cs_stale[index.cs_a] || cs_stale[index.cs_b]) begin
        lost_possible++;
        if (lost_possible >= REBUILD_LOSSES) begin
          rebuild_possible = 1;
        end
      end
      if (rebuild_possible) begin
        touch_key(ghost.entry.key);
      end
      bucket_live[ghost.entry.seq[15:11]]--;
      live.delete(position);
      ghosts.push_back(ghost);
    endfunction

    // The answer to the post with this tag has left the block
    function void answered(int tag, longint cycle);
      foreach (ghosts[i]) begin
        if (ghosts[i].tag == tag && ghosts[i].expire < 0) begin
          ghosts[i].expire = cycle + longint'(REMOVAL_MARGIN);
        end
      end
    endfunction

    // Once a cycle: retire removals that have surely reached their bank
    function void tick(longint cycle);
      for (int i = ghosts.size() - 1; i >= 0; i--) begin
        if (ghosts[i].expire >= 0 && ghosts[i].expire <= cycle) begin
          count_key(ghosts[i].entry.key, -1);
          ghosts.delete(i);
        end
      end
      if (live.size() == 0 && ghosts.size() == 0) begin
        empty_cycles++;
        if (!rebuild_possible || empty_cycles >= longint'(REBUILD_QUIET)) begin
          clear_filters();
          rebuild_possible = 0;
        end
      end else begin
        empty_cycles = 0;
      end
    endfunction

    // Every rebuild that could have been marked has ended
    function void filters_rebuilt();
      for (int i = 0; i < FILTER_COUNTERS; i++) begin
        cst_stale[i]   = cst_touched[i] || cst_count[i] >= 7;
        cs_stale[i]    = cs_touched[i] || cs_count[i] >= 7;
        cst_touched[i] = 0;
        cs_touched[i]  = 0;
      end
      rebuild_possible = 0;
      lost_possible    = REBUILD_LOSSES - 1;
    endfunction

    // Saturation is assumed once the whole block could hold seven increments
    function void count_key(logic [KEY_W-1:0] key, int step);
      indices_t index;
      index = indices_of(key);
      cst_count[index.cst_a] += step;
      if (index.cst_b != index.cst_a) begin
        cst_count[index.cst_b] += step;
      end
      cs_count[index.cs_a] += step;
      if (index.cs_b != index.cs_a) begin
        cs_count[index.cs_b] += step;
      end
      if (cst_count[index.cst_a] >= 7) cst_stale[index.cst_a] = 1;
      if (cst_count[index.cst_b] >= 7) cst_stale[index.cst_b] = 1;
      if (cs_count[index.cs_a] >= 7) cs_stale[index.cs_a] = 1;
      if (cs_count[index.cs_b] >= 7) cs_stale[index.cs_b] = 1;
    endfunction

    // A rebuild may leave these counters one too high
    function void touch_key(logic [KEY_W-1:0] key);
      indices_t index;
      index = indices_of(key);
      cst_touched[index.cst_a] = 1;
      cst_touched[index.cst_b] = 1;
      cs_touched[index.cs_a]   = 1;
      cs_touched[index.cs_b]   = 1;
    endfunction

    function bit counter_free(bit cs, logic [IW-1:0] index);
      if (cs) begin
        return cs_count[index] == 0 && !cs_stale[index];
      end
      return cst_count[index] == 0 && !cst_stale[index];
    endfunction

    function bit any_live_before(longint cycle);
      return live.size() > 0 && live[0].cycle < cycle;
    endfunction

    // Flags of a post accepted in this cycle, as far as the ports can tell
    function flag_class_t classify(logic [KEY_W-1:0] key, logic [KEY_W-1:0] mask, longint cycle);
      logic [1:0] filter;
      indices_t   index;
      bit         present;
      present = live.size() > 0 || ghosts.size() > 0;
      filter  = filter_of(mask);
      if (any_live_before(cycle) && (filter == FILTER_NONE || bypass == BYPASS_ON)) begin
        return FLAG_ALWAYS;
      end
      if (rebuild_possible) begin
        return FLAG_UNKNOWN;
      end
      if (!present) begin
        return FLAG_NEVER;
      end
      if (filter == FILTER_NONE || bypass != BYPASS_OFF) begin
        return FLAG_UNKNOWN;
      end
      index = indices_of(key);
      if (filter == FILTER_CST && (counter_free(0, index.cst_a) || counter_free(0, index.cst_b))) begin
        return FLAG_NEVER;
      end
      if (filter == FILTER_CS && (counter_free(1, index.cs_a) || counter_free(1, index.cs_b))) begin
        return FLAG_NEVER;
      end
      return FLAG_UNKNOWN;
    endfunction

    // Oldest live entry that a post would take now
    function int find(logic [KEY_W-1:0] key, logic [KEY_W-1:0] mask);
      foreach (live[i]) begin
        if (key_matches(rule, live[i].key, key, mask)) begin
          return i;
        end
      end
      return -1;
    endfunction

  endclass

endpackage
