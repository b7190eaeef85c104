// ======================================================================
// fourstate_tb.sv
// Unknown control outputs of the engine after reset
// ======================================================================

module fourstate_tb;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 64;

  // ------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // Reset falls from X ahead of the first edge, so the synchronizer sees
  // the asynchronous assertion as in silicon.
  initial #0.25 rst_n = 1'b0;

  // ------------------------------------------------------------------
  // Engine with idle inputs
  // ------------------------------------------------------------------

  // Every ready into the engine is held low. A valid waits for its ready,
  // so one left out of reset stays unknown instead of being cleared.

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         s_axis_cmd_tready;
  logic [31:0]  m_axis_cpl_tdata;
  logic         m_axis_cpl_tlast;
  logic         m_axis_cpl_tvalid;
  logic [23:0]  scan_out;

  ssm_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (1'b0),
    .m_axi_rid         (4'd0),
    .m_axi_rdata       (512'd0),
    .m_axi_rresp       (2'd0),
    .m_axi_rlast       (1'b0),
    .m_axi_rvalid      (1'b0),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (1'b0),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (1'b0),
    .m_axi_bid         (4'd0),
    .m_axi_bresp       (2'd0),
    .m_axi_bvalid      (1'b0),
    .m_axi_bready      (m_axi_bready),
    .s_axis_cmd_tdata  (64'd0),
    .s_axis_cmd_tlast  (1'b0),
    .s_axis_cmd_tvalid (1'b0),
    .s_axis_cmd_tready (s_axis_cmd_tready),
    .m_axis_cpl_tdata  (m_axis_cpl_tdata),
    .m_axis_cpl_tlast  (m_axis_cpl_tlast),
    .m_axis_cpl_tvalid (m_axis_cpl_tvalid),
    .m_axis_cpl_tready (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int cycle = 0;
  int unknowns = 0;
  bit reported [string];

  task automatic check(input string name, input logic [511:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("UNKNOWN %s = %0h in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  // Payloads are data registers without reset, so they count only
  // while their valid is high.
  task automatic check_outputs();
    check("s_axis_cmd_tready", s_axis_cmd_tready);
    check("m_axis_cpl_tvalid", m_axis_cpl_tvalid);
    check("m_axis_cpl_tlast",  m_axis_cpl_tlast);
    check("m_axi_arvalid",     m_axi_arvalid);
    check("m_axi_rready",      m_axi_rready);
    check("m_axi_awvalid",     m_axi_awvalid);
    check("m_axi_wvalid",      m_axi_wvalid);
    check("m_axi_bready",      m_axi_bready);

    if (m_axis_cpl_tvalid !== 1'b0) begin
      check("m_axis_cpl_tdata", m_axis_cpl_tdata);
    end

    if (m_axi_arvalid !== 1'b0) begin
      check("m_axi_arid",    m_axi_arid);
      check("m_axi_araddr",  m_axi_araddr);
      check("m_axi_arlen",   m_axi_arlen);
      check("m_axi_arsize",  m_axi_arsize);
      check("m_axi_arburst", m_axi_arburst);
    end

    if (m_axi_awvalid !== 1'b0) begin
      check("m_axi_awid",    m_axi_awid);
      check("m_axi_awaddr",  m_axi_awaddr);
      check("m_axi_awlen",   m_axi_awlen);
      check("m_axi_awsize",  m_axi_awsize);
      check("m_axi_awburst", m_axi_awburst);
    end

    if (m_axi_wvalid !== 1'b0) begin
      check("m_axi_wlast", m_axi_wlast);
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
