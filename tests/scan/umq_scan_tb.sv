// ============================================================================
// umq_scan_tb.sv : shifts known streams through every top scan chain
// ============================================================================
// Plusargs: +length<k>=<flops> +inverted<k>=<0 or 1>, k = 0 to 4

`timescale 1ns / 1ps

module umq_scan_tb;

  localparam int CHAINS     = 5;
  localparam int CLK_CHAINS = 4;
  localparam int DEPTH      = 16384;
  localparam int MARGIN     = 64;
  localparam int SHOWN      = 4;

  // Mode shift
  logic               clk  = 1'b0;
  logic               hclk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  umq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .ahb_hresetn   (1'b1),
    .ins_valid     (1'b0),
    .ins_ready     (),
    .ins_key       (64'd0),
    .ins_desc      (48'd0),
    .ins_seq       (16'd0),
    .post_valid    (1'b0),
    .post_ready    (),
    .post_key      (64'd0),
    .post_mask     (64'd0),
    .post_tag      (8'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_hit       (),
    .res_tag       (),
    .res_key       (),
    .res_desc      (),
    .res_seq       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bank SRAM chip enables must stay off while scan_en is high
  int          memory_enables = 0;

  bind fakeram7_64x256 umq_scan_guard key_guard  (.clk(clk), .ce_in(ce_in));
  bind fakeram_256x64  umq_scan_guard desc_guard (.clk(clk), .ce_in(ce_in));

  // Expected chains
  int          length   [CHAINS];
  bit          inverted [CHAINS];
  int          value;

  // Streams in and out
  logic [22:0] prbs;
  bit          stream   [CHAINS][DEPTH];
  logic        observed [CHAINS][2*DEPTH];
  int          bits     [CHAINS];
  int          cycles   [CHAINS];
  int          total_cycles;

  // Results
  int          wrong;
  int          failed_chains;
  int          flops;
  int          found_length;
  bit          found_inverted;
  bit          found;

  function automatic string polarity_name(bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  function automatic string clock_name(int k);
    if (k < CLK_CHAINS) begin
      return "clk";
    end
    return "hclk";
  endfunction

  // True when the outputs show stream k after delay cycles with the polarity
  function automatic bit aligned(int k, int delay, bit polarity);
    for (int i = 0; i < bits[k] && delay + i < cycles[k]; i++) begin
      if (observed[k][delay + i] !== (stream[k][i] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Shift of chains first to last on one clock
  // Outputs are read and inputs change while the clock is low, half a period
  // away from the flops' rising edge. The other clock stays low, so a flop
  // clocked from the wrong domain holds and breaks its chain.
  task automatic shift(int first, int last, bit fabric);
    int longest = 0;
    for (int k = first; k <= last; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    for (int k = first; k <= last; k++) begin
      bits[k]   = longest + MARGIN;
      cycles[k] = bits[k] + longest;
    end

    for (int cycle = 0; cycle < cycles[first]; cycle++) begin
      for (int k = first; k <= last; k++) begin
        observed[k][cycle] = scan_out[k];
        scan_in[k] = cycle < bits[k] ? stream[k][cycle] : 1'b0;
      end
      #5;
      if (fabric) begin
        hclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #5;
      hclk = 1'b0;
      clk  = 1'b0;
    end
    total_cycles += cycles[first];
  endtask

  initial begin

    // Chain lengths and polarities
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("SCAN FAIL no +length%0d", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $display("SCAN FAIL no +inverted%0d", k);
        $finish;
      end
      inverted[k] = value[0];
      if (length[k] + MARGIN > DEPTH) begin
        $display("SCAN FAIL chain %0d of %0d flops exceeds the bench depth of %0d",
                 k, length[k], DEPTH - MARGIN);
        $finish;
      end
    end

    // PRBS-23 streams
    // Each chain takes the next piece of one sequence, whose period is far
    // longer than all pieces together, so no stream repeats another.
    prbs = '1;
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        prbs = {prbs[21:0], prbs[22] ^ prbs[17]};
        stream[k][i] = prbs[0];
      end
    end

    // Shift
    total_cycles = 0;
    #5;
    shift(0, CLK_CHAINS - 1, 1'b0);
    shift(CLK_CHAINS, CHAINS - 1, 1'b1);

    // Compare
    failed_chains = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      wrong = 0;
      for (int cycle = length[k]; cycle < length[k] + bits[k]; cycle++) begin
        if (observed[k][cycle] !== (stream[k][cycle - length[k]] ^ inverted[k])) begin
          if (wrong < SHOWN) begin
            $display("SCAN FAIL chain %0d cycle %0d expected %b actual %b",
                     k, cycle, stream[k][cycle - length[k]] ^ inverted[k], observed[k][cycle]);
          end
          wrong++;
        end
      end
      flops += length[k];

      if (wrong == 0) begin
        $display("chain %0d: %0d bits out after %0d cycles of %s, %s", k, bits[k], length[k],
                 clock_name(k), polarity_name(inverted[k]));
        continue;
      end

      // Delay and polarity that the chain shows instead
      failed_chains++;
      found = 1'b0;
      for (int delay = 0; delay < cycles[k] - MARGIN && !found; delay++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          if (aligned(k, delay, polarity[0])) begin
            found          = 1'b1;
            found_length   = delay;
            found_inverted = polarity[0];
          end
        end
      end
      if (found) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, expected %0d cycles %s, shifts in %0d cycles %s",
                 k, wrong, bits[k], length[k], polarity_name(inverted[k]),
                 found_length, polarity_name(found_inverted));
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, expected %0d cycles %s, no delay fits",
                 k, wrong, bits[k], length[k], polarity_name(inverted[k]));
      end
    end

    if (memory_enables > 0) begin
      $display("SCAN FAIL SRAM chip enables high in %0d cycles", memory_enables);
    end

    if (failed_chains == 0 && memory_enables == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d cycles, SRAM chip enables off",
               CHAINS, flops, total_cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d SRAM enable cycles", failed_chains, CHAINS, memory_enables);
    end
    $finish;
  end

endmodule
