// ============================================================================
// umq_alloc.sv : emptiest-bank insert allocator with credits
// ============================================================================

module umq_alloc
  import umq_pkg::*;
#(
  parameter int LIVE_TOTAL_W = $clog2(NUM_BANKS * ENTRIES + 1)
) (
  input  logic                         clk,
  input  logic                         core_reset_n,

  // Accepted insert, cycle 1
  input  logic                         insert_accept,
  input  logic                         insert_valid,
  input  logic [KEY_W-1:0]             insert_key,
  input  logic [DESC_W-1:0]            insert_desc,
  input  logic [SEQ_W-1:0]             insert_seq,
  input  logic [IW-1:0]                insert_cst_index_a,
  input  logic [IW-1:0]                insert_cst_index_b,
  input  logic [IW-1:0]                insert_cs_index_a,
  input  logic [IW-1:0]                insert_cs_index_b,
  output logic                         credit_room,
  output logic                         insert_stall,

  // Bank insert port, cycle 2
  output logic [NUM_BANKS-1:0]         bank_ins_valid,
  output logic [KEY_W-1:0]             bank_ins_key,
  output logic [DESC_W-1:0]            bank_ins_desc,
  output logic [SEQ_W-1:0]             bank_ins_seq,
  output logic [IW-1:0]                bank_ins_cst_index_a,
  output logic [IW-1:0]                bank_ins_cst_index_b,
  output logic [IW-1:0]                bank_ins_cs_index_a,
  output logic [IW-1:0]                bank_ins_cs_index_b,

  // Bank events
  input  logic [NUM_BANKS-1:0]         credit_grant,
  input  logic [NUM_BANKS-1:0]         remove_sent,

  output logic [LIVE_TOTAL_W-1:0]      live_total
);

  localparam int CREDIT_W       = 4;
  localparam int CREDIT_TOTAL_W = 7;
  localparam int PAIRS          = NUM_BANKS * (NUM_BANKS - 1) / 2;
  localparam int DIFFERENCE_W   = LIVE_W + 1;

  logic [NUM_BANKS-1:0][LIVE_W-1:0]    live_count;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]  credit_count;
  logic [CREDIT_TOTAL_W-1:0]           credit_total;
  logic [NUM_BANKS-1:0]                grant_held;
  logic [NUM_BANKS-1:0]                has_credit;
  logic [PAIRS-1:0]                    order;
  logic [PAIRS-1:0]                    order_next;
  logic [PAIRS-1:0][DIFFERENCE_W-1:0]  difference;
  logic [2:0]                          idle_index;
  logic [2:0]                          shift_index;
  logic [NUM_BANKS-1:0]                choice;
  logic [NUM_BANKS-1:0]                allocate;
  logic [3:0]                          grant_count;
  logic [NUM_BANKS-1:0][LIVE_W-1:0]    live_up;
  logic [NUM_BANKS-1:0][LIVE_W-1:0]    live_down;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]  credit_down;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]  credit_up;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]  credit_swap;

  // Unpacked, as Icarus cannot index a packed array twice by loop variables
  logic [4:0]                          shifted_order [PAIRS];
  logic [NUM_BANKS-1:0]                beats         [NUM_BANKS];

  // Pairwise order
  // Bank i beats bank j when it holds fewer live entries, or as many with a
  // lower index, so exactly one bank with a credit wins. The order of each
  // pair i < j is a register. Every count moves by at most one per cycle,
  // so the next order follows from the present difference compared with
  // the five possible shifts, prepared before the bank choice is known.
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        difference[pair(i, j)] = DIFFERENCE_W'(live_count[i]) - DIFFERENCE_W'(live_count[j]);
        for (int shift = -2; shift <= 2; shift++) begin
          shifted_order[pair(i, j)][shift + 2] = $signed(difference[pair(i, j)]) <= DIFFERENCE_W'(shift);
        end
      end
    end
  end

  // The shift is the step of count j less the step of count i, plus two.
  // The held insert's valid picks last between the orders with and without
  // an allocation, since it fans out widely.
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        idle_index  = 3'd2 - 3'(remove_sent[j]) + 3'(remove_sent[i]);
        shift_index = idle_index + 3'(choice[j]) - 3'(choice[i]);
        order_next[pair(i, j)] = insert_valid ? shifted_order[pair(i, j)][shift_index]
                                              : shifted_order[pair(i, j)][idle_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      order <= '1;
    end else begin
      order <= order_next;
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        beats[i][j] = order[pair(i, j)];
        beats[j][i] = ~order[pair(i, j)];
      end
    end
  end

  // Bank choice
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      choice[i] = has_credit[i] & (&(beats[i] | ~has_credit));
    end
  end

  assign allocate = choice & {NUM_BANKS{insert_valid}};

  // Live counts
  // Both neighbours of each count are prepared from the register, so the
  // bank choice only selects among them.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      live_up[k]     = live_count[k] + 1'b1;
      live_down[k]   = live_count[k] - 1'b1;
      credit_down[k] = credit_count[k] - 1'b1;
      credit_up[k]   = credit_count[k] + CREDIT_W'(SLOTS);
      credit_swap[k] = credit_count[k] + CREDIT_W'(SLOTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      live_count <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (allocate[k] && !remove_sent[k]) begin
          live_count[k] <= live_up[k];
        end else if (remove_sent[k] && !allocate[k]) begin
          live_count[k] <= live_down[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      live_total <= '0;
    end else if (insert_valid && !(|remove_sent)) begin
      live_total <= live_total + 1'b1;
    end else if (!insert_valid && |remove_sent) begin
      live_total <= live_total - 1'b1;
    end
  end

  // Insert credits
  always_comb begin
    grant_count = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      grant_count = grant_count + 4'(grant_held[k]);
    end
  end

  // has_credit is kept as a register beside the counts, so the bank choice
  // starts from flops.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      grant_held   <= '0;
      credit_count <= {NUM_BANKS{CREDIT_W'(SLOTS)}};
      has_credit   <= '1;
      credit_total <= CREDIT_TOTAL_W'(NUM_BANKS * SLOTS);
    end else begin
      grant_held <= credit_grant;
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (grant_held[k]) begin
          has_credit[k] <= 1'b1;
        end else if (allocate[k]) begin
          has_credit[k] <= credit_count[k] > CREDIT_W'(1);
        end
      end
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (allocate[k] && grant_held[k]) begin
          credit_count[k] <= credit_swap[k];
        end else if (grant_held[k]) begin
          credit_count[k] <= credit_up[k];
        end else if (allocate[k]) begin
          credit_count[k] <= credit_down[k];
        end
      end
      credit_total <= credit_total - CREDIT_TOTAL_W'(insert_valid) + {grant_count, 3'b000};
    end
  end

  // Credit for the next insert
  // The held insert takes its credit now and one accepted in this cycle
  // takes one next cycle, so the next insert needs one more than both.
  // ins_valid arrives late, so it only picks one of two prepared results.
  always_comb begin
    if (insert_accept) begin
      credit_room = credit_total >= CREDIT_TOTAL_W'(2) + CREDIT_TOTAL_W'(insert_valid);
    end else begin
      credit_room = credit_total >= CREDIT_TOTAL_W'(1) + CREDIT_TOTAL_W'(insert_valid);
    end
  end

  // Bank insert port
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bank_ins_valid <= '0;
      insert_stall   <= 1'b0;
    end else begin
      bank_ins_valid <= allocate;
      insert_stall   <= ~credit_room;
    end
  end

  always_ff @(posedge clk) begin
    bank_ins_key         <= insert_key;
    bank_ins_desc        <= insert_desc;
    bank_ins_seq         <= insert_seq;
    bank_ins_cst_index_a <= insert_cst_index_a;
    bank_ins_cst_index_b <= insert_cst_index_b;
    bank_ins_cs_index_a  <= insert_cs_index_a;
    bank_ins_cs_index_b  <= insert_cs_index_b;
  end

  // Position of pair i < j in the order register
  function automatic int pair(input int i, input int j);
    return i * (2 * NUM_BANKS - i - 1) / 2 + j - i - 1;
  endfunction

  // Checks
  // They start after a core reset of two cycles or more. Flops may
  // power up at any value, and so may the reset path for a single cycle.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= !core_reset_n;
    if (!core_reset_n && reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  allocation_has_credit : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    !(insert_valid && !(|has_credit)));

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_order_check
    for (genvar j = i + 1; j < NUM_BANKS; j++) begin : g_pair
      order_matches_counts : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
        order[pair(i, j)] == (live_count[i] <= live_count[j]));
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_check
    credit_in_range : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
      credit_count[k] <= CREDIT_W'(SLOTS));
    credit_flag_matches : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
      has_credit[k] == (credit_count[k] != '0));
  end

endmodule
