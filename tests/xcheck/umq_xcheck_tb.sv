// ============================================================================
// umq_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module umq_xcheck_tb;

  // R, the edge at which the reset synchronizer's output is first low, is
  // the second clk edge, since rst_n is low from time 0. The top's flops
  // reset at R + 1 and the banks' at R + 2, so sampling starts one edge
  // later. It then covers the rest of the reset and the CTRL handshake.
  localparam int    CHECK_EDGE    = 5;
  localparam int    RESET_CYCLES  = 6;
  localparam int    FIRST_INSERTS = 40;
  localparam int    INSERTS       = 80;
  localparam int    POSTS         = 36;
  localparam int    FIRST_POSTS   = 32;
  localparam real   TIMEOUT_NS    = 2000.0;
  localparam [63:0] COMPARED_BITS = 64'hFFFF_FFFF_FFFF_FFF0;
  localparam [63:0] TAG_MASK      = 64'h0000_0000_0FFF_FFF0;
  localparam [63:0] CONTEXT_MASK  = 64'h0000_FFFF_FFFF_FFFF;
  localparam [31:0] ID_VALUE      = 32'h554D_5100;

  // Clocks and resets
  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic rst_n       = 1'b0;
  logic ahb_hresetn = 1'b0;

  // Streams
  logic        ins_valid  = 1'b0;
  logic        ins_ready;
  logic [63:0] ins_key    = '0;
  logic [47:0] ins_desc   = '0;
  logic [15:0] ins_seq    = '0;
  logic        post_valid = 1'b0;
  logic        post_ready;
  logic [63:0] post_key   = '0;
  logic [63:0] post_mask  = '0;
  logic [7:0]  post_tag   = '0;
  logic        res_valid;
  logic        res_ready  = 1'b0;
  logic        res_hit;
  logic [7:0]  res_tag;
  logic [63:0] res_key;
  logic [47:0] res_desc;
  logic [15:0] res_seq;

  // AHB-Lite and test
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'b010;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready    = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [4:0]  scan_in       = '0;
  logic [4:0]  scan_out;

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

  // Clocks
  // hclk is offset by a quarter of a clk cycle, so no hclk edge meets a clk edge.
  always #0.5 clk = ~clk;

  initial begin
    #0.25;
    forever #1.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Four-state check
  // ==========================================================================

  int  clk_edges   = 0;
  int  checked     = 0;
  real check_start = 0.0;

  task automatic fail(input string what);
    $display("XCHECK FAIL %s at %0.3f ns", what, $realtime);
    $finish(0);
  endtask

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  // Values read at a clk edge are those from before it, as the flops see them.
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges == CHECK_EDGE) begin
      check_start = $realtime;
    end
    if (clk_edges >= CHECK_EDGE) begin
      check_known("ins_ready", ins_ready);
      check_known("post_ready", post_ready);
      check_known("res_valid", res_valid);
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      if (res_valid === 1'b1) begin
        check_known("res_hit", res_hit);
      end
      checked = checked + 1;
    end
  end

  // ==========================================================================
  // Traffic and answers
  // ==========================================================================

  bit          traffic      = 1'b0;
  int          insert_count = 0;
  int          insert_limit = 0;
  int          post_count   = 0;
  int          post_limit   = 0;
  int          answer_count = 0;
  int          hit_count    = 0;
  bit          live           [INSERTS];
  logic [63:0] post_keys      [POSTS];
  logic [63:0] post_masks     [POSTS];
  bit          expected_hit   [POSTS];
  int          expected_entry [POSTS];

  function automatic logic [63:0] entry_key(input int index);
    return {16'h00C1, 20'(index), 24'(index * 13 + 5), 4'(index)};
  endfunction

  function automatic logic [47:0] entry_desc(input int index);
    return {16'hD5C0, 32'(index)};
  endfunction

  // Sequences cross the 16-bit wrap
  function automatic logic [15:0] entry_seq(input int index);
    return 16'hFFE0 + 16'(index);
  endfunction

  // Reference answer
  // A post sees every insert accepted at an earlier edge, and the oldest
  // live match is removed.
  task automatic expect_answer(input int post);
    expected_hit[post]   = 1'b0;
    expected_entry[post] = 0;
    for (int index = 0; index < insert_count; index++) begin
      if (!expected_hit[post] && live[index] && (((entry_key(index) ^ post_keys[post]) & ~post_masks[post] & COMPARED_BITS) == 64'd0)) begin
        expected_hit[post]   = 1'b1;
        expected_entry[post] = index;
        live[index]          = 1'b0;
      end
    end
  endtask

  task automatic check_answer();
    int post;

    if ($isunknown(res_tag)) begin
      fail($sformatf("answer with res_tag %b", res_tag));
    end
    post = res_tag;
    if (post >= post_count) begin
      fail($sformatf("answer with res_tag %0d, which names no accepted post", res_tag));
    end
    if (res_hit !== expected_hit[post]) begin
      fail($sformatf("answer to post %0d with res_hit %b, expected %b", post, res_hit, expected_hit[post]));
    end
    if (expected_hit[post] && {res_key, res_desc, res_seq} !== {entry_key(expected_entry[post]), entry_desc(expected_entry[post]), entry_seq(expected_entry[post])}) begin
      fail($sformatf("answer to post %0d with res_key %h, expected entry %0d", post, res_key, expected_entry[post]));
    end
    answer_count = answer_count + 1;
    hit_count    = hit_count + int'(res_hit);
  endtask

  // Stream drivers
  // Ready is read before the edge, and the next item follows after it.
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      check_answer();
    end
    if (post_valid === 1'b1 && post_ready === 1'b1) begin
      expect_answer(post_count);
      post_count = post_count + 1;
    end
    if (ins_valid === 1'b1 && ins_ready === 1'b1) begin
      live[insert_count] = 1'b1;
      insert_count       = insert_count + 1;
    end
    ins_valid  <= insert_count < insert_limit;
    ins_key    <= entry_key(insert_count);
    ins_desc   <= entry_desc(insert_count);
    ins_seq    <= entry_seq(insert_count);
    post_valid <= post_count < post_limit;
    post_key   <= post_keys[post_count % POSTS];
    post_mask  <= post_masks[post_count % POSTS];
    post_tag   <= 8'(post_count);
    res_ready  <= traffic && (clk_edges % 7 != 3) && (clk_edges % 29 >= 5);
  end

  // Post list
  // Exact posts of the first inserts, every fifth for a key never inserted,
  // then a tag wildcard, a context-only post and, once every insert is in,
  // two all-ones posts, a key already removed and the last insert.
  initial begin
    for (int post = 0; post < 28; post++) begin
      post_keys[post]  = (post % 5 == 4) ? {16'h00C2, 20'(post), 24'(post), 4'h0} : entry_key(post);
      post_masks[post] = 64'd0;
    end
    post_keys[28]  = entry_key(33) ^ 64'h0000_0000_0ABC_DEF0;
    post_masks[28] = TAG_MASK;
    post_keys[29]  = entry_key(34);
    post_masks[29] = 64'd0;
    post_keys[30]  = entry_key(0);
    post_masks[30] = CONTEXT_MASK;
    post_keys[31]  = entry_key(36);
    post_masks[31] = 64'd0;
    post_keys[32]  = '0;
    post_masks[32] = '1;
    post_keys[33]  = '0;
    post_masks[33] = '1;
    post_keys[34]  = entry_key(1);
    post_masks[34] = 64'd0;
    post_keys[35]  = entry_key(INSERTS - 1);
    post_masks[35] = 64'd0;
  end

  // ==========================================================================
  // AHB reads
  // ==========================================================================

  int ahb_reads = 0;

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    data      = ahb_hrdata;
    ahb_reads = ahb_reads + 1;
  endtask

  // ID, CTRL, STATUS and LIVE_COUNT in turn while the streams run
  initial begin
    logic [31:0] data;

    wait (ahb_hresetn === 1'b1);
    forever begin
      ahb_read(12'h000, data);
      if (data !== ID_VALUE) begin
        fail($sformatf("ahb_hrdata %h on an ID read", data));
      end
      ahb_read(12'h004, data);
      if (data !== 32'h0000_0003) begin
        fail($sformatf("ahb_hrdata %h on a CTRL read", data));
      end
      ahb_read(12'h008, data);
      ahb_read(12'h020, data);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    rst_n       <= 1'b1;

    // CTRL reaches the core
    wait (ins_ready === 1'b1 && post_ready === 1'b1);
    traffic = 1'b1;

    insert_limit = FIRST_INSERTS;
    wait (insert_count == FIRST_INSERTS);

    insert_limit = INSERTS;
    post_limit   = FIRST_POSTS;
    wait (insert_count == INSERTS && post_count == FIRST_POSTS);

    post_limit = POSTS;
    wait (answer_count == POSTS);
    repeat (20) @(posedge clk);

    $display("xcheck: %0d inserts, %0d posts, %0d answers with %0d hits, %0d AHB reads",
             insert_count, post_count, answer_count, hit_count, ahb_reads);
    $display("xcheck: control outputs known at %0d clk edges from %0.3f ns to %0.3f ns",
             checked, check_start, $realtime);
    $display("XCHECK PASS");
    $finish(0);
  end

  initial begin
    #(TIMEOUT_NS);
    fail($sformatf("timeout with %0d inserts, %0d posts, %0d answers", insert_count, post_count, answer_count));
  end

endmodule
