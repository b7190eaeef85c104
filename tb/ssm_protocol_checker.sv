// ======================================================================
// ssm_protocol_checker.sv
// AXI4 and AXI4-Stream port checks of the engine
// ======================================================================

module ssm_protocol_checker (
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,

  input  logic [3:0]    arid,
  input  logic [39:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  input  logic          arvalid,
  input  logic          arready,
  input  logic          rvalid,
  input  logic          rready,

  input  logic [3:0]    awid,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic          awvalid,
  input  logic          awready,
  input  logic [511:0]  wdata,
  input  logic [63:0]   wstrb,
  input  logic          wlast,
  input  logic          wvalid,
  input  logic          wready,
  input  logic          bvalid,
  input  logic          bready,

  input  logic          cmd_tvalid,
  input  logic          cmd_tready,
  input  logic [31:0]   cpl_tdata,
  input  logic          cpl_tlast,
  input  logic          cpl_tvalid,
  input  logic          cpl_tready,

  output int            first_accesses,
  output int            errors
);

  int message_limit;

  int   message_count;
  bit   armed;
  int   edges_high;
  int   edges_low;
  bit   reset_seen;
  bit   ar_waiting;
  bit   aw_waiting;
  bit   w_waiting;
  bit   cpl_waiting;
  logic [56:0]  ar_payload;
  logic [56:0]  aw_payload;
  logic [576:0] w_payload;
  logic [32:0]  cpl_payload;

  initial begin
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 8;
    errors         = 0;
    first_accesses = 0;
    message_count  = 0;
    armed          = 1'b0;
    edges_high     = 0;
    edges_low      = 0;
    reset_seen     = 1'b0;
    ar_waiting     = 1'b0;
    aw_waiting     = 1'b0;
    w_waiting      = 1'b0;
    cpl_waiting    = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    message_count++;
    if (message_count <= message_limit)
      $display("ERROR: cycle %0d: protocol: %s", cycle, text);
  endfunction

  // Judge nothing until the first reset has been low for two edges, so
  // a random start state of the design is not taken for a violation.
  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low++;
      if (reset_seen && edges_low > 2)
        armed = 1'b1;
      edges_high = 0;
    end else begin
      edges_low = 0;
      if (edges_high < 1000)
        edges_high++;
    end

    // quiet ports in reset
    if (armed && (!rst_n || edges_high <= 2)) begin
      if (arvalid)    fail("ARVALID high in reset");
      if (awvalid)    fail("AWVALID high in reset");
      if (wvalid)     fail("WVALID high in reset");
      if (rready)     fail("RREADY high in reset");
      if (bready)     fail("BREADY high in reset");
      if (cmd_tready) fail("command TREADY high in reset");
      if (cpl_tvalid) fail("completion TVALID high in reset");
    end

    // an empty engine takes a command word as soon as reset allows
    if (armed && rst_n && edges_high == 3 && !cmd_tready)
      fail("command TREADY low in the first cycle after reset");
    if (armed && rst_n && edges_high == 3 && cmd_tready && cmd_tvalid)
      first_accesses++;

    if (armed && rst_n && edges_high > 2) begin
      // held valid and stable payload
      if (ar_waiting && !arvalid)
        fail("ARVALID dropped before ARREADY");
      if (ar_waiting && arvalid && ar_payload != {arid, araddr, arlen, arsize, arburst})
        fail("read address changed while waiting");
      if (aw_waiting && !awvalid)
        fail("AWVALID dropped before AWREADY");
      if (aw_waiting && awvalid && aw_payload != {awid, awaddr, awlen, awsize, awburst})
        fail("write address changed while waiting");
      if (w_waiting && !wvalid)
        fail("WVALID dropped before WREADY");
      if (w_waiting && wvalid && w_payload != {wdata, wstrb, wlast})
        fail("write data changed while waiting");
      if (cpl_waiting && !cpl_tvalid)
        fail("completion TVALID dropped before TREADY");
      if (cpl_waiting && cpl_tvalid && cpl_payload != {cpl_tdata, cpl_tlast})
        fail("completion record changed while waiting");

      // burst rules
      if (arvalid) begin
        if (arsize != 3'd6 || arburst != 2'b01)
          fail($sformatf("read burst size %0d type %0d", arsize, arburst));
        if (arlen > 8'd15)
          fail($sformatf("read burst of %0d beats", arlen + 1));
        if (araddr[5:0] != 6'd0)
          fail($sformatf("read address 0x%0h not on a beat", araddr));
        if (arid > 4'd4)
          fail($sformatf("read ID %0d", arid));
      end
      if (awvalid) begin
        if (awsize != 3'd6 || awburst != 2'b01)
          fail($sformatf("write burst size %0d type %0d", awsize, awburst));
        if (awaddr[5:0] != 6'd0)
          fail($sformatf("write address 0x%0h not on a beat", awaddr));
        if (awid == 4'd0 && awlen != 8'd0)
          fail($sformatf("output write of %0d beats", awlen + 1));
        if (awid == 4'd1 && awlen != 8'd15)
          fail($sformatf("final state write of %0d beats", awlen + 1));
        if (awid > 4'd1)
          fail($sformatf("write ID %0d", awid));
      end
      if (!cpl_tlast)
        fail("completion TLAST low");
    end

    ar_waiting  = rst_n && arvalid && !arready;
    aw_waiting  = rst_n && awvalid && !awready;
    w_waiting   = rst_n && wvalid && !wready;
    cpl_waiting = rst_n && cpl_tvalid && !cpl_tready;
    ar_payload  = {arid, araddr, arlen, arsize, arburst};
    aw_payload  = {awid, awaddr, awlen, awsize, awburst};
    w_payload   = {wdata, wstrb, wlast};
    cpl_payload = {cpl_tdata, cpl_tlast};
  end

  // A reset between two edges ends every wait.
  always @(negedge rst_n) begin
    edges_high  = 0;
    ar_waiting  = 1'b0;
    aw_waiting  = 1'b0;
    w_waiting   = 1'b0;
    cpl_waiting = 1'b0;
  end

endmodule
