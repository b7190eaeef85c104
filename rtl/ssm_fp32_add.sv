// ======================================================================
// ssm_fp32_add.sv
// Pipelined FP32 adder, round to nearest even
// ======================================================================

module ssm_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ====================================================================
  // Stage 1: decode, order by magnitude and align
  // ====================================================================
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic        swap;
  logic [7:0]  a_over_b;
  logic [7:0]  b_over_a;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [53:0] aligned;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_max = a[30:23] == 8'hFF;
    b_max = b[30:23] == 8'hFF;
    a_nan = a_max & (a[22:0] != 23'd0);
    b_nan = b_max & (b[22:0] != 23'd0);
    a_inf = a_max & (a[22:0] == 23'd0);
    b_inf = b_max & (b[22:0] == 23'd0);
    a_fraction = a_zero ? 23'd0 : a[22:0];
    b_fraction = b_zero ? 23'd0 : b[22:0];

    // order
    swap = {b[30:23], b_fraction} > {a[30:23], a_fraction};
    a_over_b = a[30:23] - b[30:23];
    b_over_a = b[30:23] - a[30:23];
    distance = swap ? b_over_a : a_over_b;
    big_significand = swap ? {~b_zero, b_fraction} : {~a_zero, a_fraction};
    small_significand = swap ? {~a_zero, a_fraction} : {~b_zero, b_fraction};

    // align with three guard bits, sticky below
    shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
    aligned = {small_significand, 30'd0} >> shift;
  end

  logic [26:0] s1_big;
  logic [26:0] s1_small;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_big <= {big_significand, 3'd0};
    s1_small <= {aligned[53:28], aligned[27] | (aligned[26:0] != 27'd0)};
    s1_exponent <= swap ? b[30:23] : a[30:23];
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
    s1_zero_sign <= a[31] & b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // ====================================================================
  // Stage 2: add and count leading zeros
  // ====================================================================
  logic [27:0] total;
  logic [4:0]  leading;

  always_comb begin
    if (s1_subtract) begin
      total = {1'b0, s1_big} - {1'b0, s1_small};
    end else begin
      total = {1'b0, s1_big} + {1'b0, s1_small};
    end
    leading = 5'd27;
    for (int position = 0; position < 27; position++) begin
      if (total[position]) begin
        leading = 5'(26 - position);
      end
    end
  end

  logic [27:0] s2_total;
  logic [4:0]  s2_leading;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_leading <= leading;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // ====================================================================
  // Stage 3: normalize, round, range and pack
  // ====================================================================
  logic [25:0] normalized;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic [9:0]  shifted_exponent;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        exact_zero;
  logic        overflow;
  logic        underflow;

  always_comb begin
    normalized = s2_total[25:0] << s2_leading;
    if (s2_total[27]) begin
      kept = s2_total[26:4];
      guard = s2_total[3];
      sticky = s2_total[2:0] != 3'd0;
      shifted_exponent = {2'b00, s2_exponent} + 10'd1;
    end else begin
      kept = normalized[25:3];
      guard = normalized[2];
      sticky = normalized[1:0] != 2'd0;
      shifted_exponent = {2'b00, s2_exponent} - {5'd0, s2_leading};
    end
    rounded = {1'b0, kept} + {23'd0, guard & (sticky | kept[0])};
    exponent = shifted_exponent + {9'd0, rounded[23]};
    exact_zero = s2_total == 28'd0;
    overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
    underflow = exponent[9] | (exponent == 10'd0);
  end

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      sum <= 32'h7FC0_0000;
    end else if (s2_inf) begin
      sum <= {s2_inf_sign, 31'h7F80_0000};
    end else if (exact_zero) begin
      sum <= {s2_zero_sign, 31'd0};
    end else if (underflow) begin
      sum <= {s2_sign, 31'd0};
    end else if (overflow) begin
      sum <= {s2_sign, 31'h7F80_0000};
    end else begin
      sum <= {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
