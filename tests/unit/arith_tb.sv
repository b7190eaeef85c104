// ======================================================================
// arith_tb.sv
// Testbench of the six arithmetic units
// ======================================================================

module arith_tb;

  import ssm_pkg::*;

  localparam int DEPTH = 16384;
  localparam int MAX_LATENCY = 8;
  localparam int REPORTED = 5;
  localparam int MUL4_LATENCY = 4;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // ====================================================================
  // Vectors
  // ====================================================================
  logic [95:0] add_cases   [DEPTH];
  logic [95:0] mul_cases   [DEPTH];
  logic [63:0] scale_cases [DEPTH];
  logic [79:0] bf16_cases  [DEPTH];
  logic [63:0] exp_cases   [DEPTH];

  int add_count;
  int mul_count;
  int scale_count;
  int bf16_count;
  int exp_count;
  int step = 0;
  bit loaded = 1'b0;

  function automatic int vector_count(logic [95:0] word);
    if ($isunknown(word) || word == '0 || word >= 96'(DEPTH)) begin
      return -1;
    end
    return int'(word);
  endfunction

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/arith";
    end
    $readmemh({directory, "/fp32_add.hex"}, add_cases);
    $readmemh({directory, "/fp32_mul.hex"}, mul_cases);
    $readmemh({directory, "/scale_bf16.hex"}, scale_cases);
    $readmemh({directory, "/mul_bf16.hex"}, bf16_cases);
    $readmemh({directory, "/exp.hex"}, exp_cases);
    add_count = vector_count(add_cases[0]);
    mul_count = vector_count(mul_cases[0]);
    scale_count = vector_count({32'd0, scale_cases[0]});
    bf16_count = vector_count({16'd0, bf16_cases[0]});
    exp_count = vector_count({32'd0, exp_cases[0]});
    loaded = 1'b1;
  end

  // ====================================================================
  // Units, one new vector a cycle
  // ====================================================================
  logic [95:0] add_vector;
  logic [95:0] mul_vector;
  logic [63:0] scale_vector;
  logic [79:0] bf16_vector;
  logic [63:0] exp_vector;

  always_comb begin
    add_vector = (step < add_count) ? add_cases[1 + step] : '0;
    mul_vector = (step < mul_count) ? mul_cases[1 + step] : '0;
    scale_vector = (step < scale_count) ? scale_cases[1 + step] : '0;
    bf16_vector = (step < bf16_count) ? bf16_cases[1 + step] : '0;
    exp_vector = (step < exp_count) ? exp_cases[1 + step] : '0;
  end

  logic [31:0] add_result;
  logic [31:0] mul_result;
  logic [31:0] mul4_result;
  logic [15:0] scale_result;
  logic [15:0] bf16_result;
  logic [31:0] exp_result;

  ssm_fp32_add u_add (
    .clk (clk),
    .a   (add_vector[95:64]),
    .b   (add_vector[63:32]),
    .sum (add_result)
  );

  ssm_fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_vector[95:64]),
    .b       (mul_vector[63:32]),
    .product (mul_result)
  );

  // The scan lane's four-stage multiplier takes the same vectors
  ssm_fp32_mul4 u_mul4 (
    .clk     (clk),
    .a       (mul_vector[95:64]),
    .b       (mul_vector[63:32]),
    .product (mul4_result)
  );

  ssm_scale_bf16 u_scale (
    .clk     (clk),
    .a       (scale_vector[63:48]),
    .b       (scale_vector[47:16]),
    .product (scale_result)
  );

  ssm_mul_bf16 u_bf16 (
    .clk     (clk),
    .a       (bf16_vector[79:48]),
    .b       (bf16_vector[47:16]),
    .product (bf16_result)
  );

  ssm_exp u_exp (
    .clk    (clk),
    .value  (exp_vector[63:32]),
    .result (exp_result)
  );

  always @(posedge clk) begin
    if (loaded) begin
      step <= step + 1;
    end
  end

  // ====================================================================
  // Checks after each unit's latency
  // ====================================================================
  int add_errors = 0;
  int mul_errors = 0;
  int mul4_errors = 0;
  int scale_errors = 0;
  int bf16_errors = 0;
  int exp_errors = 0;
  int add_checked = 0;
  int mul_checked = 0;
  int mul4_checked = 0;
  int scale_checked = 0;
  int bf16_checked = 0;
  int exp_checked = 0;

  task automatic compare(string name, int index, int count, logic [95:0] operands, logic [31:0] expected,
                         logic [31:0] actual, ref int checked, ref int errors);
    if (index < 0 || index >= count) begin
      return;
    end
    checked++;
    if (actual !== expected) begin
      errors++;
      if (errors <= REPORTED) begin
        $display("%s vector %0d: operands %h expected %h got %h", name, index, operands, expected, actual);
      end
    end
  endtask

  always @(negedge clk) begin
    if (loaded) begin
      compare("fp32_add", step - FP32_ADD_LATENCY, add_count, {32'd0, add_cases[1 + step - FP32_ADD_LATENCY][95:32]},
              add_cases[1 + step - FP32_ADD_LATENCY][31:0], add_result, add_checked, add_errors);
      compare("fp32_mul", step - FP32_MUL_LATENCY, mul_count, {32'd0, mul_cases[1 + step - FP32_MUL_LATENCY][95:32]},
              mul_cases[1 + step - FP32_MUL_LATENCY][31:0], mul_result, mul_checked, mul_errors);
      compare("fp32_mul4", step - MUL4_LATENCY, mul_count, {32'd0, mul_cases[1 + step - MUL4_LATENCY][95:32]},
              mul_cases[1 + step - MUL4_LATENCY][31:0], mul4_result, mul4_checked, mul4_errors);
      compare("scale_bf16", step - SCALE_BF16_LATENCY, scale_count,
              {48'd0, scale_cases[1 + step - SCALE_BF16_LATENCY][63:16]},
              {16'd0, scale_cases[1 + step - SCALE_BF16_LATENCY][15:0]}, {16'd0, scale_result},
              scale_checked, scale_errors);
      compare("mul_bf16", step - MUL_BF16_LATENCY, bf16_count, {32'd0, bf16_cases[1 + step - MUL_BF16_LATENCY][79:16]},
              {16'd0, bf16_cases[1 + step - MUL_BF16_LATENCY][15:0]}, {16'd0, bf16_result},
              bf16_checked, bf16_errors);
      compare("exp", step - EXP_LATENCY, exp_count, {64'd0, exp_cases[1 + step - EXP_LATENCY][63:32]},
              exp_cases[1 + step - EXP_LATENCY][31:0], exp_result, exp_checked, exp_errors);
    end
  end

  // ====================================================================
  // Verdict
  // ====================================================================
  initial begin
    int longest;
    int errors;
    bit complete;
    wait (loaded);
    longest = add_count;
    longest = (mul_count > longest) ? mul_count : longest;
    longest = (scale_count > longest) ? scale_count : longest;
    longest = (bf16_count > longest) ? bf16_count : longest;
    longest = (exp_count > longest) ? exp_count : longest;
    repeat (longest + MAX_LATENCY + 2) @(posedge clk);
    @(negedge clk);

    $display("fp32_add   %6d checked %6d errors", add_checked, add_errors);
    $display("fp32_mul   %6d checked %6d errors", mul_checked, mul_errors);
    $display("fp32_mul4  %6d checked %6d errors", mul4_checked, mul4_errors);
    $display("scale_bf16 %6d checked %6d errors", scale_checked, scale_errors);
    $display("mul_bf16   %6d checked %6d errors", bf16_checked, bf16_errors);
    $display("exp        %6d checked %6d errors", exp_checked, exp_errors);
    errors = add_errors + mul_errors + mul4_errors + scale_errors + bf16_errors + exp_errors;
    complete = (add_count > 0) && (add_checked == add_count);
    complete &= (mul_count > 0) && (mul_checked == mul_count);
    complete &= mul4_checked == mul_count;
    complete &= (scale_count > 0) && (scale_checked == scale_count);
    complete &= (bf16_count > 0) && (bf16_checked == bf16_count);
    complete &= (exp_count > 0) && (exp_checked == exp_count);
    if (!complete) begin
      $display("vector files missing, empty or not fully checked");
    end
    if (complete && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
