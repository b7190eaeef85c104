// ======================================================================
// ssm_operand_store.sv
// Tile operand store for scores, C values and rows
// ======================================================================

module ssm_operand_store
  import ssm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  input  logic                                   load_valid,
  input  logic [1:0]                             load_kind,
  input  logic [3:0]                             load_index,
  input  logic [63:0]                            load_data,

  input  logic                                   block_start,

  input  logic                                   score_write,
  input  logic [1:0]                             score_row,
  input  logic [3:0]                             score_word,
  input  logic                                   decayed_write,
  input  logic [1:0]                             decayed_row,
  input  logic [1:0]                             decayed_word,
  input  logic [63:0]                            write_data,

  input  logic                                   read_valid,
  input  logic [1:0]                             read_op,
  input  logic [1:0]                             read_row,
  input  logic [7:0]                             read_index,
  output logic [ROWS-1:0][15:0]                  read_data,

  output logic [ROWS-1:0][31:0]                  row_scale,
  output logic [ROWS-1:0][5:0]                   row_token,
  output logic [ROWS-1:0][STATE_DIM-1:0][15:0]   current_c,

  input  logic                                   c_read_valid,
  input  logic [3:0]                             c_read_index,
  output logic [ROWS-1:0][15:0]                  c_read_data,

  output logic [ROWS-1:0][CHUNK-1:0][15:0]       score_view,
  output logic [ROWS-1:0][STATE_DIM-1:0][15:0]   decayed_view
);

  localparam int WORDS = STATE_DIM / 4;
  localparam int GROUPS = CHUNK / 4;

  logic [ROWS-1:0][STATE_DIM-1:0][15:0] next_c;
  logic [ROWS-1:0][31:0]                next_scale;
  logic [ROWS-1:0][5:0]                 next_token;
  logic [ROWS-1:0][CHUNK-1:0][15:0]     score_bank;
  logic [ROWS-1:0][STATE_DIM-1:0][15:0] decayed_bank;

  logic load_c;
  logic load_row;

  assign load_c   = load_valid & (load_kind == LOAD_C_WORD);
  assign load_row = load_valid & (load_kind == LOAD_ROW);

  // Every bank loads through its own clock gate, held open in reset
  for (genvar r = 0; r < ROWS; r++) begin : g_row

    // ==================================================================
    // Next block
    // ==================================================================

    for (genvar w = 0; w < WORDS; w++) begin : g_next_word
      logic gated_clk;

      ssm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((load_c & (load_index == 4'(r * WORDS + w))) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [63:0] word;

      always_ff @(posedge gated_clk) begin
        word <= load_data;
      end

      assign next_c[r][4*w +: 4] = word;
    end

    logic row_clk;

    ssm_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((load_row & (load_index[1:0] == 2'(r))) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    logic [31:0] scale_word;
    logic [5:0]  token_word;

    always_ff @(posedge row_clk) begin
      scale_word <= load_data[31:0];
      token_word <= load_data[37:32];
    end

    assign next_scale[r] = scale_word;
    assign next_token[r] = token_word;

    // ==================================================================
    // Current block
    // ==================================================================

    logic current_clk;

    ssm_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (block_start | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (current_clk)
    );

    logic [STATE_DIM-1:0][15:0] c_row;
    logic [31:0]                scale_row;
    logic [5:0]                 token_row;

    always_ff @(posedge current_clk) begin
      c_row     <= next_c[r];
      scale_row <= next_scale[r];
      token_row <= next_token[r];
    end

    assign current_c[r] = c_row;
    assign row_scale[r] = scale_row;
    assign row_token[r] = token_row;

    // ==================================================================
    // Decayed scores and decayed C
    // ==================================================================

    for (genvar q = 0; q < GROUPS; q++) begin : g_score_word
      logic gated_clk;

      ssm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((score_write & (score_row == 2'(r)) & (score_word == 4'(q))) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [63:0] word;

      always_ff @(posedge gated_clk) begin
        word <= write_data;
      end

      assign score_bank[r][4*q +: 4] = word;
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_decayed_word
      logic gated_clk;

      ssm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((decayed_write & (decayed_row == 2'(r)) & (decayed_word == 2'(w))) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [63:0] word;

      always_ff @(posedge gated_clk) begin
        word <= write_data;
      end

      assign decayed_bank[r][4*w +: 4] = word;
    end

  end

  assign score_view   = score_bank;
  assign decayed_view = decayed_bank;

  // ====================================================================
  // Operand read
  // ====================================================================

  // Word select per row on the first cycle, row or C select on the
  // second. PA reads C only after the block swap at the same edge.
  logic [ROWS-1:0][15:0] stage_word;
  logic                  stage_valid;
  logic [1:0]            stage_op;
  logic [1:0]            stage_row;
  logic [3:0]            stage_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (read_op == OP_PC) begin
        stage_word[r] <= decayed_bank[r][read_index[3:0]];
      end else begin
        stage_word[r] <= score_bank[r][read_index[5:0]];
      end
    end
    stage_op    <= read_op;
    stage_row   <= read_row;
    stage_value <= read_index[3:0];
  end

  // The C mux also serves the decayed C outside phase A
  logic       phase_a;
  logic [3:0] c_select;

  assign phase_a  = stage_valid & (stage_op == OP_PA);
  assign c_select = phase_a ? stage_value : c_read_index;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      c_read_data[r] = current_c[r][c_select];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (phase_a) begin
        read_data[r] <= c_read_data[r];
      end else begin
        read_data[r] <= stage_word[stage_row];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(c_read_valid && phase_a));

endmodule
