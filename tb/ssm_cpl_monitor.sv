// ======================================================================
// ssm_cpl_monitor.sv
// Completion record receiver and checker
// ======================================================================

module ssm_cpl_monitor (
  input  logic          clk,
  input  logic          rst_n,
  input  int            epoch,
  input  longint        cycle,

  input  logic [31:0]   cpl_tdata,
  input  logic          cpl_tlast,
  input  logic          cpl_tvalid,
  output logic          cpl_tready,
  input  int            cpl_mode,
  // Reset cut: ready in the cycle in which rst_n falls
  input  logic          cut_ready,

  input  logic [63:0]   cmd_tdata,
  input  logic          cmd_tlast,
  input  logic          cmd_tvalid,
  input  logic          cmd_tready,

  output int            records_received,
  output logic          records_done,
  output int            errors
);

  int message_limit;

  typedef struct {
    int          epoch;
    bit          required;
    bit [31:0]   record;
  } expected_t;

  expected_t   expected[$];
  string       test_name;
  int          stall_percent;
  int unsigned seed;
  int unsigned random_state;
  int          next;
  int          message_count;
  bit          packet_start;
  longint      start_cycle[int];
  int          start_chunks[int];
  logic        ready_q;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string text);
    errors++;
    message_count++;
    if (message_count <= message_limit)
      $display("ERROR: cycle %0d: completion: %s", cycle, text);
  endfunction

  task automatic load_records();
    string     path;
    string     line;
    int        handle;
    expected_t entry;
    int        interval;
    int        required;
    bit [31:0] record;
    path = $sformatf("tests/cases/%s/records.hex", test_name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "/" || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h", interval, required, record) == 3) begin
        entry.epoch    = interval;
        entry.required = required != 0;
        entry.record   = record;
        expected.push_back(entry);
      end
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 8;
    errors           = 0;
    message_count    = 0;
    next             = 0;
    records_received = 0;
    packet_start     = 1'b1;
    ready_q          = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'hc2b2_ae35 ^ (seed * 32'h0001_0193);
    if (random_state == 0)
      random_state = 1;
    load_records();
    $display("monitor: %0d completion records expected", expected.size());
  end

  // Records of an earlier reset interval that never came are allowed
  // only where the case marks them as lost with that reset.
  function automatic void pass_lost_records();
    while (next < expected.size() && expected[next].epoch < epoch) begin
      if (expected[next].required)
        fail($sformatf("record 0x%08h expected before reset %0d never came", expected[next].record, epoch));
      next++;
    end
  endfunction

  function automatic string describe(bit [31:0] record);
    string text;
    text = $sformatf("tag 0x%04h", record[31:16]);
    if (record[4])
      text = {text, " overflow"};
    if (record[3])
      text = {text, " read_error"};
    if (record[2])
      text = {text, " write_error"};
    if (record[1])
      text = {text, " malformed"};
    if (record[0])
      text = {text, " done"};
    return text;
  endfunction

  always @(posedge clk) begin
    pass_lost_records();
    if (!rst_n) begin
      packet_start = 1'b1;
    end else begin
      // command start times
      if (cmd_tvalid && cmd_tready) begin
        if (packet_start && cmd_tdata[63:60] == 4'd2) begin
          start_cycle[int'(cmd_tdata[31:16])]  = cycle;
          start_chunks[int'(cmd_tdata[31:16])] = int'(cmd_tdata[47:32]);
        end
        packet_start = cmd_tlast;
      end

      // record check
      if (cpl_tvalid && cpl_tready) begin
        bit [31:0] record;
        int        tag;
        record = cpl_tdata;
        tag    = int'(record[31:16]);
        records_received++;
        pass_lost_records();
        if (next >= expected.size()) begin
          fail($sformatf("unexpected record 0x%08h (%s)", record, describe(record)));
        end else if (expected[next].epoch != epoch) begin
          fail($sformatf("unexpected record 0x%08h (%s), next one is due after reset %0d",
                         record, describe(record), expected[next].epoch));
        end else begin
          if (record != expected[next].record)
            fail($sformatf("record %0d mismatch, expected 0x%08h (%s), got 0x%08h (%s)", next,
                           expected[next].record, describe(expected[next].record), record, describe(record)));
          next++;
        end
        if (start_cycle.exists(tag) && !record[1])
          $display("completion: cycle %0d: %s after %0d cycles, %0d chunks", cycle, describe(record),
                   cycle - start_cycle[tag], start_chunks[tag]);
        else
          $display("completion: cycle %0d: %s", cycle, describe(record));
      end
    end

    case (cpl_mode)
      0:       ready_q <= 1'b1;
      1:       ready_q <= stall_percent == 0 || (next_random() % 100) >= stall_percent;
      default: ready_q <= 1'b0;
    endcase
  end

  assign records_done = next >= expected.size();
  assign cpl_tready   = ready_q | cut_ready;

  task automatic final_check();
    pass_lost_records();
    while (next < expected.size()) begin
      fail($sformatf("record 0x%08h (%s) never came", expected[next].record, describe(expected[next].record)));
      next++;
    end
  endtask

endmodule
