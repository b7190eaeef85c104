// ======================================================================
// ssm_cmd_decoder.sv
// Command stream packet decoder and command id allocation
// ======================================================================

module ssm_cmd_decoder
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,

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

  assign s_axis_cmd_tready = ready_q & rst_sync_n;
  assign accept            = s_axis_cmd_tvalid & s_axis_cmd_tready;
  assign head_data         = word_data[read_pointer];
  assign head_last         = word_last[read_pointer];

  // A word is held while the command register waits for the loader, in
  // the cycle after a record push (the free flag lags by one cycle), and
  // while no record entry is free.
  assign stall = cmd_valid | cpl_push_valid | ~cpl_id_free;
  assign pop   = (word_count != 2'd0) & ~stall;

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data[write_pointer] <= s_axis_cmd_tdata;
      word_last[write_pointer] <= s_axis_cmd_tlast;
    end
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
  // no word is taken while cmd_valid is 1.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (start_command) begin
        cmd.chunks    <= head_data[47:32];
        cmd.tag       <= head_data[31:16];
        cmd.has_init  <= head_data[1];
        cmd.has_final <= head_data[0];
      end
      if (mode == MODE_COMMAND) begin
        case (position)
          3'd1:    cmd.x_base     <= head_data[39:0];
          3'd2:    cmd.b_base     <= head_data[39:0];
          3'd3:    cmd.c_base     <= head_data[39:0];
          3'd4:    cmd.a_base     <= head_data[39:0];
          3'd5:    cmd.y_base     <= head_data[39:0];
          3'd6:    cmd.init_base  <= head_data[39:0];
          default: cmd.final_base <= head_data[39:0];
        endcase
      end
      if (command_end) begin
        cmd.w_state <= window_state;
        cmd.w_score <= window_score;
        cmd.w_out   <= window_out;
        cmd_id      <= next_id;
      end
    end
  end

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
