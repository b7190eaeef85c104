// ======================================================================
// state_side_tb.sv
// State store, scan unit and result collector testbench
// ======================================================================

module state_side_tb;
  import ssm_pkg::*;

  localparam int     COMMANDS       = 5;
  localparam int     MAX_CHUNKS     = 11;
  localparam int     STATE_WORDS    = 1024;
  localparam int     TABLE_SIZE     = 4096;
  localparam longint TIMEOUT        = 300000;

  // Commands: chunks, initial state, final state
  localparam int COMMAND_CHUNKS [COMMANDS]    = '{8, 3, 11, 2, 1};
  localparam bit COMMAND_HAS_INIT [COMMANDS]  = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
  localparam bit COMMAND_HAS_FINAL [COMMANDS] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1};

  // Scan order after the fold
  localparam int PASS_SOURCE [11] = '{0, 2, 1, 1, 4, 3, 6, 5, 3, 3, 5};
  localparam int PASS_TARGET [11] = '{1, 3, 2, 3, 5, 4, 7, 7, 5, 7, 6};

  // FP32 patterns of 0.0 to 8.0
  localparam logic [31:0] SMALL_VALUE [9] = '{32'h0000_0000, 32'h3F80_0000, 32'h4000_0000,
                                              32'h4040_0000, 32'h4080_0000, 32'h40A0_0000,
                                              32'h40C0_0000, 32'h40E0_0000, 32'h4100_0000};

  // ----------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------

  logic    clk;
  logic    rst_sync_n;
  logic    test_mode = 1'b0;
  longint  cycle;
  int      errors;
  int      fault;
  int      result_latency;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // First differing FP32 value of two state beats
  function automatic string state_difference(input logic [511:0] seen, input logic [511:0] expected);
    for (int m = 0; m < 16; m++) begin
      if (seen[32 * m +: 32] !== expected[32 * m +: 32]) begin
        return $sformatf("value %0d is %h, expected %h", m, seen[32 * m +: 32], expected[32 * m +: 32]);
      end
    end
    return "equal";
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------

  logic               pass_start_valid;
  pass_t              pass_start;
  logic [7:0]         slot_ready_p2;
  logic [7:0]         slot_free_p1;
  logic               slot7_free;
  logic [7:0]         local_done;
  logic               carry_ready;
  logic               pc_read_en;
  logic [2:0]         pc_read_slot;
  logic [5:0]         pc_read_word;
  logic [511:0]       pc_read_data;
  logic               p2_read_done;
  logic               init_valid;
  logic               init_ready;
  logic [5:0]         init_index;
  logic [511:0]       init_data;

  logic               local_write_valid;
  logic               local_write_ready;
  logic               local_write_high;
  logic [2:0]         local_write_slot;
  logic [5:0]         local_write_word;
  logic [255:0]       local_write_low_data;
  logic [255:0]       local_write_high_data;
  logic [2:0]         final_read_slot;
  logic               final_read_done;

  logic               scan_read_valid;
  logic               scan_read_ready;
  logic [2:0]         scan_read_slot;
  logic [5:0]         scan_read_word;
  logic               scan_read_high;
  logic [255:0]       scan_read_data;
  logic               scan_write_valid;
  logic               scan_write_ready;
  logic [2:0]         scan_write_slot;
  logic [5:0]         scan_write_word;
  logic               scan_write_high;
  logic [255:0]       scan_write_low_data;
  logic [255:0]       scan_write_high_data;
  logic [3:0]         scan_position;
  logic               scan_fold_done;

  logic               group_desc_valid;
  group_desc_t        group_desc;
  logic [7:0]         result_valid;
  logic [7:0][31:0]   result_data;
  logic [7:0]         result_ovf;
  logic               out_valid;
  logic               out_ready;
  logic [39:0]        out_address;
  logic [255:0]       out_data;
  logic [1:0]         out_command_id;
  logic               fstate_valid;
  logic               fstate_ready;
  logic [39:0]        fstate_address;
  logic [511:0]       fstate_data;
  logic               fstate_last;
  logic [1:0]         fstate_command_id;
  logic               cmd_end_valid;
  logic               cmd_end_ready;
  logic [1:0]         cmd_end_id;
  logic               ovf_set_valid;
  logic [1:0]         ovf_set_id;

  ssm_state_store u_state_store (.*);
  ssm_scan_unit u_scan_unit (.*);
  ssm_result_collector u_result_collector (.*);

  // ----------------------------------------------------------------------
  // Reference vectors
  // ----------------------------------------------------------------------

  logic [31:0] decay_words [COMMANDS * MAX_CHUNKS];
  logic [31:0] local_words [COMMANDS * MAX_CHUNKS * STATE_WORDS];
  logic [31:0] enter_words [COMMANDS * MAX_CHUNKS * STATE_WORDS];
  logic [31:0] init_words [COMMANDS * STATE_WORDS];
  logic [31:0] final_words [COMMANDS * STATE_WORDS];
  logic [31:0] table_input [TABLE_SIZE];
  logic [31:0] table_output [TABLE_SIZE];

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_file(input string name, output bit found);
    found = file_exists(name);
    if (!found) begin
      $display("ERROR: missing vector file %s", name);
    end
  endtask

  task automatic load_vectors(output bit ready);
    string folder;
    string name;
    bit    found;
    ready = 1'b1;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: no +vectors=FOLDER given");
      ready = 1'b0;
      return;
    end
    for (int c = 0; c < COMMANDS; c++) begin
      name = $sformatf("%s/command%0d_decay.hex", folder, c);
      load_file(name, found);
      ready = ready && found;
      if (found) $readmemh(name, decay_words, c * MAX_CHUNKS, c * MAX_CHUNKS + COMMAND_CHUNKS[c] - 1);
      name = $sformatf("%s/command%0d_local.hex", folder, c);
      load_file(name, found);
      ready = ready && found;
      if (found) $readmemh(name, local_words, c * MAX_CHUNKS * STATE_WORDS, (c * MAX_CHUNKS + COMMAND_CHUNKS[c]) * STATE_WORDS - 1);
      name = $sformatf("%s/command%0d_enter.hex", folder, c);
      load_file(name, found);
      ready = ready && found;
      if (found) $readmemh(name, enter_words, c * MAX_CHUNKS * STATE_WORDS, (c * MAX_CHUNKS + COMMAND_CHUNKS[c]) * STATE_WORDS - 1);
      name = $sformatf("%s/command%0d_init.hex", folder, c);
      load_file(name, found);
      ready = ready && found;
      if (found) $readmemh(name, init_words, c * STATE_WORDS, (c + 1) * STATE_WORDS - 1);
      name = $sformatf("%s/command%0d_final.hex", folder, c);
      load_file(name, found);
      ready = ready && found;
      if (found) $readmemh(name, final_words, c * STATE_WORDS, (c + 1) * STATE_WORDS - 1);
    end
    name = $sformatf("%s/bf16_input.hex", folder);
    load_file(name, found);
    ready = ready && found;
    if (found) $readmemh(name, table_input);
    name = $sformatf("%s/bf16_output.hex", folder);
    load_file(name, found);
    ready = ready && found;
    if (found) $readmemh(name, table_output);
  endtask

  // State word index of value (n, p) of chunk k of command c
  function automatic int state_index(input int c, input int k, input int n, input int p);
    return (c * MAX_CHUNKS + k) * STATE_WORDS + n * 64 + p;
  endfunction

  function automatic logic [39:0] y_base(input int c, input int k);
    return 40'h10_0000_0000 + 40'(c) * 40'h100_0000 + 40'(k) * 40'd8192;
  endfunction

  function automatic logic [39:0] final_base(input int c);
    return 40'h20_0000_0000 + 40'(c) * 40'h1_0000;
  endfunction

  // ----------------------------------------------------------------------
  // Bench state shared by the models
  // ----------------------------------------------------------------------

  int     current_command;
  int     current_group_start;
  int     current_length;
  bit     current_first;
  int     p2_command;
  int     p2_chunk;
  bit     init_written [COMMANDS];
  bit     fold_seen [COMMANDS];
  bit     carry_read_done [COMMANDS];
  bit     last_passes_started [COMMANDS];
  bit     command_ended [COMMANDS];
  int     beats_handed [COMMANDS];
  int     final_beats_handed [COMMANDS];
  int     ovf_expected [4];
  int     ovf_seen [4];
  bit     need_p2 [8];
  int     group_passes_done;
  int     group_passes_expected;
  longint stall_cycles;
  longint scan_busy_cycles;
  int     scan_passes_run;

  typedef struct {
    bit          output_group;
    int          command;
    int          chunk;
    int          half;
    int          group;
    int          output_index;
    logic [39:0] address;
    longint      start;
    int          ovf_tile;
    int          ovf_value;
  } job_t;

  typedef struct {
    logic [39:0]  address;
    logic [255:0] data;
    logic [1:0]   id;
    int           command;
  } beat_t;

  job_t  job_queue [$];
  beat_t beat_queue [$];
  int    final_order [$];
  int    pass_queue [$];
  int    output_groups;

  // ----------------------------------------------------------------------
  // Lane model
  // ----------------------------------------------------------------------

  // The models drive and sample between edges, so every value is stable
  // at the rising edge that the units sample.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic issue_pass(input int c, input int start, input int length, input int chunk, input bit two);
    bit ok;
    pass_t pass;
    int    global_chunk;

    global_chunk = start + chunk;

    forever begin
      @(negedge clk);
      ok = two ? slot_ready_p2[chunk] : slot_free_p1[chunk];
      if (ok) break;
      stall_cycles = stall_cycles + 1;
    end

    pass              = '0;
    pass.set          = global_chunk[0];
    pass.pass_two     = two;
    pass.chunk        = 3'(chunk);
    pass.group_length = 4'(length);
    pass.first_group  = start == 0;
    pass.last_group   = start + length == COMMAND_CHUNKS[c];
    pass.last_pass    = two && global_chunk == COMMAND_CHUNKS[c] - 1;
    pass.command_id   = 2'(c % 4);
    pass.has_init     = COMMAND_HAS_INIT[c];
    pass.has_final    = COMMAND_HAS_FINAL[c];
    pass.y_base       = y_base(c, global_chunk);
    pass.final_base   = final_base(c);
    pass.chunk_decay  = two ? 32'd0 : decay_words[c * MAX_CHUNKS + global_chunk];

    pass_start_valid = 1'b1;
    pass_start       = pass;
    @(negedge clk);
    pass_start_valid = 1'b0;

    if (!two) begin
      if (chunk == 0) begin
        current_command     = c;
        current_group_start = start;
        current_length      = length;
        current_first       = start == 0;
        group_passes_done   = 0;
        group_passes_expected = 1;
        pass_queue.push_back(0);
        for (int p = 0; p < 11; p++) begin
          if (fault == 3 && c == 0 && p == 2) begin
            pass_queue.push_back(5);
            group_passes_expected = group_passes_expected + 1;
          end else if (PASS_SOURCE[p] < length && PASS_TARGET[p] < length) begin
            pass_queue.push_back(p + 1);
            group_passes_expected = group_passes_expected + 1;
          end
        end
      end
      if (chunk + 1 != length || start + length != COMMAND_CHUNKS[c]) begin
        need_p2[chunk] = 1'b1;
      end
      run_pass_one(c, global_chunk, chunk);
    end else begin
      p2_command = c;
      p2_chunk   = global_chunk;
      run_pass_two(c, global_chunk, chunk, start == 0);
    end
  endtask

  task automatic run_pass_one(input int c, input int global_chunk, input int slot);
    job_t job;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(63);
      job              = '{default: 0};
      job.output_group = 1'b0;
      job.command      = c;
      job.chunk        = global_chunk;
      job.half         = round / 4;
      job.group        = round % 4;
      job.start        = cycle + longint'(result_latency);
      job.ovf_tile     = -1;
      if (c == 1 && global_chunk == 0 && round == 2) begin
        job.ovf_tile  = 3;
        job.ovf_value = 5;
        ovf_expected[1] = ovf_expected[1] + (fault == 6 ? 2 : 1);
      end
      job_queue.push_back(job);
      group_desc_valid = 1'b1;
      group_desc       = {1'b0, 2'(c % 4), 3'(slot), 1'(round / 4), 2'(round % 4), 40'd0, 1'b0};
      @(negedge clk);
      group_desc_valid = 1'b0;
    end
  endtask

  task automatic run_pass_two(input int c, input int global_chunk, input int chunk, input bit first);
    job_t        job;
    logic [39:0] address;
    bit          last;
    for (int block = 0; block < 2; block++) begin
      wait_cycles(256);
      for (int row = 0; row < 4; row++) begin
        for (int g = 0; g < 4; g++) begin
          wait_cycles(64);
          for (int n = 0; n < 16; n++) begin
            pc_read_en   = 1'b1;
            pc_read_slot = chunk == 0 ? 3'd7 : 3'(chunk - 1);
            pc_read_word = 6'(4 * n + g);
            @(negedge clk);
          end
          pc_read_en = 1'b0;
          address = y_base(c, global_chunk) + 40'(4096 * block + 128 * row + 32 * g);
          last    = global_chunk == COMMAND_CHUNKS[c] - 1 && block == 1 && row == 3 && g == 3;
          job              = '{default: 0};
          job.output_group = 1'b1;
          job.command      = c;
          job.chunk        = global_chunk;
          job.address      = address;
          job.output_index = output_groups;
          job.start        = cycle + longint'(result_latency);
          job.ovf_tile     = -1;
          if (c == 2 && global_chunk == 9 && block == 1 && row == 2 && g == 1) begin
            job.ovf_tile  = 6;
            job.ovf_value = 15;
            ovf_expected[2] = ovf_expected[2] + 1;
          end
          output_groups = output_groups + 1;
          job_queue.push_back(job);
          group_desc_valid = 1'b1;
          group_desc       = {1'b1, 2'(c % 4), 3'd0, 1'b0, 2'(g), address, last};
          if (block == 1 && row == 3 && g == 3) begin
            p2_read_done = 1'b1;
            if (chunk == 0 && first) begin
              carry_read_done[c] = 1'b1;
            end
            if (!(fault == 4 && c == 0 && chunk == 3)) begin
              need_p2[chunk == 0 ? 7 : chunk - 1] = 1'b0;
            end
          end
          @(negedge clk);
          group_desc_valid = 1'b0;
          p2_read_done     = 1'b0;
        end
      end
    end
  endtask

  task automatic run_command(input int c);
    int chunks;
    int length;
    chunks = COMMAND_CHUNKS[c];
    if (c >= 4) begin
      wait (command_ended[c - 4]);
    end
    for (int start = 0; start < chunks; start += 8) begin
      length = chunks - start < 8 ? chunks - start : 8;
      for (int k = 0; k < length; k++) begin
        if (k == 7) begin
          issue_pass(c, start, length, 0, 1'b1);
        end
        if (start + length == chunks && length == 1) begin
          last_passes_started[c] = 1'b1;
        end
        issue_pass(c, start, length, k, 1'b0);
      end
      for (int k = length == 8 ? 1 : 0; k < length; k++) begin
        if (start + length == chunks && k == length - 2) begin
          last_passes_started[c] = 1'b1;
        end
        issue_pass(c, start, length, k, 1'b1);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Tile model
  // ----------------------------------------------------------------------

  function automatic logic [31:0] result_value(input job_t job, input int tile, input int j);
    int index;
    if (job.output_group) begin
      index = (job.output_index * 128 + tile * 16 + j) % TABLE_SIZE;
      return table_input[index];
    end
    index = state_index(job.command, job.chunk, 8 * job.half + tile, 16 * job.group + j);
    if (fault == 1 && job.command == 1 && job.chunk == 1 && tile == 2 && j == 9) begin
      return local_words[index] ^ 32'h0000_0100;
    end
    return local_words[index];
  endfunction

  // Tile results as the tiles give them; the top's result register
  // delays them one cycle, and the collector sees tile 0's valid early
  logic              early_valid;
  logic [7:0][31:0]  early_data;
  logic [7:0]        early_ovf;
  logic              tile_result_valid;

  assign tile_result_valid = early_valid;

  always_ff @(posedge clk) begin
    result_valid <= {8{early_valid}};
    result_data  <= early_data;
    result_ovf   <= early_ovf;
  end

  initial begin
    job_t  job;
    beat_t beat;
    early_valid = 1'b0;
    early_ovf   = '0;
    forever begin
      @(negedge clk);
      if (job_queue.size() != 0 && cycle >= job_queue[0].start) begin
        job = job_queue.pop_front();
        if (job.output_group) begin
          for (int tile = 0; tile < 8; tile++) begin
            beat.address = job.address + 40'(512 * tile);
            beat.id      = 2'(job.command % 4);
            beat.command = job.command;
            for (int j = 0; j < 16; j++) begin
              beat.data[16 * j +: 16] = table_output[(job.output_index * 128 + tile * 16 + j) % TABLE_SIZE][15:0];
            end
            if (fault == 2 && job.output_index == 100 && tile == 5) begin
              beat.data[40] = !beat.data[40];
            end
            beat_queue.push_back(beat);
          end
        end
        for (int j = 0; j < 16; j++) begin
          early_valid = 1'b1;
          for (int tile = 0; tile < 8; tile++) begin
            early_data[tile] = result_value(job, tile, j);
            early_ovf[tile]  = tile == job.ovf_tile && j == job.ovf_value;
          end
          @(negedge clk);
        end
        early_valid = 1'b0;
        early_ovf   = '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Loader model
  // ----------------------------------------------------------------------

  logic init_taken;

  always @(posedge clk) begin
    init_taken <= init_valid && init_ready;
  end

  initial begin
    init_valid = 1'b0;
    @(posedge rst_sync_n);
    for (int c = 0; c < COMMANDS; c++) begin
      if (COMMAND_HAS_INIT[c]) begin
        if (fault == 7 && c == 1) begin
          @(negedge clk);
        end else begin
          if (c > 0) begin
            wait (last_passes_started[c - 1]);
          end
          // hold the second command's initial state back, so its fold and
          // pass two of chunk 0 must wait for it
          if (c == 1) begin
            wait (current_command == 1);
            wait_cycles(2500);
          end
          @(negedge clk);
          while (!slot7_free) @(negedge clk);
        end
        for (int beat = 0; beat < 64; beat++) begin
          init_valid = 1'b1;
          init_index = 6'(beat);
          for (int m = 0; m < 16; m++) begin
            init_data[32 * m +: 32] = init_words[c * STATE_WORDS + (beat / 4) * 64 + (beat % 4) * 16 + m];
          end
          @(negedge clk);
          while (!init_taken) @(negedge clk);
        end
        init_valid = 1'b0;
        init_written[c] = !(fault == 5 && c == 1);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Writer model and checks
  // ----------------------------------------------------------------------

  // Phase C data, one cycle after the read
  logic        pc_pending;
  logic [5:0]  pc_pending_word;
  int          pc_pending_command;
  int          pc_pending_chunk;

  always @(posedge clk) begin
    logic [511:0] expected;
    if (pc_pending) begin
      for (int m = 0; m < 16; m++) begin
        expected[32 * m +: 32] = enter_words[state_index(pc_pending_command, pc_pending_chunk,
                                                         int'(pc_pending_word[5:2]), 16 * int'(pc_pending_word[1:0]) + m)];
      end
      if (pc_read_data !== expected) begin
        fail($sformatf("phase C data of command %0d chunk %0d word %0d: %s", pc_pending_command,
                       pc_pending_chunk, pc_pending_word, state_difference(pc_read_data, expected)));
      end
    end
    pc_pending         <= pc_read_en;
    pc_pending_word    <= pc_read_word;
    pc_pending_command <= p2_command;
    pc_pending_chunk   <= p2_chunk;
  end

  // Output beats. The outputs are only read once the first reset has
  // been released: before it, registers hold their start values.
  bit checking = 1'b0;

  always @(posedge clk) begin
    beat_t beat;
    if (checking && out_valid && out_ready) begin
      if (beat_queue.size() == 0) begin
        fail("output beat without a result group");
      end else begin
        beat = beat_queue.pop_front();
        if (out_address !== beat.address || out_data !== beat.data || out_command_id !== beat.id) begin
          fail($sformatf("output beat at %h (expected %h), id %0d: data %h, expected %h", out_address,
                         beat.address, out_command_id, out_data, beat.data));
        end
        beats_handed[beat.command] = beats_handed[beat.command] + 1;
      end
    end
    out_ready <= ($urandom % 8) != 0;
  end

  // Final-state beats
  int final_beat;

  always @(posedge clk) begin
    int           c;
    logic [511:0] expected;
    if (checking && fstate_valid && fstate_ready) begin
      if (final_order.size() == 0) begin
        fail("final-state beat without a command");
      end else begin
        c = final_order[0];
        for (int m = 0; m < 16; m++) begin
          expected[32 * m +: 32] = final_words[c * STATE_WORDS + (final_beat / 4) * 64 + (final_beat % 4) * 16 + m];
        end
        if (fstate_data !== expected) begin
          fail($sformatf("final state of command %0d beat %0d: %s", c, final_beat,
                         state_difference(fstate_data, expected)));
        end
        if (fstate_address !== final_base(c) + 40'(64 * final_beat)) begin
          fail($sformatf("final state of command %0d beat %0d at %h", c, final_beat, fstate_address));
        end
        if (fstate_last !== (final_beat == 63) || fstate_command_id !== 2'(c % 4)) begin
          fail($sformatf("final state of command %0d beat %0d: last %b, id %0d", c, final_beat,
                         fstate_last, fstate_command_id));
        end
        final_beats_handed[c] = final_beats_handed[c] + 1;
        if (final_beat == 63) begin
          final_beat = 0;
          void'(final_order.pop_front());
        end else begin
          final_beat = final_beat + 1;
        end
      end
    end
    fstate_ready <= ($urandom % 4) != 0;
  end

  // Command ends, in order, after every beat of the command
  int next_end;

  always @(posedge clk) begin
    if (checking && cmd_end_valid && cmd_end_ready) begin
      if (next_end >= COMMANDS || cmd_end_id !== 2'(next_end % 4)) begin
        fail($sformatf("command end of id %0d, expected command %0d", cmd_end_id, next_end));
      end else begin
        if (beats_handed[next_end] != COMMAND_CHUNKS[next_end] * 256) begin
          fail($sformatf("command %0d ended after %0d output beats", next_end, beats_handed[next_end]));
        end
        if (COMMAND_HAS_FINAL[next_end] && final_beats_handed[next_end] != 64) begin
          fail($sformatf("command %0d ended after %0d final-state beats", next_end, final_beats_handed[next_end]));
        end
        command_ended[next_end] = 1'b1;
        next_end = next_end + 1;
      end
    end
    cmd_end_ready <= ($urandom % 3) != 0;
  end

  // Overflow flags
  always @(posedge clk) begin
    if (checking && ovf_set_valid) begin
      ovf_seen[ovf_set_id] = ovf_seen[ovf_set_id] + 1;
    end
  end

  // Pass order of the scan
  always @(posedge clk) begin
    int expected_pass;
    int source;
    int target;
    if (u_scan_unit.pass_begin) begin
      source = int'(u_scan_unit.next_source);
      target = int'(u_scan_unit.next_target);
      if (pass_queue.size() == 0) begin
        fail($sformatf("scan pass %0d-%0d without a group", source, target));
      end else begin
        expected_pass = pass_queue.pop_front();
        if (expected_pass == 0 && !(source == 7 && target == 0)) begin
          fail($sformatf("scan pass %0d-%0d, expected the fold", source, target));
        end
        if (expected_pass != 0 && !(source == PASS_SOURCE[expected_pass - 1] && target == PASS_TARGET[expected_pass - 1])) begin
          fail($sformatf("scan pass %0d-%0d, expected %0d-%0d", source, target,
                         PASS_SOURCE[expected_pass - 1], PASS_TARGET[expected_pass - 1]));
        end
      end
      scan_passes_run = scan_passes_run + 1;
    end
    if (u_scan_unit.running) begin
      scan_busy_cycles = scan_busy_cycles + 1;
    end
    if (u_scan_unit.pass_end) begin
      group_passes_done = group_passes_done + 1;
      if (u_scan_unit.position == 4'd0) begin
        fold_seen[current_command] = 1'b1;
      end
    end
  end

  // Slot status, checked between edges against the models' records
  always @(negedge clk) begin
    if (rst_sync_n) begin
      for (int k = 0; k < 8; k++) begin
        if (slot_free_p1[k] && need_p2[k]) begin
          fail($sformatf("slot %0d free for pass one while a pass two still reads it", k));
        end
      end
      if (slot_free_p1[0] && group_passes_done != group_passes_expected) begin
        fail("slot 0 free for pass one while the scan runs");
      end
      for (int c = 0; c < COMMANDS; c++) begin
        if (init_written[c] && !(fold_seen[c] && carry_read_done[c]) && slot7_free) begin
          fail($sformatf("slot 7 free while the initial state of command %0d is unread", c));
        end
      end
      if (current_first && COMMAND_HAS_INIT[current_command] && !init_written[current_command]
          && (slot_ready_p2[0] || carry_ready)) begin
        fail("carry ready before the initial state is written");
      end
      // A group of eight writes slot 7 until its scan ends, unless it is
      // a first group whose own initial state is still to come.
      if (current_length == 8 && group_passes_done != group_passes_expected && slot7_free
          && !(current_first && COMMAND_HAS_INIT[current_command] && !init_written[current_command])) begin
        fail($sformatf("slot 7 free while the scan of a group of eight of command %0d runs", current_command));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    bit ready;
    errors           = 0;
    cycle            = 0;
    stall_cycles     = 0;
    scan_busy_cycles = 0;
    scan_passes_run  = 0;
    output_groups    = 0;
    final_beat       = 0;
    next_end         = 0;
    current_command  = 0;
    p2_command       = 0;
    p2_chunk         = 0;
    group_passes_done     = 0;
    group_passes_expected = 0;
    pass_start_valid = 1'b0;
    pass_start       = '0;
    pc_read_en       = 1'b0;
    pc_read_slot     = 3'd0;
    pc_read_word     = 6'd0;
    p2_read_done     = 1'b0;
    group_desc_valid = 1'b0;
    group_desc       = '0;
    pc_pending       = 1'b0;
    for (int k = 0; k < 8; k++) need_p2[k] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      ovf_expected[i] = 0;
      ovf_seen[i]     = 0;
    end
    for (int c = 0; c < COMMANDS; c++) begin
      init_written[c]        = 1'b0;
      fold_seen[c]           = 1'b0;
      carry_read_done[c]   = 1'b0;
      last_passes_started[c] = 1'b0;
      command_ended[c]       = 1'b0;
      beats_handed[c]        = 0;
      final_beats_handed[c]  = 0;
      if (COMMAND_HAS_FINAL[c]) final_order.push_back(c);
    end
    // +fault=1 to 7 spoils one input or expectation, so each check can be
    // seen to fail: state value, output beat, pass order, pass-two record,
    // initial-state record, overflow count, and the second command's
    // initial state written at once, during the first command's group.
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    if (!$value$plusargs("latency=%d", result_latency)) begin
      result_latency = 24;
    end

    load_vectors(ready);
    if (!ready) begin
      $display("BENCH FAIL (vectors missing)");
      $finish;
    end

    // simple numbers: the first command's entering states are 0, 1, ..., 7
    for (int k = 0; k < 8; k++) begin
      if (enter_words[state_index(0, k, 5, 17)] !== SMALL_VALUE[k]) begin
        fail($sformatf("vector file: entering state of chunk %0d is %h", k, enter_words[state_index(0, k, 5, 17)]));
      end
    end
    if (final_words[1000] !== SMALL_VALUE[8]) begin
      fail("vector file: final state of the first command is not 8.0");
    end

    rst_sync_n = 1'b0;
    wait_cycles(5);
    rst_sync_n = 1'b1;
    checking = 1'b1;
    wait_cycles(2);
    if (slot_free_p1 !== 8'hFF || !slot7_free) begin
      fail($sformatf("after reset slot_free_p1 %b, slot7_free %b", slot_free_p1, slot7_free));
    end

    fork
      begin
        for (int c = 0; c < COMMANDS; c++) begin
          run_command(c);
        end
        wait (command_ended[COMMANDS - 1]);
        wait_cycles(20);
      end
      begin
        wait_cycles(int'(TIMEOUT));
        fail("timeout");
      end
    join_any

    for (int i = 0; i < 4; i++) begin
      if (ovf_seen[i] != ovf_expected[i]) begin
        fail($sformatf("overflow flags of id %0d: %0d, expected %0d", i, ovf_seen[i], ovf_expected[i]));
      end
    end
    if (beat_queue.size() != 0 || final_order.size() != 0) begin
      fail($sformatf("%0d output beats and %0d final states left over", beat_queue.size(), final_order.size()));
    end

    $display("cycles %0d, lane stall cycles %0d, scan passes %0d, scan busy cycles %0d (%0d a pass)",
             cycle, stall_cycles, scan_passes_run, scan_busy_cycles,
             scan_passes_run == 0 ? 0 : scan_busy_cycles / longint'(scan_passes_run));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // No slot of a new group is final for pass two
  logic group_started;

  always @(posedge clk) begin
    if (group_started && slot_ready_p2[7:1] !== 7'd0) begin
      fail($sformatf("slot_ready_p2 %b at the start of a group", slot_ready_p2));
    end
    group_started <= pass_start_valid && !pass_start.pass_two && pass_start.chunk == 3'd0;
  end

endmodule
