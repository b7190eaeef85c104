// ======================================================================
// ssm_acc_to_fp32.sv
// Window sum to FP32 converter, three stages
// ======================================================================

module ssm_acc_to_fp32
  import ssm_pkg::*;
(
  input  logic                          clk,
  input  logic [ACC_BITS-1:0]           sum,
  input  logic                          overflow,
  input  logic signed [WINDOW_BITS-1:0] window,
  output logic [31:0]                   result
);

  // ====================================================================
  // Magnitude and leading zeros
  // ====================================================================

  logic                negative;
  logic [ACC_BITS-1:0] magnitude;
  logic [63:0]         padded;
  logic [7:0]          group_any;
  logic [2:0]          group_count [8];
  logic [2:0]          lead_group;
  logic [5:0]          leading_zeros;

  assign negative  = sum[ACC_BITS-1];
  assign magnitude = (sum ^ {ACC_BITS{negative}}) + ACC_BITS'(negative);
  assign padded    = {magnitude, 16'hFFFF};

  // Byte counts first, then the leading byte, to keep the tree shallow
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [7:0] bits;
      bits           = padded[63 - 8*g -: 8];
      group_any[g]   = |bits;
      group_count[g] = 3'd7;
      for (int b = 0; b < 8; b++) begin
        if (bits[b]) begin
          group_count[g] = 3'(7 - b);
        end
      end
    end
  end

  always_comb begin
    lead_group = 3'd7;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        lead_group = 3'(g);
      end
    end
  end

  assign leading_zeros = {lead_group, group_count[lead_group]};

  // The exponent of the leading one is base - zeros, with base = window
  // + 174. Its range limits become bounds on the zero count here, so the
  // next stage only compares six-bit values.
  logic signed [11:0] base;
  logic signed [11:0] upper;

  assign base  = 12'(window) + 12'sd174;
  assign upper = base - 12'sd254;

  function automatic logic signed [6:0] bound(input logic signed [11:0] value);
    if (value < 0) begin
      return -7'sd1;
    end else if (value > 12'sd63) begin
      return 7'sd63;
    end
    return 7'(value);
  endfunction

  logic                stage1_negative;
  logic                stage1_zero;
  logic                stage1_overflow;
  logic [ACC_BITS-1:0] stage1_magnitude;
  logic [5:0]          stage1_leading_zeros;
  logic [7:0]          stage1_base;
  logic signed [6:0]   stage1_upper_bound;
  logic signed [6:0]   stage1_lower_bound;

  always_ff @(posedge clk) begin
    stage1_negative      <= negative;
    stage1_zero          <= sum == '0;
    stage1_overflow      <= overflow;
    stage1_magnitude     <= magnitude;
    stage1_leading_zeros <= leading_zeros;
    stage1_base          <= base[7:0];
    stage1_upper_bound   <= bound(upper);
    stage1_lower_bound   <= bound(base);
  end

  // ====================================================================
  // Normalize and round decision
  // ====================================================================

  logic [ACC_BITS-1:0] normalized;
  logic signed [6:0]   zeros;

  assign normalized = stage1_magnitude << stage1_leading_zeros;
  assign zeros      = $signed({1'b0, stage1_leading_zeros});

  logic        stage2_negative;
  logic        stage2_zero;
  logic        stage2_overflow;
  logic [22:0] stage2_fraction;
  logic        stage2_round_up;
  logic        stage2_all_ones;
  logic [7:0]  stage2_exponent;
  logic        stage2_above;
  logic        stage2_top;
  logic        stage2_below;
  logic        stage2_bottom;

  // Exponent above 254, at 254, below 0 and at 0
  always_ff @(posedge clk) begin
    stage2_negative <= stage1_negative;
    stage2_zero     <= stage1_zero;
    stage2_overflow <= stage1_overflow;
    stage2_fraction <= normalized[46:24];
    stage2_round_up <= normalized[23] & ((|normalized[22:0]) | normalized[24]);
    stage2_all_ones <= &normalized[47:24];
    stage2_exponent <= stage1_base - {2'b00, stage1_leading_zeros};
    stage2_above    <= zeros < stage1_upper_bound;
    stage2_top      <= zeros == stage1_upper_bound;
    stage2_below    <= zeros > stage1_lower_bound;
    stage2_bottom   <= zeros == stage1_lower_bound;
  end

  // ====================================================================
  // Round and pack
  // ====================================================================

  // The carry out of the rounding is known from the all-ones flag, so
  // the range checks do not wait for the increment.
  logic        carry;
  logic [22:0] fraction;
  logic [7:0]  biased;
  logic        infinite;
  logic        flushed;
  logic [31:0] packed_result;

  assign carry    = stage2_all_ones & stage2_round_up;
  assign fraction = stage2_fraction + 23'(stage2_round_up);
  assign biased   = stage2_exponent + 8'(carry);
  assign infinite = stage2_above | (stage2_top & carry);
  assign flushed  = stage2_below | (stage2_bottom & ~carry);

  always_comb begin
    if (stage2_overflow) begin
      packed_result = 32'h7FC0_0000;
    end else if (stage2_zero) begin
      packed_result = 32'h0000_0000;
    end else if (infinite) begin
      packed_result = {stage2_negative, 8'hFF, 23'd0};
    end else if (flushed) begin
      packed_result = {stage2_negative, 31'd0};
    end else begin
      packed_result = {stage2_negative, biased, fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
