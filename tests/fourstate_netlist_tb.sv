// ======================================================================
// fourstate_netlist_tb.sv
// Unknown control outputs of the tile after reset
// ======================================================================

module fourstate_netlist_tb;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 64;

  // ------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  initial #0.25 rst_n = 1'b0;

  // ------------------------------------------------------------------
  // Tile with idle inputs
  // ------------------------------------------------------------------

  logic        result_valid;
  logic [31:0] result_data;
  logic        result_ovf;
  logic [5:0]  scan_out;

  ssm_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .feed_valid      (1'b0),
    .feed_op         (2'd0),
    .feed_first      (1'b0),
    .feed_last       (1'b0),
    .feed_window     (10'd0),
    .feed_row        (2'd0),
    .feed_index      (8'd0),
    .feed_data       (256'd0),
    .feed_bval       (16'd0),
    .feed_scale      (32'd0),
    .feed_load_valid (1'b0),
    .feed_load_kind  (2'd0),
    .feed_load_index (4'd0),
    .feed_load_data  (64'd0),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_ovf      (result_ovf)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int cycle = 0;
  int unknowns = 0;
  bit reported [string];

  task automatic check(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("UNKNOWN %s = %0h in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  // The result and its overflow flag are not reset, so they count only
  // while result_valid is high.
  task automatic check_outputs();
    check("result_valid", result_valid);
    if (result_valid !== 1'b0) begin
      check("result_data", result_data);
      check("result_ovf",  result_ovf);
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end

    if (unknowns == 0) begin
      $display("Checked %0d cycles after reset, no unknown control output", CHECK_CYCLES);
      $display("BENCH PASS");
    end else begin
      $display("%0d unknown samples on %0d outputs", unknowns, reported.num());
      $display("BENCH FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
