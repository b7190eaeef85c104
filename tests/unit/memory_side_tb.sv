// ======================================================================
// memory_side_tb.sv
// Decoder, loader, writer and completion unit testbench
// ======================================================================

module memory_side_tb;
  import ssm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint TIMEOUT = 600000;

  // ----------------------------------------------------------------------
  // Clock, reset and decay phase
  // ----------------------------------------------------------------------
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   rst_sync_n;
  logic   test_mode = 1'b0;
  logic   decay_phase_odd;
  longint cycle = 0;
  int     errors = 0;
  int     fault = 0;

  always #0.5 clk = ~clk;

  ssm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Port strips leave reset with the rest of the engine here
  logic cmd_port_rst_n, cpl_port_rst_n;
  logic ar_port_rst_n, r_port_rst_n, aw_port_rst_n, w_port_rst_n, b_port_rst_n;

  assign cmd_port_rst_n = rst_sync_n;
  assign cpl_port_rst_n = rst_sync_n;
  assign ar_port_rst_n  = rst_sync_n;
  assign r_port_rst_n   = rst_sync_n;
  assign aw_port_rst_n  = rst_sync_n;
  assign w_port_rst_n   = rst_sync_n;
  assign b_port_rst_n   = rst_sync_n;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_sync_n) begin
      decay_phase_odd <= 1'b0;
    end else begin
      decay_phase_odd <= ~decay_phase_odd;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Bench settings, changed between the functional and the budget run
  int latency_min   = 20;
  int latency_max   = 220;
  int axi_percent   = 70;
  int side_percent  = 70;
  int pass_one_time = 200;
  int pass_two_time = 400;
  bit budget_mode   = 1'b0;
  bit trace         = 1'b0;

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------
  logic [63:0]        s_axis_cmd_tdata;
  logic               s_axis_cmd_tlast;
  logic               s_axis_cmd_tvalid = 1'b0;
  logic               s_axis_cmd_tready;
  logic               cmd_valid;
  logic               cmd_ready;
  command_t           cmd;
  logic [1:0]         cmd_id;
  logic               cpl_push_valid;
  logic [18:0]        cpl_push;
  logic               cpl_id_free;
  logic [31:0]        m_axis_cpl_tdata;
  logic               m_axis_cpl_tlast;
  logic               m_axis_cpl_tvalid;
  logic               m_axis_cpl_tready = 1'b0;
  logic               ovf_set_valid = 1'b0;
  logic [1:0]         ovf_set_id = 2'd0;
  logic               rderr_set_valid;
  logic [1:0]         rderr_set_id;
  logic               wr_done_valid;
  logic [1:0]         wr_done_id;
  logic               wr_done_error;

  logic               pass_valid;
  logic               pass_ready = 1'b0;
  pass_t              pass;
  logic [1:0]         set_release = 2'b00;
  logic [1:0]         set_owner_loader;
  logic [1:0]         loader_x_we;
  logic [1:0][7:0]    loader_x_addr;
  logic [1:0][255:0]  loader_x_wdata;
  logic [1:0]         loader_b_we;
  logic [1:0]         loader_b_re;
  logic [1:0][7:0]    loader_b_addr;
  logic [1:0][63:0]   loader_b_wdata;
  logic [1:0][63:0]   bbuf_read_data;
  logic [1:0]         loader_c_we;
  logic [1:0][7:0]    loader_c_addr;
  logic [1:0][63:0]   loader_c_wdata;
  logic               loader_decay_enable;
  logic               loader_decay_write;
  logic [6:0]         loader_decay_address;
  logic [63:0]        loader_decay_wdata;
  logic [63:0]        decay_read_data;
  logic               fwd_valid;
  logic               fwd_ready = 1'b0;
  logic [2:0]         fwd_tile;
  logic [1:0]         fwd_kind;
  logic [3:0]         fwd_index;
  logic [63:0]        fwd_data;
  logic               init_valid;
  logic               init_ready = 1'b0;
  logic [5:0]         init_index;
  logic [511:0]       init_data;
  logic               slot7_free = 1'b1;

  logic               rd_request_valid;
  logic               rd_request_ready;
  logic [2:0]         rd_request_stream;
  logic [33:0]        rd_request_address;
  logic [3:0]         rd_request_length;
  logic               rd_beat_valid;
  logic               rd_beat_take;
  logic [2:0]         rd_beat_stream;
  logic [511:0]       rd_beat_data;
  logic               rd_beat_error;
  logic [4:0]         rd_stream_space;
  logic               wr_address_valid;
  logic               wr_address_ready;
  logic               wr_address_stream;
  logic [33:0]        wr_address;
  logic [3:0]         wr_address_length;
  logic               wr_data_valid;
  logic               wr_data_ready;
  logic [511:0]       wr_data;
  logic [63:0]        wr_strobe;
  logic               wr_data_last;
  logic               wr_response_valid;
  logic               wr_response_stream;
  logic               wr_response_error;

  logic               out_valid = 1'b0;
  logic               out_ready;
  logic [39:0]        out_address;
  logic [255:0]       out_data;
  logic [1:0]         out_command_id;
  logic               fstate_valid = 1'b0;
  logic               fstate_ready;
  logic [39:0]        fstate_address;
  logic [511:0]       fstate_data;
  logic               fstate_last;
  logic [1:0]         fstate_command_id;
  logic               cmd_end_valid = 1'b0;
  logic               cmd_end_ready;
  logic [1:0]         cmd_end_id;
  logic               out_credit_return;

  logic [3:0]         m_axi_arid;
  logic [39:0]        m_axi_araddr;
  logic [7:0]         m_axi_arlen;
  logic [2:0]         m_axi_arsize;
  logic [1:0]         m_axi_arburst;
  logic               m_axi_arvalid;
  logic               m_axi_arready = 1'b0;
  logic [3:0]         m_axi_rid;
  logic [511:0]       m_axi_rdata;
  logic [1:0]         m_axi_rresp;
  logic               m_axi_rlast;
  logic               m_axi_rvalid = 1'b0;
  logic               m_axi_rready;
  logic [3:0]         m_axi_awid;
  logic [39:0]        m_axi_awaddr;
  logic [7:0]         m_axi_awlen;
  logic [2:0]         m_axi_awsize;
  logic [1:0]         m_axi_awburst;
  logic               m_axi_awvalid;
  logic               m_axi_awready = 1'b0;
  logic [511:0]       m_axi_wdata;
  logic [63:0]        m_axi_wstrb;
  logic               m_axi_wlast;
  logic               m_axi_wvalid;
  logic               m_axi_wready = 1'b0;
  logic [3:0]         m_axi_bid;
  logic [1:0]         m_axi_bresp;
  logic               m_axi_bvalid = 1'b0;
  logic               m_axi_bready;

  ssm_cmd_decoder   u_decoder    (.*);
  ssm_completion    u_completion (.*);
  ssm_loader        u_loader     (.*);
  ssm_axi_manager   u_manager    (.*);
  ssm_output_writer u_writer     (.*);

  // ----------------------------------------------------------------------
  // Memory
  // ----------------------------------------------------------------------
  logic [511:0] memory [longint];
  bit           read_error_beat [longint];
  bit           write_error_beat [longint];

  function automatic logic [511:0] fill_pattern(input longint index);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = 32'h5A00_0000 ^ (32'(index) * 32'd2654435761) ^ 32'(word);
    end
    return value;
  endfunction

  function automatic logic [511:0] beat_at(input longint index);
    if (memory.exists(index)) begin
      return memory[index];
    end
    return fill_pattern(index);
  endfunction

  function automatic logic [15:0] read16(input longint address);
    logic [511:0] beat;
    beat = beat_at(address >>> 6);
    return beat[8*(address & 63) +: 16];
  endfunction

  function automatic logic [31:0] read32(input longint address);
    logic [511:0] beat;
    beat = beat_at(address >>> 6);
    return beat[8*(address & 63) +: 32];
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Negative normal decays in [-0.5, 0), so no sum cancels
  function automatic logic [31:0] random_decay();
    return {1'b1, 8'(100 + ($urandom % 26)), 23'($urandom)};
  endfunction

  // ----------------------------------------------------------------------
  // Reference arithmetic
  // ----------------------------------------------------------------------
  // A double sum of two singles rounded once to single is the correctly
  // rounded single sum. Operands and results here are normal or zero.
  function automatic real value32(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      wide = {bits[31], 63'd0};
    end else begin
      wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'd0};
    end
    return $bitstoreal(wide);
  endfunction

  function automatic logic [31:0] single(input real value);
    logic [63:0] wide;
    logic [23:0] kept;
    logic [28:0] rest;
    int          exponent;
    wide     = $realtobits(value);
    exponent = int'(wide[62:52]) - 1023 + 127;
    kept     = {1'b1, wide[51:29]};
    rest     = wide[28:0];
    if (wide[62:0] == 63'd0) begin
      return {wide[63], 31'd0};
    end
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) begin
      kept = kept + 24'd1;
      if (kept == 24'd0) begin
        kept     = 24'h80_0000;
        exponent = exponent + 1;
      end
    end
    if (exponent < 1) begin
      return {wide[63], 31'd0};
    end
    return {wide[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] add32(input logic [31:0] a, input logic [31:0] b);
    return single(value32(a) + value32(b));
  endfunction

  // E(v) of a nonpositive v: exactly 1.0 at zero, else exp(v) within 1e-5
  function automatic bit decay_matches(input logic [31:0] result, input logic [31:0] argument);
    real expected;
    real actual;
    if (argument[30:0] == 31'd0) begin
      return result == 32'h3F80_0000;
    end
    expected = $exp(value32(argument));
    actual   = value32(result);
    if (expected < 1.0e-37) begin
      return result == 32'd0;
    end
    return (actual > 0.0) && ((actual - expected) / expected < 1.0e-5)
        && ((expected - actual) / expected < 1.0e-5);
  endfunction

  // ----------------------------------------------------------------------
  // Commands and expected results
  // ----------------------------------------------------------------------
  typedef struct {
    int          chunks;
    logic [15:0] tag;
    bit          has_init;
    bit          has_final;
    longint      x_base;
    longint      b_base;
    longint      c_base;
    longint      a_base;
    longint      y_base;
    longint      init_base;
    longint      final_base;
    logic [9:0]  w_state;
    logic [9:0]  w_score;
    logic [9:0]  w_out;
    int          id;
    bit          zero_decays;
    bit          overflow;
    bit          read_error;
    bit          write_error;
  } bench_command_t;

  typedef struct {
    int  command;
    bit  pass_two;
    int  chunk;
    int  group_length;
    bit  first_group;
    bit  last_group;
    bit  last_pass;
    bit  c_forwarded;
    int  global;
  } bench_pass_t;

  bench_command_t commands [$];
  bench_pass_t    expected_passes [$];
  logic [31:0]    expected_records [$];
  int             record_commands [$];
  logic [64:0]    command_words [$];
  int             init_commands [$];
  logic [9:0]     window_state = 10'h3E0;
  logic [9:0]     window_score = 10'h3E0;
  logic [9:0]     window_out   = 10'h3E0;
  int             next_id = 0;
  longint         next_base = 64'h10_0000_0000;

  function automatic longint allocate(input longint bytes);
    longint base;
    base      = next_base;
    next_base = next_base + ((bytes + 4095) & ~64'd4095) + 4096;
    return base;
  endfunction

  task automatic send_config(input logic [9:0] w_out, input logic [9:0] w_score, input logic [9:0] w_state);
    command_words.push_back({1'b1, 4'd1, 30'd0, w_out, w_score, w_state});
    window_out   = w_out;
    window_score = w_score;
    window_state = w_state;
  endtask

  // Packet words are pushed raw; the expected record is pushed with them
  task automatic send_malformed(input logic [64:0] words [$]);
    foreach (words[index]) begin
      command_words.push_back(words[index]);
    end
    expected_records.push_back({words[0][31:16], 11'd0, 3'b000, 1'b1, 1'b1});
    record_commands.push_back(-1);
  endtask

  task automatic add_command(input int chunks, input logic [15:0] tag, input bit has_init,
                             input bit has_final, input bit zero_decays);
    bench_command_t command;
    int             index;
    bit             previous_pass_one;
    command.chunks      = chunks;
    command.tag         = tag;
    command.has_init    = has_init;
    command.has_final   = has_final;
    command.zero_decays = zero_decays;
    command.x_base      = allocate(8192 * chunks);
    command.b_base      = allocate(2048 * chunks);
    command.c_base      = allocate(2048 * chunks);
    command.a_base      = allocate(256 * chunks);
    command.y_base      = allocate(8192 * chunks);
    command.init_base   = has_init ? allocate(4096) : 64'h40;
    command.final_base  = has_final ? allocate(4096) : 64'h0;
    command.w_state     = window_state;
    command.w_score     = window_score;
    command.w_out       = window_out;
    command.id          = next_id;
    command.overflow    = 1'b0;
    command.read_error  = 1'b0;
    command.write_error = 1'b0;
    next_id             = (next_id + 1) % 4;

    // inputs
    for (longint beat = 0; beat < 128 * chunks; beat++) begin
      memory[(command.x_base >>> 6) + beat] = random_beat();
    end
    for (longint beat = 0; beat < 32 * chunks; beat++) begin
      memory[(command.b_base >>> 6) + beat] = random_beat();
      memory[(command.c_base >>> 6) + beat] = random_beat();
    end
    for (longint beat = 0; beat < 4 * chunks; beat++) begin
      logic [511:0] value;
      for (int word = 0; word < 16; word++) begin
        value[32*word +: 32] = zero_decays ? 32'd0 : random_decay();
      end
      memory[(command.a_base >>> 6) + beat] = value;
    end
    if (has_init) begin
      for (longint beat = 0; beat < 64; beat++) begin
        memory[(command.init_base >>> 6) + beat] = random_beat();
      end
    end

    index = commands.size();
    commands.push_back(command);
    if (has_init) begin
      init_commands.push_back(index);
    end

    // packet
    command_words.push_back({1'b0, 4'd2, 12'd0, 16'(chunks), tag, 14'd0, has_init, has_final});
    command_words.push_back({1'b0, 24'd0, 40'(command.x_base)});
    command_words.push_back({1'b0, 24'd0, 40'(command.b_base)});
    command_words.push_back({1'b0, 24'd0, 40'(command.c_base)});
    command_words.push_back({1'b0, 24'd0, 40'(command.a_base)});
    command_words.push_back({1'b0, 24'd0, 40'(command.y_base)});
    command_words.push_back({1'b0, 24'd0, 40'(command.init_base)});
    command_words.push_back({1'b1, 24'd0, 40'(command.final_base)});
    expected_records.push_back({tag, 11'd0, 3'b000, 1'b0, 1'b1});
    record_commands.push_back(index);

    // pass order of the engine specification, section 3.1
    previous_pass_one = 0;
    for (int group = 0; group * 8 < chunks; group++) begin
      int length;
      length = (chunks - 8 * group >= 8) ? 8 : chunks - 8 * group;
      for (int step = 0; step < 2 * length; step++) begin
        bench_pass_t entry;
        if (length == 8) begin
          entry.pass_two = (step == 7) || (step >= 9);
          entry.chunk    = (step == 7) ? 0 : ((step == 8) ? 7 : ((step >= 9) ? step - 8 : step));
        end else begin
          entry.pass_two = step >= length;
          entry.chunk    = entry.pass_two ? step - length : step;
        end
        entry.command      = index;
        entry.group_length = length;
        entry.first_group  = group == 0;
        entry.last_group   = (group + 1) * 8 >= chunks;
        entry.last_pass    = entry.last_group && step == 2 * length - 1;
        entry.c_forwarded  = entry.pass_two && previous_pass_one;
        entry.global       = 8 * group + entry.chunk;
        previous_pass_one  = !entry.pass_two;
        expected_passes.push_back(entry);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Command stream source
  // ----------------------------------------------------------------------
  bit command_holding = 1'b0;

  always @(posedge clk) begin
    if (command_holding && s_axis_cmd_tready) begin
      command_holding = 1'b0;
    end
    if (!command_holding && command_words.size() != 0 && chance(budget_mode ? 100 : side_percent)) begin
      {s_axis_cmd_tlast, s_axis_cmd_tdata} <= command_words.pop_front();
      command_holding = 1'b1;
    end
    s_axis_cmd_tvalid <= command_holding;
  end

  // ----------------------------------------------------------------------
  // Completion sink
  // ----------------------------------------------------------------------
  int records_seen = 0;

  always @(posedge clk) begin
    if (m_axis_cpl_tvalid && m_axis_cpl_tready) begin
      logic [31:0] expected;
      int          index;
      records_seen++;
      if (expected_records.size() == 0) begin
        fail($sformatf("unexpected completion record %h", m_axis_cpl_tdata));
      end else begin
        expected = expected_records.pop_front();
        index    = record_commands.pop_front();
        if (index >= 0) begin
          expected[CPL_OVERFLOW]    = commands[index].overflow;
          expected[CPL_READ_ERROR]  = commands[index].read_error;
          expected[CPL_WRITE_ERROR] = commands[index].write_error;
        end
        if (fault == 3) begin
          expected[CPL_DONE] = 1'b0;
        end
        if (m_axis_cpl_tdata !== expected || m_axis_cpl_tlast !== 1'b1) begin
          fail($sformatf("completion record %h, expected %h", m_axis_cpl_tdata, expected));
        end
      end
    end
    m_axis_cpl_tready <= chance(budget_mode ? 100 : side_percent);
  end

  // ----------------------------------------------------------------------
  // AXI read subordinate
  // ----------------------------------------------------------------------
  // One queue for all IDs: the first burst of an ID in it is that ID's
  // oldest, which keeps each ID in order.
  typedef struct {
    int     id;
    longint index;
    int     length;
    int     beat;
    longint ready;
  } read_burst_t;

  read_burst_t read_bursts [$];
  longint      read_last_ready [5] = '{default: 0};
  bit          read_holding = 1'b0;
  int          read_position = 0;
  int          reads_outstanding_max = 0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      read_bursts.delete();
      read_holding = 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_burst_t burst;
        burst.id = int'(m_axi_arid);
        if (burst.id > 4 || m_axi_arsize != 3'b110 || m_axi_arburst != 2'b01 || m_axi_araddr[5:0] != 6'd0) begin
          fail($sformatf("bad read address id %0d size %0d burst %0d address %h",
                         burst.id, m_axi_arsize, m_axi_arburst, m_axi_araddr));
        end else begin
          burst.index  = longint'(m_axi_araddr) >>> 6;
          burst.length = int'(m_axi_arlen);
          burst.beat   = 0;
          burst.ready  = cycle + longint'(latency_min)
                       + ((latency_max > latency_min) ? longint'($urandom % (latency_max - latency_min)) : 0);
          if (burst.ready <= read_last_ready[burst.id]) begin
            burst.ready = read_last_ready[burst.id] + 1;
          end
          read_last_ready[burst.id] = burst.ready;
          read_bursts.push_back(burst);
          if (read_bursts.size() > reads_outstanding_max) begin
            reads_outstanding_max = read_bursts.size();
          end
        end
      end

      if (read_holding && m_axi_rready) begin
        read_burst_t burst;
        burst = read_bursts[read_position];
        burst.beat++;
        if (burst.beat > burst.length) begin
          read_bursts.delete(read_position);
        end else begin
          read_bursts[read_position] = burst;
        end
        read_holding = 1'b0;
      end

      if (!read_holding && chance(budget_mode ? 100 : axi_percent)) begin
        int     candidates [$];
        bit     seen [5];
        longint earliest;
        earliest = 64'h7FFF_FFFF_FFFF_FFFF;
        seen     = '{default: 1'b0};
        candidates.delete();
        foreach (read_bursts[position]) begin
          read_burst_t burst;
          burst = read_bursts[position];
          if (!seen[burst.id]) begin
            seen[burst.id] = 1'b1;
            if (burst.ready <= cycle) begin
              if (budget_mode) begin
                if (burst.ready < earliest) begin
                  earliest = burst.ready;
                  candidates.delete();
                  candidates.push_back(position);
                end
              end else begin
                candidates.push_back(position);
              end
            end
          end
        end
        if (candidates.size() != 0) begin
          read_burst_t burst;
          longint      index;
          read_position = candidates[$urandom % candidates.size()];

          burst         = read_bursts[read_position];
          index         = burst.index + longint'(burst.beat);
          m_axi_rid   <= 4'(burst.id);
          m_axi_rdata <= beat_at(index);
          m_axi_rresp <= read_error_beat.exists(index) ? 2'b10 : 2'b00;
          m_axi_rlast <= burst.beat == burst.length;
          read_holding = 1'b1;
        end
      end
    end
    m_axi_rvalid  <= read_holding;
    m_axi_arready <= chance(budget_mode ? 100 : axi_percent);
  end

  // ----------------------------------------------------------------------
  // AXI write subordinate
  // ----------------------------------------------------------------------
  typedef struct {
    int     id;
    longint index;
    int     length;
    int     beat;
    bit     error;
  } write_burst_t;

  typedef struct {
    int     id;
    bit     error;
    longint ready;
  } response_t;

  write_burst_t write_addresses [$];
  logic [576:0] write_beats [$];
  response_t    responses [$];
  longint       response_last [2] = '{default: 0};
  bit           response_holding = 1'b0;
  int           response_position = 0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      write_addresses.delete();
      write_beats.delete();
      responses.delete();
      response_holding = 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        write_burst_t burst;
        burst.id     = int'(m_axi_awid);
        burst.index  = longint'(m_axi_awaddr) >>> 6;
        burst.length = int'(m_axi_awlen);
        burst.beat   = 0;
        burst.error  = write_error_beat.exists(burst.index);
        if (m_axi_awsize != 3'b110 || m_axi_awburst != 2'b01 || m_axi_awaddr[5:0] != 6'd0
            || burst.id > 1 || burst.length != ((burst.id == 1) ? 15 : 0)) begin
          fail($sformatf("bad write address id %0d length %0d address %h", burst.id, burst.length, m_axi_awaddr));
        end
        write_addresses.push_back(burst);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        write_beats.push_back({m_axi_wlast, m_axi_wstrb, m_axi_wdata});
      end

      while (write_addresses.size() != 0 && write_beats.size() != 0) begin
        write_burst_t burst;
        logic [576:0] beat;
        logic [511:0] value;
        longint       index;
        burst = write_addresses[0];
        beat  = write_beats.pop_front();
        index = burst.index + longint'(burst.beat);
        value = beat_at(index);
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          if (beat[512 + byte_index]) begin
            value[8*byte_index +: 8] = beat[8*byte_index +: 8];
          end
        end
        memory[index] = value;
        if (burst.id == 0 && beat[575:512] != {{32{1'b1}}, 32'd0} && beat[575:512] != {32'd0, {32{1'b1}}}) begin
          fail($sformatf("output strobe %h", beat[575:512]));
        end
        if (beat[576] != (burst.beat == burst.length)) begin
          fail("wlast does not match the burst length");
        end
        burst.beat++;
        if (burst.beat > burst.length) begin
          response_t response;
          response.id    = burst.id;
          response.error = burst.error;
          response.ready = cycle + 5 + (budget_mode ? 20 : longint'($urandom % 150));
          if (response.ready <= response_last[response.id]) begin
            response.ready = response_last[response.id] + 1;
          end
          response_last[response.id] = response.ready;
          responses.push_back(response);
          void'(write_addresses.pop_front());
        end else begin
          write_addresses[0] = burst;
        end
      end

      if (response_holding && m_axi_bready) begin
        responses.delete(response_position);
        response_holding = 1'b0;
      end
      if (!response_holding) begin
        int candidates [$];
        bit seen [2];
        seen = '{default: 1'b0};
        candidates.delete();
        foreach (responses[position]) begin
          response_t response;
          response = responses[position];
          if (!seen[response.id]) begin
            seen[response.id] = 1'b1;
            if (response.ready <= cycle) begin
              candidates.push_back(position);
            end
          end
        end
        if (candidates.size() != 0) begin
          response_t response;
          response_position = candidates[$urandom % candidates.size()];
          response          = responses[response_position];
          m_axi_bid        <= 4'(response.id);
          m_axi_bresp      <= response.error ? 2'b10 : 2'b00;
          response_holding  = 1'b1;
        end
      end
    end
    m_axi_bvalid  <= response_holding;
    m_axi_awready <= chance(budget_mode ? 100 : axi_percent);
    m_axi_wready  <= chance(budget_mode ? 100 : axi_percent);
  end

  // ----------------------------------------------------------------------
  // Operand set and decay macro models
  // ----------------------------------------------------------------------
  localparam logic [63:0] POISON = 64'hDEAD_BEEF_DEAD_BEEF;

  logic [255:0] xbuf  [2][256];
  logic [63:0]  bbuf  [2][256];
  logic [63:0]  cbuf  [2][256];
  logic [63:0]  decay [128];

  task automatic poison_set(input int set);
    for (int address = 0; address < 256; address++) begin
      xbuf[set][address] = {4{POISON}};
      bbuf[set][address] = POISON;
      cbuf[set][address] = POISON;
    end
    for (int address = 32; address < 64; address++) begin
      decay[64 * set + address] = POISON;
    end
  endtask

  // The raw region is the loader's own and may be written before the
  // release, so it is poisoned when the load of the set starts.
  task automatic poison_raw(input int set);
    for (int address = 0; address < 32; address++) begin
      decay[64 * set + address] = POISON;
    end
  endtask

  initial begin
    poison_set(0);
    poison_set(1);
    poison_raw(0);
    poison_raw(1);
  end

  always @(posedge clk) begin
    if (u_loader.load_start) begin
      poison_raw(int'(u_loader.load_set));
    end
  end

  always @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (loader_x_we[set] || loader_b_we[set] || loader_b_re[set] || loader_c_we[set]) begin
        if (!set_owner_loader[set] || (pass_valid && pass.set == 1'(set))) begin
          fail($sformatf("loader access to set %0d that it does not own", set));
        end
      end
      if (loader_x_we[set]) begin
        xbuf[set][loader_x_addr[set]] = loader_x_wdata[set];
      end
      if (loader_b_we[set]) begin
        bbuf[set][loader_b_addr[set]] = loader_b_wdata[set];
      end
      if (loader_b_re[set]) begin
        bbuf_read_data[set] <= bbuf[set][loader_b_addr[set]];
      end
      if (loader_c_we[set]) begin
        cbuf[set][loader_c_addr[set]] = loader_c_wdata[set];
      end
    end
    if (loader_decay_enable) begin
      if (!decay_phase_odd) begin
        fail("loader used the decay port on an even cycle");
      end
      if (loader_decay_write) begin
        decay[loader_decay_address] = loader_decay_wdata;
      end else begin
        decay_read_data <= decay[loader_decay_address];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Forwarded loads
  // ----------------------------------------------------------------------
  logic [63:0] forward_word [8][16];
  bit          forward_word_seen [8][16];
  logic [63:0] forward_row [8][4];
  bit          forward_row_seen [8][4];

  task automatic clear_forwards();
    for (int tile = 0; tile < 8; tile++) begin
      for (int index = 0; index < 16; index++) begin
        forward_word_seen[tile][index] = 1'b0;
      end
      for (int row = 0; row < 4; row++) begin
        forward_row_seen[tile][row] = 1'b0;
      end
    end
  endtask

  initial begin
    clear_forwards();
  end

  always @(posedge clk) begin
    if (fwd_valid && fwd_ready) begin
      if (fwd_kind == LOAD_C_WORD) begin
        if (forward_word_seen[fwd_tile][fwd_index]) begin
          fail($sformatf("C word forwarded twice, tile %0d index %0d", fwd_tile, fwd_index));
        end
        forward_word_seen[fwd_tile][fwd_index] = 1'b1;
        forward_word[fwd_tile][fwd_index]      = fwd_data;
      end else if (fwd_kind == LOAD_ROW && fwd_index[3:2] == 2'd0) begin
        if (forward_row_seen[fwd_tile][fwd_index[1:0]]) begin
          fail($sformatf("row forwarded twice, tile %0d row %0d", fwd_tile, fwd_index));
        end
        forward_row_seen[fwd_tile][fwd_index[1:0]] = 1'b1;
        forward_row[fwd_tile][fwd_index[1:0]]      = fwd_data;
      end else begin
        fail($sformatf("bad forward kind %0d index %0d", fwd_kind, fwd_index));
      end
    end
    fwd_ready <= chance(budget_mode ? 100 : side_percent);
  end

  // ----------------------------------------------------------------------
  // Set contents check
  // ----------------------------------------------------------------------
  logic [31:0] model_sum  [64];
  logic [31:0] model_a;

  function automatic logic [15:0] tensor16(input longint base, input int global, input int token,
                                           input int row_bytes, input int element);
    return read16(base + longint'(row_bytes) * (64 * longint'(global) + token) + 2 * element);
  endfunction

  task automatic check_set(input bench_pass_t entry, input int set, input logic [31:0] chunk_decay);
    bench_command_t command;
    logic [255:0]   expected_x;
    logic [63:0]    expected;
    int             mismatches;
    command    = commands[entry.command];
    mismatches = 0;

    // x: 4s + g holds x[s][16g + m]
    for (int token = 0; token < 64; token++) begin
      for (int group = 0; group < 4; group++) begin
        for (int m = 0; m < 16; m++) begin
          expected_x[16*m +: 16] = tensor16(command.x_base, entry.global, token, 128, 16 * group + m);
        end
        if (xbuf[set][4 * token + group] !== expected_x) begin
          mismatches++;
        end
      end
    end

    // B and C
    if (!entry.pass_two) begin
      for (int half = 0; half < 2; half++) begin
        for (int token = 0; token < 64; token++) begin
          for (int m = 0; m < 4; m++) begin
            expected[16*m +: 16] = tensor16(command.b_base, entry.global, token, 32, 8 * half + m);
          end
          if (bbuf[set][64 * half + token] !== expected) begin
            mismatches++;
          end
          for (int m = 0; m < 4; m++) begin
            expected[16*m +: 16] = tensor16(command.b_base, entry.global, token, 32, 8 * half + 4 + m);
          end
          if (cbuf[set][64 * half + token] !== expected) begin
            mismatches++;
          end
        end
      end
    end else begin
      for (int n = 0; n < 16; n++) begin
        for (int q = 0; q < 16; q++) begin
          for (int m = 0; m < 4; m++) begin
            expected[16*m +: 16] = tensor16(command.b_base, entry.global, 4 * q + m, 32, n);
          end
          if (bbuf[set][16 * n + q] !== expected) begin
            mismatches++;
          end
        end
      end
      for (int token = 0; token < 64; token++) begin
        for (int w = 0; w < 4; w++) begin
          for (int m = 0; m < 4; m++) begin
            expected[16*m +: 16] = tensor16(command.c_base, entry.global, token, 32, 4 * w + m);
          end
          if (cbuf[set][4 * token + w] !== expected) begin
            mismatches++;
          end
        end
      end
    end

    // decays, running sums, end-decay factors and the chunk decay
    for (int token = 0; token < 64; token++) begin
      logic [31:0] decay_value;
      decay_value      = read32(command.a_base + 4 * (64 * longint'(entry.global) + token));
      model_sum[token] = add32((token == 0) ? 32'd0 : model_sum[token - 1], decay_value);
      if (decay[64 * set + token / 2][32 * (token % 2) +: 32] !== decay_value) begin
        mismatches++;
      end
    end
    for (int token = 0; token < 64; token++) begin
      logic [31:0] derived;
      derived = decay[64 * set + 32 + token / 2][32 * (token % 2) +: 32];
      if (entry.pass_two) begin
        if (derived !== model_sum[token]) begin
          mismatches++;
        end
      end else begin
        if (!decay_matches(derived, add32(model_sum[63], {~model_sum[token][31], model_sum[token][30:0]}))) begin
          mismatches++;
        end
        if (command.zero_decays && derived !== 32'h3F80_0000) begin
          mismatches++;
        end
      end
    end
    if (entry.pass_two ? (chunk_decay !== 32'd0) : !decay_matches(chunk_decay, model_sum[63])) begin
      fail($sformatf("chunk decay %h for S[63] %h", chunk_decay, model_sum[63]));
    end

    // forwarded block 0
    if (entry.c_forwarded) begin
      for (int tile = 0; tile < 8; tile++) begin
        for (int row = 0; row < 4; row++) begin
          int token;
          token = 4 * tile + row;
          for (int w = 0; w < 4; w++) begin
            for (int m = 0; m < 4; m++) begin
              expected[16*m +: 16] = tensor16(command.c_base, entry.global, token, 32, 4 * w + m);
            end
            if (!forward_word_seen[tile][4 * row + w] || forward_word[tile][4 * row + w] !== expected) begin
              mismatches++;
            end
          end
          if (!forward_row_seen[tile][row] || forward_row[tile][row] !== {26'd0, 6'(token), model_sum[token]}) begin
            mismatches++;
          end
        end
      end
      clear_forwards();
    end

    if (mismatches != 0) begin
      fail($sformatf("set %0d of command %0d chunk %0d pass %0d: %0d words differ",
                     set, entry.command, entry.global, entry.pass_two + 1, mismatches));
    end
  endtask

  // ----------------------------------------------------------------------
  // Lane model
  // ----------------------------------------------------------------------
  typedef struct {
    int          kind;
    longint      address;
    logic [255:0] data;
    int          command;
  } writer_job_t;

  localparam int JOB_OUTPUT = 0;
  localparam int JOB_FINAL  = 1;
  localparam int JOB_END    = 2;

  writer_job_t writer_jobs [$];
  logic [7:0]  expected_bytes [longint];
  longint      touched_beats [$];

  bit          lane_running = 1'b0;
  longint      lane_end = 0;
  int          lane_set = 0;
  bench_pass_t lane_pass;
  int          passes_done = 0;
  longint      lane_idle = 0;
  bit          lane_started = 1'b0;

  task automatic queue_outputs(input bench_pass_t entry);
    bench_command_t command;
    writer_job_t    job;
    command = commands[entry.command];
    for (int beat = 0; beat < 8; beat++) begin
      job.kind    = JOB_OUTPUT;
      job.address = command.y_base + 8192 * longint'(entry.global) + 128 * (8 * beat + 1) + 32 * (beat % 4);
      for (int word = 0; word < 8; word++) begin
        job.data[32*word +: 32] = $urandom;
      end
      job.command = entry.command;
      writer_jobs.push_back(job);
    end
    if (entry.last_pass) begin
      if (command.has_final) begin
        job.kind    = JOB_FINAL;
        job.address = command.final_base;
        job.command = entry.command;
        writer_jobs.push_back(job);
      end
      job.kind    = JOB_END;
      job.command = entry.command;
      writer_jobs.push_back(job);
    end
  endtask

  always @(posedge clk) begin
    set_release   <= 2'b00;
    ovf_set_valid <= 1'b0;
    if (!rst_sync_n) begin
      lane_running = 1'b0;
      lane_started = 1'b0;
    end else begin
      if (pass_valid && pass_ready) begin
        bench_pass_t    entry;
        bench_command_t command;
        if (expected_passes.size() == 0) begin
          fail("unexpected pass");
        end else begin
          entry   = expected_passes.pop_front();
          command = commands[entry.command];
          if (pass.pass_two !== entry.pass_two || pass.chunk !== 3'(entry.chunk)
              || pass.group_length !== 4'(entry.group_length) || pass.first_group !== entry.first_group
              || pass.last_group !== entry.last_group || pass.last_pass !== entry.last_pass
              || pass.c_forwarded !== entry.c_forwarded || pass.command_id !== 2'(command.id)
              || pass.has_init !== command.has_init || pass.has_final !== command.has_final
              || pass.w_state !== command.w_state || pass.w_score !== command.w_score
              || pass.w_out !== command.w_out
              || pass.y_base !== 40'(command.y_base + 8192 * longint'(entry.global))
              || pass.final_base !== 40'(command.final_base)) begin
            fail($sformatf("pass fields: command %0d chunk %0d pass %0d, got %p", entry.command, entry.global,
                           entry.pass_two + 1, pass));
            $display("  got two %0d chunk %0d length %0d first %0d last %0d lastpass %0d fwd %0d id %0d y %h", pass.pass_two, pass.chunk,
                     pass.group_length, pass.first_group, pass.last_group, pass.last_pass, pass.c_forwarded, pass.command_id, pass.y_base);
            $display("  exp two %0d chunk %0d length %0d first %0d last %0d lastpass %0d fwd %0d id %0d y %h", entry.pass_two, entry.chunk,
                     entry.group_length, entry.first_group, entry.last_group, entry.last_pass, entry.c_forwarded, command.id,
                     40'(command.y_base + 8192 * longint'(entry.global)));
          end
          if (fault == 1 && passes_done == 1) begin
            xbuf[pass.set][17][5] = ~xbuf[pass.set][17][5];
          end
          check_set(entry, int'(pass.set), pass.chunk_decay);
          if (command.overflow && entry.global == 0 && !entry.pass_two) begin
            ovf_set_valid <= 1'b1;
            ovf_set_id    <= 2'(command.id);
          end
          lane_running = 1'b1;
          lane_started = 1'b1;
          lane_set     = int'(pass.set);
          lane_pass    = entry;
          lane_end     = cycle + (entry.pass_two ? pass_two_time : pass_one_time);
        end
      end else if (lane_started && !lane_running && expected_passes.size() != 0) begin
        lane_idle++;
      end

      if (lane_running && cycle >= lane_end) begin
        set_release[lane_set] <= 1'b1;
        poison_set(lane_set);
        lane_running = 1'b0;
        passes_done++;
        if (lane_pass.pass_two) begin
          queue_outputs(lane_pass);
        end
      end
    end
    pass_ready <= !lane_running && chance(budget_mode ? 100 : side_percent);
  end

  // ----------------------------------------------------------------------
  // State side model: initial state and writes
  // ----------------------------------------------------------------------
  int     init_beats = 0;
  longint slot7_return = 0;
  int     credits = 32;
  bit     out_holding = 1'b0;
  bit     final_holding = 1'b0;
  int     final_beat = 0;

  always @(posedge clk) begin
    if (init_valid && init_ready) begin
      if (init_commands.size() == 0) begin
        fail("unexpected initial state beat");
      end else begin
        bench_command_t command;
        command = commands[init_commands[0]];
        if (init_index !== 6'(init_beats)
            || init_data !== beat_at((command.init_base >>> 6) + longint'(init_beats))) begin
          fail($sformatf("initial state beat %0d: index %0d data %h, expected %h from %h", init_beats, init_index,
                         init_data[31:0], beat_at((command.init_base >>> 6) + longint'(init_beats)), command.init_base));
        end
        init_beats++;
        if (init_beats == 64) begin
          init_beats = 0;
          void'(init_commands.pop_front());
          slot7_free   <= 1'b0;
          slot7_return = cycle + 300;
        end
      end
    end
    if (!slot7_free && cycle >= slot7_return) begin
      slot7_free <= 1'b1;
    end
    if (rd_request_valid && rd_request_ready && rd_request_stream == 3'd4 && !slot7_free) begin
      fail("initial state read while slot 7 is busy");
    end
    init_ready <= chance(budget_mode ? 100 : side_percent);
  end

  always @(posedge clk) begin
    cmd_end_valid <= 1'b0;
    if (out_credit_return) begin
      credits++;
    end
    if (out_holding && out_ready) begin
      out_holding = 1'b0;
      void'(writer_jobs.pop_front());
    end
    if (final_holding && fstate_ready) begin
      final_holding = 1'b0;
      final_beat++;
      if (final_beat == 64) begin
        final_beat = 0;
        void'(writer_jobs.pop_front());
      end
    end
    if (!out_holding && !final_holding && writer_jobs.size() != 0 && chance(budget_mode ? 100 : side_percent)) begin
      writer_job_t job;
      job = writer_jobs[0];
      if (job.kind == JOB_OUTPUT && credits > 0) begin
        credits--;
        out_address    <= 40'(job.address);
        out_data       <= job.data;
        out_command_id <= 2'(commands[job.command].id);
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          expected_bytes[job.address + byte_index] = job.data[8*byte_index +: 8];
        end
        touched_beats.push_back(job.address >>> 6);
        out_holding = 1'b1;
      end else if (job.kind == JOB_FINAL) begin
        logic [511:0] value;
        longint       address;
        value   = random_beat();
        address = job.address + 64 * longint'(final_beat);
        fstate_address    <= 40'(address);
        fstate_data       <= value;
        fstate_last       <= final_beat == 63;
        fstate_command_id <= 2'(commands[job.command].id);
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          expected_bytes[address + byte_index] = value[8*byte_index +: 8];
        end
        touched_beats.push_back(address >>> 6);
        final_holding = 1'b1;
      end else if (job.kind == JOB_END) begin
        cmd_end_valid <= 1'b1;
        cmd_end_id    <= 2'(commands[job.command].id);
        void'(writer_jobs.pop_front());
      end
    end
    out_valid    <= out_holding;
    fstate_valid <= final_holding;
  end

  // ----------------------------------------------------------------------
  // Reset behaviour of the handshake outputs
  // ----------------------------------------------------------------------
  int edges_after_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_after_reset = 0;
    end else if (edges_after_reset < 10) begin
      edges_after_reset++;
    end
    if (!rst_n || edges_after_reset <= 2) begin
      if (s_axis_cmd_tready || m_axis_cpl_tvalid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid
          || m_axi_rready || m_axi_bready) begin
        fail("handshake output high during reset");
      end
    end else if (edges_after_reset == 3 && !(s_axis_cmd_tready && m_axi_rready && m_axi_bready)) begin
      fail("ready outputs not high two cycles after reset");
    end
  end

  // ----------------------------------------------------------------------
  // Load cycle budget
  // ----------------------------------------------------------------------
  // A load is timed from the later of its start and its set's release to
  // its offer, so reads sent ahead of the release do not count.
  longint load_begin = 0;
  longint release_cycle [2] = '{default: 0};
  bit     load_measured = 1'b0;
  longint worst_pass_one_load = 0;
  longint worst_pass_two_load = 0;
  longint worst_other_load = 0;

  // Trace of each load: start to release, and release to offer
  longint grant_cycle = 0;

  always @(posedge clk) begin
    if (u_loader.load_start) begin
      grant_cycle = 0;
    end
    if (u_loader.load_granted && grant_cycle == 0) begin
      grant_cycle = cycle;
    end
    if (trace && budget_mode && u_loader.offer) begin
      $display("%0d offer of pass %0d chunk %0d: released %0d cycles after the start, offered %0d after the release",
               cycle, u_loader.load_pass_two + 1, u_loader.load_chunk, grant_cycle - load_begin, cycle - grant_cycle);
    end
  end

  always @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (set_release[set]) begin
        release_cycle[set] = cycle;
      end
    end
    if (u_loader.load_start) begin
      load_begin    = cycle;
      load_measured = lane_started;
    end
    if (u_loader.offer && load_measured) begin
      longint length;
      longint begin_cycle;
      begin_cycle = (release_cycle[u_loader.load_set] > load_begin) ? release_cycle[u_loader.load_set] : load_begin;
      length      = cycle - begin_cycle + 1;
      if (!(lane_running && !lane_pass.pass_two)) begin
        worst_other_load = (length > worst_other_load) ? length : worst_other_load;
      end else if (u_loader.load_pass_two) begin
        worst_pass_two_load = (length > worst_pass_two_load) ? length : worst_pass_two_load;
      end else begin
        worst_pass_one_load = (length > worst_pass_one_load) ? length : worst_pass_one_load;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write results
  // ----------------------------------------------------------------------
  task automatic check_writes();
    int mismatches;
    mismatches = 0;
    foreach (touched_beats[position]) begin
      logic [511:0] value;
      logic [511:0] pattern;
      longint       index;
      index   = touched_beats[position];
      value   = beat_at(index);
      pattern = fill_pattern(index);
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        longint address;
        address = 64 * index + byte_index;
        if (expected_bytes.exists(address)) begin
          if (value[8*byte_index +: 8] !== expected_bytes[address]) begin
            if (mismatches < 4) $display("  byte %h: %h, expected %h", address, value[8*byte_index +: 8], expected_bytes[address]);
            mismatches++;
          end
        end else if (value[8*byte_index +: 8] !== pattern[8*byte_index +: 8]) begin
          if (mismatches < 4) $display("  byte %h: %h, expected pattern %h", address, value[8*byte_index +: 8], pattern[8*byte_index +: 8]);
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d written bytes differ", mismatches));
    end
  endtask


  // Trace of the first read bursts and handshakes (+trace)
  always @(posedge clk) begin
    if (trace && cycle < 3000) begin
      if (m_axi_arvalid && m_axi_arready) begin
        $display("%0d AR id %0d address %h length %0d", cycle, m_axi_arid, m_axi_araddr, m_axi_arlen);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        $display("%0d R id %0d data %h last %0d", cycle, m_axi_rid, m_axi_rdata[31:0], m_axi_rlast);
      end
      if (u_loader.load_start) begin
        $display("%0d load of pass %0d chunk %0d", cycle, u_loader.next_pass_two + 1, u_loader.next_chunk);
      end
      if (pass_valid && pass_ready) begin
        $display("%0d pass accepted", cycle);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  task automatic wait_idle(input longint limit);
    while ((expected_records.size() != 0 || expected_passes.size() != 0 || writer_jobs.size() != 0
            || command_words.size() != 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
  endtask

  task automatic reset_engine();
    next_id      = 0;
    window_state = 10'h3E0;
    window_score = 10'h3E0;
    window_out   = 10'h3E0;
    #0.2 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  initial begin
    logic [64:0] words [$];
    int          command_a;
    int          command_b;
    int          command_c;
    int          command_d;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end

    // ---------------- functional run ----------------
    send_config(10'd5, 10'h3FD, 10'h3D8);
    command_a = commands.size();
    add_command(1, 16'h1111, 1'b1, 1'b1, 1'b1);

    words = '{{1'b1, 4'd3, 12'd0, 16'd0, 16'hBAD1, 16'd0}};
    send_malformed(words);

    command_b = commands.size();
    add_command(9, 16'h2222, 1'b0, 1'b0, 1'b0);
    read_error_beat[(commands[command_b].b_base >>> 6) + 32 * 3 + 5] = 1'b1;
    commands[command_b].read_error = 1'b1;

    // early tlast on word 2 of a command
    words = '{{1'b0, 4'd2, 12'd0, 16'd1, 16'hBAD2, 16'd0}, {1'b0, 64'h1000}, {1'b1, 64'h2000}};
    send_malformed(words);

    // missing tlast on word 7, the next word ends the packet
    words = '{{1'b0, 4'd2, 12'd0, 16'd1, 16'hBAD3, 16'd0}, {1'b0, 64'h40}, {1'b0, 64'h80},
              {1'b0, 64'hC0}, {1'b0, 64'h100}, {1'b0, 64'h140}, {1'b0, 64'h180}, {1'b0, 64'h1C0},
              {1'b1, 4'd2, 60'd0}};
    send_malformed(words);

    // reserved bit of a configuration packet, windows unchanged
    words = '{{1'b1, 4'd1, 29'd0, 1'b1, 10'd1, 10'd2, 10'd3}};
    send_malformed(words);

    send_config(10'h3F9, 10'd12, 10'h39C);

    command_c = commands.size();
    add_command(2, 16'h3333, 1'b1, 1'b0, 1'b0);
    write_error_beat[(commands[command_c].y_base + 8192 + 128 * (8 * 2 + 1) + 64) >>> 6] = 1'b1;
    commands[command_c].write_error = 1'b1;

    // zero chunks
    words = '{{1'b0, 4'd2, 12'd0, 16'd0, 16'hBAD5, 16'd0}, {1'b0, 64'h40}, {1'b0, 64'h80},
              {1'b0, 64'hC0}, {1'b0, 64'h100}, {1'b0, 64'h140}, {1'b0, 64'h180}, {1'b1, 64'h1C0}};
    send_malformed(words);

    // base address with a low bit set
    words = '{{1'b0, 4'd2, 12'd0, 16'd1, 16'hBAD6, 16'd0}, {1'b0, 64'h40}, {1'b0, 64'h80},
              {1'b0, 64'hC4}, {1'b0, 64'h100}, {1'b0, 64'h140}, {1'b0, 64'h180}, {1'b1, 64'h1C0}};
    send_malformed(words);

    // configuration without tlast, dropped up to the next tlast
    words = '{{1'b0, 4'd1, 30'd0, 10'd0, 10'd0, 10'd0}, {1'b1, 4'd1, 60'd0}};
    send_malformed(words);

    command_d = commands.size();
    add_command(3, 16'h4444, 1'b0, 1'b1, 1'b0);
    commands[command_d].overflow = 1'b1;

    if (fault == 2) begin
      commands[command_b].w_out = ~commands[command_b].w_out;
    end

    reset_engine();
    wait_idle(TIMEOUT);
    check_writes();
    if (expected_records.size() != 0 || expected_passes.size() != 0) begin
      fail($sformatf("functional run stopped with %0d records and %0d passes missing",
                     expected_records.size(), expected_passes.size()));
    end
    $display("functional run: %0d records, %0d passes, %0d reads outstanding at most, cycle %0d",
             records_seen, passes_done, reads_outstanding_max, cycle);

    // ---------------- budget run ----------------
    // Fixed read latency of 128 cycles, no back-pressure, lanes at their
    // real pass lengths.
    budget_mode   = 1'b1;
    latency_min   = 128;
    latency_max   = 128;
    pass_one_time = 512;
    pass_two_time = 3072;
    reset_engine();
    repeat (20) @(posedge clk);
    lane_idle = 0;
    add_command(16, 16'h5555, 1'b0, 1'b0, 1'b0);
    wait_idle(cycle + 200000);
    $display("budget run: pass-one sets during pass one %0d cycles, pass-two sets during pass one %0d cycles, during pass two %0d cycles, lane wait %0d cycles",
             worst_pass_one_load, worst_pass_two_load, worst_other_load, lane_idle);
    if (worst_pass_one_load == 0 || worst_pass_two_load == 0) begin
      fail("budget run measured no load during a pass one");
    end
    if (worst_pass_one_load > 508 || worst_pass_two_load > 508) begin
      fail("a load during a pass one exceeds its 512 cycles");
    end
    if (expected_records.size() != 0 || expected_passes.size() != 0) begin
      fail("budget run did not finish");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(2 * TIMEOUT);
    $display("ERROR: timeout");
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
