// ============================================================================
// umq_tb_pkg.sv : testbench random source, keys and scenario reader
// ============================================================================

package umq_tb_pkg;

  import umq_pkg::*;

  // Masks of each filter class
  localparam logic [KEY_W-1:0] MASK_EXACT  = 64'h0000_0000_0000_0000;
  localparam logic [KEY_W-1:0] MASK_TAG    = 64'h0000_0000_0FFF_FFF0;
  localparam logic [KEY_W-1:0] MASK_SOURCE = 64'h0000_FFFF_F000_0000;
  localparam logic [KEY_W-1:0] MASK_ALL    = 64'hFFFF_FFFF_FFFF_FFFF;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT  = 12'h00C;
  localparam logic [11:0] REG_INSERTS   = 12'h010;
  localparam logic [11:0] REG_POSTS     = 12'h014;
  localparam logic [11:0] REG_HITS      = 12'h018;
  localparam logic [11:0] REG_FLAGGED   = 12'h01C;
  localparam logic [11:0] REG_LIVE      = 12'h020;

  localparam int STATUS_CORE_RESET   = 0;
  localparam int STATUS_WINDOW_STALL = 1;
  localparam int STATUS_SEQ_ERROR    = 2;
  localparam int STATUS_REBUILDING   = 3;
  localparam int STATUS_CTRL_BUSY    = 4;
  localparam int STATUS_SNAP_BUSY    = 5;
  localparam int STATUS_INSERT_STALL = 6;

  // Flagged post to answer behind misses at half the answer rate: a one-row
  // scan, then eight answers taken at the port before its place
  localparam int FLAGGED_WAIT_LIMIT = 40;

  localparam logic [31:0] ID_VALUE   = 32'h554D_5100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;

  function automatic logic [KEY_W-1:0] make_key(logic [15:0] context_id, logic [19:0] source, logic [23:0] tag,
                                                logic [3:0] traffic_class);
    return {context_id, source, tag, traffic_class};
  endfunction

  // xorshift64*, so that a run repeats whatever seeds the simulator's own generator
  class umq_random;

    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // One line of a scenario file
  typedef struct {
    int                delay;
    bit                is_stall;
    int                stall;
    bit                is_post;
    logic [KEY_W-1:0]  key;
    logic [KEY_W-1:0]  mask;
    logic [DESC_W-1:0] desc;
  } scenario_op_t;

  // Reads "<delay> ins <key> <desc>", "<delay> post <key> <mask>" and
  // "<delay> stall <cycles>" lines; '#' starts a comment
  function automatic int read_scenario(string path, ref scenario_op_t ops[$], output string complaint);
    int           file;
    int           line_number;
    int           fields;
    string        line;
    string        body;
    string        kind;
    bit           blank;
    int           delay;
    logic [63:0]  first;
    logic [63:0]  second;
    scenario_op_t op;
    complaint = "";
    ops.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      complaint = $sformatf("cannot open %s", path);
      return 0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      body = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") begin
          break;
        end
        body = {body, string'(line[i])};
      end
      blank = 1;
      for (int i = 0; i < body.len(); i++) begin
        if (body[i] != " " && body[i] != "\t" && body[i] != "\n" && body[i] != "\r") begin
          blank = 0;
        end
      end
      if (blank) begin
        continue;
      end

      // The kind is read alone first, because $sscanf in the Verilator
      // build gives -1 for a line with fewer fields than its format.
      kind   = "";
      fields = $sscanf(body, "%d %s", delay, kind);
      if (fields != 2) begin
        complaint = $sformatf("%s:%0d: cannot read '%s'", path, line_number, body);
        $fclose(file);
        return 0;
      end
      op.is_stall = kind == "stall";
      op.stall    = 0;
      if (op.is_stall) begin
        fields = $sscanf(body, "%d %s %d", delay, kind, op.stall);
        if (fields != 3 || delay < 0 || op.stall <= 0) begin
          complaint = $sformatf("%s:%0d: cannot read '%s'", path, line_number, body);
          $fclose(file);
          return 0;
        end
        op.delay   = delay;
        op.is_post = 0;
        op.key     = '0;
        op.mask    = '0;
        op.desc    = '0;
        ops.push_back(op);
        continue;
      end
      fields = $sscanf(body, "%d %s %h %h", delay, kind, first, second);
      if (fields != 4 || delay < 0 || (kind != "ins" && kind != "post")) begin
        complaint = $sformatf("%s:%0d: cannot read '%s'", path, line_number, body);
        $fclose(file);
        return 0;
      end
      op.delay   = delay;
      op.is_post = kind == "post";
      op.key     = first;
      op.mask    = op.is_post ? second : '0;
      op.desc    = op.is_post ? '0 : second[DESC_W-1:0];
      ops.push_back(op);
    end
    $fclose(file);
    return ops.size();
  endfunction

endpackage
