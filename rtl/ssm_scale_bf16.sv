// ======================================================================
// ssm_scale_bf16.sv
// BF16 times FP32 rounded to BF16, two stages
// ======================================================================

module ssm_scale_bf16 (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [31:0] b,
  output logic [15:0] product
);

  // ====================================================================
  // Stage 1: decode and 8 x 24 product
  // ====================================================================
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  always_comb begin
    a_zero = a[14:7] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_max = a[14:7] == 8'hFF;
    b_max = b[30:23] == 8'hFF;
    a_nan = a_max & (a[6:0] != 7'd0);
    b_nan = b_max & (b[22:0] != 23'd0);
    a_inf = a_max & (a[6:0] == 7'd0);
    b_inf = b_max & (b[22:0] == 23'd0);
  end

  logic [31:0] s1_full;
  logic [9:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_full <= {1'b1, a[6:0]} * {1'b1, b[22:0]};
    s1_exponent <= {2'b00, a[14:7]} + {2'b00, b[30:23]} - 10'd127;
    s1_sign <= a[15] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    s1_inf <= a_inf | b_inf;
    s1_zero <= a_zero | b_zero;
  end

  // ====================================================================
  // Stage 2: normalize, round, range and pack
  // ====================================================================
  logic       top;
  logic [6:0] kept;
  logic       guard;
  logic       sticky;
  logic [7:0] rounded;
  logic [9:0] exponent;
  logic       overflow;
  logic       underflow;

  always_comb begin
    top = s1_full[31];
    kept = top ? s1_full[30:24] : s1_full[29:23];
    guard = top ? s1_full[23] : s1_full[22];
    sticky = top ? (s1_full[22:0] != 23'd0) : (s1_full[21:0] != 22'd0);
    rounded = {1'b0, kept} + {7'd0, guard & (sticky | kept[0])};
    exponent = s1_exponent + {9'd0, top} + {9'd0, rounded[7]};
    overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
    underflow = exponent[9] | (exponent == 10'd0);
  end

  always_ff @(posedge clk) begin
    if (s1_nan) begin
      product <= 16'h7FC0;
    end else if (s1_inf) begin
      product <= {s1_sign, 15'h7F80};
    end else if (s1_zero | underflow) begin
      product <= {s1_sign, 15'd0};
    end else if (overflow) begin
      product <= {s1_sign, 15'h7F80};
    end else begin
      product <= {s1_sign, exponent[7:0], rounded[6:0]};
    end
  end

endmodule
