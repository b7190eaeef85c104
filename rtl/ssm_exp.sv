// ======================================================================
// ssm_exp.sv
// Decay exponential E(v), eight stages
// ======================================================================

module ssm_exp (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  localparam logic [31:0] LOG2E = 32'h3FB8_AA3B;

  // ====================================================================
  // Stages 1 to 3: z = v * log2(e)
  // ====================================================================
  logic [31:0] z;

  ssm_fp32_mul u_scale (
    .clk     (clk),
    .a       (value),
    .b       (LOG2E),
    .product (z)
  );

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
  logic [27:0] s7_curvature;
  logic [42:0] s7_linear;
  logic [7:0]  s7_whole_exponent;
  logic [7:0]  s7_half_exponent;
  logic        s7_nan;
  logic        s7_one;
  logic        s7_zero;

  always_ff @(posedge clk) begin
    s7_curvature <= s6_c2 * s6_square;
    s7_linear <= {s6_c0, 18'd0} - {7'd0, s6_slope, 18'd0} - {2'd1, 41'd0};
    s7_whole_exponent <= s6_whole_exponent;
    s7_half_exponent <= s6_half_exponent;
    s7_nan <= s6_nan;
    s7_one <= s6_one;
    s7_zero <= s6_zero;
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
