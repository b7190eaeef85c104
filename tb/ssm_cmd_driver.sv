// ======================================================================
// ssm_cmd_driver.sv
// Command stream sender and reset sequencer
// ======================================================================

module ssm_cmd_driver (
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,

  output logic [63:0]   tdata,
  output logic          tlast,
  output logic          tvalid,
  input  logic          tready,

  input  int            records_received,
  input  int            reads_pending,
  input  int            writes_pending,
  input  logic          read_in_burst,
  input  logic          state_write_active,
  input  logic          cpl_tvalid,
  input  logic          cpl_tready,

  output logic          reset_request,
  output int            reset_length,

  // Reset cut: the word sent first after the reset, offered also in the
  // cycle in which rst_n falls
  input  logic          cut_offer,
  output logic          cut_available,
  output int            cpl_mode,
  output logic          stream_done,
  output int            position,
  output int            errors
);

  // ------------------------------------------------------------------
  // Stream operations
  // ------------------------------------------------------------------
  localparam int OP_WORD  = 0;
  localparam int OP_WAIT  = 1;
  localparam int OP_IDLE  = 2;
  localparam int OP_RESET = 3;
  localparam int OP_READY = 4;

  localparam int WHEN_NOW         = 0;
  localparam int WHEN_READS       = 1;
  localparam int WHEN_WRITES      = 2;
  localparam int WHEN_RECORD      = 3;
  localparam int WHEN_READ_BURST  = 4;
  localparam int WHEN_STATE_WRITE = 5;

  typedef struct {
    int          kind;
    longint      first;
    longint      second;
    bit [63:0]   data;
  } operation_t;

  operation_t  operations[$];
  string       test_name;
  int          stall_percent;
  int unsigned seed;
  int unsigned random_state;
  int          index;
  int          count;
  bit          sending;
  bit          timing;
  bit          resetting;
  int          ready_timer;
  logic [63:0] tdata_q;
  logic        tlast_q;
  logic        tvalid_q;
  logic [63:0] cut_data;
  logic        cut_last;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && (next_random() % 100) < stall_percent;
  endfunction

  task automatic load_stream();
    string      path;
    string      line;
    int         handle;
    int         fields;
    operation_t operation;
    longint     kind;
    longint     first;
    longint     second;
    longint     third;
    path = $sformatf("tests/cases/%s/stream.hex", test_name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "/" || line[0] == "#")
        continue;
      first  = 0;
      second = 0;
      third  = 0;
      fields = $sscanf(line, "%h %h %h %h", kind, first, second, third);
      if (fields != 4) begin
        $display("ERROR: %s: cannot read line '%s'", path, line);
        errors++;
        continue;
      end
      operation.kind   = int'(kind);
      operation.first  = first;
      operation.second = second;
      operation.data   = third;
      operations.push_back(operation);
    end
    $fclose(handle);
  endtask

  initial begin
    errors        = 0;
    index         = 0;
    count         = 0;
    sending       = 1'b0;
    timing        = 1'b0;
    resetting     = 1'b0;
    ready_timer   = 0;
    tvalid_q      = 1'b0;
    tlast_q       = 1'b0;
    tdata_q       = '0;
    cut_available = 1'b0;
    cut_data      = '0;
    cut_last      = 1'b0;
    reset_request = 1'b0;
    reset_length  = 0;
    cpl_mode      = 0;
    stream_done   = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h85eb_ca6b ^ (seed * 32'h0001_0193);
    if (random_state == 0)
      random_state = 1;
    load_stream();
    $display("driver: %0d stream operations", operations.size());
  end

  function automatic bit condition_met(int when);
    case (when)
      WHEN_NOW:         return 1'b1;
      WHEN_READS:       return reads_pending > 0;
      WHEN_WRITES:      return writes_pending > 0;
      WHEN_RECORD:      return cpl_tvalid && !cpl_tready;
      WHEN_READ_BURST:  return read_in_burst;
      WHEN_STATE_WRITE: return state_write_active;
      default:          return 1'b0;
    endcase
  endfunction

  // A packet cut by a reset is abandoned, and sending goes on with the
  // first word of the next packet.
  function automatic void skip_packet();
    while (index < operations.size() && operations[index].kind == OP_WORD) begin
      index++;
      if (operations[index - 1].first != 0)
        break;
    end
  endfunction

  // First word after the requested reset
  function automatic void next_word();
    cut_available = 1'b0;
    for (int place = index + 1; place < operations.size(); place++) begin
      if (operations[place].kind == OP_READY)
        continue;
      if (operations[place].kind == OP_WORD) begin
        cut_available = 1'b1;
        cut_data      = 64'(operations[place].second);
        cut_last      = operations[place].first != 0;
      end
      break;
    end
  endfunction

  // ------------------------------------------------------------------
  // Operation sequencer
  // ------------------------------------------------------------------
  task automatic step();
    for (int guard = 0; guard < 64; guard++) begin
      operation_t operation;
      if (index >= operations.size()) begin
        stream_done <= 1'b1;
        return;
      end
      operation = operations[index];
      case (operation.kind)
        OP_WORD: begin
          if (stall())
            return;
          tdata_q  <= 64'(operation.second);
          tlast_q  <= operation.first != 0;
          tvalid_q <= 1'b1;
          sending = 1'b1;
          return;
        end
        OP_WAIT: begin
          if (records_received < operation.first)
            return;
          index++;
        end
        OP_IDLE: begin
          if (!timing) begin
            timing = 1'b1;
            count  = int'(operation.first);
          end
          if (count > 0) begin
            count--;
            return;
          end
          timing = 1'b0;
          index++;
        end
        OP_RESET: begin
          if (!timing) begin
            if (!condition_met(int'(operation.first)))
              return;
            timing = 1'b1;
            count  = int'(operation.second);
          end
          if (count > 0) begin
            count--;
            return;
          end
          timing = 1'b0;
          reset_length  <= int'(operation.data);
          reset_request <= 1'b1;
          resetting = 1'b1;
          next_word();
          $display("driver: cycle %0d: reset requested (condition %0d, %0d reads and %0d writes pending)",
                   cycle, operation.first, reads_pending, writes_pending);
          return;
        end
        OP_READY: begin
          cpl_mode    <= int'(operation.first);
          ready_timer = int'(operation.second);
          index++;
        end
        default: begin
          $display("ERROR: driver: unknown stream operation %0d", operation.kind);
          errors++;
          index++;
        end
      endcase
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      timing = 1'b0;
      cut_available = 1'b0;
      if (resetting) begin
        resetting = 1'b0;
        index++;
      end else if (sending) begin
        sending = 1'b0;
        skip_packet();
      end
    end else begin
      reset_request <= 1'b0;
      if (ready_timer > 0) begin
        ready_timer--;
        if (ready_timer == 0)
          cpl_mode <= 0;
      end
      if (sending && tvalid_q && tready) begin
        sending = 1'b0;
        index++;
      end
      if (!sending) begin
        tvalid_q <= 1'b0;
        if (!resetting)
          step();
      end
    end
  end

  assign position = index;
  assign tvalid   = tvalid_q | (cut_offer & cut_available);
  assign tdata    = cut_offer & cut_available ? cut_data : tdata_q;
  assign tlast    = cut_offer & cut_available ? cut_last : tlast_q;

endmodule
