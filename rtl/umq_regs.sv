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
  input  logic        rebuilding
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

  // Quiet time after a fabric reset, see the settle counter
  localparam logic [1:0]  SETTLE_CYCLES        = 2'd3;

  // ==========================================================================
  // hclk domain
  // ==========================================================================

  logic        address_taken;
  logic        phase_write;
  logic        phase_read;
  logic [9:0]  phase_word;
  logic        write_ctrl;
  logic        write_snapshot;

  logic [1:0]  settle_count;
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

  logic        core_reset_n_hclk;
  logic        core_reset_hclk;
  logic        window_stall_hclk;
  logic        seq_error_hclk;
  logic        rebuilding_hclk;
  logic [5:0]  status;
  logic        statistics_open;
  logic [31:0] read_value;

  // clk-domain registers read or synchronized here
  logic        ctrl_acknowledge;
  logic        snap_acknowledge;
  logic        window_stall_core;
  logic        seq_error_core;
  logic        rebuilding_core;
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
    .WIDTH (4)
  ) u_status_sync (
    .clk (hclk),
    .d   ({rebuilding_core, seq_error_core, window_stall_core, core_reset_n}),
    .q   ({rebuilding_hclk, seq_error_hclk, window_stall_hclk, core_reset_n_hclk})
  );

  assign core_reset_hclk = ~core_reset_n_hclk;

  umq_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   ({snap_acknowledge, ctrl_acknowledge}),
    .q   ({snap_acknowledge_hclk, ctrl_acknowledge_hclk})
  );

  // Settle counter
  // A fabric reset drops a request that the clk side may still be taking,
  // and its acknowledge may still arrive. No request starts until that
  // acknowledge has had time to show, so it is never taken for a new one.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settling) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign settling = settle_count != 2'd0;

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
  assign snap_idle  = ~snap_request & ~snap_acknowledge_hclk & ~settling;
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

  // Read data
  // The snapshot registers are clk flops, read only while no snapshot
  // request can change them and the core is out of reset. A read that meets
  // the first hclk cycles of a core reset, before CORE_RESET shows, can
  // still see them clearing.
  assign status = {snap_busy, ctrl_busy, rebuilding_hclk, seq_error_hclk, window_stall_hclk, core_reset_hclk};

  assign statistics_open = ~snap_busy & ~core_reset_hclk;

  always_comb begin
    case (phase_word)
      ID_OFFSET[11:2]:            read_value = ID_VALUE;
      CTRL_OFFSET[11:2]:          read_value = {29'd0, ctrl_value};
      STATUS_OFFSET[11:2]:        read_value = {26'd0, status};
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
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ctrl_core <= CTRL_RESET;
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
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      insert_snapshot  <= 32'd0;
      post_snapshot    <= 32'd0;
      hit_snapshot     <= 32'd0;
      flagged_snapshot <= 32'd0;
      live_snapshot    <= 13'd0;
    end else if (snap_take) begin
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
    end else begin
      window_stall_core <= window_stall;
      seq_error_core    <= seq_error;
      rebuilding_core   <= rebuilding;
    end
  end

endmodule
