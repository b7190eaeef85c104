// ======================================================================
// ssm_exp.sv
// Decay exponential E(v), eight or eleven stages
// ======================================================================

module ssm_exp #(
  // Scale, partial products and curvature in two stages each, for
  // EXP_SPLIT_LATENCY in all, with the same result bit for bit
  parameter bit SPLIT_PRODUCTS = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  localparam logic [31:0] LOG2E = 32'h3FB8_AA3B;

  // ====================================================================
  // Stages 1 to 3: z = v * log2(e)
  // ====================================================================
  // The eight-stage form stays outside the generate blocks, so that the
  // signed-off tile keeps its register names. Split, u_scale goes
  // unread and synthesis removes it.
  logic [31:0] z;
  logic [31:0] z_whole;
  logic [31:0] z_split;

  ssm_fp32_mul u_scale (
    .clk     (clk),
    .a       (value),
    .b       (LOG2E),
    .product (z_whole)
  );

  if (SPLIT_PRODUCTS) begin : g_split_scale
    ssm_fp32_mul4 u_scale4 (
      .clk     (clk),
      .a       (value),
      .b       (LOG2E),
      .product (z_split)
    );
  end else begin : g_whole_scale
    assign z_split = 32'd0;
  end

  assign z = SPLIT_PRODUCTS ? z_split : z_whole;

  // ====================================================================
  // Stage 4: classify, W = floor(-z * 2^24) and table lookup
  // ====================================================================
  logic        z_nan;
  logic        z_one;
  logic        z_low;
  logic [7:0]  right;
  logic [30:0] whole;
  logic [24:0] c0;
  logic [17:0] c1;
  logic [9:0]  c2;

  always_comb begin
    z_nan = (z[30:23] == 8'hFF) & (z[22:0] != 23'd0);
    z_one = ~z[31] | (z[30:23] == 8'd0);
    z_low = z[30:0] > 31'h42FC_0000;
    right = 8'd133 - z[30:23];
    whole = {1'b1, z[22:0], 7'd0} >> right;
  end

  ssm_exp_table u_table (
    .index (whole[23:18]),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2)
  );

  logic [6:0]  s4_power;
  logic [17:0] s4_offset;
  logic [24:0] s4_c0;
  logic [17:0] s4_c1;
  logic [9:0]  s4_c2;
  logic        s4_nan;
  logic        s4_one;
  logic        s4_zero;

  always_ff @(posedge clk) begin
    s4_power <= whole[30:24];
    s4_offset <= whole[17:0];
    s4_c0 <= c0;
    s4_c1 <= c1;
    s4_c2 <= c2;
    s4_nan <= z_nan;
    s4_one <= z_one;
    s4_zero <= z_low;
  end

  // ====================================================================
  // Stage 5: partial products of the slope and square terms
  // ====================================================================
  // Each 18 x 18 product is split at bit 9 of the offset, and the halves
  // are added in the next stage, to keep each stage within the clock.
  // Split, each half comes from two quarters a stage earlier, cut at
  // bits 5 and 14 of the offset.
  logic [22:0] s5q_slope [4];
  logic [22:0] s5q_square [4];
  logic [24:0] s5q_c0;
  logic [9:0]  s5q_c2;
  logic [6:0]  s5q_power;
  logic        s5q_nan;
  logic        s5q_one;
  logic        s5q_zero;

  if (SPLIT_PRODUCTS) begin : g_split_quarters
    always_ff @(posedge clk) begin
      s5q_slope[0] <= 23'(s4_c1 * s4_offset[4:0]);
      s5q_slope[1] <= 23'(s4_c1 * s4_offset[8:5]);
      s5q_slope[2] <= 23'(s4_c1 * s4_offset[13:9]);
      s5q_slope[3] <= 23'(s4_c1 * s4_offset[17:14]);
      s5q_square[0] <= 23'(s4_offset * s4_offset[4:0]);
      s5q_square[1] <= 23'(s4_offset * s4_offset[8:5]);
      s5q_square[2] <= 23'(s4_offset * s4_offset[13:9]);
      s5q_square[3] <= 23'(s4_offset * s4_offset[17:14]);
      s5q_c0 <= s4_c0;
      s5q_c2 <= s4_c2;
      s5q_power <= s4_power;
      s5q_nan <= s4_nan;
      s5q_one <= s4_one;
      s5q_zero <= s4_zero;
    end
  end

  logic [26:0] s5_slope_low;
  logic [26:0] s5_slope_high;
  logic [26:0] s5_square_low;
  logic [26:0] s5_square_high;
  logic [24:0] s5_c0;
  logic [9:0]  s5_c2;
  logic [7:0]  s5_whole_exponent;
  logic [7:0]  s5_half_exponent;
  logic        s5_nan;
  logic        s5_one;
  logic        s5_zero;

  always_ff @(posedge clk) begin
    if (SPLIT_PRODUCTS) begin
      s5_slope_low <= {s5q_slope[1][21:0], 5'd0} + 27'(s5q_slope[0]);
      s5_slope_high <= {s5q_slope[3][21:0], 5'd0} + 27'(s5q_slope[2]);
      s5_square_low <= {s5q_square[1][21:0], 5'd0} + 27'(s5q_square[0]);
      s5_square_high <= {s5q_square[3][21:0], 5'd0} + 27'(s5q_square[2]);
      s5_c0 <= s5q_c0;
      s5_c2 <= s5q_c2;
      s5_whole_exponent <= 8'd127 - {1'b0, s5q_power};
      s5_half_exponent <= 8'd126 - {1'b0, s5q_power};
      s5_nan <= s5q_nan;
      s5_one <= s5q_one;
      s5_zero <= s5q_zero;
    end else begin
      s5_slope_low <= s4_c1 * s4_offset[8:0];
      s5_slope_high <= s4_c1 * s4_offset[17:9];
      s5_square_low <= s4_offset * s4_offset[8:0];
      s5_square_high <= s4_offset * s4_offset[17:9];
      s5_c0 <= s4_c0;
      s5_c2 <= s4_c2;
      s5_whole_exponent <= 8'd127 - {1'b0, s4_power};
      s5_half_exponent <= 8'd126 - {1'b0, s4_power};
      s5_nan <= s4_nan;
      s5_one <= s4_one;
      s5_zero <= s4_zero;
    end
  end

  // ====================================================================
  // Stage 6: slope and square terms
  // ====================================================================
  logic [35:0] slope_product;
  logic [35:0] square_product;

  always_comb begin
    slope_product = {s5_slope_high, 9'd0} + {9'd0, s5_slope_low};
    square_product = {s5_square_high, 9'd0} + {9'd0, s5_square_low};
  end

  logic [17:0] s6_slope;
  logic [17:0] s6_square;
  logic [24:0] s6_c0;
  logic [9:0]  s6_c2;
  logic [7:0]  s6_whole_exponent;
  logic [7:0]  s6_half_exponent;
  logic        s6_nan;
  logic        s6_one;
  logic        s6_zero;

  always_ff @(posedge clk) begin
    s6_slope <= slope_product[35:18];
    s6_square <= square_product[35:18];
    s6_c0 <= s5_c0;
    s6_c2 <= s5_c2;
    s6_whole_exponent <= s5_whole_exponent;
    s6_half_exponent <= s5_half_exponent;
    s6_nan <= s5_nan;
    s6_one <= s5_one;
    s6_zero <= s5_zero;
  end

  // ====================================================================
  // Stage 7: curvature product and linear part
  // ====================================================================
  // The linear part holds C0 - slope - 2^23 in units of 2^18, so that
  // Q - 2^23 is the upper part of one sum with the curvature product.
  // Split, the curvature product comes from two halves a stage earlier,
  // cut at bit 9 of the square term.
  logic [18:0] s7h_curvature_low;
  logic [18:0] s7h_curvature_high;
  logic [42:0] s7h_linear;
  logic [7:0]  s7h_whole_exponent;
  logic [7:0]  s7h_half_exponent;
  logic        s7h_nan;
  logic        s7h_one;
  logic        s7h_zero;

  if (SPLIT_PRODUCTS) begin : g_split_curvature
    always_ff @(posedge clk) begin
      s7h_curvature_low <= s6_c2 * s6_square[8:0];
      s7h_curvature_high <= s6_c2 * s6_square[17:9];
      s7h_linear <= {s6_c0, 18'd0} - {7'd0, s6_slope, 18'd0} - {2'd1, 41'd0};
      s7h_whole_exponent <= s6_whole_exponent;
      s7h_half_exponent <= s6_half_exponent;
      s7h_nan <= s6_nan;
      s7h_one <= s6_one;
      s7h_zero <= s6_zero;
    end
  end

  logic [27:0] s7_curvature;
  logic [42:0] s7_linear;
  logic [7:0]  s7_whole_exponent;
  logic [7:0]  s7_half_exponent;
  logic        s7_nan;
  logic        s7_one;
  logic        s7_zero;

  always_ff @(posedge clk) begin
    if (SPLIT_PRODUCTS) begin
      s7_curvature <= {s7h_curvature_high, 9'd0} + 28'(s7h_curvature_low);
      s7_linear <= s7h_linear;
      s7_whole_exponent <= s7h_whole_exponent;
      s7_half_exponent <= s7h_half_exponent;
      s7_nan <= s7h_nan;
      s7_one <= s7h_one;
      s7_zero <= s7h_zero;
    end else begin
      s7_curvature <= s6_c2 * s6_square;
      s7_linear <= {s6_c0, 18'd0} - {7'd0, s6_slope, 18'd0} - {2'd1, 41'd0};
      s7_whole_exponent <= s6_whole_exponent;
      s7_half_exponent <= s6_half_exponent;
      s7_nan <= s6_nan;
      s7_one <= s6_one;
      s7_zero <= s6_zero;
    end
  end

  // ====================================================================
  // Stage 8: quadratic and pack
  // ====================================================================
  // Q lies in [2^23, 2^24], so bit 23 flags Q = 2^24. No flush is
  // needed, because k = 126 comes only with F = 0, where Q = C0[0] = 2^24
  // gives 2^-126.
  logic [23:0] quadratic;

  always_comb begin
    quadratic = 24'((s7_linear + {15'd0, s7_curvature}) >> 18);
  end

  always_ff @(posedge clk) begin
    if (s7_nan) begin
      result <= 32'h7FC0_0000;
    end else if (s7_one) begin
      result <= 32'h3F80_0000;
    end else if (s7_zero) begin
      result <= 32'd0;
    end else if (quadratic[23]) begin
      result <= {1'b0, s7_whole_exponent, 23'd0};
    end else begin
      result <= {1'b0, s7_half_exponent, quadratic[22:0]};
    end
  end

endmodule
