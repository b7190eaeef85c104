// ======================================================================
// ssm_completion.sv
// In-order completion records and per-command flags
// ======================================================================

module ssm_completion
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        cpl_port_rst_n,
  input  logic        test_mode,

  // Records from the decoder
  input  logic        cpl_push_valid,
  input  logic [18:0] cpl_push,
  output logic        cpl_id_free,

  // Flag sources
  input  logic        ovf_set_valid,
  input  logic [1:0]  ovf_set_id,
  input  logic        rderr_set_valid,
  input  logic [1:0]  rderr_set_id,
  input  logic        wr_done_valid,
  input  logic [1:0]  wr_done_id,
  input  logic        wr_done_error,

  // Completion stream
  output logic [31:0] m_axis_cpl_tdata,
  output logic        m_axis_cpl_tlast,
  output logic        m_axis_cpl_tvalid,
  input  logic        m_axis_cpl_tready
);

  localparam int RECORDS = 4;

  // ------------------------------------------------------------------
  // Record queue
  // ------------------------------------------------------------------
  logic [15:0] record_tag       [RECORDS];
  logic        record_malformed [RECORDS];
  logic [1:0]  record_id        [RECORDS];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  queued;
  logic        valid_q;
  logic        handshake;
  logic        emit;
  logic [2:0]  held_next;

  // Flags by command id
  logic [3:0]  done_flag;
  logic [3:0]  overflow_flag;
  logic [3:0]  read_error_flag;
  logic [3:0]  write_error_flag;

  logic [1:0]  head_id;
  logic        head_malformed;

  assign head_id        = record_id[head];
  assign head_malformed = record_malformed[head];
  assign handshake      = m_axis_cpl_tvalid & m_axis_cpl_tready;
  assign emit           = (queued != 3'd0) & ~valid_q & (head_malformed | done_flag[head_id]);
  assign held_next      = queued + 3'(valid_q) + 3'(cpl_push_valid) - 3'(handshake);

  // Each record loads through its own clock gate, held open in reset
  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic        record_clk;
    logic [15:0] tag;
    logic        malformed;
    logic [1:0]  id;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((cpl_push_valid & (tail == 2'(index))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      tag       <= cpl_push[18:3];
      malformed <= cpl_push[2];
      id        <= cpl_push[1:0];
    end

    assign record_tag[index]       = tag;
    assign record_malformed[index] = malformed;
    assign record_id[index]        = id;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head        <= 2'd0;
      tail        <= 2'd0;
      queued      <= 3'd0;
      cpl_id_free <= 1'b1;
    end else begin
      if (cpl_push_valid) begin
        tail <= tail + 2'd1;
      end
      if (emit) begin
        head <= head + 2'd1;
      end
      queued      <= queued + 3'(cpl_push_valid) - 3'(emit);
      cpl_id_free <= held_next < 3'(RECORDS);
    end
  end

  // ------------------------------------------------------------------
  // Flags
  // ------------------------------------------------------------------
  // A new command clears the flags of its id. The id is free by then, so
  // no event of its previous owner can still arrive.
  logic       command_push;
  logic [1:0] push_id;

  assign command_push = cpl_push_valid & ~cpl_push[2];
  assign push_id      = cpl_push[1:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_flag        <= 4'd0;
      overflow_flag    <= 4'd0;
      read_error_flag  <= 4'd0;
      write_error_flag <= 4'd0;
    end else begin
      for (int id = 0; id < 4; id++) begin
        if (command_push && push_id == 2'(id)) begin
          done_flag[id]        <= 1'b0;
          overflow_flag[id]    <= 1'b0;
          read_error_flag[id]  <= 1'b0;
          write_error_flag[id] <= 1'b0;
        end else begin
          if (wr_done_valid && wr_done_id == 2'(id)) begin
            done_flag[id]        <= 1'b1;
            write_error_flag[id] <= wr_done_error;
          end
          if (ovf_set_valid && ovf_set_id == 2'(id)) begin
            overflow_flag[id] <= 1'b1;
          end
          if (rderr_set_valid && rderr_set_id == 2'(id)) begin
            read_error_flag[id] <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
    end else if (emit) begin
      valid_q <= 1'b1;
    end else if (handshake) begin
      valid_q <= 1'b0;
    end
  end

  logic [15:0] tag_q;
  logic [3:0]  flags_q;

  always_ff @(posedge clk) begin
    if (emit) begin
      tag_q      <= record_tag[head];
      flags_q[0] <= head_malformed;
      flags_q[1] <= ~head_malformed & write_error_flag[head_id];
      flags_q[2] <= ~head_malformed & read_error_flag[head_id];
      flags_q[3] <= ~head_malformed & overflow_flag[head_id];
    end
  end

  always_comb begin
    m_axis_cpl_tdata                  = 32'd0;
    m_axis_cpl_tdata[31:16]           = tag_q;
    m_axis_cpl_tdata[CPL_DONE]        = 1'b1;
    m_axis_cpl_tdata[CPL_MALFORMED]   = flags_q[0];
    m_axis_cpl_tdata[CPL_WRITE_ERROR] = flags_q[1];
    m_axis_cpl_tdata[CPL_READ_ERROR]  = flags_q[2];
    m_axis_cpl_tdata[CPL_OVERFLOW]    = flags_q[3];
  end

  assign m_axis_cpl_tvalid = valid_q & cpl_port_rst_n;
  assign m_axis_cpl_tlast  = 1'b1;

endmodule
