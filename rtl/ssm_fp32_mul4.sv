// ======================================================================
// ssm_fp32_mul4.sv
// Four-stage FP32 multiplier of the scan lane, round to nearest even
// ======================================================================

// Same result as ssm_fp32_mul, bit for bit, one stage later. The scan
// lane's operands both vary, so its significand product cannot shrink to
// a constant as in the exponential, and a 24 x 12 product in one cycle
// missed placed timing by 158 ps (run top-place-2-8). Here the first
// stage forms four 24 x 6 products and the second adds them, so that the
// carry-propagate adder of the full product has a stage of its own.

module ssm_fp32_mul4 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // ====================================================================
  // Stage 1: decode and four partial products
  // ====================================================================
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_max = a[30:23] == 8'hFF;
    b_max = b[30:23] == 8'hFF;
    a_significand = {1'b1, a[22:0]};
    b_significand = {1'b1, b[22:0]};
  end

  logic [3:0][29:0] s1_part;
  logic [9:0]       s1_exponent;
  logic             s1_sign;
  logic             s1_nan;
  logic             s1_inf;
  logic             s1_zero;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s1_part[k] <= a_significand * b_significand[6*k +: 6];
    end
    s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= (a_max & (a[22:0] != 23'd0)) | (b_max & (b[22:0] != 23'd0))
            | (a_max & b_zero) | (a_zero & b_max);
    s1_inf <= a_max | b_max;  // NaN wins in stage 4
    s1_zero <= a_zero | b_zero;
  end

  // ====================================================================
  // Stage 2: the full product
  // ====================================================================
  logic [47:0] s2_full;
  logic [9:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_full <= {18'd0, s1_part[0]} + {12'd0, s1_part[1], 6'd0}
             + {6'd0, s1_part[2], 12'd0} + {s1_part[3], 18'd0};
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // ====================================================================
  // Stage 3: normalize and round decision
  // ====================================================================
  logic        top;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;

  always_comb begin
    top = s2_full[47];
    kept = top ? s2_full[46:24] : s2_full[45:23];
    guard = top ? s2_full[23] : s2_full[22];
    sticky = top ? (s2_full[22:0] != 23'd0) : (s2_full[21:0] != 22'd0);
  end

  logic [22:0] s3_kept;
  logic        s3_round;
  logic [9:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;

  always_ff @(posedge clk) begin
    s3_kept <= kept;
    s3_round <= guard & (sticky | kept[0]);
    s3_exponent <= s2_exponent + {9'd0, top};
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_zero <= s2_zero;
  end

  // ====================================================================
  // Stage 4: round, range and pack
  // ====================================================================
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  always_comb begin
    rounded = {1'b0, s3_kept} + {23'd0, s3_round};
    exponent = s3_exponent + {9'd0, rounded[23]};
    overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
    underflow = exponent[9] | (exponent == 10'd0);
  end

  always_ff @(posedge clk) begin
    if (s3_nan) begin
      product <= 32'h7FC0_0000;
    end else if (s3_inf) begin
      product <= {s3_sign, 31'h7F80_0000};
    end else if (s3_zero | underflow) begin
      product <= {s3_sign, 31'd0};
    end else if (overflow) begin
      product <= {s3_sign, 31'h7F80_0000};
    end else begin
      product <= {s3_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
