// ======================================================================
// ssm_axi_manager.sv
// AXI4 manager port registers and read data steering
// ======================================================================

module ssm_axi_manager #(
  parameter int OUTSTANDING_READS  = 32,
  parameter int OUTSTANDING_WRITES = 63
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_mode,

  // Port resets, one for each strip of handshake pins
  input  logic         ar_port_rst_n,
  input  logic         r_port_rst_n,
  input  logic         aw_port_rst_n,
  input  logic         w_port_rst_n,
  input  logic         b_port_rst_n,

  // Read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // Read data
  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // Write data
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // Write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Read requests from the loader
  input  logic         rd_request_valid,
  output logic         rd_request_ready,
  input  logic [2:0]   rd_request_stream,
  input  logic [33:0]  rd_request_address,
  input  logic [3:0]   rd_request_length,

  // Read beats to the loader's stream buffers
  output logic         rd_beat_valid,
  output logic         rd_beat_take,
  output logic [2:0]   rd_beat_stream,
  output logic [511:0] rd_beat_data,
  output logic         rd_beat_error,
  input  logic [4:0]   rd_stream_space,

  // Writes from the output writer
  input  logic         wr_address_valid,
  output logic         wr_address_ready,
  input  logic         wr_address_stream,
  input  logic [33:0]  wr_address,
  input  logic [3:0]   wr_address_length,
  input  logic         wr_data_valid,
  output logic         wr_data_ready,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_strobe,
  input  logic         wr_data_last,
  output logic         wr_response_valid,
  output logic         wr_response_stream,
  output logic         wr_response_error
);

  // Every burst is INCR of 64-byte beats
  localparam logic [2:0] BEAT_SIZE = 3'b110;
  localparam logic [1:0] INCR      = 2'b01;

  // ------------------------------------------------------------------
  // Read address
  // ------------------------------------------------------------------
  // A request is taken only into an empty register, so the loader never
  // sees arready. One address every two cycles is ample for the streams.
  logic        ar_valid_q;
  logic [2:0]  ar_stream_q;
  logic [33:0] ar_address_q;
  logic [3:0]  ar_length_q;
  logic [5:0]  reads_outstanding;
  logic        ar_load;
  logic        burst_done;

  assign rd_request_ready = ~ar_valid_q & (reads_outstanding < 6'(OUTSTANDING_READS));
  assign ar_load          = rd_request_valid & rd_request_ready;

  logic ar_clk;

  ssm_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_stream_q  <= rd_request_stream;
    ar_address_q <= rd_request_address;
    ar_length_q  <= rd_request_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_valid_q        <= 1'b0;
      reads_outstanding <= 6'd0;
    end else begin
      if (ar_load) begin
        ar_valid_q <= 1'b1;
      end else if (m_axi_arvalid & m_axi_arready) begin
        ar_valid_q <= 1'b0;
      end
      reads_outstanding <= reads_outstanding + 6'(ar_load) - 6'(burst_done);
    end
  end

  assign m_axi_arvalid = ar_valid_q & ar_port_rst_n;
  assign m_axi_arid    = {1'b0, ar_stream_q};
  assign m_axi_araddr  = {ar_address_q, 6'd0};
  assign m_axi_arlen   = {4'd0, ar_length_q};
  assign m_axi_arsize  = BEAT_SIZE;
  assign m_axi_arburst = INCR;

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  // Two entries behind the pin: rready is a register, so two beats can
  // arrive after the decision to stop. The head waits only for the space
  // of its own stream.
  logic [511:0] beat_data   [2];
  logic [2:0]   beat_stream [2];
  logic         beat_error  [2];
  logic         beat_last   [2];
  logic         r_write_pointer;
  logic         r_read_pointer;
  logic [1:0]   beat_count;
  logic         r_ready_q;
  logic         r_accept;
  logic         r_pop;

  assign m_axi_rready = r_ready_q & r_port_rst_n;
  assign r_accept     = m_axi_rvalid & m_axi_rready;

  // Each beat entry loads through its own clock gate, held open in reset
  for (genvar index = 0; index < 2; index++) begin : g_beat
    logic         entry_clk;
    logic [511:0] data;
    logic [2:0]   stream;
    logic         error;
    logic         last;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((r_accept & (r_write_pointer == 1'(index))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= m_axi_rdata;
      stream <= m_axi_rid[2:0];
      error  <= m_axi_rresp != 2'b00;
      last   <= m_axi_rlast;
    end

    assign beat_data[index]   = data;
    assign beat_stream[index] = stream;
    assign beat_error[index]  = error;
    assign beat_last[index]   = last;
  end

  assign rd_beat_stream = beat_stream[r_read_pointer];
  assign rd_beat_data   = beat_data[r_read_pointer];
  assign rd_beat_error  = beat_error[r_read_pointer];
  assign rd_beat_valid  = beat_count != 2'd0;
  assign r_pop          = rd_beat_valid & rd_stream_space[rd_beat_stream];
  assign rd_beat_take   = r_pop;
  assign burst_done     = r_pop & beat_last[r_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_write_pointer <= 1'b0;
      r_read_pointer  <= 1'b0;
      beat_count      <= 2'd0;
      r_ready_q       <= 1'b1;
    end else begin
      if (r_accept) begin
        r_write_pointer <= ~r_write_pointer;
      end
      if (r_pop) begin
        r_read_pointer <= ~r_read_pointer;
      end
      beat_count <= beat_count + 2'(r_accept) - 2'(r_pop);
      r_ready_q  <= (3'(beat_count) + 3'(r_ready_q) - 3'(r_pop)) <= 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Write address
  // ------------------------------------------------------------------
  logic        aw_valid_q;
  logic        aw_stream_q;
  logic [33:0] aw_address_q;
  logic [3:0]  aw_length_q;
  logic [5:0]  writes_outstanding;
  logic        aw_load;
  logic        b_valid_q;

  assign wr_address_ready = ~aw_valid_q & (writes_outstanding < 6'(OUTSTANDING_WRITES));
  assign aw_load          = wr_address_valid & wr_address_ready;

  logic aw_clk;

  ssm_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_stream_q  <= wr_address_stream;
    aw_address_q <= wr_address;
    aw_length_q  <= wr_address_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      aw_valid_q         <= 1'b0;
      writes_outstanding <= 6'd0;
    end else begin
      if (aw_load) begin
        aw_valid_q <= 1'b1;
      end else if (m_axi_awvalid & m_axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      writes_outstanding <= writes_outstanding + 6'(aw_load) - 6'(b_valid_q);
    end
  end

  assign m_axi_awvalid = aw_valid_q & aw_port_rst_n;
  assign m_axi_awid    = {3'd0, aw_stream_q};
  assign m_axi_awaddr  = {aw_address_q, 6'd0};
  assign m_axi_awlen   = {4'd0, aw_length_q};
  assign m_axi_awsize  = BEAT_SIZE;
  assign m_axi_awburst = INCR;

  // ------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------
  logic w_valid_q;

  assign wr_data_ready = ~w_valid_q;

  logic w_clk;

  ssm_clock_gate u_w_gate (
    .clk         (clk),
    .enable      ((wr_data_valid & wr_data_ready) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    m_axi_wdata <= wr_data;
    m_axi_wstrb <= wr_strobe;
    m_axi_wlast <= wr_data_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      w_valid_q <= 1'b0;
    end else if (wr_data_valid & wr_data_ready) begin
      w_valid_q <= 1'b1;
    end else if (m_axi_wvalid & m_axi_wready) begin
      w_valid_q <= 1'b0;
    end
  end

  assign m_axi_wvalid = w_valid_q & w_port_rst_n;

  // ------------------------------------------------------------------
  // Write response
  // ------------------------------------------------------------------
  // The writer takes a response in every cycle, so bready is the
  // port reset itself.
  assign m_axi_bready = b_port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid & m_axi_bready) begin
      wr_response_stream <= m_axi_bid[0];
      wr_response_error  <= m_axi_bresp != 2'b00;
    end
  end

  assign wr_response_valid = b_valid_q;

endmodule
