// ======================================================================
// ssm_sequencer.sv
// Lane pass schedule, credits and group descriptors
// ======================================================================

module ssm_sequencer
  import ssm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              test_mode,
  input  logic              decay_phase_odd,

  // Passes from the loader
  input  logic              pass_valid,
  output logic              pass_ready,
  input  pass_t             pass,
  output logic [1:0]        set_release,

  // State side
  output logic              pass_start_valid,
  output pass_t             pass_start,
  input  logic [7:0]        slot_ready_p2,
  input  logic [7:0]        slot_free_p1,
  output logic              p2_read_done,
  output logic              group_desc_valid,
  output group_desc_t       group_desc,

  // Output writer
  input  logic              out_credit_return,

  // Schedule step to the feeder
  output logic              step_valid,
  output logic [1:0]        step_op,
  output logic              step_set,
  output logic              step_first,
  output logic              step_last,
  output logic [9:0]        step_window,
  output logic [1:0]        step_row,
  output logic [5:0]        step_token,
  output logic [3:0]        step_group,
  output logic              step_half,
  output logic              step_decay_read,
  output logic [2:0]        step_slot,

  // Tile loads
  output logic              load_start,
  output logic              load_set,
  output logic              load_block,
  input  logic              load_busy
);

  localparam int CREDITS       = OUTPUT_BEATS;
  localparam int GROUP_OUTPUTS = TILES;

  // ----------------------------------------------------------------------
  // Position of the next step
  // ----------------------------------------------------------------------

  pass_t       current;
  logic        position_valid;
  logic [1:0]  position_op;
  logic        position_block;
  logic        position_half;
  logic [1:0]  position_row;
  logic [3:0]  position_group;
  logic [5:0]  position_token;

  logic        token_end_long;
  logic        token_end_short;
  logic        rows_end;
  logic        pass_end;
  logic        pb_group_start;
  logic        block_one_start;
  logic        last_pb_read;
  logic        group_end;

  assign token_end_long  = position_token == 6'd63;
  assign token_end_short = position_token[3:0] == 4'd15;
  assign rows_end        = position_row == 2'd3 && position_group[1:0] == 2'd3;

  assign pb_group_start  = position_op == OP_PB && position_token == 6'd0;
  assign block_one_start = position_op == OP_PA && position_block && position_group == 4'd0 && position_token == 6'd0;
  assign last_pb_read    = position_op == OP_PB && position_block && rows_end && token_end_long;

  always_comb begin
    case (position_op)
      OP_P1:   pass_end = position_half && position_group[1:0] == 2'd3 && token_end_long;
      OP_PC:   pass_end = position_block && rows_end && token_end_short;
      default: pass_end = 1'b0;
    endcase
  end

  always_comb begin
    case (position_op)
      OP_P1:   group_end = token_end_long;
      OP_PC:   group_end = token_end_short;
      default: group_end = 1'b0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Advance conditions
  // ----------------------------------------------------------------------

  logic [5:0]  credits;
  logic        credits_ok;
  logic        loads_ok;
  logic        parity_ok;
  logic        advance;
  logic        take_credits;

  // A step with an even token must reach the feeder on an even cycle, so the
  // decay reads of P1 and phase A fall on the feeder's half of the port.
  assign parity_ok    = decay_phase_odd != position_token[0];
  assign credits_ok   = !pb_group_start || credits >= 6'(GROUP_OUTPUTS);
  assign loads_ok     = !block_one_start || !load_busy;
  assign advance      = position_valid && parity_ok && credits_ok && loads_ok;
  assign take_credits = advance && pb_group_start;

  // ----------------------------------------------------------------------
  // Pass acceptance
  // ----------------------------------------------------------------------

  logic        preload_pending;
  logic        preload_set;
  logic        block_zero_ready;
  logic        slot_ok;
  logic        accept;
  logic        offered_valid;
  pass_t       offered;

  // A pass is taken from a local copy, one cycle after the loader first
  // offers it, so that neither the decision nor the load of the current
  // pass waits on the loader's register at the far side of the quadrant.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      offered_valid <= 1'b0;
    end else begin
      offered_valid <= pass_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    offered <= pass;
  end

  assign block_zero_ready = offered.c_forwarded || (preload_pending && !load_busy && preload_set == offered.set);
  assign slot_ok          = offered.pass_two ? slot_ready_p2[offered.chunk] && block_zero_ready
                                             : slot_free_p1[offered.chunk];
  assign pass_ready       = offered_valid && (!position_valid || (advance && pass_end)) && slot_ok;
  assign accept           = pass_valid && pass_ready;

  // ----------------------------------------------------------------------
  // Position counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position_valid <= 1'b0;
    end else if (accept) begin
      position_valid <= 1'b1;
    end else if (advance && pass_end) begin
      position_valid <= 1'b0;
    end
  end

  logic current_clk;

  ssm_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (accept | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= offered;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position_op    <= OP_P1;
      position_block <= 1'b0;
      position_half  <= 1'b0;
      position_row   <= 2'd0;
      position_group <= 4'd0;
      position_token <= 6'd0;
    end else if (accept) begin
      position_op    <= offered.pass_two ? OP_PA : OP_P1;
      position_block <= 1'b0;
      position_half  <= 1'b0;
      position_row   <= 2'd0;
      position_group <= 4'd0;
      position_token <= 6'd0;
    end else if (advance) begin
      case (position_op)
        OP_P1: begin
          position_token <= position_token + 6'd1;
          if (token_end_long) begin
            {position_half, position_group[1:0]} <= {position_half, position_group[1:0]} + 3'd1;
          end
        end
        OP_PA: begin
          position_token[3:0] <= position_token[3:0] + 4'd1;
          if (token_end_short) begin
            position_group <= position_group + 4'd1;
            if (position_group == 4'd15) begin
              position_op  <= OP_PB;
              position_row <= 2'd0;
            end
          end
        end
        OP_PB: begin
          position_token <= position_token + 6'd1;
          if (token_end_long) begin
            position_op <= OP_PC;
          end
        end
        default: begin
          position_token[3:0] <= position_token[3:0] + 4'd1;
          if (token_end_short) begin
            position_op <= OP_PB;
            {position_row, position_group[1:0]} <= {position_row, position_group[1:0]} + 4'd1;
            if (rows_end) begin
              position_op    <= OP_PA;
              position_block <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Output credits
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credits <= 6'(CREDITS);
    end else begin
      credits <= credits + 6'(out_credit_return) - (take_credits ? 6'(GROUP_OUTPUTS) : 6'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Tile loads
  // ----------------------------------------------------------------------

  logic        preload_window;
  logic        preload_begin;
  logic        block_one_load;

  // Block 0 of a pass-two set that the loader did not forward is loaded
  // while no pass runs or during block 1's phases B and C, when the tiles'
  // next-block store is free.
  assign preload_window = !position_valid || (position_block && (position_op == OP_PB || position_op == OP_PC));
  assign preload_begin  = preload_window && offered_valid && offered.pass_two && !offered.c_forwarded
                          && !preload_pending && !load_busy && !load_start;
  assign block_one_load = advance && pb_group_start && !position_block && position_row == 2'd0
                          && position_group[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_start      <= 1'b0;
      preload_pending <= 1'b0;
      preload_set     <= 1'b0;
    end else begin
      load_start <= block_one_load || preload_begin;
      if (accept) begin
        preload_pending <= 1'b0;
      end else if (preload_begin) begin
        preload_pending <= 1'b1;
        preload_set     <= offered.set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_one_load) begin
      load_set   <= current.set;
      load_block <= 1'b1;
    end else if (preload_begin) begin
      load_set   <= offered.set;
      load_block <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Schedule step
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= advance;
    end
  end

  logic step_clk;

  ssm_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_op    <= position_op;
    step_set   <= current.set;
    step_first <= position_token == 6'd0 && position_op != OP_PC;
    step_last  <= position_op == OP_PA ? token_end_short : group_end;
    step_row   <= position_row;
    step_token <= position_token;
    step_group <= position_group;
    step_half  <= position_half;
    step_slot  <= current.chunk == 3'd0 ? 3'd7 : current.chunk - 3'd1;
    case (position_op)
      OP_P1:   step_window <= current.w_state;
      OP_PA:   step_window <= current.w_score;
      default: step_window <= current.w_out;
    endcase
    case (position_op)
      OP_P1:   step_decay_read <= !position_token[0];
      OP_PA:   step_decay_read <= position_token[3:2] == 2'd0 && !position_token[0];
      default: step_decay_read <= 1'b0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Pass events
  // ----------------------------------------------------------------------

  logic        release_now;
  logic [1:0]  release_step;

  assign release_now = advance && ((position_op == OP_P1 && pass_end) || last_pb_read);

  // The release goes out one cycle after the step holding the set's last
  // read, so the read is in the macro before the loader can take the set.
  // The read-done pulse goes out with the step itself, at the latest
  // together with the next pass start, because the state side frees the
  // slot of the pass it last saw start.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pass_start_valid <= 1'b0;
      release_step     <= 2'b00;
      set_release      <= 2'b00;
      p2_read_done     <= 1'b0;
      group_desc_valid <= 1'b0;
    end else begin
      pass_start_valid <= accept;
      release_step     <= {release_now && current.set, release_now && !current.set};
      set_release      <= release_step;
      p2_read_done     <= advance && position_op == OP_PC && pass_end;
      group_desc_valid <= advance && group_end;
    end
  end

  assign pass_start = current;

  // ----------------------------------------------------------------------
  // Group descriptor
  // ----------------------------------------------------------------------

  logic [12:0] output_offset;

  assign output_offset = {position_block, 3'd0, position_row, position_group[1:0], 5'd0};

  logic group_desc_clk;

  ssm_clock_gate u_group_desc_gate (
    .clk         (clk),
    .enable      ((advance & group_end) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (group_desc_clk)
  );

  always_ff @(posedge group_desc_clk) begin
    group_desc.output_group    <= position_op == OP_PC;
    group_desc.command_id      <= current.command_id;
    group_desc.slot            <= current.chunk;
    group_desc.half            <= position_half;
    group_desc.group           <= position_group[1:0];
    group_desc.address         <= current.y_base + 40'(output_offset);
    group_desc.last_of_command <= current.last_pass && position_block && rows_end;
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  credit_range : assert property (@(posedge clk) disable iff (!rst_sync_n)
    credits <= 6'(CREDITS));

  credit_overflow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(credits == 6'(CREDITS) && out_credit_return));

  offer_held : assert property (@(posedge clk) disable iff (!rst_sync_n)
    offered_valid |-> pass_valid && pass == offered);

  pass_set_busy : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(pass_valid && position_valid && pass.set == current.set && !(advance && pass_end)));

endmodule
