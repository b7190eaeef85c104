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
  output int            least_first_accesses,
  output int            opened [7],
  output int            opened_taken [7],
  output int            errors
);

  // Handshake outputs open at the third rising edge after rst_n rises
  // (release 1.0 opened them at the second)
  localparam int OPEN_EDGE = 3;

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
  int   reset_edges;
  bit   command_seen;
  bit   closed;
  logic [6:0] unopened;
  wire  [6:0] outputs;
  wire  [6:0] partners;
  logic [56:0]  ar_payload;
  logic [56:0]  aw_payload;
  logic [576:0] w_payload;
  logic [32:0]  cpl_payload;

  initial begin
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 8;
    errors         = 0;
    first_accesses = 0;
    least_first_accesses = 0;
    reset_edges    = 0;
    command_seen   = 1'b0;
    closed         = 1'b1;
    unopened       = '0;
    foreach (opened[port]) begin
      opened[port]       = 0;
      opened_taken[port] = 0;
    end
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

  // Whether a burst runs past the end of its 4 KB page
  function automatic bit crosses_page(logic [39:0] address, logic [7:0] length, logic [2:0] size);
    return int'(address[11:0]) + ((int'(length) + 1) << size) > 4096;
  endfunction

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

  function automatic string after_rise(int edges);
    if (!rst_n)
      return "with rst_n low";
    if (edges == 1)
      return "in the cycle in which rst_n rose";
    return $sformatf("after rising edge %0d after rst_n rose, before edge %0d", edges - 1, OPEN_EDGE);
  endfunction

  // Engine and bench side of each port, numbered as in the bench: AR, R,
  // AW, W, B, command, completion
  assign outputs  = {cpl_tvalid, cmd_tready, bready, wvalid, awvalid, rready, arvalid};
  assign partners = {cpl_tready, cmd_tvalid, bvalid, wready, awready, rvalid, arready};

  // Closed ports between edges
  function automatic void rise(string name, logic value);
    if (armed && closed && value === 1'b1)
      fail($sformatf("%s rose %s", name, after_rise(edges_high + 1)));
  endfunction

  always @(posedge arvalid)    rise("ARVALID", arvalid);
  always @(posedge rready)     rise("RREADY", rready);
  always @(posedge awvalid)    rise("AWVALID", awvalid);
  always @(posedge wvalid)     rise("WVALID", wvalid);
  always @(posedge bready)     rise("BREADY", bready);
  always @(posedge cmd_tready) rise("command TREADY", cmd_tready);
  always @(posedge cpl_tvalid) rise("completion TVALID", cpl_tvalid);

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low++;
      if (reset_seen && edges_low > 2)
        armed = 1'b1;
      edges_high   = 0;
      command_seen = 1'b0;
      unopened     = '1;
    end else begin
      if (edges_high == 0)
        reset_edges = edges_low;
      edges_low = 0;
      if (edges_high < 1000)
        edges_high++;
    end

    // Closed ports at the edges. A value read at an edge is the one of the
    // cycle before it, so the samples up to edges_high == OPEN_EDGE cover
    // every cycle up to the third rising edge after rst_n rises.
    if (armed && (!rst_n || edges_high <= OPEN_EDGE)) begin
      if (arvalid)    fail($sformatf("ARVALID high %s", after_rise(edges_high)));
      if (awvalid)    fail($sformatf("AWVALID high %s", after_rise(edges_high)));
      if (wvalid)     fail($sformatf("WVALID high %s", after_rise(edges_high)));
      if (rready)     fail($sformatf("RREADY high %s", after_rise(edges_high)));
      if (bready)     fail($sformatf("BREADY high %s", after_rise(edges_high)));
      if (cmd_tready) fail($sformatf("command TREADY high %s", after_rise(edges_high)));
      if (cpl_tvalid) fail($sformatf("completion TVALID high %s", after_rise(edges_high)));
    end

    // Ready outputs open at once
    if (armed && rst_n && edges_high == OPEN_EDGE + 1) begin
      if (!cmd_tready)
        fail($sformatf("command TREADY low in the cycle after edge %0d after rst_n rose", OPEN_EDGE));
      if (!rready)
        fail($sformatf("RREADY low in the cycle after edge %0d after rst_n rose", OPEN_EDGE));
      if (!bready)
        fail($sformatf("BREADY low in the cycle after edge %0d after rst_n rose", OPEN_EDGE));
    end

    // No valid from before the reset
    if (armed && rst_n && edges_high > OPEN_EDGE && !command_seen) begin
      if (arvalid)    fail("ARVALID high after reset before any command word");
      if (awvalid)    fail("AWVALID high after reset before any command word");
      if (wvalid)     fail("WVALID high after reset before any command word");
      if (cpl_tvalid) fail("completion TVALID high after reset before any command word");
    end

    // First cycle of each output at 1 after a reset
    if (armed && rst_n && edges_high > OPEN_EDGE) begin
      for (int port = 0; port < 7; port++) begin
        if (unopened[port] && outputs[port]) begin
          unopened[port] = 1'b0;
          opened[port]++;
          if (partners[port])
            opened_taken[port]++;
        end
      end
    end

    // First command word, counted in edges from the first edge with rst_n
    // low: edge 6 after the least reset
    if (armed && rst_n && cmd_tvalid && cmd_tready && !command_seen) begin
      int edge_number;
      int expected;
      edge_number = reset_edges + edges_high;
      expected    = reset_edges + OPEN_EDGE + 1;
      if (edge_number < expected)
        fail($sformatf("first command word after a reset of %0d edges taken at edge %0d, expected edge %0d",
                       reset_edges, edge_number, expected));
      if (edge_number == expected) begin
        first_accesses++;
        if (reset_edges == 2)
          least_first_accesses++;
        $display("protocol: cycle %0d: reset of %0d edges, first command word taken at edge %0d",
                 cycle, reset_edges, edge_number);
      end
    end
    if (rst_n && cmd_tvalid && cmd_tready)
      command_seen = 1'b1;

    if (armed && rst_n && edges_high > OPEN_EDGE) begin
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
        if (arready && crosses_page(araddr, arlen, arsize))
          fail($sformatf("read burst ID %0d at 0x%0h of %0d beats crosses a 4 KB boundary",
                         arid, araddr, arlen + 1));
      end
      if (awvalid) begin
        if (awsize != 3'd6 || awburst != 2'b01)
          fail($sformatf("write burst size %0d type %0d", awsize, awburst));
        if (awaddr[5:0] != 6'd0)
          fail($sformatf("write address 0x%0h not on a beat", awaddr));
        if (awid == 4'd0 && awlen != 8'd0)
          fail($sformatf("output write of %0d beats", awlen + 1));
        if (awid == 4'd1 && awlen > 8'd15)
          fail($sformatf("final state write of %0d beats", awlen + 1));
        if (awid > 4'd1)
          fail($sformatf("write ID %0d", awid));
        if (awready && crosses_page(awaddr, awlen, awsize))
          fail($sformatf("write burst ID %0d at 0x%0h of %0d beats crosses a 4 KB boundary",
                         awid, awaddr, awlen + 1));
      end
      if (!cpl_tlast)
        fail("completion TLAST low");
    end

    if (rst_n && edges_high >= OPEN_EDGE)
      closed = 1'b0;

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
    closed      = 1'b1;
    edges_high  = 0;
    ar_waiting  = 1'b0;
    aw_waiting  = 1'b0;
    w_waiting   = 1'b0;
    cpl_waiting = 1'b0;
  end

endmodule
