// ======================================================================
// ssm_engine.sv
// Top level of the state-space scan engine
// ======================================================================

module ssm_engine
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 manager
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Command stream
  input  logic [63:0]  s_axis_cmd_tdata,
  input  logic         s_axis_cmd_tlast,
  input  logic         s_axis_cmd_tvalid,
  output logic         s_axis_cmd_tready,

  // Completion stream
  output logic [31:0]  m_axis_cpl_tdata,
  output logic         m_axis_cpl_tlast,
  output logic         m_axis_cpl_tvalid,
  input  logic         m_axis_cpl_tready,

  // Scan test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Reset and decay port phase
  // ----------------------------------------------------------------------

  logic rst_sync_n;
  logic decay_phase_odd;
  logic loader_phase_odd;

  ssm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Each strip of handshake pins has a synchronizer of its own, one stage
  // longer than the engine's, so that a port opens on the same edge as
  // the logic behind it or later, and its output gates only that strip.
  logic cmd_port_rst_n;
  logic cpl_port_rst_n;
  logic ar_port_rst_n;
  logic r_port_rst_n;
  logic aw_port_rst_n;
  logic w_port_rst_n;
  logic b_port_rst_n;

  ssm_reset_sync #(.STAGES(3)) u_port_reset_cmd (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (cmd_port_rst_n)
  );

  ssm_reset_sync #(.STAGES(3)) u_port_reset_cpl (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (cpl_port_rst_n)
  );

  ssm_reset_sync #(.STAGES(3)) u_port_reset_ar (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (ar_port_rst_n)
  );

  ssm_reset_sync #(.STAGES(3)) u_port_reset_r (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (r_port_rst_n)
  );

  ssm_reset_sync #(.STAGES(3)) u_port_reset_aw (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (aw_port_rst_n)
  );

  ssm_reset_sync #(.STAGES(3)) u_port_reset_w (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (w_port_rst_n)
  );

  ssm_reset_sync #(.STAGES(3)) u_port_reset_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (b_port_rst_n)
  );

  // The loader takes a copy of its own, placed beside it, because its
  // read requests pass the phase on to the AXI manager in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decay_phase_odd  <= 1'b0;
      loader_phase_odd <= 1'b0;
    end else begin
      decay_phase_odd  <= !decay_phase_odd;
      loader_phase_odd <= !loader_phase_odd;
    end
  end

  // The flow stitches the top's flip-flops into the chains.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------

  // Decoder, completion
  logic                cmd_valid;
  logic                cmd_ready;
  command_t            cmd;
  logic [1:0]          cmd_id;
  logic                cpl_push_valid;
  logic [18:0]         cpl_push;
  logic                cpl_id_free;
  logic                ovf_set_valid;
  logic [1:0]          ovf_set_id;
  logic                rderr_set_valid;
  logic [1:0]          rderr_set_id;
  logic                wr_done_valid;
  logic [1:0]          wr_done_id;
  logic                wr_done_error;

  // AXI manager
  logic                rd_request_valid;
  logic                rd_request_ready;
  logic [2:0]          rd_request_stream;
  logic [33:0]         rd_request_address;
  logic [3:0]          rd_request_length;
  logic                rd_beat_valid;
  logic                rd_beat_take;
  logic [2:0]          rd_beat_stream;
  logic [511:0]        rd_beat_data;
  logic                rd_beat_error;
  logic [4:0]          rd_stream_space;
  logic                wr_address_valid;
  logic                wr_address_ready;
  logic                wr_address_stream;
  logic [33:0]         wr_address;
  logic [3:0]          wr_address_length;
  logic                wr_data_valid;
  logic                wr_data_ready;
  logic [511:0]        wr_data;
  logic [63:0]         wr_strobe;
  logic                wr_data_last;
  logic                wr_response_valid;
  logic                wr_response_stream;
  logic                wr_response_error;

  // Loader, sequencer
  logic                pass_valid;
  logic                pass_ready;
  pass_t               pass;
  logic [1:0]          set_release;
  logic [1:0]          set_owner_loader;
  logic                fwd_valid;
  logic                fwd_ready;
  logic [2:0]          fwd_tile;
  logic [1:0]          fwd_kind;
  logic [3:0]          fwd_index;
  logic [63:0]         fwd_data;

  // Loader ports of the operand macros
  logic [1:0]          loader_x_we;
  logic [1:0][7:0]     loader_x_addr;
  logic [1:0][255:0]   loader_x_wdata;
  logic [1:0]          loader_b_we;
  logic [1:0]          loader_b_re;
  logic [1:0][7:0]     loader_b_addr;
  logic [1:0][63:0]    loader_b_wdata;
  logic [1:0]          loader_c_we;
  logic [1:0][7:0]     loader_c_addr;
  logic [1:0][63:0]    loader_c_wdata;
  logic                loader_decay_enable;
  logic                loader_decay_write;
  logic [6:0]          loader_decay_address;
  logic [63:0]         loader_decay_wdata;

  // Feeder ports of the operand macros
  logic [1:0]          xbuf_read_enable;
  logic [7:0]          xbuf_read_address;
  logic [1:0][255:0]   xbuf_read_data;
  logic [1:0]          bbuf_read_enable;
  logic [7:0]          bbuf_read_address;
  logic [1:0][63:0]    bbuf_read_data;
  logic [1:0]          cbuf_read_enable;
  logic [7:0]          cbuf_read_address;
  logic [1:0][63:0]    cbuf_read_data;
  logic                decay_read_enable;
  logic [6:0]          decay_read_address;
  logic [63:0]         decay_read_data;

  // Initial state
  logic                init_valid;
  logic                init_ready;
  logic [5:0]          init_index;
  logic [511:0]        init_data;
  logic                slot7_free;

  // Sequencer, state side
  logic                pass_start_valid;
  pass_t               pass_start;
  logic [7:0]          slot_ready_p2;
  logic [7:0]          slot_free_p1;
  logic                p2_read_done;
  logic                group_desc_valid;
  group_desc_t         group_desc;
  logic                out_credit_return;

  // Sequencer, feeder
  logic                step_valid;
  logic [1:0]          step_op;
  logic                step_set;
  logic                step_first;
  logic                step_last;
  logic [9:0]          step_window;
  logic [1:0]          step_row;
  logic [5:0]          step_token;
  logic [3:0]          step_group;
  logic                step_half;
  logic                step_decay_read;
  logic [2:0]          step_slot;
  logic                load_start;
  logic                load_set;
  logic                load_block;
  logic                load_busy;

  // Phase C reads
  logic                pc_read_en;
  logic [2:0]          pc_read_slot;
  logic [5:0]          pc_read_word;
  logic [511:0]        pc_read_data;

  // State store, scan unit, collector
  logic [7:0]          local_done;
  logic                carry_ready;
  logic                scan_read_valid;
  logic                scan_read_ready;
  logic [2:0]          scan_read_slot;
  logic [5:0]          scan_read_word;
  logic                scan_read_high;
  logic [255:0]        scan_read_data;
  logic                scan_write_valid;
  logic                scan_write_ready;
  logic [2:0]          scan_write_slot;
  logic [5:0]          scan_write_word;
  logic                scan_write_high;
  logic [255:0]        scan_write_low_data;
  logic [255:0]        scan_write_high_data;
  logic [3:0]          scan_position;
  logic                scan_fold_done;
  logic [2:0]          final_read_slot;
  logic                final_read_done;
  logic                local_write_valid;
  logic                local_write_ready;
  logic                local_write_high;
  logic [2:0]          local_write_slot;
  logic [5:0]          local_write_word;
  logic [255:0]        local_write_low_data;
  logic [255:0]        local_write_high_data;

  // Writer
  logic                out_valid;
  logic                out_ready;
  logic [39:0]         out_address;
  logic [255:0]        out_data;
  logic [1:0]          out_command_id;
  logic                fstate_valid;
  logic                fstate_ready;
  logic [39:0]         fstate_address;
  logic [511:0]        fstate_data;
  logic                fstate_last;
  logic [1:0]          fstate_command_id;
  logic                cmd_end_valid;
  logic                cmd_end_ready;
  logic [1:0]          cmd_end_id;

  // Tile feed
  logic [1:0]          feed_valid;
  logic [1:0][1:0]     feed_op;
  logic [1:0]          feed_first;
  logic [1:0]          feed_last;
  logic [1:0][9:0]     feed_window;
  logic [1:0][1:0]     feed_row;
  logic [1:0][7:0]     feed_index;
  logic [1:0][255:0]   feed_data;
  logic [1:0][31:0]    feed_scale;
  logic [7:0][15:0]    feed_bval;
  logic [7:0]          feed_load_valid;
  logic [1:0][1:0]     feed_load_kind;
  logic [1:0][3:0]     feed_load_index;
  logic [1:0][63:0]    feed_load_data;

  // Tile results
  logic [TILES-1:0]       tile_result_valid;
  logic [TILES-1:0][31:0] tile_result_data;
  logic [TILES-1:0]       tile_result_ovf;
  logic [TILES-1:0]       result_valid;
  logic [TILES-1:0][31:0] result_data;
  logic [TILES-1:0]       result_ovf;

  // ----------------------------------------------------------------------
  // Memory side
  // ----------------------------------------------------------------------

  ssm_cmd_decoder u_cmd_decoder (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .cmd_port_rst_n    (cmd_port_rst_n),
    .test_mode         (test_mode),
    .s_axis_cmd_tdata  (s_axis_cmd_tdata),
    .s_axis_cmd_tlast  (s_axis_cmd_tlast),
    .s_axis_cmd_tvalid (s_axis_cmd_tvalid),
    .s_axis_cmd_tready (s_axis_cmd_tready),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd               (cmd),
    .cmd_id            (cmd_id),
    .cpl_push_valid    (cpl_push_valid),
    .cpl_push          (cpl_push),
    .cpl_id_free       (cpl_id_free)
  );

  ssm_axi_manager u_axi_manager (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .ar_port_rst_n      (ar_port_rst_n),
    .r_port_rst_n       (r_port_rst_n),
    .aw_port_rst_n      (aw_port_rst_n),
    .w_port_rst_n       (w_port_rst_n),
    .b_port_rst_n       (b_port_rst_n),
    .test_mode          (test_mode),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .rd_request_valid   (rd_request_valid),
    .rd_request_ready   (rd_request_ready),
    .rd_request_stream  (rd_request_stream),
    .rd_request_address (rd_request_address),
    .rd_request_length  (rd_request_length),
    .rd_beat_valid      (rd_beat_valid),
    .rd_beat_take       (rd_beat_take),
    .rd_beat_stream     (rd_beat_stream),
    .rd_beat_data       (rd_beat_data),
    .rd_beat_error      (rd_beat_error),
    .rd_stream_space    (rd_stream_space),
    .wr_address_valid   (wr_address_valid),
    .wr_address_ready   (wr_address_ready),
    .wr_address_stream  (wr_address_stream),
    .wr_address         (wr_address),
    .wr_address_length  (wr_address_length),
    .wr_data_valid      (wr_data_valid),
    .wr_data_ready      (wr_data_ready),
    .wr_data            (wr_data),
    .wr_strobe          (wr_strobe),
    .wr_data_last       (wr_data_last),
    .wr_response_valid  (wr_response_valid),
    .wr_response_stream (wr_response_stream),
    .wr_response_error  (wr_response_error)
  );

  ssm_loader u_loader (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_mode            (test_mode),
    .decay_phase_odd      (loader_phase_odd),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd                  (cmd),
    .cmd_id               (cmd_id),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass                 (pass),
    .set_release          (set_release),
    .set_owner_loader     (set_owner_loader),
    .loader_x_we          (loader_x_we),
    .loader_x_addr        (loader_x_addr),
    .loader_x_wdata       (loader_x_wdata),
    .loader_b_we          (loader_b_we),
    .loader_b_re          (loader_b_re),
    .loader_b_addr        (loader_b_addr),
    .loader_b_wdata       (loader_b_wdata),
    .bbuf_read_data       (bbuf_read_data),
    .loader_c_we          (loader_c_we),
    .loader_c_addr        (loader_c_addr),
    .loader_c_wdata       (loader_c_wdata),
    .loader_decay_enable  (loader_decay_enable),
    .loader_decay_write   (loader_decay_write),
    .loader_decay_address (loader_decay_address),
    .loader_decay_wdata   (loader_decay_wdata),
    .decay_read_data      (decay_read_data),
    .fwd_valid            (fwd_valid),
    .fwd_ready            (fwd_ready),
    .fwd_tile             (fwd_tile),
    .fwd_kind             (fwd_kind),
    .fwd_index            (fwd_index),
    .fwd_data             (fwd_data),
    .init_valid           (init_valid),
    .init_ready           (init_ready),
    .init_index           (init_index),
    .init_data            (init_data),
    .slot7_free           (slot7_free),
    .rderr_set_valid      (rderr_set_valid),
    .rderr_set_id         (rderr_set_id),
    .rd_request_valid     (rd_request_valid),
    .rd_request_ready     (rd_request_ready),
    .rd_request_stream    (rd_request_stream),
    .rd_request_address   (rd_request_address),
    .rd_request_length    (rd_request_length),
    .rd_beat_valid        (rd_beat_valid),
    .rd_beat_take         (rd_beat_take),
    .rd_beat_stream       (rd_beat_stream),
    .rd_beat_data         (rd_beat_data),
    .rd_beat_error        (rd_beat_error),
    .rd_stream_space      (rd_stream_space)
  );

  ssm_output_writer u_output_writer (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_address        (out_address),
    .out_data           (out_data),
    .out_command_id     (out_command_id),
    .fstate_valid       (fstate_valid),
    .fstate_ready       (fstate_ready),
    .fstate_address     (fstate_address),
    .fstate_data        (fstate_data),
    .fstate_last        (fstate_last),
    .fstate_command_id  (fstate_command_id),
    .cmd_end_valid      (cmd_end_valid),
    .cmd_end_ready      (cmd_end_ready),
    .cmd_end_id         (cmd_end_id),
    .out_credit_return  (out_credit_return),
    .wr_done_valid      (wr_done_valid),
    .wr_done_id         (wr_done_id),
    .wr_done_error      (wr_done_error),
    .wr_address_valid   (wr_address_valid),
    .wr_address_ready   (wr_address_ready),
    .wr_address_stream  (wr_address_stream),
    .wr_address         (wr_address),
    .wr_address_length  (wr_address_length),
    .wr_data_valid      (wr_data_valid),
    .wr_data_ready      (wr_data_ready),
    .wr_data            (wr_data),
    .wr_strobe          (wr_strobe),
    .wr_data_last       (wr_data_last),
    .wr_response_valid  (wr_response_valid),
    .wr_response_stream (wr_response_stream),
    .wr_response_error  (wr_response_error)
  );

  ssm_completion u_completion (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .cpl_port_rst_n    (cpl_port_rst_n),
    .test_mode         (test_mode),
    .cpl_push_valid    (cpl_push_valid),
    .cpl_push          (cpl_push),
    .cpl_id_free       (cpl_id_free),
    .ovf_set_valid     (ovf_set_valid),
    .ovf_set_id        (ovf_set_id),
    .rderr_set_valid   (rderr_set_valid),
    .rderr_set_id      (rderr_set_id),
    .wr_done_valid     (wr_done_valid),
    .wr_done_id        (wr_done_id),
    .wr_done_error     (wr_done_error),
    .m_axis_cpl_tdata  (m_axis_cpl_tdata),
    .m_axis_cpl_tlast  (m_axis_cpl_tlast),
    .m_axis_cpl_tvalid (m_axis_cpl_tvalid),
    .m_axis_cpl_tready (m_axis_cpl_tready)
  );

  // ----------------------------------------------------------------------
  // Operand set macros
  // ----------------------------------------------------------------------

  // A set's port goes to the feeder in every cycle in which it reads the
  // set, because block 0 of a ready pass-two set is read before the loader
  // hands the set over. The loader writes only while it owns the set.
  logic [1:0]          x_enable;
  logic [1:0]          x_write;
  logic [1:0][7:0]     x_address;
  logic [1:0]          b_enable;
  logic [1:0]          b_write;
  logic [1:0][7:0]     b_address;
  logic [1:0]          c_enable;
  logic [1:0]          c_write;
  logic [1:0][7:0]     c_address;

  for (genvar set = 0; set < 2; set++) begin : g_set_port
    assign x_write[set]   = loader_x_we[set] && set_owner_loader[set] && !xbuf_read_enable[set];
    assign x_enable[set]  = xbuf_read_enable[set] || x_write[set];
    assign x_address[set] = xbuf_read_enable[set] ? xbuf_read_address : loader_x_addr[set];

    assign b_write[set]   = loader_b_we[set] && set_owner_loader[set] && !bbuf_read_enable[set];
    assign b_enable[set]  = bbuf_read_enable[set] || b_write[set] || loader_b_re[set];
    assign b_address[set] = bbuf_read_enable[set] ? bbuf_read_address : loader_b_addr[set];

    assign c_write[set]   = loader_c_we[set] && set_owner_loader[set] && !cbuf_read_enable[set];
    assign c_enable[set]  = cbuf_read_enable[set] || c_write[set];
    assign c_address[set] = cbuf_read_enable[set] ? cbuf_read_address : loader_c_addr[set];
  end

  ssm_sram_256x256 xbuf0 (
    .clk        (clk),
    .enable     (x_enable[0]),
    .write      (x_write[0]),
    .address    (x_address[0]),
    .write_data (loader_x_wdata[0]),
    .read_data  (xbuf_read_data[0])
  );

  ssm_sram_256x256 xbuf1 (
    .clk        (clk),
    .enable     (x_enable[1]),
    .write      (x_write[1]),
    .address    (x_address[1]),
    .write_data (loader_x_wdata[1]),
    .read_data  (xbuf_read_data[1])
  );

  ssm_sram_256x64 bbuf0 (
    .clk        (clk),
    .enable     (b_enable[0]),
    .write      (b_write[0]),
    .address    (b_address[0]),
    .write_data (loader_b_wdata[0]),
    .read_data  (bbuf_read_data[0])
  );

  ssm_sram_256x64 bbuf1 (
    .clk        (clk),
    .enable     (b_enable[1]),
    .write      (b_write[1]),
    .address    (b_address[1]),
    .write_data (loader_b_wdata[1]),
    .read_data  (bbuf_read_data[1])
  );

  ssm_sram_256x64 cbuf0 (
    .clk        (clk),
    .enable     (c_enable[0]),
    .write      (c_write[0]),
    .address    (c_address[0]),
    .write_data (loader_c_wdata[0]),
    .read_data  (cbuf_read_data[0])
  );

  ssm_sram_256x64 cbuf1 (
    .clk        (clk),
    .enable     (c_enable[1]),
    .write      (c_write[1]),
    .address    (c_address[1]),
    .write_data (loader_c_wdata[1]),
    .read_data  (cbuf_read_data[1])
  );

  // ----------------------------------------------------------------------
  // Decay macro
  // ----------------------------------------------------------------------

  logic                decay_enable;
  logic                decay_write;
  logic [6:0]          decay_address;

  assign decay_enable  = decay_phase_odd ? loader_decay_enable : decay_read_enable;
  assign decay_write   = decay_phase_odd && loader_decay_write;
  assign decay_address = decay_phase_odd ? loader_decay_address : decay_read_address;

  ssm_sram_128x64 decay (
    .clk        (clk),
    .enable     (decay_enable),
    .write      (decay_write),
    .address    (decay_address),
    .write_data (loader_decay_wdata),
    .read_data  (decay_read_data)
  );

  // ----------------------------------------------------------------------
  // Lane side
  // ----------------------------------------------------------------------

  ssm_sequencer u_sequencer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (test_mode),
    .decay_phase_odd   (decay_phase_odd),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass              (pass),
    .set_release       (set_release),
    .pass_start_valid  (pass_start_valid),
    .pass_start        (pass_start),
    .slot_ready_p2     (slot_ready_p2),
    .slot_free_p1      (slot_free_p1),
    .p2_read_done      (p2_read_done),
    .group_desc_valid  (group_desc_valid),
    .group_desc        (group_desc),
    .out_credit_return (out_credit_return),
    .step_valid        (step_valid),
    .step_op           (step_op),
    .step_set          (step_set),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_window       (step_window),
    .step_row          (step_row),
    .step_token        (step_token),
    .step_group        (step_group),
    .step_half         (step_half),
    .step_decay_read   (step_decay_read),
    .step_slot         (step_slot),
    .load_start        (load_start),
    .load_set          (load_set),
    .load_block        (load_block),
    .load_busy         (load_busy)
  );

  ssm_feeder u_feeder (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .decay_phase_odd    (decay_phase_odd),
    .step_valid         (step_valid),
    .step_op            (step_op),
    .step_set           (step_set),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_window        (step_window),
    .step_row           (step_row),
    .step_token         (step_token),
    .step_group         (step_group),
    .step_half          (step_half),
    .step_decay_read    (step_decay_read),
    .step_slot          (step_slot),
    .load_start         (load_start),
    .load_set           (load_set),
    .load_block         (load_block),
    .load_busy          (load_busy),
    .xbuf_read_enable   (xbuf_read_enable),
    .xbuf_read_address  (xbuf_read_address),
    .xbuf_read_data     (xbuf_read_data),
    .bbuf_read_enable   (bbuf_read_enable),
    .bbuf_read_address  (bbuf_read_address),
    .bbuf_read_data     (bbuf_read_data),
    .cbuf_read_enable   (cbuf_read_enable),
    .cbuf_read_address  (cbuf_read_address),
    .cbuf_read_data     (cbuf_read_data),
    .decay_read_enable  (decay_read_enable),
    .decay_read_address (decay_read_address),
    .decay_read_data    (decay_read_data),
    .pc_read_en         (pc_read_en),
    .pc_read_slot       (pc_read_slot),
    .pc_read_word       (pc_read_word),
    .pc_read_data       (pc_read_data),
    .fwd_valid          (fwd_valid),
    .fwd_ready          (fwd_ready),
    .fwd_tile           (fwd_tile),
    .fwd_kind           (fwd_kind),
    .fwd_index          (fwd_index),
    .fwd_data           (fwd_data),
    .feed_valid         (feed_valid),
    .feed_op            (feed_op),
    .feed_first         (feed_first),
    .feed_last          (feed_last),
    .feed_window        (feed_window),
    .feed_row           (feed_row),
    .feed_index         (feed_index),
    .feed_data          (feed_data),
    .feed_scale         (feed_scale),
    .feed_bval          (feed_bval),
    .feed_load_valid    (feed_load_valid),
    .feed_load_kind     (feed_load_kind),
    .feed_load_index    (feed_load_index),
    .feed_load_data     (feed_load_data)
  );

  // ----------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------

  // Tiles 0 to 3 form the north-west cluster, 4 to 7 the south-east one.
  // Each pair of a tile's chains is in series on one top chain.
  logic [TILES-1:0][5:0] tile_scan_in;
  logic [TILES-1:0][5:0] tile_scan_out;
  logic [TILES-1:0]      tile_reset_n;

  // Each tile takes its reset from a register of its own, placed near it.
  // One net from the synchronizer to all eight tiles missed placed timing
  // by 145 ps. The tiles leave reset a cycle after the top's units, long
  // before a command can reach them.
  always_ff @(posedge clk) begin
    tile_reset_n <= {TILES{rst_sync_n}};
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int CLUSTER = tile / 4;

    for (genvar pair = 0; pair < 3; pair++) begin : g_chain
      assign tile_scan_in[tile][2*pair]     = scan_in[3*tile + pair];
      assign tile_scan_in[tile][2*pair + 1] = tile_scan_out[tile][2*pair];
    end

    ssm_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_reset_n[tile]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (tile_scan_in[tile]),
      .scan_out        (tile_scan_out[tile]),
      .feed_valid      (feed_valid[CLUSTER]),
      .feed_op         (feed_op[CLUSTER]),
      .feed_first      (feed_first[CLUSTER]),
      .feed_last       (feed_last[CLUSTER]),
      .feed_window     (feed_window[CLUSTER]),
      .feed_row        (feed_row[CLUSTER]),
      .feed_index      (feed_index[CLUSTER]),
      .feed_data       (feed_data[CLUSTER]),
      .feed_bval       (feed_bval[tile]),
      .feed_scale      (feed_scale[CLUSTER]),
      .feed_load_valid (feed_load_valid[tile]),
      .feed_load_kind  (feed_load_kind[CLUSTER]),
      .feed_load_index (feed_load_index[CLUSTER]),
      .feed_load_data  (feed_load_data[CLUSTER]),
      .result_valid    (tile_result_valid[tile]),
      .result_data     (tile_result_data[tile]),
      .result_ovf      (tile_result_ovf[tile])
    );

    // Result register
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        result_valid[tile] <= 1'b0;
      end else begin
        result_valid[tile] <= tile_result_valid[tile];
      end
    end

    logic result_clk;

    ssm_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (tile_result_valid[tile] | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (result_clk)
    );

    logic [31:0] data;
    logic        ovf;

    always_ff @(posedge result_clk) begin
      data <= tile_result_data[tile];
      ovf  <= tile_result_ovf[tile];
    end

    assign result_data[tile] = data;
    assign result_ovf[tile]  = ovf;
  end

  // ----------------------------------------------------------------------
  // State side
  // ----------------------------------------------------------------------

  ssm_state_store u_state_store (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .pass_start_valid      (pass_start_valid),
    .pass_start            (pass_start),
    .slot_ready_p2         (slot_ready_p2),
    .slot_free_p1          (slot_free_p1),
    .slot7_free            (slot7_free),
    .local_done            (local_done),
    .carry_ready           (carry_ready),
    .pc_read_en            (pc_read_en),
    .pc_read_slot          (pc_read_slot),
    .pc_read_word          (pc_read_word),
    .pc_read_data          (pc_read_data),
    .p2_read_done          (p2_read_done),
    .init_valid            (init_valid),
    .init_ready            (init_ready),
    .init_index            (init_index),
    .init_data             (init_data),
    .local_write_valid     (local_write_valid),
    .local_write_ready     (local_write_ready),
    .local_write_high      (local_write_high),
    .local_write_slot      (local_write_slot),
    .local_write_word      (local_write_word),
    .local_write_low_data  (local_write_low_data),
    .local_write_high_data (local_write_high_data),
    .final_read_slot       (final_read_slot),
    .final_read_done       (final_read_done),
    .scan_read_valid       (scan_read_valid),
    .scan_read_ready       (scan_read_ready),
    .scan_read_slot        (scan_read_slot),
    .scan_read_word        (scan_read_word),
    .scan_read_high        (scan_read_high),
    .scan_read_data        (scan_read_data),
    .scan_write_valid      (scan_write_valid),
    .scan_write_ready      (scan_write_ready),
    .scan_write_slot       (scan_write_slot),
    .scan_write_word       (scan_write_word),
    .scan_write_high       (scan_write_high),
    .scan_write_low_data   (scan_write_low_data),
    .scan_write_high_data  (scan_write_high_data),
    .scan_position         (scan_position),
    .scan_fold_done        (scan_fold_done)
  );

  ssm_scan_unit u_scan_unit (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_mode            (test_mode),
    .pass_start_valid     (pass_start_valid),
    .pass_start           (pass_start),
    .local_done           (local_done),
    .carry_ready          (carry_ready),
    .scan_read_valid      (scan_read_valid),
    .scan_read_ready      (scan_read_ready),
    .scan_read_slot       (scan_read_slot),
    .scan_read_word       (scan_read_word),
    .scan_read_high       (scan_read_high),
    .scan_read_data       (scan_read_data),
    .scan_write_valid     (scan_write_valid),
    .scan_write_ready     (scan_write_ready),
    .scan_write_slot      (scan_write_slot),
    .scan_write_word      (scan_write_word),
    .scan_write_high      (scan_write_high),
    .scan_write_low_data  (scan_write_low_data),
    .scan_write_high_data (scan_write_high_data),
    .scan_position        (scan_position),
    .scan_fold_done       (scan_fold_done),
    .final_read_slot      (final_read_slot),
    .final_read_done      (final_read_done),
    .fstate_valid         (fstate_valid),
    .fstate_ready         (fstate_ready),
    .fstate_address       (fstate_address),
    .fstate_data          (fstate_data),
    .fstate_last          (fstate_last),
    .fstate_command_id    (fstate_command_id)
  );

  ssm_result_collector u_result_collector (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .test_mode             (test_mode),
    .pass_start_valid      (pass_start_valid),
    .pass_start            (pass_start),
    .group_desc_valid      (group_desc_valid),
    .group_desc            (group_desc),
    .tile_result_valid     (tile_result_valid[0]),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_ovf            (result_ovf),
    .local_write_valid     (local_write_valid),
    .local_write_ready     (local_write_ready),
    .local_write_high      (local_write_high),
    .local_write_slot      (local_write_slot),
    .local_write_word      (local_write_word),
    .local_write_low_data  (local_write_low_data),
    .local_write_high_data (local_write_high_data),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_address           (out_address),
    .out_data              (out_data),
    .out_command_id        (out_command_id),
    .cmd_end_valid         (cmd_end_valid),
    .cmd_end_ready         (cmd_end_ready),
    .cmd_end_id            (cmd_end_id),
    .fstate_valid          (fstate_valid),
    .fstate_ready          (fstate_ready),
    .fstate_last           (fstate_last),
    .fstate_command_id     (fstate_command_id),
    .ovf_set_valid         (ovf_set_valid),
    .ovf_set_id            (ovf_set_id)
  );

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  for (genvar set = 0; set < 2; set++) begin : g_set_check

    x_write_owned : assert property (@(posedge clk) disable iff (!rst_sync_n)
      loader_x_we[set] |-> set_owner_loader[set] && !xbuf_read_enable[set]);

    b_write_owned : assert property (@(posedge clk) disable iff (!rst_sync_n)
      loader_b_we[set] |-> set_owner_loader[set] && !bbuf_read_enable[set]);

    b_read_owned : assert property (@(posedge clk) disable iff (!rst_sync_n)
      loader_b_re[set] |-> set_owner_loader[set] && !bbuf_read_enable[set]);

    c_write_owned : assert property (@(posedge clk) disable iff (!rst_sync_n)
      loader_c_we[set] |-> set_owner_loader[set] && !cbuf_read_enable[set]);

  end

  decay_loader_odd : assert property (@(posedge clk) disable iff (!rst_sync_n)
    loader_decay_enable |-> decay_phase_odd);

  phase_copies : assert property (@(posedge clk) disable iff (!rst_sync_n)
    loader_phase_odd == decay_phase_odd);

endmodule
