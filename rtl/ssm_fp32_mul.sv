// ======================================================================
// ssm_fp32_mul.sv
// Pipelined FP32 multiplier, round to nearest even
// ======================================================================

module ssm_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // ====================================================================
  // Stage 1: decode and two partial products
  // ====================================================================
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_max = a[30:23] == 8'hFF;
    b_max = b[30:23] == 8'hFF;
    a_nan = a_max & (a[22:0] != 23'd0);
    b_nan = b_max & (b[22:0] != 23'd0);
    a_inf = a_max & (a[22:0] == 23'd0);
    b_inf = b_max & (b[22:0] == 23'd0);
    a_significand = {1'b1, a[22:0]};
    b_significand = {1'b1, b[22:0]};
  end

  logic [35:0] s1_low;
  logic [35:0] s1_high;
  logic [9:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_low <= a_significand * b_significand[11:0];
    s1_high <= a_significand * b_significand[23:12];
    s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    s1_inf <= a_inf | b_inf;
    s1_zero <= a_zero | b_zero;
  end

  // ====================================================================
  // Stage 2: sum, normalize and round decision
  // ====================================================================
  logic [47:0] full;
  logic        top;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;

  always_comb begin
    full = {s1_high, 12'd0} + {12'd0, s1_low};
    top = full[47];
    kept = top ? full[46:24] : full[45:23];
    guard = top ? full[23] : full[22];
    sticky = top ? (full[22:0] != 23'd0) : (full[21:0] != 22'd0);
  end

  logic [22:0] s2_kept;
  logic        s2_round;
  logic [9:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_kept <= kept;
    s2_round <= guard & (sticky | kept[0]);
    s2_exponent <= s1_exponent + {9'd0, top};
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // ====================================================================
  // Stage 3: round, range and pack
  // ====================================================================
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  always_comb begin
    rounded = {1'b0, s2_kept} + {23'd0, s2_round};
    exponent = s2_exponent + {9'd0, rounded[23]};
    overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
    underflow = exponent[9] | (exponent == 10'd0);
  end

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      product <= 32'h7FC0_0000;
    end else if (s2_inf) begin
      product <= {s2_sign, 31'h7F80_0000};
    end else if (s2_zero | underflow) begin
      product <= {s2_sign, 31'd0};
    end else if (overflow) begin
      product <= {s2_sign, 31'h7F80_0000};
    end else begin
      product <= {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
