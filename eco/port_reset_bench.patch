diff -ruN a/tb/ssm_cmd_driver.sv b/tb/ssm_cmd_driver.sv
--- a/tb/ssm_cmd_driver.sv	2026-12-22 15:14:13.297899003 +0000
+++ b/tb/ssm_cmd_driver.sv	2026-12-22 17:36:03.305127213 +0000
@@ -23,6 +23,11 @@
 
   output logic          reset_request,
   output int            reset_length,
+
+  // Reset cut: the word sent first after the reset, offered also in the
+  // cycle in which rst_n falls
+  input  logic          cut_offer,
+  output logic          cut_available,
   output int            cpl_mode,
   output logic          stream_done,
   output int            position,
@@ -63,6 +68,11 @@
   bit          timing;
   bit          resetting;
   int          ready_timer;
+  logic [63:0] tdata_q;
+  logic        tlast_q;
+  logic        tvalid_q;
+  logic [63:0] cut_data;
+  logic        cut_last;
 
   function automatic int unsigned next_random();
     random_state ^= random_state << 13;
@@ -121,9 +131,12 @@
     timing        = 1'b0;
     resetting     = 1'b0;
     ready_timer   = 0;
-    tvalid        = 1'b0;
-    tlast         = 1'b0;
-    tdata         = '0;
+    tvalid_q      = 1'b0;
+    tlast_q       = 1'b0;
+    tdata_q       = '0;
+    cut_available = 1'b0;
+    cut_data      = '0;
+    cut_last      = 1'b0;
     reset_request = 1'b0;
     reset_length  = 0;
     cpl_mode      = 0;
@@ -163,6 +176,21 @@
     end
   endfunction
 
+  // First word after the requested reset
+  function automatic void next_word();
+    cut_available = 1'b0;
+    for (int place = index + 1; place < operations.size(); place++) begin
+      if (operations[place].kind == OP_READY)
+        continue;
+      if (operations[place].kind == OP_WORD) begin
+        cut_available = 1'b1;
+        cut_data      = 64'(operations[place].second);
+        cut_last      = operations[place].first != 0;
+      end
+      break;
+    end
+  endfunction
+
   // ------------------------------------------------------------------
   // Operation sequencer
   // ------------------------------------------------------------------
@@ -178,9 +206,9 @@
         OP_WORD: begin
           if (stall())
             return;
-          tdata   <= 64'(operation.second);
-          tlast   <= operation.first != 0;
-          tvalid  <= 1'b1;
+          tdata_q  <= 64'(operation.second);
+          tlast_q  <= operation.first != 0;
+          tvalid_q <= 1'b1;
           sending = 1'b1;
           return;
         end
@@ -216,6 +244,7 @@
           reset_length  <= int'(operation.data);
           reset_request <= 1'b1;
           resetting = 1'b1;
+          next_word();
           $display("driver: cycle %0d: reset requested (condition %0d, %0d reads and %0d writes pending)",
                    cycle, operation.first, reads_pending, writes_pending);
           return;
@@ -236,8 +265,9 @@
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      tvalid <= 1'b0;
+      tvalid_q <= 1'b0;
       timing = 1'b0;
+      cut_available = 1'b0;
       if (resetting) begin
         resetting = 1'b0;
         index++;
@@ -252,12 +282,12 @@
         if (ready_timer == 0)
           cpl_mode <= 0;
       end
-      if (sending && tvalid && tready) begin
+      if (sending && tvalid_q && tready) begin
         sending = 1'b0;
         index++;
       end
       if (!sending) begin
-        tvalid <= 1'b0;
+        tvalid_q <= 1'b0;
         if (!resetting)
           step();
       end
@@ -265,5 +295,8 @@
   end
 
   assign position = index;
+  assign tvalid   = tvalid_q | (cut_offer & cut_available);
+  assign tdata    = cut_offer & cut_available ? cut_data : tdata_q;
+  assign tlast    = cut_offer & cut_available ? cut_last : tlast_q;
 
 endmodule
diff -ruN a/tb/ssm_cpl_monitor.sv b/tb/ssm_cpl_monitor.sv
--- a/tb/ssm_cpl_monitor.sv	2026-12-22 15:14:13.297993581 +0000
+++ b/tb/ssm_cpl_monitor.sv	2026-12-22 17:39:06.911321614 +0000
@@ -14,6 +14,8 @@
   input  logic          cpl_tvalid,
   output logic          cpl_tready,
   input  int            cpl_mode,
+  // Reset cut: ready in the cycle in which rst_n falls
+  input  logic          cut_ready,
 
   input  logic [63:0]   cmd_tdata,
   input  logic          cmd_tlast,
@@ -43,6 +45,7 @@
   bit          packet_start;
   longint      start_cycle[int];
   int          start_chunks[int];
+  logic        ready_q;
 
   function automatic int unsigned next_random();
     random_state ^= random_state << 13;
@@ -94,7 +97,7 @@
     next             = 0;
     records_received = 0;
     packet_start     = 1'b1;
-    cpl_tready       = 1'b1;
+    ready_q          = 1'b1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("stall=%d", stall_percent))
@@ -176,13 +179,14 @@
     end
 
     case (cpl_mode)
-      0:       cpl_tready <= 1'b1;
-      1:       cpl_tready <= stall_percent == 0 || (next_random() % 100) >= stall_percent;
-      default: cpl_tready <= 1'b0;
+      0:       ready_q <= 1'b1;
+      1:       ready_q <= stall_percent == 0 || (next_random() % 100) >= stall_percent;
+      default: ready_q <= 1'b0;
     endcase
   end
 
   assign records_done = next >= expected.size();
+  assign cpl_tready   = ready_q | cut_ready;
 
   task automatic final_check();
     pass_lost_records();
diff -ruN a/tb/ssm_engine_tb.sv b/tb/ssm_engine_tb.sv
--- a/tb/ssm_engine_tb.sv	2026-12-22 15:14:13.298102875 +0000
+++ b/tb/ssm_engine_tb.sv	2026-12-22 17:31:26.544038551 +0000
@@ -66,6 +66,14 @@
   logic   reset_request;
   int     reset_length;
   int     reset_override;
+  bit     port_resets;
+  int     port_window;
+  logic   cmd_cut_offer;
+  logic   cmd_cut_available;
+  logic   cpl_cut_ready;
+  int     resets_requested;
+  int     port_cuts [7];
+  int     least_port_cuts [7];
 
   // Options come first, because the clock and reset take their period.
   initial begin
@@ -89,6 +97,16 @@
       $display("bench: watchdog set to %0d cycles", watchdog);
     if (!$value$plusargs("reset_cycles=%d", reset_override))
       reset_override = -1;
+    port_resets = $test$plusargs("port_resets");
+    if (!$value$plusargs("port_window=%d", port_window))
+      port_window = 64;
+    cmd_cut_offer    = 1'b0;
+    cpl_cut_ready    = 1'b0;
+    resets_requested = 0;
+    foreach (port_cuts[port]) begin
+      port_cuts[port]       = 0;
+      least_port_cuts[port] = 0;
+    end
     $display("bench: test %s, clock period %0.3f ns, watchdog %0d cycles", test_name, period_ns, watchdog);
     fork
       run_clock();
@@ -119,6 +137,84 @@
   // The design's assertions wait for the first reset to reach every
   // register. The tiles register their reset twice, so their checks would
   // otherwise compare the random start values of the first cycles.
+  //
+  // With +port_resets a requested reset waits up to port_window cycles for
+  // a transfer at a port that no least reset has cut yet, and falls inside
+  // it. The bench's own side makes the stream transfers: the sender offers
+  // the word it will send first after the reset, and the receiver raises
+  // its ready under a waiting record, in that cycle alone.
+  localparam int LEAST_RESET = 2;
+  localparam int PORT_AR  = 0;
+  localparam int PORT_R   = 1;
+  localparam int PORT_AW  = 2;
+  localparam int PORT_W   = 3;
+  localparam int PORT_B   = 4;
+  localparam int PORT_CMD = 5;
+  localparam int PORT_CPL = 6;
+
+  function automatic string port_name(int port);
+    case (port)
+      PORT_AR:  return "AR";
+      PORT_R:   return "R";
+      PORT_AW:  return "AW";
+      PORT_W:   return "W";
+      PORT_B:   return "B";
+      PORT_CMD: return "command";
+      default:  return "completion";
+    endcase
+  endfunction
+
+  function automatic string port_list(logic [6:0] ports);
+    string text;
+    text = "";
+    for (int port = 0; port < 7; port++)
+      if (ports[port])
+        text = {text, text == "" ? "" : " ", port_name(port)};
+    return text == "" ? "no port" : text;
+  endfunction
+
+  // Transfers that the pins show now
+  function automatic logic [6:0] port_transfers();
+    logic [6:0] ports;
+    ports[PORT_AR]  = m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1;
+    ports[PORT_R]   = m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1;
+    ports[PORT_AW]  = m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1;
+    ports[PORT_W]   = m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1;
+    ports[PORT_B]   = m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1;
+    ports[PORT_CMD] = s_axis_cmd_tvalid === 1'b1 && s_axis_cmd_tready === 1'b1;
+    ports[PORT_CPL] = m_axis_cpl_tvalid === 1'b1 && m_axis_cpl_tready === 1'b1;
+    return ports;
+  endfunction
+
+  // Transfers that the pins show or the bench's stream side can make
+  function automatic logic [6:0] port_chances();
+    logic [6:0] ports;
+    ports = port_transfers();
+    ports[PORT_CMD] |= s_axis_cmd_tready === 1'b1 && cmd_cut_available;
+    ports[PORT_CPL] |= m_axis_cpl_tvalid === 1'b1;
+    return ports;
+  endfunction
+
+  function automatic logic [6:0] ports_uncut();
+    logic [6:0] ports;
+    for (int port = 0; port < 7; port++)
+      ports[port] = least_port_cuts[port] == 0;
+    return ports;
+  endfunction
+
+  // Outputs fall with rst_n, before the next edge
+  task automatic check_fall();
+    #(0.1 * period_ns * 1ns);
+    if (!rst_n && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_awvalid !== 1'b0
+        || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0 || s_axis_cmd_tready !== 1'b0
+        || m_axis_cpl_tvalid !== 1'b0)) begin
+      $display("ERROR: cycle %0d: handshake outputs not all 0 after rst_n fell: arvalid %b rready %b awvalid %b wvalid %b bready %b cmd tready %b cpl tvalid %b",
+               cycle, m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
+               s_axis_cmd_tready, m_axis_cpl_tvalid);
+      bench_errors++;
+    end
+  endtask
+
   task automatic run_reset();
     $assertoff;
     #(0.25 * period_ns * 1ns);
@@ -130,11 +226,43 @@
     forever begin
       @(posedge clk);
       if (reset_request) begin
-        int edges;
+        int         edges;
+        int         waited;
+        logic [6:0] wanted;
+        logic [6:0] cut;
         edges = reset_override >= 0 ? reset_override : reset_length;
-        #(0.25 * period_ns * 1ns);
+        resets_requested++;
+        if (port_resets && ports_uncut() != 0) begin
+          waited = 0;
+          #(0.1 * period_ns * 1ns);
+          wanted = port_chances() & ports_uncut();
+          while (wanted == 0 && waited < port_window) begin
+            @(posedge clk);
+            #(0.1 * period_ns * 1ns);
+            waited++;
+            wanted = port_chances() & ports_uncut();
+          end
+          cmd_cut_offer = wanted[PORT_CMD];
+          cpl_cut_ready = wanted[PORT_CPL];
+          #(0.15 * period_ns * 1ns);
+        end else begin
+          waited = 0;
+          #(0.25 * period_ns * 1ns);
+        end
+        cut = port_transfers();
         rst_n = 1'b0;
-        $display("bench: cycle %0d: reset asserted for %0d cycles", cycle, edges);
+        cmd_cut_offer = 1'b0;
+        cpl_cut_ready = 1'b0;
+        for (int port = 0; port < 7; port++) begin
+          if (cut[port]) begin
+            port_cuts[port]++;
+            if (edges == LEAST_RESET)
+              least_port_cuts[port]++;
+          end
+        end
+        $display("bench: cycle %0d: reset asserted for %0d cycles%s, during transfers at %s", cycle, edges,
+                 waited > 0 ? $sformatf(" after %0d cycles", waited) : "", port_list(cut));
+        check_fall();
         repeat (edges) @(posedge clk);
         #(0.5 * period_ns * 1ns);
         rst_n = 1'b1;
@@ -247,6 +375,9 @@
   int   monitor_errors;
   int   protocol_errors;
   int   first_accesses;
+  int   least_first_accesses;
+  int   opened [7];
+  int   opened_taken [7];
 
   ssm_axi_memory memory (
     .clk                (clk),
@@ -306,6 +437,8 @@
     .cpl_tready         (m_axis_cpl_tready),
     .reset_request      (reset_request),
     .reset_length       (reset_length),
+    .cut_offer          (cmd_cut_offer),
+    .cut_available      (cmd_cut_available),
     .cpl_mode           (cpl_mode),
     .stream_done        (stream_done),
     .position           (stream_position),
@@ -322,6 +455,7 @@
     .cpl_tvalid         (m_axis_cpl_tvalid),
     .cpl_tready         (m_axis_cpl_tready),
     .cpl_mode           (cpl_mode),
+    .cut_ready          (cpl_cut_ready),
     .cmd_tdata          (s_axis_cmd_tdata),
     .cmd_tlast          (s_axis_cmd_tlast),
     .cmd_tvalid         (s_axis_cmd_tvalid),
@@ -365,6 +499,9 @@
     .cpl_tvalid         (m_axis_cpl_tvalid),
     .cpl_tready         (m_axis_cpl_tready),
     .first_accesses     (first_accesses),
+    .least_first_accesses (least_first_accesses),
+    .opened             (opened),
+    .opened_taken       (opened_taken),
     .errors             (protocol_errors)
   );
 
@@ -431,6 +568,37 @@
     monitor.final_check();
     if (measure_chunks > 0)
       measure();
+    if (resets_requested > 0) begin
+      $display("bench: %0d resets requested, %0d of the least length followed by a command word taken at edge 6",
+               resets_requested, least_first_accesses);
+      for (int port = 0; port < 7; port++)
+        $display("bench: %0d resets asserted during a transfer at %s, %0d of them of the least length",
+                 port_cuts[port], port_name(port), least_port_cuts[port]);
+      for (int port = 0; port < 7; port++)
+        $display("bench: %s output 1 after %0d resets, with a transfer in its first such cycle after %0d",
+                 port_name(port), opened[port], opened_taken[port]);
+    end
+
+    // Port resets: every port cut, and a transfer in the first cycle of
+    // each output at 1 after a reset, but at R and B, whose memory side has
+    // no response to give then
+    if (port_resets) begin
+      for (int port = 0; port < 7; port++) begin
+        if (least_port_cuts[port] == 0) begin
+          $display("ERROR: no reset of the least length asserted during a transfer at %s", port_name(port));
+          bench_errors++;
+        end
+      end
+      foreach (opened[port]) begin
+        if (port == PORT_R || port == PORT_B)
+          continue;
+        if (opened_taken[port] == 0) begin
+          $display("ERROR: %s output 1 after %0d resets, with a transfer in its first such cycle after %0d",
+                   port_name(port), opened[port], opened_taken[port]);
+          bench_errors++;
+        end
+      end
+    end
     if (first_expected >= 0) begin
       $display("bench: %0d resets followed by a command word taken in the first ready cycle", first_accesses);
       if (first_accesses != first_expected) begin
diff -ruN a/tb/ssm_protocol_checker.sv b/tb/ssm_protocol_checker.sv
--- a/tb/ssm_protocol_checker.sv	2026-12-22 15:14:13.298195178 +0000
+++ b/tb/ssm_protocol_checker.sv	2026-12-22 17:31:50.108100795 +0000
@@ -41,9 +41,16 @@
   input  logic          cpl_tready,
 
   output int            first_accesses,
+  output int            least_first_accesses,
+  output int            opened [7],
+  output int            opened_taken [7],
   output int            errors
 );
 
+  // Handshake outputs open at the third rising edge after rst_n rises
+  // (release 1.0 opened them at the second)
+  localparam int OPEN_EDGE = 3;
+
   int message_limit;
 
   int   message_count;
@@ -55,6 +62,12 @@
   bit   aw_waiting;
   bit   w_waiting;
   bit   cpl_waiting;
+  int   reset_edges;
+  bit   command_seen;
+  bit   closed;
+  logic [6:0] unopened;
+  wire  [6:0] outputs;
+  wire  [6:0] partners;
   logic [56:0]  ar_payload;
   logic [56:0]  aw_payload;
   logic [576:0] w_payload;
@@ -65,6 +78,15 @@
       message_limit = 8;
     errors         = 0;
     first_accesses = 0;
+    least_first_accesses = 0;
+    reset_edges    = 0;
+    command_seen   = 1'b0;
+    closed         = 1'b1;
+    unopened       = '0;
+    foreach (opened[port]) begin
+      opened[port]       = 0;
+      opened_taken[port] = 0;
+    end
     message_count  = 0;
     armed          = 1'b0;
     edges_high     = 0;
@@ -88,36 +110,114 @@
   always @(negedge rst_n)
     reset_seen = 1'b1;
 
+  function automatic string after_rise(int edges);
+    if (!rst_n)
+      return "with rst_n low";
+    if (edges == 1)
+      return "in the cycle in which rst_n rose";
+    return $sformatf("after rising edge %0d after rst_n rose, before edge %0d", edges - 1, OPEN_EDGE);
+  endfunction
+
+  // Engine and bench side of each port, numbered as in the bench: AR, R,
+  // AW, W, B, command, completion
+  assign outputs  = {cpl_tvalid, cmd_tready, bready, wvalid, awvalid, rready, arvalid};
+  assign partners = {cpl_tready, cmd_tvalid, bvalid, wready, awready, rvalid, arready};
+
+  // Closed ports between edges
+  function automatic void rise(string name, logic value);
+    if (armed && closed && value === 1'b1)
+      fail($sformatf("%s rose %s", name, after_rise(edges_high + 1)));
+  endfunction
+
+  always @(posedge arvalid)    rise("ARVALID", arvalid);
+  always @(posedge rready)     rise("RREADY", rready);
+  always @(posedge awvalid)    rise("AWVALID", awvalid);
+  always @(posedge wvalid)     rise("WVALID", wvalid);
+  always @(posedge bready)     rise("BREADY", bready);
+  always @(posedge cmd_tready) rise("command TREADY", cmd_tready);
+  always @(posedge cpl_tvalid) rise("completion TVALID", cpl_tvalid);
+
   always @(posedge clk) begin
     if (!rst_n) begin
       edges_low++;
       if (reset_seen && edges_low > 2)
         armed = 1'b1;
-      edges_high = 0;
+      edges_high   = 0;
+      command_seen = 1'b0;
+      unopened     = '1;
     end else begin
+      if (edges_high == 0)
+        reset_edges = edges_low;
       edges_low = 0;
       if (edges_high < 1000)
         edges_high++;
     end
 
-    // quiet ports in reset
-    if (armed && (!rst_n || edges_high <= 2)) begin
-      if (arvalid)    fail("ARVALID high in reset");
-      if (awvalid)    fail("AWVALID high in reset");
-      if (wvalid)     fail("WVALID high in reset");
-      if (rready)     fail("RREADY high in reset");
-      if (bready)     fail("BREADY high in reset");
-      if (cmd_tready) fail("command TREADY high in reset");
-      if (cpl_tvalid) fail("completion TVALID high in reset");
-    end
-
-    // an empty engine takes a command word as soon as reset allows
-    if (armed && rst_n && edges_high == 3 && !cmd_tready)
-      fail("command TREADY low in the first cycle after reset");
-    if (armed && rst_n && edges_high == 3 && cmd_tready && cmd_tvalid)
-      first_accesses++;
+    // Closed ports at the edges. A value read at an edge is the one of the
+    // cycle before it, so the samples up to edges_high == OPEN_EDGE cover
+    // every cycle up to the third rising edge after rst_n rises.
+    if (armed && (!rst_n || edges_high <= OPEN_EDGE)) begin
+      if (arvalid)    fail($sformatf("ARVALID high %s", after_rise(edges_high)));
+      if (awvalid)    fail($sformatf("AWVALID high %s", after_rise(edges_high)));
+      if (wvalid)     fail($sformatf("WVALID high %s", after_rise(edges_high)));
+      if (rready)     fail($sformatf("RREADY high %s", after_rise(edges_high)));
+      if (bready)     fail($sformatf("BREADY high %s", after_rise(edges_high)));
+      if (cmd_tready) fail($sformatf("command TREADY high %s", after_rise(edges_high)));
+      if (cpl_tvalid) fail($sformatf("completion TVALID high %s", after_rise(edges_high)));
+    end
+
+    // Ready outputs open at once
+    if (armed && rst_n && edges_high == OPEN_EDGE + 1) begin
+      if (!cmd_tready)
+        fail($sformatf("command TREADY low in the cycle after edge %0d after rst_n rose", OPEN_EDGE));
+      if (!rready)
+        fail($sformatf("RREADY low in the cycle after edge %0d after rst_n rose", OPEN_EDGE));
+      if (!bready)
+        fail($sformatf("BREADY low in the cycle after edge %0d after rst_n rose", OPEN_EDGE));
+    end
 
-    if (armed && rst_n && edges_high > 2) begin
+    // No valid from before the reset
+    if (armed && rst_n && edges_high > OPEN_EDGE && !command_seen) begin
+      if (arvalid)    fail("ARVALID high after reset before any command word");
+      if (awvalid)    fail("AWVALID high after reset before any command word");
+      if (wvalid)     fail("WVALID high after reset before any command word");
+      if (cpl_tvalid) fail("completion TVALID high after reset before any command word");
+    end
+
+    // First cycle of each output at 1 after a reset
+    if (armed && rst_n && edges_high > OPEN_EDGE) begin
+      for (int port = 0; port < 7; port++) begin
+        if (unopened[port] && outputs[port]) begin
+          unopened[port] = 1'b0;
+          opened[port]++;
+          if (partners[port])
+            opened_taken[port]++;
+        end
+      end
+    end
+
+    // First command word, counted in edges from the first edge with rst_n
+    // low: edge 6 after the least reset
+    if (armed && rst_n && cmd_tvalid && cmd_tready && !command_seen) begin
+      int edge_number;
+      int expected;
+      edge_number = reset_edges + edges_high;
+      expected    = reset_edges + OPEN_EDGE + 1;
+      if (edge_number < expected)
+        fail($sformatf("first command word after a reset of %0d edges taken at edge %0d, expected edge %0d",
+                       reset_edges, edge_number, expected));
+      if (edge_number == expected) begin
+        first_accesses++;
+        if (reset_edges == 2)
+          least_first_accesses++;
+        $display("protocol: cycle %0d: reset of %0d edges, first command word taken at edge %0d",
+                 cycle, reset_edges, edge_number);
+      end
+    end
+    if (rst_n && cmd_tvalid && cmd_tready)
+      command_seen = 1'b1;
+
+    if (armed && rst_n && edges_high > OPEN_EDGE) begin
       // held valid and stable payload
       if (ar_waiting && !arvalid)
         fail("ARVALID dropped before ARREADY");
@@ -163,6 +263,9 @@
         fail("completion TLAST low");
     end
 
+    if (rst_n && edges_high >= OPEN_EDGE)
+      closed = 1'b0;
+
     ar_waiting  = rst_n && arvalid && !arready;
     aw_waiting  = rst_n && awvalid && !awready;
     w_waiting   = rst_n && wvalid && !wready;
@@ -175,6 +278,7 @@
 
   // A reset between two edges ends every wait.
   always @(negedge rst_n) begin
+    closed      = 1'b1;
     edges_high  = 0;
     ar_waiting  = 1'b0;
     aw_waiting  = 1'b0;
