// ======================================================================
// lane_side_tb.sv
// Sequencer and feeder testbench with buffer models
// ======================================================================

module lane_side_tb;
  import ssm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES       = 8;
  localparam int LOAD_CYCLES  = 150;
  localparam longint TIMEOUT  = 40000;

  // ----------------------------------------------------------------------
  // Clock, reset and decay phase
  // ----------------------------------------------------------------------

  logic    clk;
  logic    rst_sync_n;
  logic    decay_phase_odd;
  longint  cycle;
  int      errors;
  int      fault;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decay_phase_odd <= 1'b0;
    end else begin
      decay_phase_odd <= !decay_phase_odd;
    end
  end

  initial cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------

  logic              pass_valid;
  logic              pass_ready;
  pass_t             pass;
  logic [1:0]        set_release;
  logic              pass_start_valid;
  pass_t             pass_start;
  logic [7:0]        slot_ready_p2;
  logic [7:0]        slot_free_p1;
  logic              p2_read_done;
  logic              group_desc_valid;
  group_desc_t       group_desc;
  logic              out_credit_return;

  logic              step_valid;
  logic [1:0]        step_op;
  logic              step_set;
  logic              step_first;
  logic              step_last;
  logic [9:0]        step_window;
  logic [1:0]        step_row;
  logic [5:0]        step_token;
  logic [3:0]        step_group;
  logic              step_half;
  logic              step_decay_read;
  logic [2:0]        step_slot;
  logic              load_start;
  logic              load_set;
  logic              load_block;
  logic              load_busy;

  logic [1:0]        xbuf_read_enable;
  logic [7:0]        xbuf_read_address;
  logic [1:0][255:0] xbuf_read_data;
  logic [1:0][255:0] xbuf_macro_data;
  logic [1:0]        bbuf_read_enable;
  logic [7:0]        bbuf_read_address;
  logic [1:0][63:0]  bbuf_read_data;
  logic [1:0]        cbuf_read_enable;
  logic [7:0]        cbuf_read_address;
  logic [1:0][63:0]  cbuf_read_data;
  logic              decay_read_enable;
  logic [6:0]        decay_read_address;
  logic [63:0]       decay_read_data;
  logic              pc_read_en;
  logic [2:0]        pc_read_slot;
  logic [5:0]        pc_read_word;
  logic [511:0]      pc_read_data;

  logic              fwd_valid;
  logic              fwd_ready;
  logic [2:0]        fwd_tile;
  logic [1:0]        fwd_kind;
  logic [3:0]        fwd_index;
  logic [63:0]       fwd_data;

  logic [1:0]        feed_valid;
  logic [1:0][1:0]   feed_op;
  logic [1:0]        feed_first;
  logic [1:0]        feed_last;
  logic [1:0][9:0]   feed_window;
  logic [1:0][1:0]   feed_row;
  logic [1:0][7:0]   feed_index;
  logic [1:0][255:0] feed_data;
  logic [1:0][31:0]  feed_scale;
  logic [7:0][15:0]  feed_bval;
  logic [7:0]        feed_load_valid;
  logic [1:0][1:0]   feed_load_kind;
  logic [1:0][3:0]   feed_load_index;
  logic [1:0][63:0]  feed_load_data;

  ssm_sequencer u_sequencer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (1'b0),
    .decay_phase_odd   (decay_phase_odd),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass              (pass),
    .set_release       (set_release),
    .pass_start_valid  (pass_start_valid),
    .pass_start        (pass_start),
    .slot_ready_p2     (slot_ready_p2),
    .slot_free_p1      (slot_free_p1),
    .p2_read_done      (p2_read_done),
    .group_desc_valid  (group_desc_valid),
    .group_desc        (group_desc),
    .out_credit_return (out_credit_return),
    .step_valid        (step_valid),
    .step_op           (step_op),
    .step_set          (step_set),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_window       (step_window),
    .step_row          (step_row),
    .step_token        (step_token),
    .step_group        (step_group),
    .step_half         (step_half),
    .step_decay_read   (step_decay_read),
    .step_slot         (step_slot),
    .load_start        (load_start),
    .load_set          (load_set),
    .load_block        (load_block),
    .load_busy         (load_busy)
  );

  ssm_feeder u_feeder (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (1'b0),
    .decay_phase_odd    (decay_phase_odd),
    .step_valid         (step_valid),
    .step_op            (step_op),
    .step_set           (step_set),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_window        (step_window),
    .step_row           (step_row),
    .step_token         (step_token),
    .step_group         (step_group),
    .step_half          (step_half),
    .step_decay_read    (step_decay_read),
    .step_slot          (step_slot),
    .load_start         (load_start),
    .load_set           (load_set),
    .load_block         (load_block),
    .load_busy          (load_busy),
    .xbuf_read_enable   (xbuf_read_enable),
    .xbuf_read_address  (xbuf_read_address),
    .xbuf_read_data     (xbuf_read_data),
    .bbuf_read_enable   (bbuf_read_enable),
    .bbuf_read_address  (bbuf_read_address),
    .bbuf_read_data     (bbuf_read_data),
    .cbuf_read_enable   (cbuf_read_enable),
    .cbuf_read_address  (cbuf_read_address),
    .cbuf_read_data     (cbuf_read_data),
    .decay_read_enable  (decay_read_enable),
    .decay_read_address (decay_read_address),
    .decay_read_data    (decay_read_data),
    .pc_read_en         (pc_read_en),
    .pc_read_slot       (pc_read_slot),
    .pc_read_word       (pc_read_word),
    .pc_read_data       (pc_read_data),
    .fwd_valid          (fwd_valid),
    .fwd_ready          (fwd_ready),
    .fwd_tile           (fwd_tile),
    .fwd_kind           (fwd_kind),
    .fwd_index          (fwd_index),
    .fwd_data           (fwd_data),
    .feed_valid         (feed_valid),
    .feed_op            (feed_op),
    .feed_first         (feed_first),
    .feed_last          (feed_last),
    .feed_window        (feed_window),
    .feed_row           (feed_row),
    .feed_index         (feed_index),
    .feed_data          (feed_data),
    .feed_scale         (feed_scale),
    .feed_bval          (feed_bval),
    .feed_load_valid    (feed_load_valid),
    .feed_load_kind     (feed_load_kind),
    .feed_load_index    (feed_load_index),
    .feed_load_data     (feed_load_data)
  );

  // ----------------------------------------------------------------------
  // Buffer macros
  // ----------------------------------------------------------------------

  logic        loader_decay_read;
  logic [6:0]  loader_decay_address;
  logic        decay_enable;
  logic [6:0]  decay_address;
  logic        x_fault;

  // The loader's odd-cycle reads disturb the decay read data, so a held
  // decay word is tested.
  assign decay_enable  = decay_phase_odd ? loader_decay_read : decay_read_enable;
  assign decay_address = decay_phase_odd ? loader_decay_address : decay_read_address;

  always_ff @(posedge clk) begin
    loader_decay_read    <= $urandom_range(1) == 1;
    loader_decay_address <= 7'($urandom);
  end

  ssm_sram_256x256 xbuf0 (.clk(clk), .enable(xbuf_read_enable[0]), .write(1'b0), .address(xbuf_read_address),
                          .write_data('0), .read_data(xbuf_macro_data[0]));
  ssm_sram_256x256 xbuf1 (.clk(clk), .enable(xbuf_read_enable[1]), .write(1'b0), .address(xbuf_read_address),
                          .write_data('0), .read_data(xbuf_macro_data[1]));
  ssm_sram_256x64  bbuf0 (.clk(clk), .enable(bbuf_read_enable[0]), .write(1'b0), .address(bbuf_read_address),
                          .write_data('0), .read_data(bbuf_read_data[0]));
  ssm_sram_256x64  bbuf1 (.clk(clk), .enable(bbuf_read_enable[1]), .write(1'b0), .address(bbuf_read_address),
                          .write_data('0), .read_data(bbuf_read_data[1]));
  ssm_sram_256x64  cbuf0 (.clk(clk), .enable(cbuf_read_enable[0]), .write(1'b0), .address(cbuf_read_address),
                          .write_data('0), .read_data(cbuf_read_data[0]));
  ssm_sram_256x64  cbuf1 (.clk(clk), .enable(cbuf_read_enable[1]), .write(1'b0), .address(cbuf_read_address),
                          .write_data('0), .read_data(cbuf_read_data[1]));
  ssm_sram_128x64  decay (.clk(clk), .enable(decay_enable), .write(1'b0), .address(decay_address),
                          .write_data('0), .read_data(decay_read_data));

  assign xbuf_read_data[0] = xbuf_macro_data[0] ^ {255'd0, x_fault};
  assign xbuf_read_data[1] = xbuf_macro_data[1];

  // ----------------------------------------------------------------------
  // State side model
  // ----------------------------------------------------------------------

  logic [511:0] state_memory [8][64];

  function automatic logic [31:0] special_value(int pick);
    case (pick)
      0:       return 32'h7FA0_0001;
      1:       return 32'h0000_1234;
      2:       return 32'h8040_0000;
      3:       return 32'h3F80_8000;
      4:       return 32'h3F81_8000;
      5:       return 32'h7F7F_FFFF;
      6:       return 32'hFF7F_8000;
      7:       return 32'h7F80_0000;
      8:       return 32'hBF80_8001;
      default: return $urandom;
    endcase
  endfunction

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int word = 0; word < 64; word++) begin
        for (int lane = 0; lane < 16; lane++) begin
          state_memory[slot][word][32*lane +: 32] = special_value($urandom_range(15));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pc_read_en) begin
      pc_read_data <= state_memory[pc_read_slot][pc_read_word];
    end else begin
      pc_read_data <= {16{$urandom}};
    end
  end

  // Reference rounding, written apart from the feeder's
  function automatic logic [15:0] reference_bf16(logic [31:0] value);
    logic [31:0] biased;
    if (value[30:23] == 8'hFF && value[22:0] != 0) begin
      return 16'h7FC0;
    end
    if (value[30:23] == 8'h00) begin
      return {value[31], 15'd0};
    end
    biased = value + 32'h7FFF + {31'd0, value[16]};
    return biased[31:16];
  endfunction

  // ----------------------------------------------------------------------
  // Pass list
  // ----------------------------------------------------------------------

  pass_t         pass_list [PASSES];
  int            extra_delay [PASSES];
  logic [255:0]  x_content [PASSES][256];
  logic [63:0]   b_content [PASSES][256];
  logic [63:0]   c_content [PASSES][256];
  logic [63:0]   d_content [PASSES][64];

  function automatic pass_t make_pass(int set, int two, int chunk, int forwarded, int last);
    pass_t result;
    result              = '0;
    result.set          = set[0];
    result.pass_two     = two[0];
    result.chunk        = chunk[2:0];
    result.group_length = 4'd2;
    result.first_group  = 1'b1;
    result.last_group   = 1'b1;
    result.last_pass    = last[0];
    result.c_forwarded  = forwarded[0];
    result.command_id   = 2'($urandom);
    result.w_state      = 10'($urandom);
    result.w_score      = 10'($urandom);
    result.w_out        = 10'($urandom);
    result.y_base       = {$urandom, 8'd0} & 40'hFF_FFFF_FFC0;
    return result;
  endfunction

  initial begin
    pass_list[0] = make_pass(0, 0, 0, 0, 0);
    pass_list[1] = make_pass(1, 0, 1, 0, 0);
    pass_list[2] = make_pass(0, 1, 0, 1, 0);
    pass_list[3] = make_pass(1, 1, 1, 0, 1);
    pass_list[4] = make_pass(0, 0, 0, 0, 0);
    pass_list[5] = make_pass(1, 1, 0, 0, 0);
    pass_list[6] = make_pass(0, 1, 1, 0, 1);
    pass_list[7] = make_pass(1, 0, 2, 0, 0);
    for (int index = 0; index < PASSES; index++) begin
      extra_delay[index] = 0;
    end
    extra_delay[5] = 700;
  end

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fill_set(int index);
    int set;
    set = pass_list[index].set;
    for (int address = 0; address < 256; address++) begin
      x_content[index][address] = random_word();
      b_content[index][address] = {$urandom, $urandom};
      c_content[index][address] = {$urandom, $urandom};
      if (set == 0) begin
        xbuf0.u_macro.memory[address] = x_content[index][address];
        bbuf0.u_macro.memory[address] = b_content[index][address];
        cbuf0.u_macro.memory[address] = c_content[index][address];
      end else begin
        xbuf1.u_macro.memory[address] = x_content[index][address];
        bbuf1.u_macro.memory[address] = b_content[index][address];
        cbuf1.u_macro.memory[address] = c_content[index][address];
      end
    end
    for (int address = 0; address < 64; address++) begin
      d_content[index][address] = {$urandom, $urandom};
      decay.u_macro.memory[64*set + address] = d_content[index][address];
    end
  endtask

  function automatic logic [63:0] row_value(int index, int token);
    logic [63:0] word;
    word = d_content[index][32 + token/2];
    return {26'd0, 6'(token), token % 2 == 1 ? word[63:32] : word[31:0]};
  endfunction

  // ----------------------------------------------------------------------
  // Loader model
  // ----------------------------------------------------------------------

  int          releases [2];
  int          loads [2];
  int          accepted;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      releases[0] <= 0;
      releases[1] <= 0;
    end else begin
      releases[0] <= releases[0] + int'(set_release[0]);
      releases[1] <= releases[1] + int'(set_release[1]);
    end
  end

  // Handshakes are driven and sampled at the falling edge, where every
  // output of the units is settled, and complete at the next rising edge.
  task automatic wait_handshake_pass();
    #0.5;
    while (!pass_ready) begin
      @(negedge clk);
      #0.5;
    end
    @(negedge clk);
  endtask

  task automatic wait_handshake_forward();
    #0.5;
    while (!fwd_ready) begin
      @(negedge clk);
      #0.5;
    end
    @(negedge clk);
  endtask

  task automatic forward_block(int index);
    int order [160];
    int pick;
    int swap;
    for (int item = 0; item < 160; item++) begin
      order[item] = item;
    end
    for (int item = 159; item > 0; item--) begin
      pick        = $urandom_range(item);
      swap        = order[item];
      order[item] = order[pick];
      order[pick] = swap;
    end
    for (int item = 0; item < 160; item++) begin
      int tile;
      int rest;
      tile = order[item] / 20;
      rest = order[item] % 20;
      while ($urandom_range(2) == 0) begin
        @(negedge clk);
      end
      fwd_valid = 1'b1;
      fwd_tile  = 3'(tile);
      if (rest < 4) begin
        fwd_kind  = LOAD_ROW;
        fwd_index = 4'(rest);
        fwd_data  = row_value(index, 4*tile + rest);
      end else begin
        fwd_kind  = LOAD_C_WORD;
        fwd_index = 4'(rest - 4);
        fwd_data  = c_content[index][4*(4*tile + (rest - 4)/4) + (rest - 4)%4];
      end
      wait_handshake_forward();
      fwd_valid = 1'b0;
    end
  endtask

  initial begin
    pass_valid = 1'b0;
    fwd_valid  = 1'b0;
    accepted   = 0;
    loads[0]   = 0;
    loads[1]   = 0;
    pass       = '0;
    @(posedge rst_sync_n);
    for (int index = 0; index < PASSES; index++) begin
      while (releases[pass_list[index].set] < loads[pass_list[index].set]) begin
        @(negedge clk);
      end
      loads[pass_list[index].set] = loads[pass_list[index].set] + 1;
      repeat (LOAD_CYCLES + extra_delay[index]) @(negedge clk);
      fill_set(index);
      if (pass_list[index].c_forwarded) begin
        forward_block(index);
      end
      pass_valid = 1'b1;
      pass       = pass_list[index];
      wait_handshake_pass();
      pass_valid = 1'b0;
      accepted   = accepted + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Output writer model
  // ----------------------------------------------------------------------

  int      credit_latency;
  int      credit_spacing;
  longint  credit_due [$];
  longint  next_return;
  int      credits_taken;
  int      credits_returned;
  int      credit_stalls;

  initial begin
    credit_latency = 60;
    credit_spacing = 1;
  end

  logic    writer_return;
  logic    credit_fault;

  assign out_credit_return = writer_return || credit_fault;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      writer_return    <= 1'b0;
      next_return      <= 0;
      credits_returned <= 0;
    end else begin
      if (group_desc_valid && group_desc.output_group) begin
        for (int beat = 0; beat < TILES; beat++) begin
          credit_due.push_back(cycle + longint'(credit_latency));
        end
      end
      writer_return <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle && cycle >= next_return) begin
        void'(credit_due.pop_front());
        writer_return    <= 1'b1;
        credits_returned <= credits_returned + 1;
        next_return      <= cycle + longint'(credit_spacing);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Expected products
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]   op;
    logic         first;
    logic         last;
    logic [9:0]   window;
    logic [1:0]   row;
    logic [7:0]   index;
    logic [255:0] data;
    logic         data_low;
    logic [31:0]  scale;
    logic         scale_check;
    logic [127:0] bval;
    logic         bval_check;
    logic [3:0]   pass_index;
    logic         block;
    logic         pass_begin;
    logic         pass_end;
    logic         release_point;
    logic         read_done_point;
  } product_t;

  typedef struct packed {
    logic         output_group;
    logic [1:0]   command_id;
    logic [2:0]   slot;
    logic         half;
    logic [1:0]   group;
    logic [39:0]  address;
    logic         last_of_command;
  } descriptor_t;

  product_t     expected [$];
  descriptor_t  expected_desc [$];

  function automatic logic [31:0] half_word(logic [63:0] word, int select);
    return select % 2 == 1 ? word[63:32] : word[31:0];
  endfunction

  task automatic expect_pass(int index);
    pass_t     p;
    product_t  product;
    descriptor_t desc;
    int        slot;
    p = pass_list[index];
    if (!p.pass_two) begin
      for (int round = 0; round < 8; round++) begin
        for (int token = 0; token < 64; token++) begin
          product             = '0;
          product.op          = OP_P1;
          product.first       = token == 0;
          product.last        = token == 63;
          product.window      = p.w_state;
          product.index       = 8'(token);
          product.data        = x_content[index][4*token + round % 4];
          product.scale       = half_word(d_content[index][32 + token/2], token);
          product.scale_check = 1'b1;
          product.bval        = {c_content[index][64*(round/4) + token], b_content[index][64*(round/4) + token]};
          product.bval_check  = 1'b1;
          product.pass_index  = 4'(index);
          product.pass_begin  = round == 0 && token == 0;
          product.pass_end    = round == 7 && token == 63;
          product.release_point = product.pass_end;
          expected.push_back(product);
        end
        desc            = '0;
        desc.command_id = p.command_id;
        desc.slot       = p.chunk;
        desc.half       = round >= 4;
        desc.group      = 2'(round % 4);
        expected_desc.push_back(desc);
      end
    end else begin
      slot = p.chunk == 0 ? 7 : p.chunk - 1;
      for (int block = 0; block < 2; block++) begin
        for (int q = 0; q < 16; q++) begin
          for (int n = 0; n < 16; n++) begin
            product             = '0;
            product.op          = OP_PA;
            product.first       = n == 0;
            product.last        = n == 15;
            product.window      = p.w_score;
            product.index       = 8'(16*q + n);
            product.data        = 256'(b_content[index][16*n + q]);
            product.data_low    = 1'b1;
            product.scale       = half_word(d_content[index][32 + 2*q + n/2], n);
            product.scale_check = n < 4;
            product.pass_index  = 4'(index);
            product.block       = block[0];
            product.pass_begin  = block == 0 && q == 0 && n == 0;
            expected.push_back(product);
          end
        end
        for (int row = 0; row < 4; row++) begin
          for (int group = 0; group < 4; group++) begin
            for (int s = 0; s < 64; s++) begin
              product            = '0;
              product.op         = OP_PB;
              product.first      = s == 0;
              product.window     = p.w_out;
              product.row        = 2'(row);
              product.index      = 8'(s);
              product.data       = x_content[index][4*s + group];
              product.pass_index = 4'(index);
              product.block      = block[0];
              product.release_point = block == 1 && row == 3 && group == 3 && s == 63;
              expected.push_back(product);
            end
            for (int n = 0; n < 16; n++) begin
              product            = '0;
              product.op         = OP_PC;
              product.last       = n == 15;
              product.window     = p.w_out;
              product.row        = 2'(row);
              product.index      = 8'(n);
              for (int lane = 0; lane < 16; lane++) begin
                product.data[16*lane +: 16] = reference_bf16(state_memory[slot][4*n + group][32*lane +: 32]);
              end
              product.pass_index = 4'(index);
              product.block      = block[0];
              product.pass_end   = block == 1 && row == 3 && group == 3 && n == 15;
              product.read_done_point = product.pass_end;
              expected.push_back(product);
            end
            desc                 = '0;
            desc.output_group    = 1'b1;
            desc.command_id      = p.command_id;
            desc.group           = 2'(group);
            desc.address         = p.y_base + 40'(4096*block + 128*row + 32*group);
            desc.last_of_command = p.last_pass && block == 1 && row == 3 && group == 3;
            expected_desc.push_back(desc);
          end
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Checks at the tile ports
  // ----------------------------------------------------------------------

  int      starts;
  longint  pass_first_cycle [PASSES];
  longint  pass_last_cycle [PASSES];
  longint  previous_product;
  longint  release_cycle [$];
  int      release_set [$];
  longint  read_done_cycle [$];
  longint  desc_cycle [$];
  int      products_seen;
  int      loads_seen;
  int      gaps_inside;

  logic [63:0] store_word [8][4][4];
  logic        store_word_valid [8][4][4];
  logic [63:0] store_row [8][4];
  logic        store_row_valid [8][4];

  // Block start: the next-block store becomes current and must hold the
  // block's C words and row values
  task automatic check_store(int pass_index, int block);
    logic [63:0] want_row;
    int          token;
    for (int tile = 0; tile < 8; tile++) begin
      for (int row = 0; row < 4; row++) begin
        token    = 32*block + 4*tile + row;
        want_row = row_value(pass_index, token);
        if (!store_row_valid[tile][row] || store_row[tile][row][37:0] != want_row[37:0]) begin
          fail($sformatf("tile %0d row %0d of pass %0d block %0d not loaded", tile, row, pass_index, block));
        end
        store_row_valid[tile][row] = 1'b0;
        for (int word = 0; word < 4; word++) begin
          if (!store_word_valid[tile][row][word]
              || store_word[tile][row][word] != c_content[pass_index][4*token + word]) begin
            fail($sformatf("tile %0d C word %0d.%0d of pass %0d block %0d not loaded", tile, row, word,
                           pass_index, block));
          end
          store_word_valid[tile][row][word] = 1'b0;
        end
      end
    end
  endtask

  task automatic take_loads();
    int kind;
    int index;
    for (int tile = 0; tile < 8; tile++) begin
      if (feed_load_valid[tile]) begin
        loads_seen = loads_seen + 1;
        kind  = int'(feed_load_kind[tile / 4]);
        index = int'(feed_load_index[tile / 4]);
        if (kind == int'(LOAD_ROW)) begin
          store_row[tile][index % 4]       = feed_load_data[tile / 4];
          store_row_valid[tile][index % 4] = 1'b1;
        end else begin
          store_word[tile][index / 4][index % 4]       = feed_load_data[tile / 4];
          store_word_valid[tile][index / 4][index % 4] = 1'b1;
        end
      end
    end
  endtask

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_sync_n && pass_start_valid) begin
      if (pass_start != pass_list[starts]) begin
        fail($sformatf("pass_start %0d does not match the accepted pass", starts));
      end
      expect_pass(starts);
      starts = starts + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_sync_n && set_release != 2'b00) begin
      release_cycle.push_back(cycle);
      release_set.push_back(set_release[1] ? 1 : 0);
      if (set_release == 2'b11) begin
        fail("both sets released at once");
      end
    end
    if (rst_sync_n && p2_read_done) begin
      read_done_cycle.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    descriptor_t seen;
    descriptor_t want;
    if (rst_sync_n && group_desc_valid) begin
      seen = group_desc;
      desc_cycle.push_back(cycle);
      if (expected_desc.size() == 0) begin
        fail("unexpected group descriptor");
      end else begin
        want = expected_desc.pop_front();
        if (seen.output_group != want.output_group || seen.command_id != want.command_id
            || seen.group != want.group) begin
          fail($sformatf("group descriptor %h, expected %h", seen, want));
        end else if (!want.output_group && (seen.slot != want.slot || seen.half != want.half)) begin
          fail($sformatf("P1 descriptor %h, expected %h", seen, want));
        end else if (want.output_group && (seen.address != want.address
                     || seen.last_of_command != want.last_of_command)) begin
          fail($sformatf("output descriptor %h, expected %h", seen, want));
        end
      end
    end
  end

  always @(posedge clk) begin
    product_t want;
    if (!rst_sync_n) begin
      previous_product = -1;
      for (int tile = 0; tile < 8; tile++) begin
        for (int row = 0; row < 4; row++) begin
          store_row_valid[tile][row] = 1'b0;
          for (int word = 0; word < 4; word++) begin
            store_word_valid[tile][row][word] = 1'b0;
          end
        end
      end
    end else if (feed_valid[0] || feed_valid[1]) begin
      if (feed_valid != 2'b11) begin
        fail("clusters out of step");
      end
      if (expected.size() == 0) begin
        fail("product without an expected entry");
      end else begin
        want = expected.pop_front();
        products_seen = products_seen + 1;
        for (int cluster = 0; cluster < 2; cluster++) begin
          if (feed_op[cluster] != want.op || feed_first[cluster] != want.first || feed_last[cluster] != want.last
              || feed_window[cluster] != want.window || feed_index[cluster] != want.index
              || ((want.op == OP_PB || want.op == OP_PC) && feed_row[cluster] != want.row)) begin
            fail($sformatf("cluster %0d op %0d index %h first %b last %b row %0d window %h, expected op %0d index %h first %b last %b row %0d window %h",
                           cluster, feed_op[cluster], feed_index[cluster], feed_first[cluster], feed_last[cluster],
                           feed_row[cluster], feed_window[cluster], want.op, want.index, want.first, want.last,
                           want.row, want.window));
          end
          if (want.data_low ? feed_data[cluster][63:0] != want.data[63:0] : feed_data[cluster] != want.data) begin
            fail($sformatf("cluster %0d op %0d index %h data %h, expected %h", cluster, want.op, want.index,
                           feed_data[cluster], want.data));
          end
          if (want.scale_check && feed_scale[cluster] != want.scale) begin
            fail($sformatf("cluster %0d op %0d index %h scale %h, expected %h", cluster, want.op, want.index,
                           feed_scale[cluster], want.scale));
          end
        end
        if (want.bval_check && feed_bval != want.bval) begin
          fail($sformatf("bval %h, expected %h", feed_bval, want.bval));
        end
        if (want.op == OP_PA && want.index == 8'd0) begin
          check_store(int'(want.pass_index), int'(want.block));
        end

        // Bubbles and pass boundaries
        if (want.pass_begin) begin
          pass_first_cycle[want.pass_index] = cycle;
        end else if (previous_product != cycle - 1) begin
          if (want.op == OP_PB && want.first) begin
            credit_stalls = credit_stalls + 1;
          end else begin
            gaps_inside = gaps_inside + 1;
            fail($sformatf("bubble inside pass %0d before op %0d index %h", want.pass_index, want.op, want.index));
          end
        end
        if (want.pass_end) begin
          pass_last_cycle[want.pass_index] = cycle;
        end
        if (want.op == OP_PB && want.first) begin
          credits_taken = credits_taken + TILES;
        end
        previous_product = cycle;

        // Events two cycles ahead of the port
        if (want.release_point) begin
          if (release_cycle.size() == 0 || release_cycle[0] != cycle - 2
              || release_set[0] != pass_list[want.pass_index].set) begin
            fail($sformatf("set_release of pass %0d missing or mistimed", want.pass_index));
          end else begin
            void'(release_cycle.pop_front());
            void'(release_set.pop_front());
          end
        end
        if (want.read_done_point) begin
          if (read_done_cycle.size() == 0 || read_done_cycle[0] != cycle - 3) begin
            fail($sformatf("p2_read_done of pass %0d missing or mistimed", want.pass_index));
          end else begin
            void'(read_done_cycle.pop_front());
          end
        end
        if (want.last && (want.op == OP_P1 || want.op == OP_PC)) begin
          if (desc_cycle.size() == 0 || desc_cycle[0] != cycle - 3) begin
            fail("group descriptor missing or mistimed");
          end else begin
            void'(desc_cycle.pop_front());
          end
        end
      end
    end
    if (rst_sync_n) begin
      take_loads();
    end
    if (rst_sync_n && (credits_taken - credits_returned > 32 || credits_taken < credits_returned)) begin
      fail($sformatf("credits out of range: taken %0d returned %0d", credits_taken, credits_returned));
    end
  end

  // ----------------------------------------------------------------------
  // Slot gating
  // ----------------------------------------------------------------------

  longint slot_ready_cycle;
  longint slot_free_cycle;

  initial begin
    slot_ready_p2    = 8'hFF;
    slot_free_p1     = 8'hFB;
    slot_ready_cycle = 0;
    slot_free_cycle  = 0;
    wait (starts == 4);
    slot_ready_p2[1] = 1'b0;
    wait (pass_last_cycle[5] != 0);
    repeat (30) @(negedge clk);
    slot_ready_p2[1] = 1'b1;
    slot_ready_cycle = cycle;
    wait (starts == 7);
    credit_latency = 300;
    credit_spacing = 12;
    wait (pass_last_cycle[6] != 0);
    repeat (25) @(negedge clk);
    slot_free_p1[2] = 1'b1;
    slot_free_cycle = cycle;
  end

  // ----------------------------------------------------------------------
  // Fault injection
  // ----------------------------------------------------------------------

  initial begin
    x_fault      = 1'b0;
    credit_fault = 1'b0;
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    if (fault != 0) begin
      wait (starts == 1);
      repeat (100) @(negedge clk);
      case (fault)
        1: begin
          x_fault = 1'b1;
          @(negedge clk);
          x_fault      = 1'b0;
    credit_fault = 1'b0;
        end
        2: begin
          force u_feeder.capture_scale = 64'h0123_4567_89AB_CDEF;
          repeat (4) @(negedge clk);
          release u_feeder.capture_scale;
        end
        default: begin
          credit_fault = 1'b1;
          repeat (20) @(negedge clk);
          credit_fault = 1'b0;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    errors           = 0;
    starts           = 0;
    products_seen    = 0;
    loads_seen       = 0;
    gaps_inside      = 0;
    credits_taken    = 0;
    credit_stalls    = 0;
    for (int index = 0; index < PASSES; index++) begin
      pass_first_cycle[index] = 0;
      pass_last_cycle[index]  = 0;
    end
    rst_sync_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_sync_n = 1'b1;

    while (pass_last_cycle[PASSES - 1] == 0 && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);

    // Pass lengths and boundaries
    for (int index = 0; index < PASSES; index++) begin
      longint span;
      span = pass_last_cycle[index] - pass_first_cycle[index] + 1;
      $display("pass %0d %s: cycles %0d to %0d, span %0d", index, pass_list[index].pass_two ? "two" : "one",
               pass_first_cycle[index], pass_last_cycle[index], span);
      if (pass_last_cycle[index] == 0) begin
        fail($sformatf("pass %0d did not finish", index));
      end else if (index != 6 && span != (pass_list[index].pass_two ? 3072 : 512)) begin
        fail($sformatf("pass %0d took %0d cycles", index, span));
      end
    end
    for (int index = 1; index <= 4; index++) begin
      if (pass_first_cycle[index] != pass_last_cycle[index - 1] + 1) begin
        fail($sformatf("gap of %0d cycles before pass %0d", pass_first_cycle[index] - pass_last_cycle[index - 1] - 1,
                       index));
      end
    end
    if (pass_first_cycle[6] < slot_ready_cycle + 3) begin
      fail("pass 6 started before its slot was ready");
    end
    if (pass_first_cycle[7] < slot_free_cycle + 3) begin
      fail("pass 7 started before its slot was free");
    end
    if (credit_stalls == 0) begin
      fail("slow writer caused no credit stall");
    end
    if (pass_last_cycle[6] - pass_first_cycle[6] + 1 <= 3072) begin
      fail("pass 6 shows no stall cycles");
    end
    if (expected.size() != 0 || expected_desc.size() != 0 || release_cycle.size() != 0
        || read_done_cycle.size() != 0 || desc_cycle.size() != 0) begin
      fail($sformatf("left over: %0d products, %0d descriptors, %0d releases, %0d read-done, %0d descriptor times",
                     expected.size(), expected_desc.size(), release_cycle.size(), read_done_cycle.size(),
                     desc_cycle.size()));
    end
    if (loads_seen != 8 * 160) begin
      fail($sformatf("%0d tile loads, expected %0d", loads_seen, 8 * 160));
    end

    $display("products %0d, loads %0d, credit stalls %0d, pass 5 waited %0d cycles, pass 6 span %0d",
             products_seen, loads_seen, credit_stalls, pass_first_cycle[5] - pass_last_cycle[4] - 1,
             pass_last_cycle[6] - pass_first_cycle[6] + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "lane side bench failed");
    end
    $finish;
  end

endmodule
