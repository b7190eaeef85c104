// ======================================================================
// ssm_feeder.sv
// Buffer reads, capture and tile feed trunks
// ======================================================================

module ssm_feeder
  import ssm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    test_mode,
  input  logic                    decay_phase_odd,

  // Schedule step from the sequencer
  input  logic                    step_valid,
  input  logic [1:0]              step_op,
  input  logic                    step_set,
  input  logic                    step_first,
  input  logic                    step_last,
  input  logic [9:0]              step_window,
  input  logic [1:0]              step_row,
  input  logic [5:0]              step_token,
  input  logic [3:0]              step_group,
  input  logic                    step_half,
  input  logic                    step_decay_read,
  input  logic [2:0]              step_slot,

  // Tile loads
  input  logic                    load_start,
  input  logic                    load_set,
  input  logic                    load_block,
  output logic                    load_busy,

  // Operand set reads
  output logic [1:0]              xbuf_read_enable,
  output logic [7:0]              xbuf_read_address,
  input  logic [1:0][255:0]       xbuf_read_data,
  output logic [1:0]              bbuf_read_enable,
  output logic [7:0]              bbuf_read_address,
  input  logic [1:0][63:0]        bbuf_read_data,
  output logic [1:0]              cbuf_read_enable,
  output logic [7:0]              cbuf_read_address,
  input  logic [1:0][63:0]        cbuf_read_data,
  output logic                    decay_read_enable,
  output logic [6:0]              decay_read_address,
  input  logic [63:0]             decay_read_data,

  // Phase C state reads
  output logic                    pc_read_en,
  output logic [2:0]              pc_read_slot,
  output logic [5:0]              pc_read_word,
  input  logic [511:0]            pc_read_data,

  // Forwarded loads
  input  logic                    fwd_valid,
  output logic                    fwd_ready,
  input  logic [2:0]              fwd_tile,
  input  logic [1:0]              fwd_kind,
  input  logic [3:0]              fwd_index,
  input  logic [63:0]             fwd_data,

  // Tile feed, one trunk per cluster
  output logic [1:0]              feed_valid,
  output logic [1:0][1:0]         feed_op,
  output logic [1:0]              feed_first,
  output logic [1:0]              feed_last,
  output logic [1:0][9:0]         feed_window,
  output logic [1:0][1:0]         feed_row,
  output logic [1:0][7:0]         feed_index,
  output logic [1:0][255:0]       feed_data,
  output logic [1:0][31:0]        feed_scale,
  output logic [7:0][15:0]        feed_bval,
  output logic [7:0]              feed_load_valid,
  output logic [1:0][1:0]         feed_load_kind,
  output logic [1:0][3:0]         feed_load_index,
  output logic [1:0][63:0]        feed_load_data
);

  localparam int CLUSTERS     = 2;
  localparam int CLUSTER_SIZE = TILES / CLUSTERS;

  // ----------------------------------------------------------------------
  // Tile load sequence
  // ----------------------------------------------------------------------

  logic        load_active;
  logic        load_active_set;
  logic        load_active_block;
  logic [2:0]  load_tile;
  logic        load_words;
  logic [3:0]  load_count;
  logic        load_read;
  logic [5:0]  load_token;

  // Per tile, four row loads (row r) come first, then sixteen C words
  // (count = {r, w}). Row loads read the decay macro, so they wait for an
  // even cycle.
  assign load_token = {load_active_block, load_tile, load_count[1:0]};
  assign load_busy  = load_active || load_start;

  always_comb begin
    if (!load_words) begin
      load_read = load_active && !decay_phase_odd && !(step_valid && step_decay_read);
    end else begin
      load_read = load_active && !(step_valid && step_op == OP_P1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_active <= 1'b0;
    end else if (load_start) begin
      load_active <= 1'b1;
    end else if (load_read && load_words && load_count == 4'd15 && load_tile == 3'd7) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_active_set   <= load_set;
      load_active_block <= load_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_tile  <= 3'd0;
      load_words <= 1'b0;
      load_count <= 4'd0;
    end else if (load_start) begin
      load_tile  <= 3'd0;
      load_words <= 1'b0;
      load_count <= 4'd0;
    end else if (load_read) begin
      load_count <= load_count + 4'd1;
      if (!load_words && load_count == 4'd3) begin
        load_words <= 1'b1;
        load_count <= 4'd0;
      end
      if (load_words && load_count == 4'd15) begin
        load_words <= 1'b0;
        load_tile  <= load_tile + 3'd1;
      end
    end
  end

  logic        fwd_take;

  assign fwd_ready = !load_read;
  assign fwd_take  = fwd_valid && fwd_ready;

  // ----------------------------------------------------------------------
  // Reads at edge 0
  // ----------------------------------------------------------------------

  logic        main_p1;
  logic        main_pa;
  logic        main_pb;

  assign main_p1 = step_valid && step_op == OP_P1;
  assign main_pa = step_valid && step_op == OP_PA;
  assign main_pb = step_valid && step_op == OP_PB;

  assign xbuf_read_enable  = {(main_p1 || main_pb) && step_set, (main_p1 || main_pb) && !step_set};
  assign xbuf_read_address = {step_token, step_group[1:0]};

  assign bbuf_read_enable  = {(main_p1 || main_pa) && step_set, (main_p1 || main_pa) && !step_set};
  assign bbuf_read_address = main_pa ? {step_token[3:0], step_group} : {1'b0, step_half, step_token};

  always_comb begin
    cbuf_read_enable = 2'b00;
    if (main_p1) begin
      cbuf_read_enable[step_set] = 1'b1;
    end else if (load_read && load_words) begin
      cbuf_read_enable[load_active_set] = 1'b1;
    end
  end

  assign cbuf_read_address = main_p1 ? {1'b0, step_half, step_token}
                                     : {load_active_block, load_tile, load_count};

  assign decay_read_enable = (step_valid && step_decay_read) || (load_read && !load_words);

  always_comb begin
    if (step_valid && step_decay_read) begin
      if (step_op == OP_P1) begin
        decay_read_address = {step_set, 1'b1, step_token[5:1]};
      end else begin
        decay_read_address = {step_set, 1'b1, step_group, step_token[1]};
      end
    end else begin
      decay_read_address = {load_active_set, 1'b1, load_token[5:1]};
    end
  end

  assign pc_read_en   = step_valid && step_op == OP_PC;
  assign pc_read_slot = step_slot;
  assign pc_read_word = {step_token[3:0], step_group[1:0]};

  // ----------------------------------------------------------------------
  // Control at edge 0
  // ----------------------------------------------------------------------

  logic        read_valid;
  logic [1:0]  read_op;
  logic [LANES-1:0] read_round;
  logic        read_set;
  logic        read_first;
  logic        read_last;
  logic [9:0]  read_window;
  logic [1:0]  read_row;
  logic [7:0]  read_index;
  logic        read_decay;
  logic        read_load_valid;
  logic        read_load_forward;
  logic        read_load_set;
  logic [2:0]  read_load_tile;
  logic [1:0]  read_load_kind;
  logic [3:0]  read_load_index;
  logic [5:0]  read_load_token;
  logic [63:0] read_forward_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid      <= 1'b0;
      read_decay      <= 1'b0;
      read_load_valid <= 1'b0;
    end else begin
      read_valid      <= step_valid;
      read_decay      <= step_valid && step_decay_read;
      read_load_valid <= load_read || fwd_take;
    end
  end

  logic read_clk;

  ssm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (step_valid | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_op     <= step_op;
    read_round  <= {LANES{step_op == OP_PC}};
    read_set    <= step_set;
    read_first  <= step_first;
    read_last   <= step_last;
    read_window <= step_window;
    read_row    <= step_row;
    read_index  <= step_op == OP_PA ? {step_group, step_token[3:0]} : {2'b00, step_token};
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      read_load_forward <= 1'b0;
      read_load_set     <= load_active_set;
      read_load_tile    <= load_tile;
      read_load_kind    <= load_words ? LOAD_C_WORD : LOAD_ROW;
      read_load_index   <= load_words ? load_count : {2'b00, load_count[1:0]};
      read_load_token   <= load_token;
    end else if (fwd_take) begin
      read_load_forward <= 1'b1;
      read_load_tile    <= fwd_tile;
      read_load_kind    <= fwd_kind;
      read_load_index   <= fwd_index;
    end
  end

  logic forward_clk;

  ssm_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      ((~load_read & fwd_take) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    read_forward_data <= fwd_data;
  end

  // ----------------------------------------------------------------------
  // State rounding for phase C
  // ----------------------------------------------------------------------

  // The increment takes each carry from a reduction of the bits below it
  // rather than a ripple, because it lies on the path from the state
  // macros across two SRAM columns to the capture.
  function automatic logic [15:0] round_bf16(input logic [31:0] value);
    logic        round_up;
    logic [15:0] carry;
    round_up = value[15] && (value[14:0] != 15'd0 || value[16]);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      carry[bit_index] = round_up && &(value[31:16] | ~((16'd1 << bit_index) - 16'd1));
    end
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      return 16'h7FC0;
    end
    if (value[30:23] == 8'h00) begin
      return {value[31], 15'd0};
    end
    return value[31:16] ^ carry;
  endfunction

  function automatic logic [255:0] round_state(input logic [511:0] values);
    logic [255:0] rounded;
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[16*lane +: 16] = round_bf16(values[32*lane +: 32]);
    end
    return rounded;
  endfunction

  // ----------------------------------------------------------------------
  // Capture at edge 1
  // ----------------------------------------------------------------------

  logic [CLUSTERS-1:0] capture_valid;
  logic [1:0]          capture_op;
  logic                capture_first;
  logic                capture_last;
  logic [9:0]          capture_window;
  logic [1:0]          capture_row;
  logic [7:0]          capture_index;
  logic [CLUSTERS-1:0] capture_odd;
  logic [255:0]        capture_data;
  logic [127:0]        capture_bval;
  logic [63:0]         capture_scale;
  logic [CLUSTERS-1:0] capture_load_valid;
  logic [2:0]          capture_load_tile;
  logic [1:0]          capture_load_kind;
  logic [3:0]          capture_load_index;
  logic [63:0]         capture_load_data;

  // One valid of each kind for each cluster, so that each enables only
  // the trunk registers in its own fence.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      capture_valid      <= '0;
      capture_load_valid <= '0;
    end else begin
      capture_valid      <= {CLUSTERS{read_valid}};
      capture_load_valid <= {CLUSTERS{read_load_valid}};
    end
  end

  // Each word of four lanes loads through its own clock gate, held open in
  // reset. Words 1 to 3 are left alone in phase A, unless rounded.
  logic [3:0] capture_clk;

  for (genvar word = 0; word < 4; word++) begin : g_capture_word
    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_valid & ((word == 0) | read_round[4*word] | (read_op != OP_PA))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[word])
    );

    logic [63:0] value;

    // The rounding takes its select from a copy for each lane, because
    // it lies on the path from the state macros.
    always_ff @(posedge capture_clk[word]) begin
      for (int part = 0; part < 4; part++) begin
        if (read_round[4*word + part]) begin
          value[16*part +: 16] <= round_bf16(pc_read_data[32*(4*word + part) +: 32]);
        end else if (word == 0 && read_op == OP_PA) begin
          value[16*part +: 16] <= bbuf_read_data[read_set][16*part +: 16];
        end else begin
          value[16*part +: 16] <= xbuf_read_data[read_set][16*(4*word + part) +: 16];
        end
      end
    end

    assign capture_data[64*word +: 64] = value;
  end

  always_ff @(posedge capture_clk[0]) begin
    capture_op     <= read_op;
    capture_first  <= read_first;
    capture_last   <= read_last;
    capture_window <= read_window;
    capture_row    <= read_row;
    capture_index  <= read_index;
    capture_odd    <= {CLUSTERS{read_index[0]}};
  end

  logic bval_clk;

  ssm_clock_gate u_bval_gate (
    .clk         (clk),
    .enable      ((read_valid & (read_op == OP_P1)) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (bval_clk)
  );

  always_ff @(posedge bval_clk) begin
    capture_bval <= {cbuf_read_data[read_set], bbuf_read_data[read_set]};
  end

  // The decay word holds two tokens. It is read on the even token and kept
  // for the odd one, because the odd cycle belongs to the loader.
  logic scale_clk;

  ssm_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (read_decay | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    capture_scale <= decay_read_data;
  end

  logic load_clk;

  ssm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (read_load_valid | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    capture_load_tile  <= read_load_tile;
    capture_load_kind  <= read_load_kind;
    capture_load_index <= read_load_index;
    if (read_load_forward) begin
      capture_load_data <= read_forward_data;
    end else if (read_load_kind == LOAD_ROW) begin
      capture_load_data <= {26'd0, read_load_token, read_load_token[0] ? decay_read_data[63:32] : decay_read_data[31:0]};
    end else begin
      capture_load_data <= cbuf_read_data[read_load_set];
    end
  end

  // ----------------------------------------------------------------------
  // Trunk registers at edge 2
  // ----------------------------------------------------------------------

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_trunk

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        feed_valid[cluster] <= 1'b0;
      end else begin
        feed_valid[cluster] <= capture_valid[cluster];
      end
    end

    // The trunk register of a cluster loads through a clock gate of its
    // own, held open in reset
    logic feed_clk;

    ssm_clock_gate u_feed_gate (
      .clk         (clk),
      .enable      (capture_valid[cluster] | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      feed_op[cluster]     <= capture_op;
      feed_first[cluster]  <= capture_first;
      feed_last[cluster]   <= capture_last;
      feed_window[cluster] <= capture_window;
      feed_row[cluster]    <= capture_row;
      feed_index[cluster]  <= capture_index;
      feed_data[cluster]   <= capture_data;
      feed_scale[cluster]  <= capture_odd[cluster] ? capture_scale[63:32] : capture_scale[31:0];
      for (int tile = 0; tile < CLUSTER_SIZE; tile++) begin
        feed_bval[CLUSTER_SIZE*cluster + tile] <= capture_bval[64*cluster + 16*tile +: 16];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        feed_load_valid[CLUSTER_SIZE*cluster +: CLUSTER_SIZE] <= '0;
      end else begin
        for (int tile = 0; tile < CLUSTER_SIZE; tile++) begin
          feed_load_valid[CLUSTER_SIZE*cluster + tile] <= capture_load_valid[cluster]
                                                          && capture_load_tile == 3'(CLUSTER_SIZE*cluster + tile);
        end
      end
    end

    logic feed_load_clk;

    ssm_clock_gate u_feed_load_gate (
      .clk         (clk),
      .enable      (capture_load_valid[cluster] | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (feed_load_clk)
    );

    always_ff @(posedge feed_load_clk) begin
      feed_load_kind[cluster]  <= capture_load_kind;
      feed_load_index[cluster] <= capture_load_index;
      feed_load_data[cluster]  <= capture_load_data;
    end

  end

  // ----------------------------------------------------------------------
  // Operand bound
  // ----------------------------------------------------------------------

  // Every operand reaches the trunk exactly two cycles after its read data
  // left the macro. The decay word of an odd token was read one step
  // earlier and is checked three cycles back.

  decay_even_only : assert property (@(posedge clk) disable iff (!rst_sync_n)
    decay_read_enable |-> !decay_phase_odd);

  one_cbuf_reader : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(main_p1 && load_read && load_words));

  round_copy : assert property (@(posedge clk) disable iff (!rst_sync_n)
    read_valid |-> read_round == {LANES{read_op == OP_PC}});

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_bound

    feed_depth : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] == $past(step_valid, 3)
      && (!feed_valid[cluster] || feed_op[cluster] == $past(step_op, 3)));

    x_operand : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && (feed_op[cluster] == OP_P1 || feed_op[cluster] == OP_PB)
      |-> $past(xbuf_read_enable, 3) == ($past(step_set, 3) ? 2'b10 : 2'b01)
          && feed_data[cluster] == ($past(step_set, 3) ? $past(xbuf_read_data[1], 2) : $past(xbuf_read_data[0], 2)));

    b_operand : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_P1
      |-> feed_bval[CLUSTER_SIZE*cluster +: CLUSTER_SIZE]
          == (cluster == 0 ? ($past(step_set, 3) ? $past(bbuf_read_data[1], 2) : $past(bbuf_read_data[0], 2))
                           : ($past(step_set, 3) ? $past(cbuf_read_data[1], 2) : $past(cbuf_read_data[0], 2))));

    e_operand_even : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_P1 && !feed_index[cluster][0]
      |-> $past(decay_read_enable, 3) && feed_scale[cluster] == $past(decay_read_data[31:0], 2));

    e_operand_odd : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_P1 && feed_index[cluster][0]
      |-> $past(decay_read_enable, 4) && feed_scale[cluster] == $past(decay_read_data[63:32], 3));

    pa_operand : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_PA
      |-> $past(bbuf_read_enable, 3) == ($past(step_set, 3) ? 2'b10 : 2'b01)
          && feed_data[cluster][63:0] == ($past(step_set, 3) ? $past(bbuf_read_data[1], 2) : $past(bbuf_read_data[0], 2)));

    s_operand_even : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_PA && feed_index[cluster][3:0] inside {4'd0, 4'd2}
      |-> $past(decay_read_enable, 3) && feed_scale[cluster] == $past(decay_read_data[31:0], 2));

    s_operand_odd : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_PA && feed_index[cluster][3:0] inside {4'd1, 4'd3}
      |-> $past(decay_read_enable, 4) && feed_scale[cluster] == $past(decay_read_data[63:32], 3));

    h_operand : assert property (@(posedge clk) disable iff (!rst_sync_n)
      feed_valid[cluster] && feed_op[cluster] == OP_PC
      |-> $past(pc_read_en, 3) && feed_data[cluster] == round_state($past(pc_read_data, 2)));

    forward_load : assert property (@(posedge clk) disable iff (!rst_sync_n)
      $past(fwd_valid && fwd_ready, 3) && $past(fwd_tile, 3) / 3'(CLUSTER_SIZE) == 3'(cluster)
      |-> feed_load_valid[$past(fwd_tile, 3)] && feed_load_data[cluster] == $past(fwd_data, 3));

    word_load : assert property (@(posedge clk) disable iff (!rst_sync_n)
      $past(load_read && load_words, 3) && $past(load_tile, 3) / 3'(CLUSTER_SIZE) == 3'(cluster)
      |-> feed_load_valid[$past(load_tile, 3)] && feed_load_kind[cluster] == LOAD_C_WORD
          && feed_load_data[cluster] == ($past(load_active_set, 3) ? $past(cbuf_read_data[1], 2) : $past(cbuf_read_data[0], 2)));

    row_load : assert property (@(posedge clk) disable iff (!rst_sync_n)
      $past(load_read && !load_words, 3) && $past(load_tile, 3) / 3'(CLUSTER_SIZE) == 3'(cluster)
      |-> feed_load_valid[$past(load_tile, 3)] && feed_load_kind[cluster] == LOAD_ROW
          && feed_load_data[cluster][31:0] == (feed_load_index[cluster][0] ? $past(decay_read_data[63:32], 2) : $past(decay_read_data[31:0], 2)));

  end

endmodule
