// ======================================================================
// ssm_cmd_decoder.sv
// Command stream packet decoder and command id allocation
// ======================================================================

module ssm_cmd_decoder
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        cmd_port_rst_n,
  input  logic        test_mode,

  // Command stream
  input  logic [63:0] s_axis_cmd_tdata,
  input  logic        s_axis_cmd_tlast,
  input  logic        s_axis_cmd_tvalid,
  output logic        s_axis_cmd_tready,

  // Loader
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output command_t    cmd,
  output logic [1:0]  cmd_id,

  // Completion unit
  output logic        cpl_push_valid,
  output logic [18:0] cpl_push,
  input  logic        cpl_id_free
);

  // ------------------------------------------------------------------
  // Input buffer
  // ------------------------------------------------------------------
  // Two words are held because tready is a pin register: up to two words
  // can still arrive after the decoder decides to stop.
  logic [63:0] word_data [2];
  logic        word_last [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  word_count;
  logic        ready_q;
  logic        accept;
  logic        stall;
  logic        pop;
  logic [63:0] head_data;
  logic        head_last;

  assign s_axis_cmd_tready = ready_q & cmd_port_rst_n;
  assign accept            = s_axis_cmd_tvalid & s_axis_cmd_tready;
  assign head_data         = word_data[read_pointer];
  assign head_last         = word_last[read_pointer];

  // A word is held while the command register waits for the loader, in
  // the cycle after a record push (the free flag lags by one cycle), and
  // while no record entry is free.
  assign stall = cmd_valid | cpl_push_valid | ~cpl_id_free;
  assign pop   = (word_count != 2'd0) & ~stall;

  // Each word loads through its own clock gate, held open in reset
  for (genvar index = 0; index < 2; index++) begin : g_word
    logic        word_clk;
    logic [63:0] data;
    logic        last;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (write_pointer == 1'(index))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= s_axis_cmd_tdata;
      last <= s_axis_cmd_tlast;
    end

    assign word_data[index] = data;
    assign word_last[index] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      word_count    <= 2'd0;
      ready_q       <= 1'b1;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      word_count <= word_count + 2'(accept) - 2'(pop);
      ready_q    <= (3'(word_count) + 3'(ready_q) - 3'(pop)) <= 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Packet checks
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    MODE_START   = 2'd0,
    MODE_COMMAND = 2'd1,
    MODE_DROP    = 2'd2
  } mode_t;

  mode_t       mode;
  logic [2:0]  position;
  logic [1:0]  next_id;
  logic signed [WINDOW_BITS-1:0] window_state;
  logic signed [WINDOW_BITS-1:0] window_score;
  logic signed [WINDOW_BITS-1:0] window_out;

  logic [3:0]  opcode;
  logic        config_good;
  logic        header_good;
  logic        address_good;
  logic        start_config;
  logic        start_command;
  logic        word_bad;
  logic        command_end;
  logic [15:0] bad_tag;

  always_comb begin
    opcode        = head_data[63:60];
    config_good   = (head_data[59:30] == 30'd0) & head_last;
    header_good   = (head_data[59:48] == 12'd0) & (head_data[15:2] == 14'd0)
                  & (head_data[47:32] != 16'd0) & ~head_last;
    address_good  = (head_data[63:40] == 24'd0) & (head_data[5:0] == 6'd0)
                  & (head_last == (position == 3'd7));
    start_config  = (mode == MODE_START) & (opcode == PKT_CONFIG);
    start_command = (mode == MODE_START) & (opcode == PKT_COMMAND);

    word_bad = 1'b0;
    if (mode == MODE_START) begin
      word_bad = start_config ? ~config_good : (start_command ? ~header_good : 1'b1);
    end else if (mode == MODE_COMMAND) begin
      word_bad = ~address_good;
    end

    command_end = (mode == MODE_COMMAND) & (position == 3'd7) & address_good;
    bad_tag     = (mode == MODE_START) ? head_data[31:16] : cmd.tag;
  end

  // ------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mode         <= MODE_START;
      position     <= 3'd0;
      next_id      <= 2'd0;
      window_state <= WINDOW_RESET;
      window_score <= WINDOW_RESET;
      window_out   <= WINDOW_RESET;
    end else if (pop) begin
      if (word_bad) begin
        mode <= head_last ? MODE_START : MODE_DROP;
      end else if (mode == MODE_DROP) begin
        mode <= head_last ? MODE_START : MODE_DROP;
      end else if (start_config) begin
        window_out   <= head_data[29:20];
        window_score <= head_data[19:10];
        window_state <= head_data[9:0];
      end else if (start_command) begin
        mode     <= MODE_COMMAND;
        position <= 3'd1;
      end else if (command_end) begin
        mode    <= MODE_START;
        next_id <= next_id + 2'd1;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Command register
  // ------------------------------------------------------------------
  // Fields are filled in place as the words arrive, which is safe because
  // no word is taken while cmd_valid is 1. The header, each address and
  // the windows with the id load through clock gates of their own, held
  // open in reset.
  logic [8:0]       field_load;
  logic [8:0]       field_clk;
  logic [33:0]      header_field;
  logic [6:0][39:0] address_field;
  logic [31:0]      end_field;

  assign field_load[0] = pop & start_command;
  assign field_load[7] = pop & (mode == MODE_COMMAND) & ((position == 3'd0) | (position == 3'd7));
  assign field_load[8] = pop & command_end;

  for (genvar index = 1; index < 7; index++) begin : g_address_load
    assign field_load[index] = pop & (mode == MODE_COMMAND) & (position == 3'(index));
  end

  for (genvar index = 0; index < 9; index++) begin : g_field_gate
    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_load[index] | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (field_clk[index])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    header_field <= {head_data[47:16], head_data[1:0]};
  end

  for (genvar index = 0; index < 7; index++) begin : g_address_field
    always_ff @(posedge field_clk[index + 1]) begin
      address_field[index] <= head_data[39:0];
    end
  end

  always_ff @(posedge field_clk[8]) begin
    end_field <= {window_state, window_score, window_out, next_id};
  end

  assign {cmd.chunks, cmd.tag, cmd.has_init, cmd.has_final} = header_field;
  assign {cmd.final_base, cmd.init_base, cmd.y_base, cmd.a_base, cmd.c_base, cmd.b_base, cmd.x_base} = address_field;
  assign {cmd.w_state, cmd.w_score, cmd.w_out, cmd_id} = end_field;

  // ------------------------------------------------------------------
  // Handshakes and record pushes
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_valid      <= 1'b0;
      cpl_push_valid <= 1'b0;
    end else begin
      if (pop & command_end) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      cpl_push_valid <= pop & (word_bad | command_end) & (mode != MODE_DROP);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cpl_push <= {(word_bad ? bad_tag : cmd.tag), word_bad, next_id};
    end
  end

endmodule
