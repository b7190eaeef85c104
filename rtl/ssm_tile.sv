// ======================================================================
// ssm_tile.sv
// Lane tile of four rows by four columns
// ======================================================================

module ssm_tile
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  input  logic         feed_valid,
  input  logic [1:0]   feed_op,
  input  logic         feed_first,
  input  logic         feed_last,
  input  logic [9:0]   feed_window,
  input  logic [1:0]   feed_row,
  input  logic [7:0]   feed_index,
  input  logic [255:0] feed_data,
  input  logic [15:0]  feed_bval,
  input  logic [31:0]  feed_scale,

  input  logic         feed_load_valid,
  input  logic [1:0]   feed_load_kind,
  input  logic [3:0]   feed_load_index,
  input  logic [63:0]  feed_load_data,

  output logic         result_valid,
  output logic [31:0]  result_data,
  output logic         result_ovf
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Reset passes one register at the tile's edge, which keeps its wide
  // fan-out out of the port budget
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ====================================================================
  // Input register
  // ====================================================================

  logic                          in_valid;
  logic [1:0]                    in_op;
  logic                          in_first;
  logic                          in_last;
  logic signed [WINDOW_BITS-1:0] in_window;
  logic [1:0]                    in_row;
  logic [7:0]                    in_index;
  logic [LANES-1:0][15:0]        in_data;
  logic [15:0]                   in_bval;
  logic [31:0]                   in_scale;
  logic                          in_load_valid;
  logic [1:0]                    in_load_kind;
  logic [3:0]                    in_load_index;
  logic [63:0]                   in_load_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid      <= 1'b0;
      in_load_valid <= 1'b0;
    end else begin
      in_valid      <= feed_valid;
      in_load_valid <= feed_load_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_op         <= feed_op;
    in_first      <= feed_first;
    in_last       <= feed_last;
    in_window     <= feed_window;
    in_row        <= feed_row;
    in_index      <= feed_index;
    in_data       <= feed_data;
    in_bval       <= feed_bval;
    in_scale      <= feed_scale;
    in_load_kind  <= feed_load_kind;
    in_load_index <= feed_load_index;
    in_load_data  <= feed_load_data;
  end

  logic in_phase_a;
  logic block_start;
  logic group_end;

  assign in_phase_a  = in_valid & (in_op == OP_PA);
  assign block_start = in_phase_a & (in_index == 8'd0);
  assign group_end   = in_valid & in_last;

  // ====================================================================
  // Operand delay to the lanes
  // ====================================================================

  // In PA every row takes the same four B values, one a column
  logic [LANES-1:0][15:0] mapped_data;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (in_op == OP_PA) begin
        mapped_data[j] = in_data[j % COLUMNS];
      end else begin
        mapped_data[j] = in_data[j];
      end
    end
  end

  logic                          delay1_valid;
  logic                          delay1_first;
  logic                          delay1_last;
  logic [1:0]                    delay1_op;
  logic signed [WINDOW_BITS-1:0] delay1_window;
  logic [LANES-1:0][15:0]        delay1_data;
  logic                          delay2_valid;
  logic                          delay2_first;
  logic                          delay2_last;
  logic [1:0]                    delay2_op;
  logic signed [WINDOW_BITS-1:0] delay2_window;
  logic [LANES-1:0][15:0]        delay2_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
    end else begin
      delay1_valid <= in_valid;
      delay2_valid <= delay1_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay1_first  <= in_first;
    delay1_last   <= in_last;
    delay1_op     <= in_op;
    delay1_window <= in_window;
    delay1_data   <= mapped_data;
    delay2_first  <= delay1_first;
    delay2_last   <= delay1_last;
    delay2_op     <= delay1_op;
    delay2_window <= delay1_window;
    delay2_data   <= delay1_data;
  end

  // ====================================================================
  // Operand store and decay unit
  // ====================================================================

  logic [ROWS-1:0][15:0]                store_operand;
  logic [ROWS-1:0][31:0]                row_scale;
  logic [ROWS-1:0][5:0]                 row_token;
  logic [ROWS-1:0][STATE_DIM-1:0][15:0] current_c;
  logic [ROWS-1:0][CHUNK-1:0][15:0]     score_view;
  logic [ROWS-1:0][STATE_DIM-1:0][15:0] decayed_view;

  logic                  score_write;
  logic [1:0]            score_row;
  logic [3:0]            score_word;
  logic                  decayed_write;
  logic [1:0]            decayed_row;
  logic [1:0]            decayed_word;
  logic [63:0]           write_data;
  logic                  c_read_valid;
  logic [3:0]            c_read_index;
  logic [ROWS-1:0][15:0] c_read_data;
  logic [15:0]           scaled;
  logic                  score_valid;
  logic [3:0]            score_lane;
  logic [3:0]            score_group;
  logic [31:0]           converted;

  ssm_operand_store u_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .load_valid    (in_load_valid),
    .load_kind     (in_load_kind),
    .load_index    (in_load_index),
    .load_data     (in_load_data),
    .block_start   (block_start),
    .score_write   (score_write),
    .score_row     (score_row),
    .score_word    (score_word),
    .decayed_write (decayed_write),
    .decayed_row   (decayed_row),
    .decayed_word  (decayed_word),
    .write_data    (write_data),
    .read_valid    (in_valid),
    .read_op       (in_op),
    .read_row      (in_row),
    .read_index    (in_index),
    .read_data     (store_operand),
    .row_scale     (row_scale),
    .row_token     (row_token),
    .current_c     (current_c),
    .c_read_valid  (c_read_valid),
    .c_read_index  (c_read_index),
    .c_read_data   (c_read_data),
    .score_view    (score_view),
    .decayed_view  (decayed_view)
  );


  ssm_decay_unit u_decay (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .feed_bval      (in_bval),
    .feed_scale     (in_scale),
    .scaled         (scaled),
    .capture_valid  (in_phase_a & (in_index[3:2] == 2'd0)),
    .capture_bank   (in_index[4]),
    .capture_column (in_index[1:0]),
    .group_end      (group_end & (in_op == OP_PA)),
    .group_index    (in_index[7:4]),
    .score_valid    (score_valid),
    .score_lane     (score_lane),
    .score_group    (score_group),
    .score          (converted),
    .row_scale      (row_scale),
    .row_token      (row_token),
    .c_read_valid   (c_read_valid),
    .c_read_index   (c_read_index),
    .c_read_data    (c_read_data),
    .score_write    (score_write),
    .score_row      (score_row),
    .score_word     (score_word),
    .decayed_write  (decayed_write),
    .decayed_row    (decayed_row),
    .decayed_word   (decayed_word),
    .write_data     (write_data)
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][15:0]         lane_a;
  logic [LANES-1:0][15:0]         lane_b;
  logic [LANES-1:0][ACC_BITS-1:0] hold_sum;
  logic [LANES-1:0]               hold_overflow;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ssm_lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .test_mode     (test_mode),
      .feed_valid    (delay2_valid),
      .feed_first    (delay2_first),
      .feed_last     (delay2_last),
      .feed_window   (delay2_window),
      .feed_a        (delay2_data[j]),
      .feed_b        ((delay2_op == OP_P1) ? scaled : store_operand[j / COLUMNS]),
      .operand_valid (lane_valid[j]),
      .operand_a     (lane_a[j]),
      .operand_b     (lane_b[j]),
      .hold_sum      (hold_sum[j]),
      .hold_overflow (hold_overflow[j])
    );
  end

  // ====================================================================
  // Group end to the converter
  // ====================================================================

  // The last product of a group reaches the hold registers seven cycles
  // after the input register, six delay stages and the select register.
  localparam int END_DELAY = 6;

  logic [END_DELAY-1:0]                         end_valid;
  logic [END_DELAY-1:0][1:0]                    end_op;
  logic [END_DELAY-1:0][3:0]                    end_group;
  logic [END_DELAY-1:0][WINDOW_BITS-1:0]        end_window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_valid <= '0;
    end else begin
      end_valid <= {end_valid[END_DELAY-2:0], group_end};
    end
  end

  always_ff @(posedge clk) begin
    end_op     <= {end_op[END_DELAY-2:0], in_op};
    end_group  <= {end_group[END_DELAY-2:0], in_index[7:4]};
    end_window <= {end_window[END_DELAY-2:0], in_window};
  end

  logic                          select_active;
  logic [3:0]                    select_lane;
  logic [1:0]                    select_op;
  logic [3:0]                    select_group;
  logic signed [WINDOW_BITS-1:0] select_window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_active <= 1'b0;
      select_lane   <= '0;
    end else if (end_valid[END_DELAY-1]) begin
      select_active <= 1'b1;
      select_lane   <= '0;
    end else if (select_active) begin
      select_lane <= select_lane + 4'd1;
      if (select_lane == 4'(LANES - 1)) begin
        select_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid[END_DELAY-1]) begin
      select_op     <= end_op[END_DELAY-1];
      select_group  <= end_group[END_DELAY-1];
      select_window <= end_window[END_DELAY-1];
    end
  end

  // ====================================================================
  // Converter
  // ====================================================================

  logic                          convert_valid;
  logic                          convert_result;
  logic [3:0]                    convert_lane;
  logic [3:0]                    convert_group;
  logic [ACC_BITS-1:0]           convert_sum;
  logic                          convert_overflow;
  logic signed [WINDOW_BITS-1:0] convert_window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      convert_valid  <= 1'b0;
      convert_result <= 1'b0;
    end else begin
      convert_valid  <= select_active;
      convert_result <= select_active & (select_op != OP_PA);
    end
  end

  always_ff @(posedge clk) begin
    convert_lane     <= select_lane;
    convert_group    <= select_group;
    convert_sum      <= hold_sum[select_lane];
    convert_overflow <= hold_overflow[select_lane];
    convert_window   <= select_window;
  end

  ssm_acc_to_fp32 u_convert (
    .clk      (clk),
    .sum      (convert_sum),
    .overflow (convert_overflow),
    .window   (convert_window),
    .result   (converted)
  );

  localparam int CONVERT_DELAY = 3;

  logic [CONVERT_DELAY-1:0]      tag_score;
  logic [CONVERT_DELAY-1:0]      tag_result;
  logic [CONVERT_DELAY-1:0][3:0] tag_lane;
  logic [CONVERT_DELAY-1:0][3:0] tag_group;
  logic [CONVERT_DELAY-1:0]      tag_overflow;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_score  <= '0;
      tag_result <= '0;
    end else begin
      tag_score  <= {tag_score[CONVERT_DELAY-2:0], convert_valid & ~convert_result};
      tag_result <= {tag_result[CONVERT_DELAY-2:0], convert_result};
    end
  end

  always_ff @(posedge clk) begin
    tag_lane     <= {tag_lane[CONVERT_DELAY-2:0], convert_lane};
    tag_group    <= {tag_group[CONVERT_DELAY-2:0], convert_group};
    tag_overflow <= {tag_overflow[CONVERT_DELAY-2:0], convert_overflow};
  end

  assign score_valid = tag_score[CONVERT_DELAY-1];
  assign score_lane  = tag_lane[CONVERT_DELAY-1];
  assign score_group = tag_group[CONVERT_DELAY-1];

  // ====================================================================
  // Result port
  // ====================================================================

  assign result_valid = tag_result[CONVERT_DELAY-1];
  assign result_data  = converted;
  assign result_ovf   = tag_overflow[CONVERT_DELAY-1];

  // ====================================================================
  // Operand bound checks
  // ====================================================================

  // Pass-one operand of a BF16 value and an FP32 scale, rounded once to
  // BF16, for the checks only.
  function automatic logic [15:0] scale_reference(input logic [15:0] value,
                                                  input logic [31:0] scale);
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic        sign;
    logic        zero;
    logic        infinite;
    logic        invalid;
    logic [31:0] product;
    logic [7:0]  significand;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [8:0]  rounded;
    logic signed [10:0] biased;

    exponent_a = value[14:7];
    exponent_b = scale[30:23];
    sign       = value[15] ^ scale[31];
    zero       = (exponent_a == 8'd0) | (exponent_b == 8'd0);
    infinite   = (exponent_a == 8'hFF) | (exponent_b == 8'hFF);
    invalid    = ((exponent_a == 8'hFF) & (value[6:0] != 7'd0))
               | ((exponent_b == 8'hFF) & (scale[22:0] != 23'd0))
               | (zero & infinite);
    product    = 32'({1'b1, value[6:0]}) * 32'({1'b1, scale[22:0]});
    biased     = 11'(exponent_a) + 11'(exponent_b) - 11'sd127 + 11'(product[31]);

    if (product[31]) begin
      significand = product[31:24];
      guard       = product[23];
      sticky      = |product[22:0];
    end else begin
      significand = product[30:23];
      guard       = product[22];
      sticky      = |product[21:0];
    end
    round_up = guard & (sticky | significand[0]);
    rounded  = 9'(significand) + 9'(round_up);
    if (rounded[8]) begin
      rounded = rounded >> 1;
      biased  = biased + 11'sd1;
    end

    if (invalid) begin
      return 16'h7FC0;
    end else if (infinite | (biased >= 11'sd255)) begin
      return {sign, 15'h7F80};
    end else if (zero | (biased <= 11'sd0)) begin
      return {sign, 15'd0};
    end
    return {sign, biased[7:0], rounded[6:0]};
  endfunction

  // Both operands of every lane reach its operand register exactly three
  // cycles after the input register, with the data named by the feed.
  for (genvar j = 0; j < LANES; j++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n)
      lane_valid[j] == $past(in_valid, 3));

    assert property (@(posedge clk) disable iff (!reset_n)
      !lane_valid[j]
      || (lane_a[j] == (($past(in_op, 3) == OP_PA) ? $past(in_data[j % COLUMNS], 3)
                                                   : $past(in_data[j], 3))));

    assert property (@(posedge clk) disable iff (!reset_n)
      !lane_valid[j] || ($past(in_op, 3) != OP_P1)
      || (lane_b[j] == scale_reference($past(in_bval, 3), $past(in_scale, 3))));

    assert property (@(posedge clk) disable iff (!reset_n)
      !lane_valid[j] || ($past(in_op, 3) != OP_PA)
      || (lane_b[j] == current_c[j / COLUMNS][$past(in_index[3:0], 3)]));

    assert property (@(posedge clk) disable iff (!reset_n)
      !lane_valid[j] || ($past(in_op, 3) != OP_PB)
      || (lane_b[j] == score_view[$past(in_row, 3)][$past(in_index[5:0], 3)]));

    assert property (@(posedge clk) disable iff (!reset_n)
      !lane_valid[j] || ($past(in_op, 3) != OP_PC)
      || (lane_b[j] == decayed_view[$past(in_row, 3)][$past(in_index[3:0], 3)]));
  end

  // One group at a time in the converter
  assert property (@(posedge clk) disable iff (!reset_n)
    !end_valid[END_DELAY-1] || !select_active || (select_lane == 4'(LANES - 1)));

  // A load must land before the block swap that uses it
  assert property (@(posedge clk) disable iff (!reset_n)
    !(block_start & in_load_valid));

endmodule
