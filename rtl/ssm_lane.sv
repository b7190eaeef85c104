// ======================================================================
// ssm_lane.sv
// BF16 multiply-accumulate lane into a fixed window
// ======================================================================

module ssm_lane
  import ssm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          feed_valid,
  input  logic                          feed_first,
  input  logic                          feed_last,
  input  logic signed [WINDOW_BITS-1:0] feed_window,
  input  logic [15:0]                   feed_a,
  input  logic [15:0]                   feed_b,

  output logic                          operand_valid,
  output logic [15:0]                   operand_a,
  output logic [15:0]                   operand_b,

  output logic [ACC_BITS-1:0]           hold_sum,
  output logic                          hold_overflow
);

  // ====================================================================
  // Operand register
  // ====================================================================

  logic                          operand_first;
  logic                          operand_last;
  logic signed [WINDOW_BITS-1:0] operand_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first  <= feed_first;
    operand_last   <= feed_last;
    operand_window <= feed_window;
    operand_a      <= feed_a;
    operand_b      <= feed_b;
  end

  // ====================================================================
  // Multiply stage
  // ====================================================================

  logic [7:0]         exponent_a;
  logic [7:0]         exponent_b;
  logic [7:0]         significand_a;
  logic [7:0]         significand_b;
  logic signed [11:0] shift;

  assign exponent_a    = operand_a[14:7];
  assign exponent_b    = operand_b[14:7];
  assign significand_a = {1'b1, operand_a[6:0]};
  assign significand_b = {1'b1, operand_b[6:0]};

  // Shift of the product's bit 16 against the window's bit 0
  assign shift = $signed({4'b0, exponent_a}) + $signed({4'b0, exponent_b})
               - $signed(12'sd252) - 12'(operand_window);

  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic [15:0]        multiply_product;
  logic [5:0]         multiply_shift;
  logic               multiply_below;
  logic               multiply_above;
  logic               multiply_negative;
  logic               multiply_zero;
  logic               multiply_special;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first    <= operand_first;
    multiply_last     <= operand_last;
    multiply_product  <= significand_a * significand_b;
    multiply_shift    <= shift[5:0];
    multiply_below    <= shift < 0;
    multiply_above    <= shift > 12'sd48;
    multiply_negative <= operand_a[15] ^ operand_b[15];
    multiply_zero     <= (exponent_a == 8'd0) | (exponent_b == 8'd0);
    multiply_special  <= (exponent_a == 8'hFF) | (exponent_b == 8'hFF);
  end

  // ====================================================================
  // Align stage
  // ====================================================================

  logic [63:0]         widened;
  logic [ACC_BITS-1:0] magnitude;
  logic                product_overflow;
  logic                take;
  logic                negate;

  assign widened   = {48'd0, multiply_product} << multiply_shift;
  assign magnitude = widened[63:16];

  assign product_overflow = multiply_special
                          | (~multiply_zero & ~multiply_below & (multiply_above | widened[63]));
  assign take   = multiply_valid & ~multiply_zero & ~multiply_special
                & ~multiply_below & ~multiply_above;
  assign negate = take & multiply_negative;

  logic                align_valid;
  logic                align_clear;
  logic                align_last;
  logic                align_overflow;
  logic [ACC_BITS-1:0] align_addend;
  logic                align_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_clear <= 1'b0;
    end else begin
      align_valid <= multiply_valid;
      align_clear <= multiply_valid & multiply_first;
    end
  end

  // Idle cycles add zero, which keeps the hold select out of the loop
  always_ff @(posedge clk) begin
    align_last     <= multiply_last;
    align_overflow <= product_overflow;
    align_addend   <= (magnitude & {ACC_BITS{take}}) ^ {ACC_BITS{negate}};
    align_carry    <= negate;
  end

  // ====================================================================
  // Accumulate loop
  // ====================================================================

  // Kept to one plain addition with the negation as carry-in, so
  // synthesis can build a parallel-prefix adder for the loop.
  logic [ACC_BITS-1:0] accumulator;
  logic [ACC_BITS-1:0] base;
  logic [ACC_BITS:0]   total;

  assign base  = accumulator & {ACC_BITS{~align_clear}};
  assign total = {base, 1'b1} + {align_addend, align_carry};

  always_ff @(posedge clk) begin
    accumulator <= total[ACC_BITS:1];
  end

  logic acc_valid;
  logic acc_clear;
  logic acc_last;
  logic acc_product_overflow;
  logic acc_base_sign;
  logic acc_addend_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_clear            <= align_clear;
    acc_last             <= align_last;
    acc_product_overflow <= align_overflow;
    acc_base_sign        <= base[ACC_BITS-1];
    acc_addend_sign      <= align_addend[ACC_BITS-1];
  end

  // ====================================================================
  // Sticky overflow and result hold
  // ====================================================================

  // The signed overflow of the addition is judged a cycle late from the
  // saved operand signs, to keep it off the loop.
  logic sticky;
  logic add_overflow;
  logic sticky_next;

  assign add_overflow = (acc_base_sign == acc_addend_sign)
                      & (accumulator[ACC_BITS-1] != acc_base_sign);
  assign sticky_next  = (sticky & ~acc_clear) | acc_product_overflow | add_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 1'b0;
    end else if (acc_valid) begin
      sticky <= sticky_next;
    end
  end

  logic hold_clk;

  ssm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((acc_valid & acc_last) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_sum      <= accumulator;
    hold_overflow <= sticky_next;
  end

endmodule
