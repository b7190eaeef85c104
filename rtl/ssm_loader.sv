// ======================================================================
// ssm_loader.sv
// Operand set loads, read pacing and initial state reads
// ======================================================================

module ssm_loader
  import ssm_pkg::*;
#(
  parameter int X_DEPTH     = 1,
  parameter int C_DEPTH     = 2,
  parameter int DECAY_DEPTH = 1
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                test_mode,
  input  logic                decay_phase_odd,

  // Commands from the decoder
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  command_t            cmd,
  input  logic [1:0]          cmd_id,

  // Passes to the sequencer
  output logic                pass_valid,
  input  logic                pass_ready,
  output pass_t               pass,
  input  logic [1:0]          set_release,
  output logic [1:0]          set_owner_loader,

  // Operand set macros
  output logic [1:0]          loader_x_we,
  output logic [1:0][7:0]     loader_x_addr,
  output logic [1:0][255:0]   loader_x_wdata,
  output logic [1:0]          loader_b_we,
  output logic [1:0]          loader_b_re,
  output logic [1:0][7:0]     loader_b_addr,
  output logic [1:0][63:0]    loader_b_wdata,
  input  logic [1:0][63:0]    bbuf_read_data,
  output logic [1:0]          loader_c_we,
  output logic [1:0][7:0]     loader_c_addr,
  output logic [1:0][63:0]    loader_c_wdata,

  // Decay macro, odd cycles
  output logic                loader_decay_enable,
  output logic                loader_decay_write,
  output logic [6:0]          loader_decay_address,
  output logic [63:0]         loader_decay_wdata,
  input  logic [63:0]         decay_read_data,

  // Forwarded block-0 loads
  output logic                fwd_valid,
  input  logic                fwd_ready,
  output logic [2:0]          fwd_tile,
  output logic [1:0]          fwd_kind,
  output logic [3:0]          fwd_index,
  output logic [63:0]         fwd_data,

  // Initial state
  output logic                init_valid,
  input  logic                init_ready,
  output logic [5:0]          init_index,
  output logic [511:0]        init_data,
  input  logic                slot7_free,

  // Read errors
  output logic                rderr_set_valid,
  output logic [1:0]          rderr_set_id,

  // AXI manager
  output logic                rd_request_valid,
  input  logic                rd_request_ready,
  output logic [2:0]          rd_request_stream,
  output logic [33:0]         rd_request_address,
  output logic [3:0]          rd_request_length,
  input  logic                rd_beat_valid,
  input  logic                rd_beat_take,
  input  logic [2:0]          rd_beat_stream,
  input  logic [511:0]        rd_beat_data,
  input  logic                rd_beat_error,
  output logic [4:0]          rd_stream_space
);

  // Streams, numbered as their read IDs
  localparam logic [2:0] STREAM_X     = 3'(RID_X);
  localparam logic [2:0] STREAM_B     = 3'(RID_B);
  localparam logic [2:0] STREAM_C     = 3'(RID_C);
  localparam logic [2:0] STREAM_DECAY = 3'(RID_DECAY);
  localparam logic [2:0] STREAM_INIT  = 3'(RID_STATE);

  // Set states
  localparam logic [1:0] SET_FREE    = 2'd0;
  localparam logic [1:0] SET_LOADING = 2'd1;
  localparam logic [1:0] SET_READY   = 2'd2;
  localparam logic [1:0] SET_BUSY    = 2'd3;

  // ------------------------------------------------------------------
  // Command and pass order
  // ------------------------------------------------------------------
  logic        command_active;
  logic [1:0]  command_id;
  logic        command_has_init;
  logic        command_has_final;
  logic signed [WINDOW_BITS-1:0] command_w_state;
  logic signed [WINDOW_BITS-1:0] command_w_score;
  logic signed [WINDOW_BITS-1:0] command_w_out;
  logic [33:0] x_base;
  logic [33:0] b_base;
  logic [33:0] c_base;
  logic [33:0] a_base;
  logic [33:0] y_base;
  logic [33:0] final_base;
  logic [15:0] group_base;
  logic [15:0] remaining;
  logic [3:0]  step;

  logic [3:0]  group_length;
  logic        last_group;
  logic        last_in_group;
  logic        next_pass_two;
  logic [2:0]  next_chunk;

  // Initial state reads
  logic        init_active;
  logic [1:0]  init_id;
  logic [33:0] init_address;
  logic [1:0]  init_offset;
  logic [1:0]  init_length;
  logic        init_split;
  logic        init_cut;
  logic [4:0]  init_bursts;
  logic [6:0]  init_beats;

  // Load state
  typedef enum logic [2:0] {
    LOAD_IDLE    = 3'd0,
    LOAD_CHUNK   = 3'd1,
    LOAD_ADDRESS = 3'd2,
    LOAD_RUN     = 3'd3,
    LOAD_OFFER   = 3'd4
  } load_state_t;

  load_state_t load_state;
  logic        load_set;
  logic        load_pass_two;
  logic        b_pass_two;
  logic [2:0]  load_chunk;
  logic        load_forward;
  logic        previous_pass_one;
  logic [15:0] global_chunk;
  logic [33:0] y_chunk;
  logic [1:0]  set_state [2];
  logic        load_start;
  logic        load_granted;
  logic        load_complete;
  logic        offer;
  logic        pass_handshake;

  always_comb begin
    group_length  = (remaining >= 16'd8) ? 4'd8 : remaining[3:0];
    last_group    = remaining <= 16'd8;
    last_in_group = step == 4'((group_length << 1) - 4'd1);
    if (group_length == 4'd8) begin
      next_pass_two = (step == 4'd7) | (step >= 4'd9);
      case (step)
        4'd7:    next_chunk = 3'd0;
        4'd8:    next_chunk = 3'd7;
        default: next_chunk = (step >= 4'd9) ? 3'(step - 4'd8) : step[2:0];
      endcase
    end else begin
      next_pass_two = step >= group_length;
      next_chunk    = next_pass_two ? 3'(step - group_length) : step[2:0];
    end
  end

  // A command is taken once every pass of the one before was offered.
  // Its initial state waits for the previous initial state to be handed over.
  assign cmd_ready = ~command_active & ~(cmd.has_init & init_active);

  logic command_clk;

  ssm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      ((cmd_valid & cmd_ready) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_id        <= cmd_id;
    command_has_init  <= cmd.has_init;
    command_has_final <= cmd.has_final;
    command_w_state   <= cmd.w_state;
    command_w_score   <= cmd.w_score;
    command_w_out     <= cmd.w_out;
    x_base            <= cmd.x_base[39:6];
    b_base            <= cmd.b_base[39:6];
    c_base            <= cmd.c_base[39:6];
    a_base            <= cmd.a_base[39:6];
    y_base            <= cmd.y_base[39:6];
    final_base        <= cmd.final_base[39:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      command_active <= 1'b0;
      group_base     <= 16'd0;
      remaining      <= 16'd0;
      step           <= 4'd0;
    end else if (cmd_valid && cmd_ready) begin
      command_active <= 1'b1;
      group_base     <= 16'd0;
      remaining      <= cmd.chunks;
      step           <= 4'd0;
    end else if (offer) begin
      if (!last_in_group) begin
        step <= step + 4'd1;
      end else if (last_group) begin
        command_active <= 1'b0;
      end else begin
        group_base <= group_base + 16'd8;
        remaining  <= remaining - 16'd8;
        step       <= 4'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Load sequence
  // ------------------------------------------------------------------
  // A load starts its reads before its set is released, and the data wait
  // in the stream buffers and the memory. Not while an initial state is
  // due: its beats could queue behind data that waits for a pass which
  // itself waits for that state.
  assign load_start     = (load_state == LOAD_IDLE) & command_active
                        & ((set_state[load_set] == SET_FREE) | ~init_active);
  assign load_granted   = set_state[load_set] == SET_LOADING;
  assign pass_handshake = pass_valid & pass_ready;
  assign offer          = (load_state == LOAD_OFFER) & (~pass_valid | pass_ready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_state        <= LOAD_IDLE;
      load_set          <= 1'b0;
      previous_pass_one <= 1'b0;
      set_state[0]      <= SET_FREE;
      set_state[1]      <= SET_FREE;
      pass_valid        <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_state <= LOAD_CHUNK;
          end
        end
        LOAD_CHUNK: begin
          load_state <= LOAD_ADDRESS;
        end
        LOAD_ADDRESS: begin
          load_state <= LOAD_RUN;
        end
        LOAD_RUN: begin
          if (load_complete) begin
            load_state <= LOAD_OFFER;
          end
        end
        default: begin
          if (offer) begin
            load_state          <= LOAD_IDLE;
            load_set            <= ~load_set;
            previous_pass_one   <= ~load_pass_two;
            set_state[load_set] <= SET_READY;
          end
        end
      endcase

      if (load_state != LOAD_IDLE && load_state != LOAD_OFFER && set_state[load_set] == SET_FREE) begin
        set_state[load_set] <= SET_LOADING;
      end
      if (pass_handshake) begin
        set_state[pass.set] <= SET_BUSY;
      end
      for (int set = 0; set < 2; set++) begin
        if (set_release[set] && set_state[set] == SET_BUSY) begin
          set_state[set] <= SET_FREE;
        end
      end

      if (offer) begin
        pass_valid <= 1'b1;
      end else if (pass_ready) begin
        pass_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_owner_loader[set] = set_state[set] != SET_BUSY;
    end
  end

  // Chunk addresses take two cycles: the global chunk, then the bases
  always_ff @(posedge clk) begin
    if (load_start) begin
      load_pass_two <= next_pass_two;
      b_pass_two    <= next_pass_two;
      load_chunk    <= next_chunk;
      load_forward  <= next_pass_two & previous_pass_one;
    end
    if (load_state == LOAD_CHUNK) begin
      global_chunk <= group_base + 16'(load_chunk);
    end
  end

  logic y_chunk_clk;

  ssm_clock_gate u_y_chunk_gate (
    .clk         (clk),
    .enable      ((load_state == LOAD_ADDRESS) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (y_chunk_clk)
  );

  always_ff @(posedge y_chunk_clk) begin
    y_chunk <= y_base + {11'd0, global_chunk, 7'd0};
  end

  // Pass register
  logic [31:0] chunk_decay;

  logic pass_clk;

  ssm_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (offer | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass.set          <= load_set;
    pass.pass_two     <= load_pass_two;
    pass.chunk        <= load_chunk;
    pass.group_length <= group_length;
    pass.first_group  <= group_base == 16'd0;
    pass.last_group   <= last_group;
    pass.last_pass    <= last_group & last_in_group;
    pass.c_forwarded  <= load_forward;
    pass.command_id   <= command_id;
    pass.has_init     <= command_has_init;
    pass.has_final    <= command_has_final;
    pass.w_state      <= command_w_state;
    pass.w_score      <= command_w_score;
    pass.w_out        <= command_w_out;
    pass.y_base       <= {y_chunk, 6'd0};
    pass.final_base   <= {final_base, 6'd0};
    pass.chunk_decay  <= load_pass_two ? 32'd0 : chunk_decay;
  end

  // ------------------------------------------------------------------
  // Read pacing
  // ------------------------------------------------------------------
  // Each stream's virtual time advances by the buffer write cycles that a
  // burst covers, and the stream with the earliest time goes next, so the
  // reads follow the ratio of the buffer write rates. The decays win ties,
  // so they go first. They come as four single beats, 24 cycles apart,
  // because a decay beat takes 16 to 24 cycles to reach the raw region
  // and would hold up the read data behind it.
  //
  // Bursts step from each stream's base by whole bursts (x and initial
  // state 4 beats, B and C 2 beats). A burst that would cross a 4 KB
  // boundary is cut there, and the rest follows as a burst of its own, so
  // the bursts after it keep their place in the stream. This keeps B
  // pairs in one burst, which the B entries need to drain without holding
  // up other streams. Only a whole burst or the rest of a cut one counts
  // down the stream's bursts.
  localparam int TIME_BITS = 10;

  logic                 load_running;
  logic [33:0]          x_read_address;
  logic [33:0]          b_read_address;
  logic [33:0]          c_read_address;
  logic [33:0]          a_read_address;
  logic [5:0]           x_bursts;
  logic [4:0]           b_bursts;
  logic [4:0]           c_bursts;
  logic [2:0]           a_bursts;
  logic [3:0][1:0]      burst_length;
  logic [3:0]           burst_cut;
  logic [TIME_BITS-1:0] x_time;
  logic [TIME_BITS-1:0] b_time;
  logic [TIME_BITS-1:0] c_time;
  logic [TIME_BITS-1:0] a_time;
  logic [TIME_BITS-1:0] init_time;

  logic                 a_ok;
  logic                 x_ok;
  logic                 b_ok;
  logic                 c_ok;
  logic                 init_ok;
  logic                 pick_a;
  logic                 pick_c;
  logic                 pick_ab;
  logic                 pick_init;
  logic                 ab_ok;
  logic                 cx_ok;
  logic                 abcx_ok;
  logic [TIME_BITS-1:0] ab_time;
  logic [TIME_BITS-1:0] cx_time;
  logic [TIME_BITS-1:0] abcx_time;
  logic [2:0]           ab_stream;
  logic [2:0]           cx_stream;
  logic [2:0]           request_stream;
  logic                 request_take;

  // Burst length less one from a page offset, cut at the page end. offset
  // is the stream's place within a whole burst, and last the length of a
  // whole burst less one.
  function automatic logic [1:0] page_length(input logic [5:0] page_offset, input logic [1:0] offset,
                                             input logic [1:0] last);
    return (offset != 2'd0 && (page_offset | 6'(last)) == 6'h3F) ? ~offset & last : last;
  endfunction

  function automatic logic earlier(input logic ok_first, input logic [TIME_BITS-1:0] time_first,
                                   input logic ok_second, input logic [TIME_BITS-1:0] time_second);
    return ok_first & (~ok_second | (time_first <= time_second));
  endfunction

  always_comb begin
    load_running = load_state == LOAD_RUN;
    a_ok    = load_running & (a_bursts != 3'd0);
    x_ok    = load_running & (x_bursts != 6'd0);
    b_ok    = load_running & (b_bursts != 5'd0);
    c_ok    = load_running & load_pass_two & (c_bursts != 5'd0);
    init_ok = init_active & (init_bursts != 5'd0) & slot7_free;

    // earliest virtual time, decays then B, C, x, initial state on ties
    pick_a    = earlier(a_ok, a_time, b_ok, b_time);
    ab_ok     = a_ok | b_ok;
    ab_time   = pick_a ? a_time : b_time;
    ab_stream = pick_a ? STREAM_DECAY : STREAM_B;
    pick_c    = earlier(c_ok, c_time, x_ok, x_time);
    cx_ok     = c_ok | x_ok;
    cx_time   = pick_c ? c_time : x_time;
    cx_stream = pick_c ? STREAM_C : STREAM_X;
    pick_ab   = earlier(ab_ok, ab_time, cx_ok, cx_time);
    abcx_ok   = ab_ok | cx_ok;
    abcx_time = pick_ab ? ab_time : cx_time;
    pick_init = ~earlier(abcx_ok, abcx_time, init_ok, init_time);

    if (pick_init) begin
      request_stream = STREAM_INIT;
    end else begin
      request_stream = pick_ab ? ab_stream : cx_stream;
    end

    rd_request_valid  = abcx_ok | init_ok;
    rd_request_stream = request_stream;
    case (request_stream)
      STREAM_X: begin
        rd_request_address = x_read_address;
        rd_request_length  = {2'd0, burst_length[0]};
      end
      STREAM_B: begin
        rd_request_address = b_read_address;
        rd_request_length  = {2'd0, burst_length[1]};
      end
      STREAM_C: begin
        rd_request_address = c_read_address;
        rd_request_length  = {2'd0, burst_length[2]};
      end
      STREAM_DECAY: begin
        rd_request_address = a_read_address;
        rd_request_length  = 4'd0;
      end
      default: begin
        rd_request_address = init_address;
        rd_request_length  = {2'd0, init_length};
      end
    endcase
    request_take = rd_request_valid & rd_request_ready;
  end

  // Beats of each stream's next burst, for its virtual time
  logic [2:0] x_span;
  logic [1:0] b_span;
  logic [1:0] c_span;
  logic [2:0] init_span;

  assign x_span    = 3'(burst_length[0]) + 3'd1;
  assign b_span    = 2'(burst_length[1][0]) + 2'd1;
  assign c_span    = 2'(burst_length[2][0]) + 2'd1;
  assign init_span = 3'(init_length) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      x_bursts  <= 6'd0;
      b_bursts  <= 5'd0;
      c_bursts  <= 5'd0;
      a_bursts  <= 3'd0;
      x_time    <= '0;
      b_time    <= '0;
      c_time    <= '0;
      a_time    <= '0;
      init_time <= '0;
    end else if (load_state == LOAD_ADDRESS) begin
      x_bursts  <= 6'd32;
      b_bursts  <= 5'd16;
      c_bursts  <= 5'd16;
      a_bursts  <= 3'd4;
      x_time    <= '0;
      b_time    <= '0;
      c_time    <= '0;
      a_time    <= '0;
      init_time <= '0;
    end else if (request_take) begin
      case (request_stream)
        STREAM_X: begin
          x_bursts <= x_bursts - 6'(!burst_cut[0]);
          x_time   <= x_time + TIME_BITS'({x_span, 1'b0});
        end
        STREAM_B: begin
          b_bursts <= b_bursts - 5'(!burst_cut[1]);
          b_time   <= b_time + (load_pass_two ? TIME_BITS'({b_span, 3'd0}) : TIME_BITS'({b_span, 2'd0}));
        end
        STREAM_C: begin
          c_bursts <= c_bursts - 5'(!burst_cut[2]);
          c_time   <= c_time + TIME_BITS'({c_span, 3'd0});
        end
        STREAM_DECAY: begin
          a_bursts <= a_bursts - 3'd1;
          a_time   <= a_time + TIME_BITS'(24);
        end
        default: begin
          init_time <= init_time + TIME_BITS'({init_span, 2'd0});
        end
      endcase
    end
  end

  // Each stream's address and next burst length load through its own
  // clock gate, held open in reset
  logic [3:0]       address_clk;
  logic [3:0][33:0] address_start;
  logic [3:0][1:0]  address_offset;
  logic [3:0][33:0] address;
  logic [3:0][33:0] address_next;
  logic [3:0]       burst_split;

  assign address_start  = {a_base + {16'd0, global_chunk, 2'd0}, c_base + {13'd0, global_chunk, 5'd0},
                           b_base + {13'd0, global_chunk, 5'd0}, x_base + {11'd0, global_chunk, 7'd0}};
  assign address_offset = {2'd0, {1'b0, c_base[0]}, {1'b0, b_base[0]}, x_base[1:0]};

  for (genvar index = 0; index < 4; index++) begin : g_address
    localparam logic [2:0] STREAM = (index == 0) ? STREAM_X : (index == 1) ? STREAM_B
                                  : (index == 2) ? STREAM_C : STREAM_DECAY;
    localparam logic [1:0] LAST   = (index == 0) ? 2'd3 : (index == 3) ? 2'd0 : 2'd1;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load_state == LOAD_ADDRESS) | (request_take & (request_stream == STREAM)) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (address_clk[index])
    );

    // next whole burst, the page end of a cut one, or the rest of it
    assign burst_cut[index] = ~burst_split[index] & (burst_length[index] != LAST);

    always_comb begin
      if (burst_split[index]) begin
        address_next[index] = address[index] | 34'(address_offset[index]);
      end else begin
        address_next[index] = ((address[index] | 34'(LAST)) + 34'd1)
                            | (burst_cut[index] ? 34'd0 : 34'(address_offset[index]));
      end
    end

    always_ff @(posedge address_clk[index]) begin
      if (load_state == LOAD_ADDRESS) begin
        address[index]      <= address_start[index];
        burst_length[index] <= page_length(address_start[index][5:0], address_offset[index], LAST);
        burst_split[index]  <= 1'b0;
      end else begin
        address[index]      <= address_next[index];
        burst_length[index] <= burst_cut[index] ? address_offset[index] - 2'd1
                                                : page_length(address_next[index][5:0], address_offset[index], LAST);
        burst_split[index]  <= burst_cut[index];
      end
    end
  end

  assign x_read_address = address[0];
  assign b_read_address = address[1];
  assign c_read_address = address[2];
  assign a_read_address = address[3];

  // ------------------------------------------------------------------
  // Initial-state beats go from the read port straight to the state side
  logic init_take;

  assign init_valid = rd_beat_valid & (rd_beat_stream == STREAM_INIT);
  assign init_data  = rd_beat_data;
  assign init_index = init_beats[5:0];
  assign init_take  = rd_beat_take & (rd_beat_stream == STREAM_INIT);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      init_active <= 1'b0;
      init_bursts <= 5'd0;
      init_beats  <= 7'd0;
    end else if (cmd_valid && cmd_ready && cmd.has_init) begin
      init_active <= 1'b1;
      init_bursts <= 5'd16;
      init_beats  <= 7'd0;
    end else begin
      if (request_take && request_stream == STREAM_INIT) begin
        init_bursts <= init_bursts - 5'(!init_cut);
      end
      if (init_take) begin
        init_beats <= init_beats + 7'd1;
        if (init_beats == 7'd63) begin
          init_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready && cmd.has_init) begin
      init_id <= cmd_id;
    end
  end

  logic init_address_clk;

  ssm_clock_gate u_init_address_gate (
    .clk         (clk),
    .enable      ((cmd_valid & cmd_ready & cmd.has_init) | (request_take & (request_stream == STREAM_INIT)) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (init_address_clk)
  );

  // Bursts cut at a 4 KB boundary as in the other streams
  logic [33:0] init_address_next;

  assign init_cut = ~init_split & (init_length != 2'd3);

  always_comb begin
    if (init_split) begin
      init_address_next = init_address | 34'(init_offset);
    end else begin
      init_address_next = ((init_address | 34'd3) + 34'd1) | (init_cut ? 34'd0 : 34'(init_offset));
    end
  end

  always_ff @(posedge init_address_clk) begin
    if (cmd_valid && cmd_ready && cmd.has_init) begin
      init_address <= cmd.init_base[39:6];
      init_offset  <= cmd.init_base[7:6];
      init_length  <= page_length(cmd.init_base[11:6], cmd.init_base[7:6], 2'd3);
      init_split   <= 1'b0;
    end else begin
      init_address <= init_address_next;
      init_length  <= init_cut ? init_offset - 2'd1 : page_length(init_address_next[5:0], init_offset, 2'd3);
      init_split   <= init_cut;
    end
  end

  // ------------------------------------------------------------------
  // x stream
  // ------------------------------------------------------------------
  logic         x_valid;
  logic [511:0] x_head;
  logic         x_space;
  logic [8:0]   x_words;
  logic         x_write;

  ssm_beat_fifo #(.DEPTH(X_DEPTH), .WIDTH(512)) u_x_buffer (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .test_mode  (test_mode),
    .push       (rd_beat_take & (rd_beat_stream == STREAM_X)),
    .push_data  (rd_beat_data),
    .pop        (x_write & x_words[0]),
    .head_data  (x_head),
    .head_valid (x_valid),
    .space      (x_space)
  );

  assign x_write = x_valid & load_granted;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      x_words <= 9'd0;
    end else if (load_state == LOAD_ADDRESS) begin
      x_words <= 9'd0;
    end else if (x_write) begin
      x_words <= x_words + 9'd1;
    end
  end

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      loader_x_we[set]    = x_write & (load_set == 1'(set));
      loader_x_addr[set]  = x_words[7:0];
      loader_x_wdata[set] = x_words[0] ? x_head[511:256] : x_head[255:0];
    end
  end

  // ------------------------------------------------------------------
  // B stream
  // ------------------------------------------------------------------
  // Two fixed entries. Every load starts with both empty and takes an even
  // number of beats, so entry 0 always holds the even beat of a pass-two
  // pair (tokens 4q, 4q+1) and entry 1 the odd one.
  logic [511:0] b_entry [2];
  logic [1:0]   b_full;
  logic         b_write_slot;
  logic         b_read_slot;
  logic [3:0]   b_step;
  logic [5:0]   b_beats;
  logic         b_push;
  logic         b_ready_one;
  logic         b_ready_two;
  logic         b_write;
  logic [7:0]   b_address;
  logic [63:0]  b_bdata;
  logic [63:0]  b_cdata;
  logic [127:0] b_slice;
  logic [511:0] b_head;
  logic         temp_busy;

  assign b_push      = rd_beat_take & (rd_beat_stream == STREAM_B);
  assign b_head      = b_entry[b_read_slot];
  assign b_ready_one = ~load_pass_two & b_full[b_read_slot];
  assign b_ready_two = load_pass_two & b_full[0] & b_full[1];
  assign b_write     = (b_ready_one | b_ready_two) & ~temp_busy & load_granted;

  // The B write data and address take the pass from a copy of their own,
  // which is placed beside them, because the path ends at the macros of
  // the small-buffer column.
  always_comb begin
    b_slice = b_head[128*b_step[1:0] +: 128];
    if (b_pass_two) begin
      b_address = {b_step, b_beats[4:1]};
      b_bdata   = {b_entry[1][256 + 16*b_step +: 16], b_entry[1][16*b_step +: 16],
                   b_entry[0][256 + 16*b_step +: 16], b_entry[0][16*b_step +: 16]};
    end else begin
      b_address = {1'b0, b_step[0], b_beats[4:0], b_step[1]};
      b_bdata   = b_slice[63:0];
    end
    b_cdata = b_slice[127:64];
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_b_entry
    logic         entry_clk;
    logic [511:0] entry;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((b_push & (b_write_slot == 1'(slot))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rd_beat_data;
    end

    assign b_entry[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b_full       <= 2'b00;
      b_write_slot <= 1'b0;
      b_read_slot  <= 1'b0;
      b_step       <= 4'd0;
      b_beats      <= 6'd0;
    end else if (load_state == LOAD_ADDRESS) begin
      b_write_slot <= 1'b0;
      b_read_slot  <= 1'b0;
      b_step       <= 4'd0;
      b_beats      <= 6'd0;
    end else begin
      if (b_push) begin
        b_full[b_write_slot] <= 1'b1;
        b_write_slot         <= ~b_write_slot;
      end
      if (b_write) begin
        b_step <= b_step + 4'd1;
        if (!load_pass_two && b_step[1:0] == 2'd3) begin
          b_full[b_read_slot] <= 1'b0;
          b_read_slot         <= ~b_read_slot;
          b_step              <= 4'd0;
          b_beats             <= b_beats + 6'd1;
        end
        if (load_pass_two && b_step == 4'd15) begin
          b_full  <= 2'b00;
          b_beats <= b_beats + 6'd2;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // C stream (pass two)
  // ------------------------------------------------------------------
  logic         c_valid;
  logic [511:0] c_head;
  logic         c_space;
  logic [2:0]   c_word;
  logic [5:0]   c_beats;
  logic         c_forward;
  logic         c_write;
  logic [63:0]  c_data;

  logic         fwd_free;
  logic         row_valid;
  logic [4:0]   row_token;
  logic [31:0]  row_sum;

  ssm_beat_fifo #(.DEPTH(C_DEPTH), .WIDTH(512)) u_c_buffer (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .test_mode  (test_mode),
    .push       (rd_beat_take & (rd_beat_stream == STREAM_C)),
    .push_data  (rd_beat_data),
    .pop        (c_write & (c_word == 3'd7)),
    .head_data  (c_head),
    .head_valid (c_valid),
    .space      (c_space)
  );

  // Block-0 words of a forwarded set are written when they enter the
  // forward register, so cbuf and the tiles see the same words.
  assign c_data    = c_head[64*c_word +: 64];
  assign c_forward = load_forward & ~c_beats[4];
  assign c_write   = c_valid & load_granted & (~c_forward | (fwd_free & ~row_valid));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      c_word  <= 3'd0;
      c_beats <= 6'd0;
    end else if (load_state == LOAD_ADDRESS) begin
      c_word  <= 3'd0;
      c_beats <= 6'd0;
    end else if (c_write) begin
      c_word <= c_word + 3'd1;
      if (c_word == 3'd7) begin
        c_beats <= c_beats + 6'd1;
      end
    end
  end

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      loader_c_we[set]    = (c_write | (b_write & ~load_pass_two)) & (load_set == 1'(set));
      loader_c_addr[set]  = load_pass_two ? {c_beats[4:0], c_word} : b_address;
      loader_c_wdata[set] = load_pass_two ? c_data : b_cdata;
    end
  end

  // ------------------------------------------------------------------
  // Forward register
  // ------------------------------------------------------------------
  assign fwd_free = ~fwd_valid | fwd_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fwd_valid <= 1'b0;
    end else if (fwd_free) begin
      fwd_valid <= row_valid | (c_write & c_forward);
    end
  end

  logic fwd_clk;

  ssm_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_free | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    if (row_valid) begin
      fwd_tile  <= row_token[4:2];
      fwd_kind  <= LOAD_ROW;
      fwd_index <= {2'd0, row_token[1:0]};
      fwd_data  <= {26'd0, 1'b0, row_token, row_sum};
    end else begin
      fwd_tile  <= c_beats[3:1];
      fwd_kind  <= LOAD_C_WORD;
      fwd_index <= {c_beats[0], c_word};
      fwd_data  <= c_data;
    end
  end

  // ------------------------------------------------------------------
  // Decay stream and running sums
  // ------------------------------------------------------------------
  logic         decay_valid;
  logic [511:0] decay_head;
  logic         decay_space;
  logic         decay_pop;
  logic         sum_done;
  logic         temp_write;
  logic         temp_read;
  logic [4:0]   temp_index;
  logic [63:0]  temp_wdata;

  ssm_beat_fifo #(.DEPTH(DECAY_DEPTH), .WIDTH(512)) u_decay_buffer (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .test_mode  (test_mode),
    .push       (rd_beat_take & (rd_beat_stream == STREAM_DECAY)),
    .push_data  (rd_beat_data),
    .pop        (decay_pop),
    .head_data  (decay_head),
    .head_valid (decay_valid),
    .space      (decay_space)
  );

  ssm_running_sum u_running_sum (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .decay_phase_odd (decay_phase_odd),
    .start           (load_state == LOAD_ADDRESS),
    .granted         (load_granted),
    .pass_two        (load_pass_two),
    .forward         (load_forward),
    .set             (load_set),
    .done            (sum_done),
    .chunk_decay     (chunk_decay),
    .decay_valid     (decay_valid),
    .decay_data      (decay_head),
    .decay_pop       (decay_pop),
    .decay_enable    (loader_decay_enable),
    .decay_write     (loader_decay_write),
    .decay_address   (loader_decay_address),
    .decay_wdata     (loader_decay_wdata),
    .decay_read_data (decay_read_data),
    .temp_write      (temp_write),
    .temp_read       (temp_read),
    .temp_index      (temp_index),
    .temp_wdata      (temp_wdata),
    .temp_read_data  (bbuf_read_data[load_set]),
    .row_valid       (row_valid),
    .row_ready       (fwd_free),
    .row_token       (row_token),
    .row_sum         (row_sum)
  );

  // Running sums of a pass-one set sit in bbuf words 128 to 159 and take
  // the port ahead of the B stream.
  assign temp_busy = temp_write | temp_read;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      loader_b_we[set]    = (temp_write | b_write) & (load_set == 1'(set));
      loader_b_re[set]    = temp_read & (load_set == 1'(set));
      loader_b_addr[set]  = temp_busy ? {3'b100, temp_index} : b_address;
      loader_b_wdata[set] = temp_write ? temp_wdata : b_bdata;
    end
  end

  // ------------------------------------------------------------------
  // Load completion and read errors
  // ------------------------------------------------------------------
  assign load_complete = load_running & x_words[8] & b_beats[5]
                       & (~load_pass_two | c_beats[5]) & sum_done & ~fwd_valid;

  assign rd_stream_space = {init_ready, decay_space, c_space, ~b_full[b_write_slot], x_space};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rderr_set_valid <= 1'b0;
    end else begin
      rderr_set_valid <= rd_beat_take & rd_beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_beat_take) begin
      rderr_set_id <= (rd_beat_stream == STREAM_INIT) ? init_id : command_id;
    end
  end

endmodule
