// ======================================================================
// tile_tb.sv
// Testbench of one lane tile against model vectors
// ======================================================================

module tile_tb;

  import ssm_pkg::*;

  localparam int FEED_BITS   = 400;
  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_RESULTS = 2048;
  localparam int REPORTED    = 8;
  localparam int CASE_COUNT  = 3;

  localparam string CASE_NAMES [CASE_COUNT] = '{"steady", "gaps", "special"};

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------
  // Tile
  // ------------------------------------------------------------------

  logic         rst_n;
  logic         feed_valid;
  logic [1:0]   feed_op;
  logic         feed_first;
  logic         feed_last;
  logic [9:0]   feed_window;
  logic [1:0]   feed_row;
  logic [7:0]   feed_index;
  logic [255:0] feed_data;
  logic [15:0]  feed_bval;
  logic [31:0]  feed_scale;
  logic         feed_load_valid;
  logic [1:0]   feed_load_kind;
  logic [3:0]   feed_load_index;
  logic [63:0]  feed_load_data;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         result_ovf;
  logic [5:0]   scan_out;

  ssm_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .feed_valid      (feed_valid),
    .feed_op         (feed_op),
    .feed_first      (feed_first),
    .feed_last       (feed_last),
    .feed_window     (feed_window),
    .feed_row        (feed_row),
    .feed_index      (feed_index),
    .feed_data       (feed_data),
    .feed_bval       (feed_bval),
    .feed_scale      (feed_scale),
    .feed_load_valid (feed_load_valid),
    .feed_load_kind  (feed_load_kind),
    .feed_load_index (feed_load_index),
    .feed_load_data  (feed_load_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_ovf      (result_ovf)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  logic [FEED_BITS-1:0] feed_words   [MAX_CYCLES];
  logic [35:0]          result_words [MAX_RESULTS];

  int cycle_count;
  int result_count;
  int received;
  int errors;
  int total_errors = 0;
  int total_results = 0;
  bit checking = 1'b0;

  task automatic drive(input logic [FEED_BITS-1:0] word);
    {feed_valid, feed_op, feed_first, feed_last, feed_window, feed_row, feed_index,
     feed_data, feed_bval, feed_scale, feed_load_valid, feed_load_kind,
     feed_load_index, feed_load_data} = word;
  endtask

  // ------------------------------------------------------------------
  // Result check
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (checking && rst_n && result_valid) begin
      if (received >= result_count) begin
        errors++;
        if (errors <= REPORTED) begin
          $display("  extra result %0d: %h ovf %b", received, result_data, result_ovf);
        end
      end else if ({3'd0, result_ovf, result_data} != result_words[received + 1]) begin
        errors++;
        if (errors <= REPORTED) begin
          $display("  result %0d (group %0d, lane %0d): got %h ovf %b, expected %h ovf %b",
                   received, received / 16, received % 16, result_data, result_ovf,
                   result_words[received + 1][31:0], result_words[received + 1][32]);
        end
      end
      received++;
    end
  end

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  initial begin
    string directory;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/tile";
    end
    drive('0);
    rst_n = 1'b0;

    for (int k = 0; k < CASE_COUNT; k++) begin
      for (int i = 0; i < MAX_CYCLES; i++) begin
        feed_words[i] = 'x;
      end
      for (int i = 0; i < MAX_RESULTS; i++) begin
        result_words[i] = 'x;
      end
      $readmemh({directory, "/", CASE_NAMES[k], "_feed.hex"}, feed_words);
      $readmemh({directory, "/", CASE_NAMES[k], "_results.hex"}, result_words);
      cycle_count  = $isunknown(feed_words[0]) ? 0 : int'(feed_words[0]);
      result_count = $isunknown(result_words[0]) ? 0 : int'(result_words[0]);
      received = 0;
      errors = 0;

      // Inputs change on the falling edge, away from the tile's sampling
      @(negedge clk);
      rst_n = 1'b0;
      drive('0);
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;

      for (int i = 1; i <= cycle_count; i++) begin
        @(negedge clk);
        drive(feed_words[i]);
      end
      @(negedge clk);
      drive('0);
      repeat (40) @(negedge clk);
      checking = 1'b0;

      if (cycle_count == 0 || result_count == 0) begin
        errors++;
        $display("  vectors of case %s missing or empty", CASE_NAMES[k]);
      end
      if (received != result_count) begin
        errors++;
        $display("  %0d results received, %0d expected", received, result_count);
      end
      $display("case %-8s %5d cycles %5d results %4d errors",
               CASE_NAMES[k], cycle_count, result_count, errors);
      total_errors += errors;
      total_results += received;
    end

    if (total_errors == 0) begin
      $display("BENCH PASS (%0d results)", total_results);
    end else begin
      $display("BENCH FAIL (%0d errors)", total_errors);
    end
    $finish;
  end

endmodule
