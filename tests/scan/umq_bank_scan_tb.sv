// ============================================================================
// umq_bank_scan_tb.sv : shifts known streams through every bank scan chain
// ============================================================================
// Plusargs: +length<k>=<flops> +inverted<k>=<0 or 1>, k = 0 to 3

`timescale 1ns / 1ps

module umq_bank_scan_tb;

  localparam int CHAINS = 4;
  localparam int DEPTH  = 4096;
  localparam int MARGIN = 64;
  localparam int SHOWN  = 4;

  // Mode shift
  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  always #5 clk = ~clk;

  umq_bank dut (
    .clk                (clk),
    .reset_n            (1'b1),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ins_valid          (1'b0),
    .ins_key            (64'd0),
    .ins_desc           (48'd0),
    .ins_seq            (16'd0),
    .ins_cst_index_a    (7'd0),
    .ins_cst_index_b    (7'd0),
    .ins_cs_index_a     (7'd0),
    .ins_cs_index_b     (7'd0),
    .post_valid         (1'b0),
    .post_filter        (2'd0),
    .post_index_a       (7'd0),
    .post_index_b       (7'd0),
    .scan_start         (1'b0),
    .post_key           (64'd0),
    .post_mask          (64'd0),
    .remove_valid       (1'b0),
    .remove_entry       (9'd0),
    .remove_cst_index_a (7'd0),
    .remove_cst_index_b (7'd0),
    .remove_cs_index_a  (7'd0),
    .remove_cs_index_b  (7'd0),
    .flag               (),
    .report_valid       (),
    .report_hit         (),
    .report_entry       (),
    .report_key         (),
    .report_desc        (),
    .report_seq         (),
    .credit_grant       (),
    .rebuilding         ()
  );

  // The SRAM chip enables must stay off while scan_en is high
  int          memory_enables = 0;

  bind fakeram7_64x256 umq_bank_scan_guard key_guard  (.clk(clk), .ce_in(ce_in));
  bind fakeram_256x64  umq_bank_scan_guard desc_guard (.clk(clk), .ce_in(ce_in));

  // Expected chains
  int          length   [CHAINS];
  bit          inverted [CHAINS];
  int          longest;
  int          value;

  // Streams in and out
  logic [14:0] prbs;
  bit          stream   [CHAINS][DEPTH];
  logic        observed [CHAINS][2*DEPTH];
  int          bits;
  int          cycles;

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

  // True when the outputs show stream k after delay cycles with the polarity
  function automatic bit aligned(int k, int delay, bit polarity);
    for (int i = 0; i < bits && delay + i < cycles; i++) begin
      if (observed[k][delay + i] !== (stream[k][i] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin

    // Chain lengths and polarities
    longest = 0;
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
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    bits   = longest + MARGIN;
    cycles = bits + longest;
    if (bits > DEPTH) begin
      $display("SCAN FAIL chains of %0d flops exceed the bench depth of %0d", longest, DEPTH - MARGIN);
      $finish;
    end

    // PRBS-15 streams
    // The chains take consecutive pieces of one sequence, so no stream is a
    // copy of another within the length of a chain.
    prbs = '1;
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < bits; i++) begin
        prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
        stream[k][i] = prbs[0];
      end
    end

    // Shift
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the flops' rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
        scan_in[k] = cycle < bits ? stream[k][cycle] : 1'b0;
      end
    end

    // Compare
    failed_chains = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      wrong = 0;
      for (int cycle = length[k]; cycle < length[k] + bits; cycle++) begin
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
        $display("chain %0d: %0d bits out after %0d cycles, %s", k, bits, length[k],
                 polarity_name(inverted[k]));
        continue;
      end

      // Delay and polarity that the chain shows instead
      failed_chains++;
      found = 1'b0;
      for (int delay = 0; delay < cycles - MARGIN && !found; delay++) begin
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
                 k, wrong, bits, length[k], polarity_name(inverted[k]),
                 found_length, polarity_name(found_inverted));
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, expected %0d cycles %s, no delay fits",
                 k, wrong, bits, length[k], polarity_name(inverted[k]));
      end
    end

    if (memory_enables > 0) begin
      $display("SCAN FAIL SRAM chip enables high in %0d cycles", memory_enables);
    end

    if (failed_chains == 0 && memory_enables == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d cycles, SRAM chip enables off", CHAINS, flops, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d SRAM enable cycles", failed_chains, CHAINS, memory_enables);
    end
    $finish;
  end

endmodule
