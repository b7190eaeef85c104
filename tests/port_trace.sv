// ======================================================================
// port_trace.sv
// Engine bench with a cycle log of its ports
// ======================================================================

module port_trace;

  ssm_engine_tb u_bench ();

  // Handshakes every cycle, payloads of each transfer offered
  int     trace;
  longint cycle = 0;
  string  name;

  initial begin
    if (!$value$plusargs("trace=%s", name)) begin
      name = "trace.txt";
    end
    trace = $fopen(name, "w");
  end

  always @(posedge u_bench.dut.clk) begin
    cycle++;
    $fdisplay(trace, "%0d %b%b%b%b%b%b%b%b", cycle, u_bench.dut.rst_n,
              u_bench.dut.m_axi_arvalid, u_bench.dut.m_axi_rready, u_bench.dut.m_axi_awvalid,
              u_bench.dut.m_axi_wvalid, u_bench.dut.m_axi_bready, u_bench.dut.s_axis_cmd_tready,
              u_bench.dut.m_axis_cpl_tvalid);
    if (u_bench.dut.m_axi_arvalid === 1'b1) begin
      $fdisplay(trace, "  AR %h %h %h %h %h", u_bench.dut.m_axi_arid, u_bench.dut.m_axi_araddr,
                u_bench.dut.m_axi_arlen, u_bench.dut.m_axi_arsize, u_bench.dut.m_axi_arburst);
    end
    if (u_bench.dut.m_axi_awvalid === 1'b1) begin
      $fdisplay(trace, "  AW %h %h %h %h %h", u_bench.dut.m_axi_awid, u_bench.dut.m_axi_awaddr,
                u_bench.dut.m_axi_awlen, u_bench.dut.m_axi_awsize, u_bench.dut.m_axi_awburst);
    end
    if (u_bench.dut.m_axi_wvalid === 1'b1) begin
      $fdisplay(trace, "  W %h %h %h", u_bench.dut.m_axi_wdata, u_bench.dut.m_axi_wstrb,
                u_bench.dut.m_axi_wlast);
    end
    if (u_bench.dut.m_axis_cpl_tvalid === 1'b1) begin
      $fdisplay(trace, "  C %h %h", u_bench.dut.m_axis_cpl_tdata, u_bench.dut.m_axis_cpl_tlast);
    end
  end

  final $fclose(trace);

endmodule
