// ======================================================================
// ssm_output_writer.sv
// Output and final-state writes with per-command accounting
// ======================================================================

module ssm_output_writer
  import ssm_pkg::*;
#(
  parameter int ENTRIES = OUTPUT_BEATS
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_mode,

  // Output beats from the state side
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [39:0]  out_address,
  input  logic [255:0] out_data,
  input  logic [1:0]   out_command_id,

  // Final-state beats
  input  logic         fstate_valid,
  output logic         fstate_ready,
  input  logic [39:0]  fstate_address,
  input  logic [511:0] fstate_data,
  input  logic         fstate_last,
  input  logic [1:0]   fstate_command_id,

  // End of a command's beats
  input  logic         cmd_end_valid,
  output logic         cmd_end_ready,
  input  logic [1:0]   cmd_end_id,

  // Buffer credits to the sequencer
  output logic         out_credit_return,

  // Completion unit
  output logic         wr_done_valid,
  output logic [1:0]   wr_done_id,
  output logic         wr_done_error,

  // AXI manager
  output logic         wr_address_valid,
  input  logic         wr_address_ready,
  output logic         wr_address_stream,
  output logic [33:0]  wr_address,
  output logic [3:0]   wr_address_length,
  output logic         wr_data_valid,
  input  logic         wr_data_ready,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strobe,
  output logic         wr_data_last,
  input  logic         wr_response_valid,
  input  logic         wr_response_stream,
  input  logic         wr_response_error
);

  localparam int POINTER_BITS = $clog2(ENTRIES) + 1;
  localparam int COUNT_BITS   = 7;
  localparam int RUNS         = 4;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  logic [255:0] entry_data    [ENTRIES];
  logic [39:5]  entry_address [ENTRIES];
  logic [1:0]   entry_id      [ENTRIES];
  pointer_t     write_pointer;
  pointer_t     address_pointer;
  pointer_t     data_pointer;
  logic         out_take;

  assign out_ready = (write_pointer - data_pointer) != pointer_t'(ENTRIES);
  assign out_take  = out_valid & out_ready;

  // Each entry loads through its own clock gate, held open in reset
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [39:5]  address;
    logic [1:0]   id;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((out_take & (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(index))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data    <= out_data;
      address <= out_address[39:5];
      id      <= out_command_id;
    end

    assign entry_data[index]    = data;
    assign entry_address[index] = address;
    assign entry_id[index]      = id;
  end

  // ------------------------------------------------------------------
  // Write addresses
  // ------------------------------------------------------------------
  // A final-state burst takes the next address slot when its first beat
  // is waiting. Its data go out once every output beat addressed before
  // it has gone (final_mark), which keeps W in AW order.
  //
  // Final-state bursts step by 16 beats from final_base, and one that
  // would cross a 4 KB boundary is cut there, the rest following as a
  // burst of its own. A burst ends at the 16th beat of its step or at the
  // page end, whichever is first.
  logic       final_addressed;
  pointer_t   final_mark;
  logic [5:0] final_beat;
  logic [5:0] final_offset;
  logic [3:0] final_length;
  logic       final_end;
  logic       final_address_send;
  logic       output_address_send;
  logic [39:5] address_entry;
  logic [1:0]  address_entry_id;

  assign final_offset = fstate_address[11:6];
  assign final_length = (final_offset[5:4] == 2'b11 && final_offset[3:0] > final_beat[3:0]) ? ~final_offset[3:0]
                                                                                           : ~final_beat[3:0];
  assign final_end    = (final_beat[3:0] == 4'd15) | (final_offset == 6'h3F);

  assign address_entry        = entry_address[address_pointer[POINTER_BITS-2:0]];
  assign address_entry_id     = entry_id[address_pointer[POINTER_BITS-2:0]];
  assign final_address_send  = wr_address_ready & fstate_valid & ~final_addressed;
  assign output_address_send = wr_address_ready & ~final_address_send
                              & (address_pointer != write_pointer);

  always_comb begin
    wr_address_valid  = final_address_send | output_address_send;
    wr_address_stream = final_address_send;
    wr_address        = final_address_send ? fstate_address[39:6] : address_entry[39:6];
    wr_address_length = final_address_send ? final_length : 4'd0;
  end

  // ------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------
  logic         final_turn;
  logic         output_data_send;
  logic         final_data_send;
  logic [255:0] data_entry;
  logic         data_upper;

  assign final_turn        = final_addressed & (data_pointer == final_mark);
  assign final_data_send  = final_turn & fstate_valid & wr_data_ready;
  assign output_data_send = ~final_turn & (data_pointer != address_pointer) & wr_data_ready;
  assign fstate_ready      = final_turn & wr_data_ready;
  assign data_entry        = entry_data[data_pointer[POINTER_BITS-2:0]];
  assign data_upper        = entry_address[data_pointer[POINTER_BITS-2:0]][5];

  // Outputs fill one half of the beat, selected by address bit 5
  always_comb begin
    wr_data_valid = final_data_send | output_data_send;
    wr_data       = final_turn ? fstate_data : {data_entry, data_entry};
    wr_strobe     = final_turn ? {64{1'b1}} : (data_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});
    wr_data_last  = final_turn ? final_end : 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer     <= '0;
      address_pointer   <= '0;
      data_pointer      <= '0;
      final_addressed   <= 1'b0;
      final_beat        <= 6'd0;
      out_credit_return <= 1'b0;
    end else begin
      if (out_take) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (output_address_send) begin
        address_pointer <= address_pointer + 1'b1;
      end
      if (output_data_send) begin
        data_pointer <= data_pointer + 1'b1;
      end
      if (final_address_send) begin
        final_addressed <= 1'b1;
      end else if (final_data_send && final_end) begin
        final_addressed <= 1'b0;
      end
      if (final_data_send) begin
        final_beat <= final_beat + 6'd1;
      end
      out_credit_return <= output_data_send;
    end
  end

  always_ff @(posedge clk) begin
    if (final_address_send) begin
      final_mark <= address_pointer;
    end
  end

  // ------------------------------------------------------------------
  // Response accounting
  // ------------------------------------------------------------------
  // Responses of one AXI id come back in address order, and each id
  // serves the commands in order, so a short queue of (command, count)
  // runs per id names the command of every response.
  logic [1:0]            run_id    [2][RUNS];
  logic [COUNT_BITS-1:0] run_count [2][RUNS];
  logic [1:0]            run_head  [2];
  logic [1:0]            run_tail  [2];
  logic [2:0]            run_used  [2];
  logic [1:0]            response_id;

  logic [1:0] address_id;

  assign address_id  = final_address_send ? fstate_command_id : address_entry_id;
  assign response_id = run_id[wr_response_stream][run_head[wr_response_stream]];

  for (genvar stream = 0; stream < 2; stream++) begin : g_runs
    logic       launch;
    logic       respond;
    logic [1:0] last;
    logic       extend;
    logic       drain;

    assign launch   = wr_address_valid & (wr_address_stream == 1'(stream));
    assign respond = wr_response_valid & (wr_response_stream == 1'(stream));
    assign last    = run_tail[stream] - 2'd1;
    assign extend  = launch & (run_used[stream] != 3'd0) & (run_id[stream][last] == address_id);
    assign drain   = respond & (run_count[stream][run_head[stream]] == COUNT_BITS'(1))
                   & ~(extend & (last == run_head[stream]));

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        run_head[stream] <= 2'd0;
        run_tail[stream] <= 2'd0;
        run_used[stream] <= 3'd0;
      end else begin
        if (launch && !extend) begin
          run_tail[stream] <= run_tail[stream] + 2'd1;
        end
        if (drain) begin
          run_head[stream] <= run_head[stream] + 2'd1;
        end
        run_used[stream] <= run_used[stream] + 3'(launch && !extend) - 3'(drain);
      end
    end

    always_ff @(posedge clk) begin
      for (int run = 0; run < RUNS; run++) begin
        if (launch && !extend && run_tail[stream] == 2'(run)) begin
          run_id[stream][run]    <= address_id;
          run_count[stream][run] <= COUNT_BITS'(1);
        end else begin
          run_count[stream][run] <= run_count[stream][run]
                                  + COUNT_BITS'(extend && last == 2'(run))
                                  - COUNT_BITS'(respond && run_head[stream] == 2'(run));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Per-command state
  // ------------------------------------------------------------------
  // pending counts output beats from their arrival and final-state bursts
  // from their address until the response.
  logic [COUNT_BITS-1:0] pending [4];
  logic [3:0]            ended;
  logic [3:0]            failed;
  logic [3:0]            finished;
  logic [1:0]            done_id;
  logic                  done_any;
  logic                  final_count;

  assign cmd_end_ready = 1'b1;
  assign final_count   = final_address_send;

  always_comb begin
    for (int id = 0; id < 4; id++) begin
      finished[id] = ended[id] & (pending[id] == '0);
    end
    done_any = finished != 4'd0;
    done_id  = 2'd0;
    for (int id = 3; id >= 0; id--) begin
      if (finished[id]) begin
        done_id = 2'(id);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int id = 0; id < 4; id++) begin
        pending[id] <= '0;
      end
      ended         <= 4'd0;
      failed        <= 4'd0;
      wr_done_valid <= 1'b0;
    end else begin
      for (int id = 0; id < 4; id++) begin
        pending[id] <= pending[id]
                     + COUNT_BITS'(out_take && out_command_id == 2'(id))
                     + COUNT_BITS'(final_count && fstate_command_id == 2'(id))
                     - COUNT_BITS'(wr_response_valid && response_id == 2'(id));
        if (done_any && done_id == 2'(id)) begin
          ended[id]  <= 1'b0;
          failed[id] <= 1'b0;
        end else begin
          if (cmd_end_valid && cmd_end_id == 2'(id)) begin
            ended[id] <= 1'b1;
          end
          if (wr_response_valid && wr_response_error && response_id == 2'(id)) begin
            failed[id] <= 1'b1;
          end
        end
      end
      wr_done_valid <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    if (done_any) begin
      wr_done_id    <= done_id;
      wr_done_error <= failed[done_id];
    end
  end

endmodule
