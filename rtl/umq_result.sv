// ============================================================================
// umq_result.sv : result queue and result port register
// ============================================================================

module umq_result
  import umq_pkg::*;
#(
  parameter int RESULT_COUNT_W = $clog2(RESQ_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      core_reset_n,
  input  logic                      test_enable,

  // Unflagged miss
  input  logic                      miss_write,
  input  logic [TAG_W-1:0]          miss_tag,

  // Scanned answer
  input  logic                      answer_write,
  input  logic                      answer_hit,
  input  logic [TAG_W-1:0]          answer_tag,
  input  logic [KEY_W-1:0]          answer_key,
  input  logic [DESC_W-1:0]         answer_desc,
  input  logic [SEQ_W-1:0]          answer_seq,

  // Result port
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic                      res_hit,
  output logic [TAG_W-1:0]          res_tag,
  output logic [KEY_W-1:0]          res_key,
  output logic [DESC_W-1:0]         res_desc,
  output logic [SEQ_W-1:0]          res_seq,

  // Occupancy
  output logic [RESULT_COUNT_W-1:0] result_count,
  output logic                      stat_hit
);

  typedef struct packed {
    logic              hit;
    logic [TAG_W-1:0]  tag;
    logic [KEY_W-1:0]  key;
    logic [DESC_W-1:0] desc;
    logic [SEQ_W-1:0]  seq;
  } answer_t;

  // The port register is the queue's first place, the buffer the rest.
  localparam int BUFFER_DEPTH   = RESQ_DEPTH - 1;
  localparam int POINTER_W      = $clog2(BUFFER_DEPTH);
  localparam int BUFFER_COUNT_W = $clog2(BUFFER_DEPTH + 1);

  answer_t                    scanned_answer;
  answer_t                    first_write;
  answer_t [BUFFER_DEPTH-1:0] buffer;
  answer_t                    port_next;
  logic [POINTER_W-1:0]       read_pointer;
  logic [POINTER_W-1:0]       write_pointer;
  logic [POINTER_W-1:0]       second_pointer;
  logic [BUFFER_COUNT_W-1:0]  buffer_count;
  logic [BUFFER_COUNT_W-1:0]  buffer_count_next;
  logic                       first_free;
  logic                       second_free;
  logic [BUFFER_DEPTH-1:0]    first_place;
  logic [BUFFER_DEPTH-1:0]    second_place;
  logic [1:0]                 write_count;
  logic                       buffer_empty;
  logic                       port_load;
  logic                       buffer_pop;
  logic                       result_pop;
  logic                       port_valid;
  logic                       port_hit;
  logic [TAG_W-1:0]           port_tag;
  logic [KEY_W-1:0]           port_key;
  logic [DESC_W-1:0]          port_desc;
  logic [SEQ_W-1:0]           port_seq;

  // Writes of this cycle
  // A miss and a scanned answer may arrive together, the miss first. A miss
  // carries the selector's fields as they stand, and the port register
  // clears the fields of every answer without a hit, so that miss_write
  // selects only the tag and the hit bit of a place.
  assign scanned_answer = {answer_hit, answer_tag, answer_key, answer_desc, answer_seq};
  assign first_write    = {answer_hit & ~miss_write, miss_write ? miss_tag : answer_tag,
                           answer_key, answer_desc, answer_seq};
  assign write_count    = 2'(miss_write) + 2'(answer_write);
  assign buffer_empty   = buffer_count == '0;

  // Buffer
  // Every write enters the buffer. When the buffer is empty and the port
  // register loads, the first write goes straight on to the port and the
  // read pointer steps over it, so res_ready never reaches the buffer. The
  // two places after the write pointer are written whenever they are free,
  // so their enables are flops set from the count. The pointers decide
  // which of them hold answers.
  assign second_pointer = step(write_pointer);

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      first_place[e]  = first_free & (write_pointer == POINTER_W'(e));
      second_place[e] = second_free & (second_pointer == POINTER_W'(e));
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_place
    logic    place_clock;
    answer_t place_answer;

    umq_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (first_place[e] | second_place[e]),
      .test_enable (test_enable),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge place_clock) begin
      place_answer <= first_place[e] ? first_write : scanned_answer;
    end

    assign buffer[e] = place_answer;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      buffer_count  <= '0;
      first_free    <= 1'b1;
      second_free   <= 1'b1;
    end else begin
      if (buffer_pop) begin
        read_pointer <= step(read_pointer);
      end
      if (write_count == 2'd1) begin
        write_pointer <= second_pointer;
      end else if (write_count == 2'd2) begin
        write_pointer <= step(second_pointer);
      end
      buffer_count <= buffer_count_next;
      first_free   <= buffer_count_next < BUFFER_COUNT_W'(BUFFER_DEPTH);
      second_free  <= buffer_count_next < BUFFER_COUNT_W'(BUFFER_DEPTH - 1);
    end
  end

  assign buffer_count_next = buffer_count + BUFFER_COUNT_W'(write_count) - BUFFER_COUNT_W'(buffer_pop);

  // Port register
  // res_ready reaches only the flops of this unit.
  assign port_load  = ~port_valid | res_ready;
  assign buffer_pop = port_load & (~buffer_empty | write_count != 2'd0);
  assign port_next  = buffer_empty ? first_write : buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_tag  <= port_next.tag;
      port_key  <= port_next.hit ? port_next.key : '0;
      port_desc <= port_next.hit ? port_next.desc : '0;
      port_seq  <= port_next.hit ? port_next.seq : '0;
    end
  end

  // res_hit is reset so that no result output is unknown after a reset.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      port_valid <= 1'b0;
      port_hit   <= 1'b0;
      stat_hit   <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= ~buffer_empty | write_count != 2'd0;
        port_hit   <= port_next.hit & (~buffer_empty | write_count != 2'd0);
      end
      stat_hit <= result_pop & port_hit;
    end
  end

  // Result port
  assign res_valid  = port_valid & core_reset_n;
  assign res_hit    = port_hit;
  assign res_tag    = port_tag;
  assign res_key    = port_key;
  assign res_desc   = port_desc;
  assign res_seq    = port_seq;
  assign result_pop = res_valid & res_ready;

  // Occupancy register
  // res_ready ends in this flop at the east edge, so the sequencer sees an
  // answer taken at the port one cycle late and counts its place until then.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_count <= '0;
    end else begin
      result_count <= result_count + RESULT_COUNT_W'(write_count) - RESULT_COUNT_W'(result_pop);
    end
  end

  // Pointer step around the buffer
  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(BUFFER_DEPTH - 1)) ? '0 : pointer + 1'b1;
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

  result_no_overflow : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    result_count + RESULT_COUNT_W'(write_count) - RESULT_COUNT_W'(result_pop) <= RESULT_COUNT_W'(RESQ_DEPTH));

  result_count_exact : assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    result_count == RESULT_COUNT_W'(port_valid) + RESULT_COUNT_W'(buffer_count));

endmodule
