// ======================================================================
// ssm_exp.sv
// Decay exponential E(v), six stages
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
  // Stage 5: slope and square terms
  // ====================================================================
  logic [17:0] slope;
  logic [17:0] square;

  always_comb begin
    slope = 18'((36'(s4_c1) * 36'(s4_offset)) >> 18);
    square = 18'((36'(s4_offset) * 36'(s4_offset)) >> 18);
  end

  logic [17:0] s5_slope;
  logic [17:0] s5_square;
  logic [24:0] s5_c0;
  logic [9:0]  s5_c2;
  logic [7:0]  s5_whole_exponent;
  logic [7:0]  s5_half_exponent;
  logic        s5_nan;
  logic        s5_one;
  logic        s5_zero;

  always_ff @(posedge clk) begin
    s5_slope <= slope;
    s5_square <= square;
    s5_c0 <= s4_c0;
    s5_c2 <= s4_c2;
    s5_whole_exponent <= 8'd127 - {1'b0, s4_power};
    s5_half_exponent <= 8'd126 - {1'b0, s4_power};
    s5_nan <= s4_nan;
    s5_one <= s4_one;
    s5_zero <= s4_zero;
  end

  // ====================================================================
  // Stage 6: quadratic and pack
  // ====================================================================
  // Q - 2^23 is taken from the upper bits of one sum, so the curvature
  // product needs no adder of its own. Q lies in [2^23, 2^24], so bit 23
  // flags Q = 2^24. No flush is needed, because k = 126 comes only with
  // F = 0, where Q = C0[0] = 2^24 gives 2^-126.
  logic [27:0] curvature;
  logic [23:0] quadratic;

  always_comb begin
    curvature = s5_c2 * s5_square;
    quadratic = 24'(({s5_c0, 18'd0} - {7'd0, s5_slope, 18'd0} + {15'd0, curvature} - {2'd1, 41'd0}) >> 18);
  end

  always_ff @(posedge clk) begin
    if (s5_nan) begin
      result <= 32'h7FC0_0000;
    end else if (s5_one) begin
      result <= 32'h3F80_0000;
    end else if (s5_zero) begin
      result <= 32'd0;
    end else if (quadratic[23]) begin
      result <= {1'b0, s5_whole_exponent, 23'd0};
    end else begin
      result <= {1'b0, s5_half_exponent, quadratic[22:0]};
    end
  end

endmodule
