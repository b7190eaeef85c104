diff -ru a/rtl/ssm_axi_manager.sv b/rtl/ssm_axi_manager.sv
--- a/rtl/ssm_axi_manager.sv	2026-12-22 07:02:02.487928242 +0000
+++ b/rtl/ssm_axi_manager.sv	2026-12-22 07:02:12.279385765 +0000
@@ -11,6 +11,13 @@
   input  logic         rst_sync_n,
   input  logic         test_mode,
 
+  // Port resets, one for each strip of handshake pins
+  input  logic         ar_port_rst_n,
+  input  logic         r_port_rst_n,
+  input  logic         aw_port_rst_n,
+  input  logic         w_port_rst_n,
+  input  logic         b_port_rst_n,
+
   // Read address
   output logic [3:0]   m_axi_arid,
   output logic [39:0]  m_axi_araddr,
@@ -123,14 +130,14 @@
     end else begin
       if (ar_load) begin
         ar_valid_q <= 1'b1;
-      end else if (m_axi_arready) begin
+      end else if (m_axi_arvalid & m_axi_arready) begin
         ar_valid_q <= 1'b0;
       end
       reads_outstanding <= reads_outstanding + 6'(ar_load) - 6'(burst_done);
     end
   end
 
-  assign m_axi_arvalid = ar_valid_q & rst_sync_n;
+  assign m_axi_arvalid = ar_valid_q & ar_port_rst_n;
   assign m_axi_arid    = {1'b0, ar_stream_q};
   assign m_axi_araddr  = {ar_address_q, 6'd0};
   assign m_axi_arlen   = {4'd0, ar_length_q};
@@ -154,7 +161,7 @@
   logic         r_accept;
   logic         r_pop;
 
-  assign m_axi_rready = r_ready_q & rst_sync_n;
+  assign m_axi_rready = r_ready_q & r_port_rst_n;
   assign r_accept     = m_axi_rvalid & m_axi_rready;
 
   // Each beat entry loads through its own clock gate, held open in reset
@@ -247,14 +254,14 @@
     end else begin
       if (aw_load) begin
         aw_valid_q <= 1'b1;
-      end else if (m_axi_awready) begin
+      end else if (m_axi_awvalid & m_axi_awready) begin
         aw_valid_q <= 1'b0;
       end
       writes_outstanding <= writes_outstanding + 6'(aw_load) - 6'(b_valid_q);
     end
   end
 
-  assign m_axi_awvalid = aw_valid_q & rst_sync_n;
+  assign m_axi_awvalid = aw_valid_q & aw_port_rst_n;
   assign m_axi_awid    = {3'd0, aw_stream_q};
   assign m_axi_awaddr  = {aw_address_q, 6'd0};
   assign m_axi_awlen   = {4'd0, aw_length_q};
@@ -288,19 +295,19 @@
       w_valid_q <= 1'b0;
     end else if (wr_data_valid & wr_data_ready) begin
       w_valid_q <= 1'b1;
-    end else if (m_axi_wready) begin
+    end else if (m_axi_wvalid & m_axi_wready) begin
       w_valid_q <= 1'b0;
     end
   end
 
-  assign m_axi_wvalid = w_valid_q & rst_sync_n;
+  assign m_axi_wvalid = w_valid_q & w_port_rst_n;
 
   // ------------------------------------------------------------------
   // Write response
   // ------------------------------------------------------------------
   // The writer takes a response in every cycle, so bready is the
-  // synchronized reset itself.
-  assign m_axi_bready = rst_sync_n;
+  // port reset itself.
+  assign m_axi_bready = b_port_rst_n;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
@@ -311,7 +318,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (m_axi_bvalid) begin
+    if (m_axi_bvalid & m_axi_bready) begin
       wr_response_stream <= m_axi_bid[0];
       wr_response_error  <= m_axi_bresp != 2'b00;
     end
diff -ru a/rtl/ssm_cmd_decoder.sv b/rtl/ssm_cmd_decoder.sv
--- a/rtl/ssm_cmd_decoder.sv	2026-12-22 07:02:02.488164740 +0000
+++ b/rtl/ssm_cmd_decoder.sv	2026-12-22 07:02:12.279605066 +0000
@@ -8,6 +8,7 @@
 (
   input  logic        clk,
   input  logic        rst_sync_n,
+  input  logic        cmd_port_rst_n,
   input  logic        test_mode,
 
   // Command stream
@@ -45,7 +46,7 @@
   logic [63:0] head_data;
   logic        head_last;
 
-  assign s_axis_cmd_tready = ready_q & rst_sync_n;
+  assign s_axis_cmd_tready = ready_q & cmd_port_rst_n;
   assign accept            = s_axis_cmd_tvalid & s_axis_cmd_tready;
   assign head_data         = word_data[read_pointer];
   assign head_last         = word_last[read_pointer];
diff -ru a/rtl/ssm_completion.sv b/rtl/ssm_completion.sv
--- a/rtl/ssm_completion.sv	2026-12-22 07:02:02.488227367 +0000
+++ b/rtl/ssm_completion.sv	2026-12-22 07:02:12.279759976 +0000
@@ -8,6 +8,7 @@
 (
   input  logic        clk,
   input  logic        rst_sync_n,
+  input  logic        cpl_port_rst_n,
   input  logic        test_mode,
 
   // Records from the decoder
@@ -181,7 +182,7 @@
     m_axis_cpl_tdata[CPL_OVERFLOW]    = flags_q[3];
   end
 
-  assign m_axis_cpl_tvalid = valid_q & rst_sync_n;
+  assign m_axis_cpl_tvalid = valid_q & cpl_port_rst_n;
   assign m_axis_cpl_tlast  = 1'b1;
 
 endmodule
diff -ru a/rtl/ssm_engine.sv b/rtl/ssm_engine.sv
--- a/rtl/ssm_engine.sv	2026-12-22 07:02:02.488411038 +0000
+++ b/rtl/ssm_engine.sv	2026-12-22 07:02:12.280011327 +0000
@@ -73,6 +73,59 @@
     .rst_sync_n (rst_sync_n)
   );
 
+  // Each strip of handshake pins has a synchronizer of its own, one stage
+  // longer than the engine's, so that a port opens on the same edge as
+  // the logic behind it or later, and its output gates only that strip.
+  logic cmd_port_rst_n;
+  logic cpl_port_rst_n;
+  logic ar_port_rst_n;
+  logic r_port_rst_n;
+  logic aw_port_rst_n;
+  logic w_port_rst_n;
+  logic b_port_rst_n;
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_cmd (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (cmd_port_rst_n)
+  );
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_cpl (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (cpl_port_rst_n)
+  );
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_ar (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (ar_port_rst_n)
+  );
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_r (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (r_port_rst_n)
+  );
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_aw (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (aw_port_rst_n)
+  );
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_w (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (w_port_rst_n)
+  );
+
+  ssm_reset_sync #(.STAGES(3)) u_port_reset_b (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (b_port_rst_n)
+  );
+
   // The loader takes a copy of its own, placed beside it, because its
   // read requests pass the phase on to the AXI manager in the same cycle.
   always_ff @(posedge clk) begin
@@ -293,6 +346,7 @@
   ssm_cmd_decoder u_cmd_decoder (
     .clk               (clk),
     .rst_sync_n        (rst_sync_n),
+    .cmd_port_rst_n    (cmd_port_rst_n),
     .test_mode         (test_mode),
     .s_axis_cmd_tdata  (s_axis_cmd_tdata),
     .s_axis_cmd_tlast  (s_axis_cmd_tlast),
@@ -310,6 +364,11 @@
   ssm_axi_manager u_axi_manager (
     .clk                (clk),
     .rst_sync_n         (rst_sync_n),
+    .ar_port_rst_n      (ar_port_rst_n),
+    .r_port_rst_n       (r_port_rst_n),
+    .aw_port_rst_n      (aw_port_rst_n),
+    .w_port_rst_n       (w_port_rst_n),
+    .b_port_rst_n       (b_port_rst_n),
     .test_mode          (test_mode),
     .m_axi_arid         (m_axi_arid),
     .m_axi_araddr       (m_axi_araddr),
@@ -462,6 +521,7 @@
   ssm_completion u_completion (
     .clk               (clk),
     .rst_sync_n        (rst_sync_n),
+    .cpl_port_rst_n    (cpl_port_rst_n),
     .test_mode         (test_mode),
     .cpl_push_valid    (cpl_push_valid),
     .cpl_push          (cpl_push),
diff -ru a/rtl/ssm_reset_sync.sv b/rtl/ssm_reset_sync.sv
--- a/rtl/ssm_reset_sync.sv	2026-12-22 07:02:02.489216858 +0000
+++ b/rtl/ssm_reset_sync.sv	2026-12-22 07:02:12.113340386 +0000
@@ -1,15 +1,18 @@
 // ======================================================================
 // ssm_reset_sync.sv
-// Two-stage synchronizer for the release of rst_n
+// Synchronizer for the release of rst_n
 // ======================================================================
 
-module ssm_reset_sync (
+module ssm_reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic rst_n,
   output logic rst_sync_n
 );
 
   logic first_stage;
+  logic last_input;
 
   // Asynchronous assertion, synchronous release
   always_ff @(posedge clk or negedge rst_n) begin
@@ -18,8 +21,28 @@
       rst_sync_n  <= 1'b0;
     end else begin
       first_stage <= 1'b1;
-      rst_sync_n  <= first_stage;
+      rst_sync_n  <= last_input;
     end
   end
 
+  // Stages between the first and the last
+  if (STAGES > 2) begin : g_middle
+    logic [STAGES-3:0] middle_stage;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        middle_stage <= '0;
+      end else begin
+        middle_stage[0] <= first_stage;
+        for (int index = 1; index < STAGES - 2; index++) begin
+          middle_stage[index] <= middle_stage[index - 1];
+        end
+      end
+    end
+
+    assign last_input = middle_stage[STAGES-3];
+  end else begin : g_direct
+    assign last_input = first_stage;
+  end
+
 endmodule
