// ============================================================================
// umq_regs.sv : AHB-Lite registers and their crossings to clk
// ============================================================================

module umq_regs (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  // Word access only, so the byte address, size and upper write data are unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        ctrl_insert_en,
  output logic        ctrl_post_en,
  output logic        ctrl_filter_bypass,
  input  logic        stat_insert,
  input  logic        stat_post,
  input  logic        stat_hit,
  input  logic        stat_flagged,
  input  logic [12:0] live_count,
  input  logic        window_stall,
  input  logic        seq_error,
  input  logic        rebuilding,
  input  logic        insert_stall
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_OFFSET            = 12'h000;
  localparam logic [11:0] CTRL_OFFSET          = 12'h004;
  localparam logic [11:0] STATUS_OFFSET        = 12'h008;
  localparam logic [11:0] SNAPSHOT_OFFSET      = 12'h00C;
  localparam logic [11:0] INSERT_COUNT_OFFSET  = 12'h010;
  localparam logic [11:0] POST_COUNT_OFFSET    = 12'h014;
  localparam logic [11:0] HIT_COUNT_OFFSET     = 12'h018;
  localparam logic [11:0] FLAGGED_COUNT_OFFSET = 12'h01C;
  localparam logic [11:0] LIVE_COUNT_OFFSET    = 12'h020;

  localparam logic [31:0] ID_VALUE             = 32'h554D_5100;
  localparam logic [2:0]  CTRL_RESET           = 3'b011;

  // Acknowledge quiet time after a fabric reset, see the settle guard
  localparam logic [2:0]  SETTLE_CYCLES        = 3'd6;

  // ==========================================================================
  // hclk domain
  // ==========================================================================

  logic        address_taken;
  logic        phase_write;
  logic        phase_read;
  logic [9:0]  phase_word;
  logic        write_ctrl;
  logic        write_snapshot;

  logic [2:0]  settle_count;
  logic        settling;

  logic [2:0]  ctrl_value;
  logic        ctrl_dirty;
  logic        ctrl_idle;
  logic        ctrl_start;
  logic        ctrl_request;
  logic [2:0]  ctrl_sent;
  logic        ctrl_acknowledge_hclk;
  logic        ctrl_busy;

  logic        snap_pending;
  logic        snap_idle;
  logic        snap_start;
  logic        snap_request;
  logic        snap_acknowledge_hclk;
  logic        snap_busy;
  logic        statistics_cleared;

  logic        core_reset_n_hclk;
  logic        core_reset_hclk;
  logic        window_stall_hclk;
  logic        seq_error_hclk;
  logic        rebuilding_hclk;
  logic        insert_stall_hclk;
  logic [6:0]  status;
  logic        statistics_open;
  logic [31:0] read_value;

  // clk-domain registers read or synchronized here
  logic        ctrl_acknowledge;
  logic        snap_acknowledge;
  logic        window_stall_core;
  logic        seq_error_core;
  logic        rebuilding_core;
  logic        insert_stall_core;
  logic [31:0] insert_snapshot;
  logic [31:0] post_snapshot;
  logic [31:0] hit_snapshot;
  logic [31:0] flagged_snapshot;
  logic [12:0] live_snapshot;

  // Address phase
  assign address_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      phase_write <= 1'b0;
      phase_read  <= 1'b0;
    end else begin
      phase_write <= address_taken & ahb_hwrite;
      phase_read  <= address_taken & ~ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_taken) begin
      phase_word <= ahb_haddr[11:2];
    end
  end

  // Data phase writes
  assign write_ctrl     = phase_write & (phase_word == CTRL_OFFSET[11:2]);
  assign write_snapshot = phase_write & (phase_word == SNAPSHOT_OFFSET[11:2]);

  // Clock-domain status
  umq_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (hclk),
    .d   ({insert_stall_core, rebuilding_core, seq_error_core, window_stall_core, core_reset_n}),
    .q   ({insert_stall_hclk, rebuilding_hclk, seq_error_hclk, window_stall_hclk, core_reset_n_hclk})
  );

  assign core_reset_hclk = ~core_reset_n_hclk;

  umq_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   ({snap_acknowledge, ctrl_acknowledge}),
    .q   ({snap_acknowledge_hclk, ctrl_acknowledge_hclk})
  );

  // Settle guard
  // A fabric reset drops a request that the clk side may not have taken
  // yet. Its acknowledge can still rise, and the four-phase rule alone would
  // take it for that of a new request. Once the request is low, no
  // acknowledge is high after four more clk cycles (two synchronizer flops,
  // one metastable cycle, the acknowledge flop), 4 ns. No handshake starts
  // until both acknowledges have been seen low for six hclk cycles in a
  // row, 12 ns, so a late one ends before the count does while clk runs at
  // 333 MHz or faster. One that shows restarts the count.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settling & (ctrl_acknowledge_hclk | snap_acknowledge_hclk)) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settling) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign settling = settle_count != 3'd0;

  // CTRL register
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ctrl_value <= CTRL_RESET;
    end else if (write_ctrl) begin
      ctrl_value <= ahb_hwdata[2:0];
    end
  end

  // CTRL handshake
  assign ctrl_idle  = ~ctrl_request & ~ctrl_acknowledge_hclk & ~settling & ~core_reset_hclk;
  assign ctrl_start = ctrl_dirty & ctrl_idle;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ctrl_dirty <= 1'b1;
    end else if (write_ctrl | core_reset_hclk) begin
      ctrl_dirty <= 1'b1;
    end else if (ctrl_start) begin
      ctrl_dirty <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ctrl_request <= 1'b0;
    end else if (ctrl_start) begin
      ctrl_request <= 1'b1;
    end else if (ctrl_acknowledge_hclk) begin
      ctrl_request <= 1'b0;
    end
  end

  // No reset, so a fabric reset never changes a value the core may be taking
  always_ff @(posedge hclk) begin
    if (ctrl_start) begin
      ctrl_sent <= ctrl_value;
    end
  end

  assign ctrl_busy = ctrl_dirty | ctrl_request;

  // Snapshot handshake
  // Held off during a core reset, so a snapshot started after it always
  // copies counters that the reset has cleared
  assign snap_idle  = ~snap_request & ~snap_acknowledge_hclk & ~settling & ~core_reset_hclk;
  assign snap_start = snap_pending & snap_idle;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      snap_pending <= 1'b0;
    end else if (write_snapshot) begin
      snap_pending <= 1'b1;
    end else if (snap_start) begin
      snap_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      snap_request <= 1'b0;
    end else if (snap_start) begin
      snap_request <= 1'b1;
    end else if (snap_acknowledge_hclk) begin
      snap_request <= 1'b0;
    end
  end

  assign snap_busy = snap_pending | snap_request | settling;

  // Cleared statistics
  // Set by either reset and cleared by the first snapshot started after
  // it. A snapshot in flight across a core reset may hold counts from
  // before it, so its completion does not clear the flag.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn | core_reset_hclk) begin
      statistics_cleared <= 1'b1;
    end else if (snap_start) begin
      statistics_cleared <= 1'b0;
    end
  end

  // Read data
  // The snapshot registers are clk flops with no reset. They are read only
  // while no snapshot request can change them and they hold counts taken
  // after the last reset.
  assign status = {insert_stall_hclk, snap_busy, ctrl_busy, rebuilding_hclk, seq_error_hclk, window_stall_hclk, core_reset_hclk};

  assign statistics_open = ~snap_busy & ~core_reset_hclk & ~statistics_cleared;

  always_comb begin
    case (phase_word)
      ID_OFFSET[11:2]:            read_value = ID_VALUE;
      CTRL_OFFSET[11:2]:          read_value = {29'd0, ctrl_value};
      STATUS_OFFSET[11:2]:        read_value = {25'd0, status};
      INSERT_COUNT_OFFSET[11:2]:  read_value = {32{statistics_open}} & insert_snapshot;
      POST_COUNT_OFFSET[11:2]:    read_value = {32{statistics_open}} & post_snapshot;
      HIT_COUNT_OFFSET[11:2]:     read_value = {32{statistics_open}} & hit_snapshot;
      FLAGGED_COUNT_OFFSET[11:2]: read_value = {32{statistics_open}} & flagged_snapshot;
      LIVE_COUNT_OFFSET[11:2]:    read_value = {19'd0, {13{statistics_open}} & live_snapshot};
      default:                    read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata    = {32{phase_read}} & read_value;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic        ctrl_request_clk;
  logic        ctrl_take;
  logic [2:0]  ctrl_core;
  logic        snap_request_clk;
  logic        snap_take;
  logic [31:0] insert_count;
  logic [31:0] post_count;
  logic [31:0] hit_count;
  logic [31:0] flagged_count;

  umq_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .d   ({snap_request, ctrl_request}),
    .q   ({snap_request_clk, ctrl_request_clk})
  );

  // Acknowledges
  // No core reset: each only follows its request, so a core reset never
  // breaks a handshake. A value arriving during the reset is dropped, and
  // CORE_RESET marks CTRL for sending again.
  always_ff @(posedge clk) begin
    ctrl_acknowledge <= ctrl_request_clk;
    snap_acknowledge <= snap_request_clk;
  end

  assign ctrl_take = ctrl_request_clk & ~ctrl_acknowledge;
  assign snap_take = snap_request_clk & ~snap_acknowledge;

  // Control outputs
  // Zero in reset, so the streams wait for the register's value, which the
  // hclk side sends again after every reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ctrl_core <= 3'b000;
    end else if (ctrl_take) begin
      ctrl_core <= ctrl_sent;
    end
  end

  assign ctrl_insert_en     = ctrl_core[0];
  assign ctrl_post_en       = ctrl_core[1];
  assign ctrl_filter_bypass = ctrl_core[2];

  // Statistics counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      insert_count  <= 32'd0;
      post_count    <= 32'd0;
      hit_count     <= 32'd0;
      flagged_count <= 32'd0;
    end else begin
      insert_count  <= insert_count + {31'd0, stat_insert};
      post_count    <= post_count + {31'd0, stat_post};
      hit_count     <= hit_count + {31'd0, stat_hit};
      flagged_count <= flagged_count + {31'd0, stat_flagged};
    end
  end

  // Snapshot registers
  // No reset, so a core reset never changes them under an AHB read
  always_ff @(posedge clk) begin
    if (snap_take) begin
      insert_snapshot  <= insert_count;
      post_snapshot    <= post_count;
      hit_snapshot     <= hit_count;
      flagged_snapshot <= flagged_count;
      live_snapshot    <= live_count;
    end
  end

  // Status sources
  // Registered before the crossing, so no combinational glitch reaches a
  // synchronizer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      window_stall_core <= 1'b0;
      seq_error_core    <= 1'b0;
      rebuilding_core   <= 1'b0;
      insert_stall_core <= 1'b0;
    end else begin
      window_stall_core <= window_stall;
      seq_error_core    <= seq_error;
      rebuilding_core   <= rebuilding;
      insert_stall_core <= insert_stall;
    end
  end

endmodule
