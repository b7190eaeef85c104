// ======================================================================
// ssm_decay_unit.sv
// Pass-one scaling, score decay and mask, decayed C
// ======================================================================

module ssm_decay_unit
  import ssm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic [15:0]                          feed_bval,
  input  logic [31:0]                          feed_scale,
  output logic [15:0]                          scaled,

  input  logic                                 capture_valid,
  input  logic                                 capture_bank,
  input  logic [1:0]                           capture_column,

  input  logic                                 group_end,
  input  logic [3:0]                           group_index,

  input  logic                                 score_valid,
  input  logic [3:0]                           score_lane,
  input  logic [3:0]                           score_group,
  input  logic [31:0]                          score,

  input  logic [ROWS-1:0][31:0]                row_scale,
  input  logic [ROWS-1:0][5:0]                 row_token,

  output logic                                 c_read_valid,
  output logic [3:0]                           c_read_index,
  input  logic [ROWS-1:0][15:0]                c_read_data,

  output logic                                 score_write,
  output logic [1:0]                           score_row,
  output logic [3:0]                           score_word,
  output logic                                 decayed_write,
  output logic [1:0]                           decayed_row,
  output logic [1:0]                           decayed_word,
  output logic [63:0]                          write_data
);

  // Cycles from a launch to its factor at the exponential's output
  localparam int FACTOR_DELAY = 1 + FP32_ADD_LATENCY + EXP_LATENCY;
  localparam int DECAYED_END  = STATE_DIM * ROWS + FACTOR_DELAY;
  localparam int TAG_DELAY    = MUL_BF16_LATENCY + 1;

  // ====================================================================
  // Score alignment
  // ====================================================================

  // A score leaves the converter two cycles before the factor launched
  // for it leaves the exponential, so it waits here.
  localparam int SCORE_DELAY = 2;

  logic [SCORE_DELAY-1:0]       delay_valid;
  logic [SCORE_DELAY-1:0][3:0]  delay_lane;
  logic [SCORE_DELAY-1:0][3:0]  delay_group;
  logic [SCORE_DELAY-1:0][31:0] delay_score;
  logic                         aligned_valid;
  logic [3:0]                   aligned_lane;
  logic [3:0]                   aligned_group;
  logic [31:0]                  aligned_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[SCORE_DELAY-2:0], score_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_lane  <= {delay_lane[SCORE_DELAY-2:0], score_lane};
    delay_group <= {delay_group[SCORE_DELAY-2:0], score_group};
    delay_score <= {delay_score[SCORE_DELAY-2:0], score};
  end

  assign aligned_valid = delay_valid[SCORE_DELAY-1];
  assign aligned_lane  = delay_lane[SCORE_DELAY-1];
  assign aligned_group = delay_group[SCORE_DELAY-1];
  assign aligned_score = delay_score[SCORE_DELAY-1];

  // ====================================================================
  // Pass-one operand
  // ====================================================================

  ssm_scale_bf16 u_scale (
    .clk     (clk),
    .a       (feed_bval),
    .b       (feed_scale),
    .product (scaled)
  );

  // ====================================================================
  // Phase-A scale capture
  // ====================================================================

  // Two banks by group parity, because a group's values are still read
  // while the next group captures its own
  logic [1:0][3:0][31:0] group_scale;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic        gated_clk;
      logic [31:0] word;

      ssm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((capture_valid & (capture_bank == 1'(b)) & (capture_column == 2'(c))) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= feed_scale;
      end

      assign group_scale[b][c] = word;
    end
  end

  // ====================================================================
  // Launch sequence
  // ====================================================================

  logic       launch_active;
  logic [3:0] launch_count;
  logic       launch_bank;
  logic       launch_final;
  logic       decayed_active;
  logic [6:0] decayed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_active  <= 1'b0;
      launch_count   <= '0;
      launch_bank    <= 1'b0;
      launch_final   <= 1'b0;
      decayed_active <= 1'b0;
      decayed_count  <= '0;
    end else begin
      if (group_end) begin
        launch_active <= 1'b1;
        launch_count  <= '0;
        launch_bank   <= group_index[0];
        launch_final  <= group_index == 4'd15;
      end else if (launch_active) begin
        launch_count <= launch_count + 4'd1;
        if (launch_count == 4'd15) begin
          launch_active <= 1'b0;
        end
      end

      if (launch_active & (launch_count == 4'd15) & launch_final) begin
        decayed_active <= 1'b1;
        decayed_count  <= '0;
      end else if (decayed_active) begin
        decayed_count <= decayed_count + 7'd1;
        if (decayed_count == 7'(DECAYED_END)) begin
          decayed_active <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Exponent argument
  // ====================================================================

  logic        decayed_launch;
  logic [1:0]  launch_row;
  logic [31:0] subtrahend;
  logic [31:0] add_a;
  logic [31:0] add_b;

  assign decayed_launch = decayed_active & (decayed_count[3:0] == 4'd0) & ~decayed_count[6];

  // The decayed C uses S[t] - (+0), which gives S[t] itself
  always_comb begin
    if (decayed_launch) begin
      launch_row = decayed_count[5:4];
      subtrahend = 32'h0000_0000;
    end else begin
      launch_row = launch_count[3:2];
      subtrahend = group_scale[launch_bank][launch_count[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    add_a <= row_scale[launch_row];
    add_b <= {~subtrahend[31], subtrahend[30:0]};
  end

  logic [31:0] difference;
  logic [31:0] factor;

  ssm_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (difference)
  );

  ssm_exp u_exp (
    .clk    (clk),
    .value  (difference),
    .result (factor)
  );

  // ====================================================================
  // Decayed C operands
  // ====================================================================

  logic [6:0]  decayed_read;
  logic [6:0]  decayed_multiply;
  logic [31:0] decayed_factor;
  logic [15:0] decayed_value;
  logic        decayed_valid;

  assign decayed_read     = decayed_count - 7'(FACTOR_DELAY);
  assign decayed_multiply = decayed_count - 7'(FACTOR_DELAY + 1);
  assign decayed_valid    = decayed_active & (decayed_count >= 7'(FACTOR_DELAY + 1));

  // C values come through the store's PA read mux, which is free after
  // phase A
  assign c_read_valid = decayed_active & ~decayed_read[6];
  assign c_read_index = decayed_read[3:0];

  always_ff @(posedge clk) begin
    if (decayed_active & (decayed_read[3:0] == 4'd0) & ~decayed_read[6]) begin
      decayed_factor <= factor;
    end
    decayed_value <= c_read_data[decayed_read[5:4]];
  end

  // ====================================================================
  // Multiply
  // ====================================================================

  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic [15:0] product;

  // Registered operands, so the multiplier starts from flops
  always_ff @(posedge clk) begin
    if (decayed_valid) begin
      multiply_a <= {decayed_value, 16'h0000};
      multiply_b <= decayed_factor;
    end else begin
      multiply_a <= aligned_score;
      multiply_b <= factor;
    end
  end

  ssm_mul_bf16 u_multiply (
    .clk     (clk),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  // Tags travel beside the multiplier
  logic       tag_score;
  logic       tag_decayed;
  logic [1:0] tag_row;
  logic [3:0] tag_word;
  logic [1:0] tag_position;
  logic       tag_masked;

  assign tag_score    = aligned_valid;
  assign tag_decayed  = decayed_valid;
  assign tag_row      = decayed_valid ? decayed_multiply[5:4] : aligned_lane[3:2];
  assign tag_word     = decayed_valid ? {2'b00, decayed_multiply[3:2]} : aligned_group;
  assign tag_position = decayed_valid ? decayed_multiply[1:0] : aligned_lane[1:0];
  assign tag_masked   = ~decayed_valid & ({aligned_group, aligned_lane[1:0]} > row_token[aligned_lane[3:2]]);

  logic [TAG_DELAY-1:0]      pipe_score;
  logic [TAG_DELAY-1:0]      pipe_decayed;
  logic [TAG_DELAY-1:0][1:0] pipe_row;
  logic [TAG_DELAY-1:0][3:0] pipe_word;
  logic [TAG_DELAY-1:0][1:0] pipe_position;
  logic [TAG_DELAY-1:0]      pipe_masked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_score   <= '0;
      pipe_decayed <= '0;
    end else begin
      pipe_score   <= {pipe_score[TAG_DELAY-2:0], tag_score};
      pipe_decayed <= {pipe_decayed[TAG_DELAY-2:0], tag_decayed};
    end
  end

  always_ff @(posedge clk) begin
    pipe_row      <= {pipe_row[TAG_DELAY-2:0], tag_row};
    pipe_word     <= {pipe_word[TAG_DELAY-2:0], tag_word};
    pipe_position <= {pipe_position[TAG_DELAY-2:0], tag_position};
    pipe_masked   <= {pipe_masked[TAG_DELAY-2:0], tag_masked};
  end

  // ====================================================================
  // Word collect and write
  // ====================================================================

  logic        result_score;
  logic        result_decayed;
  logic [1:0]  result_position;
  logic [15:0] result_value;
  logic [2:0][15:0] collected;

  assign result_score    = pipe_score[TAG_DELAY-1];
  assign result_decayed  = pipe_decayed[TAG_DELAY-1];
  assign result_position = pipe_position[TAG_DELAY-1];
  assign result_value    = pipe_masked[TAG_DELAY-1] ? 16'h0000 : product;

  always_ff @(posedge clk) begin
    if ((result_score | result_decayed) & (result_position != 2'd3)) begin
      collected[result_position] <= result_value;
    end
  end

  assign score_write   = result_score & (result_position == 2'd3);
  assign decayed_write = result_decayed & (result_position == 2'd3);
  assign score_row     = pipe_row[TAG_DELAY-1];
  assign score_word    = pipe_word[TAG_DELAY-1];
  assign decayed_row   = pipe_row[TAG_DELAY-1];
  assign decayed_word  = pipe_word[TAG_DELAY-1][1:0];
  assign write_data    = {result_value, collected[2], collected[1], collected[0]};

  // ====================================================================
  // Checks
  // ====================================================================

  // Every score meets the factor launched for its own lane
  assert property (@(posedge clk) disable iff (!rst_n)
    !aligned_valid
    || ($past(launch_active, FACTOR_DELAY) && ($past(launch_count, FACTOR_DELAY) == aligned_lane)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !group_end || ((!launch_active || (launch_count == 4'd15)) && !decayed_active));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(aligned_valid && decayed_valid));

endmodule
