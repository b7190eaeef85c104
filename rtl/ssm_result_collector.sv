// ======================================================================
// ssm_result_collector.sv
// Tile results to state writes and output beats
// ======================================================================

module ssm_result_collector
  import ssm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 test_mode,

  // Pass starts and group descriptors
  input  logic                 pass_start_valid,
  input  pass_t                pass_start,
  input  logic                 group_desc_valid,
  input  group_desc_t          group_desc,

  // Tile results, and tile 0's valid ahead of its result register
  input  logic                    tile_result_valid,
  input  logic [TILES-1:0]        result_valid,
  input  logic [TILES-1:0][31:0]  result_data,
  input  logic [TILES-1:0]        result_ovf,

  // Pass-one writes to the state store
  output logic                 local_write_valid,
  input  logic                 local_write_ready,
  output logic                 local_write_high,
  output logic [2:0]           local_write_slot,
  output logic [5:0]           local_write_word,
  output logic [255:0]         local_write_low_data,
  output logic [255:0]         local_write_high_data,

  // Output writer
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [39:0]          out_address,
  output logic [255:0]         out_data,
  output logic [1:0]           out_command_id,
  output logic                 cmd_end_valid,
  input  logic                 cmd_end_ready,
  output logic [1:0]           cmd_end_id,

  // Final-state beats from the scan unit to the writer
  input  logic                 fstate_valid,
  input  logic                 fstate_ready,
  input  logic                 fstate_last,
  input  logic [1:0]           fstate_command_id,

  // Completion flags
  output logic                 ovf_set_valid,
  output logic [1:0]           ovf_set_id
);

  localparam logic [39:0] TILE_STRIDE = 40'd512;

  // FP32 to BF16, round to nearest even, flush and canonical NaN. Each
  // carry of the increment is a reduction of the bits below it rather than
  // a ripple, because the results reach it late from the far cluster.
  function automatic logic [15:0] round_bf16(input logic [31:0] value);
    logic        round_up;
    logic [15:0] carry;
    logic [15:0] rounded;
    round_up = value[15] && (value[16] || value[14:0] != 15'd0);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      carry[bit_index] = round_up && &(value[31:16] | ~((16'd1 << bit_index) - 16'd1));
    end
    rounded  = value[31:16] ^ carry;
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      rounded = 16'h7FC0;
    end else if (value[30:23] == 8'h00) begin
      rounded = {value[31], 15'd0};
    end
    return rounded;
  endfunction

  // ----------------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------------

  group_desc_t [1:0] descriptor;
  logic [1:0]        descriptor_count;
  group_desc_t       head;
  logic              descriptor_pop;

  assign head = descriptor[0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      descriptor_count <= 2'd0;
    end else begin
      descriptor_count <= descriptor_count + 2'(group_desc_valid) - 2'(descriptor_pop);
    end
  end

  // Each entry loads through its own clock gate, held open in reset
  logic descriptor_to_head;

  assign descriptor_to_head = group_desc_valid
                              & ((descriptor_count == 2'd0) | ((descriptor_count == 2'd1) & descriptor_pop));

  logic head_clk;

  ssm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((descriptor_pop | descriptor_to_head) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  group_desc_t first_entry;
  group_desc_t second_entry;

  always_ff @(posedge head_clk) begin
    if (descriptor_to_head) begin
      first_entry <= group_desc;
    end else begin
      first_entry <= second_entry;
    end
  end

  logic second_clk;

  ssm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((group_desc_valid & ~descriptor_to_head) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_entry <= group_desc;
  end

  assign descriptor = {second_entry, first_entry};

  // ----------------------------------------------------------------------
  // Result capture
  // ----------------------------------------------------------------------

  // The results arrive through the top's register, so they are used as
  // they come.
  logic                    value_valid;
  logic [TILES-1:0][31:0]  value;
  logic [TILES-1:0]        value_ovf;
  logic [3:0]              value_index;
  logic [3:0]              next_index;
  logic [3:0]              index_ahead;
  logic                    output_mode;
  logic                    group_end;
  logic                    group_overflow;
  logic [TILES-1:0][15:0]  rounded;

  assign value_valid = result_valid[0];
  assign value       = result_data;
  assign value_ovf   = result_ovf;

  assign output_mode = head.output_group;
  assign group_end   = value_valid && value_index == 4'd15;

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      rounded[k] = round_bf16(value[k]);
    end
  end

  assign next_index = value_valid ? value_index + 4'd1 : value_index;

  // Copy of next_index from tile 0's own valid, for the row selects
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      index_ahead <= 4'd0;
    end else if (tile_result_valid) begin
      index_ahead <= index_ahead + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      value_index    <= 4'd0;
      group_overflow <= 1'b0;
      ovf_set_valid  <= 1'b0;
    end else begin
      ovf_set_valid <= group_end && (group_overflow || |value_ovf);
      value_index   <= next_index;
      if (value_valid) begin
        if (value_index == 4'd0) begin
          group_overflow <= |value_ovf;
        end else begin
          group_overflow <= group_overflow || |value_ovf;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      ovf_set_id <= head.command_id;
    end
  end

  // ----------------------------------------------------------------------
  // Corner turn
  // ----------------------------------------------------------------------

  // Eight rows of 256 bits, one per tile while a group arrives. Rows shift
  // right by one FP32 (or two BF16) per step, so a finished row is one
  // output beat or one low-macro word. In a pass-one group the low words
  // leave through row 0 while values 8 to 15 shift in from row 7 across the
  // tiles. The high words are then the columns and leave through column 0.
  // The low words must be written on their arrival cycles: pass-one
  // results never meet phase C reads, so the store always accepts them.

  logic [TILES-1:0][255:0] row;
  logic [TILES-1:0][15:0]  pending;
  logic [TILES-1:0][31:0]  row_input;
  logic [TILES-1:0][255:0] row_shifted;
  logic [TILES-1:0][255:0] row_above;
  logic [255:0]            column;
  logic                    drain_active;
  logic [2:0]              drain_count;
  logic                    drain_request;
  logic                    drain_step;
  logic                    drain_shift;
  logic                    drain_last;
  logic [39:0]             beat_address;
  group_desc_t             next_head;
  logic                    next_output_mode;
  logic                    next_drain_active;
  logic [TILES-1:0]        row_output_mode;
  logic [TILES-1:0][7:0]   row_across;
  logic [TILES-1:0][7:0]   row_up;
  logic [TILES-1:0]        row_pending;

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      row_input[k]           = row_output_mode[k] ? {rounded[k], pending[k]} : value[k];
      row_shifted[k]         = {row_input[k], row[k][255:32]};
      column[32 * k +: 32]   = row[k][31:0];
    end
    for (int k = 0; k < TILES - 1; k++) begin
      row_above[k] = row[k + 1];
    end
    row_above[TILES - 1] = value;
  end

  // A drained word or beat shifts out in the cycle after its handshake, which
  // keeps the handshake off the enables of the 2,048 row bits.
  assign drain_request = drain_active && !drain_shift;
  assign drain_step    = drain_request && (output_mode ? out_ready : local_write_ready);

  // The row bits take their enables and selects from registered copies, one
  // for each word or row, computed a cycle ahead from tile 0's own valid, so
  // that no enable tree starts at the result registers beside the clusters.
  assign next_head = group_desc_valid && (descriptor_count == 2'd0 || (descriptor_count == 2'd1 && descriptor_pop))
                     ? group_desc
                     : (descriptor_pop ? descriptor[1] : descriptor[0]);
  assign next_output_mode = next_head.output_group;
  assign next_drain_active = group_end || (drain_active && !(drain_step && drain_count == 3'd7));

  // The copies have no reset of their own. Their inputs are low from the
  // first edge of a reset, which lasts two edges at least, and they move
  // only storage, so the reset net is kept off their far ends.
  always_ff @(posedge clk) begin
    row_across      <= {8*TILES{(tile_result_valid && (next_output_mode ? index_ahead[0] : !index_ahead[3]))
                                || (drain_step && !next_output_mode)}};
    row_up          <= {8*TILES{(tile_result_valid && !next_output_mode && index_ahead[3])
                                || (drain_step && next_output_mode)}};
    row_pending     <= {TILES{tile_result_valid && next_output_mode && !index_ahead[0]}};
    row_output_mode <= {TILES{next_output_mode}};
  end

  // Each pending value and each row word loads through its own clock
  // gate, held open in reset
  for (genvar k = 0; k < TILES; k++) begin : g_row
    logic        pending_clk;
    logic [15:0] pending_value;

    ssm_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (row_pending[k] | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_value <= rounded[k];
    end

    assign pending[k] = pending_value;

    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      ssm_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_across[k][w] | row_up[k][w] | ~rst_sync_n),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (row_across[k][w]) begin
          word <= row_shifted[k][32 * w +: 32];
        end else begin
          word <= row_above[k][32 * w +: 32];
        end
      end

      assign row[k][32 * w +: 32] = word;
    end
  end

  assign descriptor_pop = drain_shift && drain_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_active <= 1'b0;
      drain_count  <= 3'd0;
      drain_shift  <= 1'b0;
      drain_last   <= 1'b0;
    end else begin
      drain_shift <= drain_step;
      drain_last  <= drain_step && drain_count == 3'd7;
      if (group_end) begin
        drain_active <= 1'b1;
        drain_count  <= 3'd0;
      end else if (drain_step) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd7) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  logic beat_address_clk;

  ssm_clock_gate u_beat_address_gate (
    .clk         (clk),
    .enable      ((group_end | drain_step) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (beat_address_clk)
  );

  always_ff @(posedge beat_address_clk) begin
    if (group_end) begin
      beat_address <= head.address;
    end else begin
      beat_address <= beat_address + TILE_STRIDE;
    end
  end

  // Pass-one words: tile k holds n = 8 half + k. The write request is
  // registered a cycle ahead too, because the state store's arbitration
  // passes it on to the scan unit and the loader in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      local_write_valid <= 1'b0;
    end else begin
      local_write_valid <= (tile_result_valid && !next_output_mode && index_ahead[3])
                           || (next_drain_active && !drain_step && !next_output_mode);
    end
  end

  assign local_write_high      = drain_active;
  assign local_write_slot      = head.slot;
  assign local_write_word      = {head.half, drain_active ? drain_count : value_index[2:0], head.group};
  assign local_write_low_data  = row[0];
  assign local_write_high_data = column;

  // Output beats
  assign out_valid      = drain_request && output_mode;
  assign out_address    = beat_address;
  assign out_data       = row[0];
  assign out_command_id = head.command_id;

  // ----------------------------------------------------------------------
  // Command end
  // ----------------------------------------------------------------------

  // Commands end in order. A command ends once its last output beat is
  // handed over and, with a final state, its last final-state beat too.

  logic [3:0]        has_final;
  logic [3:0]        final_written;
  logic [3:0][1:0]   end_queue;
  logic [2:0]        end_count;
  logic              end_push;
  logic              end_pop;
  logic [1:0]        end_slot;

  logic              fstate_step;

  assign fstate_step   = fstate_valid && fstate_ready;
  assign end_push      = descriptor_pop && output_mode && head.last_of_command;
  assign cmd_end_id    = end_queue[0];
  assign cmd_end_valid = end_count != 3'd0 && (!has_final[cmd_end_id] || final_written[cmd_end_id]);
  assign end_pop       = cmd_end_valid && cmd_end_ready;
  assign end_slot      = 2'(end_count - 3'(end_pop));

  always_ff @(posedge clk) begin
    if (pass_start_valid) begin
      has_final[pass_start.command_id] <= pass_start.has_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      final_written <= 4'd0;
      end_count     <= 3'd0;
    end else begin
      end_count <= end_count + 3'(end_push) - 3'(end_pop);
      if (end_pop) begin
        final_written[cmd_end_id] <= 1'b0;
      end
      if (fstate_step && fstate_last) begin
        final_written[fstate_command_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_pop) begin
      for (int e = 0; e < 3; e++) begin
        end_queue[e] <= end_queue[e + 1];
      end
    end
    if (end_push) begin
      end_queue[end_slot] <= head.command_id;
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  descriptor_present : assert property (@(posedge clk) disable iff (!rst_sync_n)
    value_valid |-> descriptor_count != 2'd0);

  descriptor_room : assert property (@(posedge clk) disable iff (!rst_sync_n)
    group_desc_valid |-> descriptor_count != 2'd2 || descriptor_pop);

  drained_before_group : assert property (@(posedge clk) disable iff (!rst_sync_n)
    value_valid |-> !drain_active && !drain_shift);

  // An empty queue's head is stale, and unknown after reset, so its group
  // kind is compared only while a descriptor is held. The row enables read
  // it only under a valid, and stay compared in every cycle.
  row_controls : assert property (@(posedge clk) disable iff (!rst_sync_n)
    row_across == {8*TILES{(value_valid && (output_mode ? value_index[0] : !value_index[3])) || (drain_shift && !output_mode)}}
    && row_up == {8*TILES{(value_valid && !output_mode && value_index[3]) || (drain_shift && output_mode)}}
    && row_pending == {TILES{value_valid && output_mode && !value_index[0]}}
    && (descriptor_count == 2'd0 || row_output_mode == {TILES{output_mode}}));

  write_request : assert property (@(posedge clk) disable iff (!rst_sync_n)
    local_write_valid == ((value_valid && !output_mode && value_index[3]) || (drain_request && !output_mode)));

  index_copy : assert property (@(posedge clk) disable iff (!rst_sync_n)
    index_ahead == next_index);

  tiles_in_lockstep : assert property (@(posedge clk) disable iff (!rst_sync_n)
    result_valid == '0 || result_valid == '1);

  end_queue_room : assert property (@(posedge clk) disable iff (!rst_sync_n)
    end_push |-> end_count != 3'd4 || end_pop);

endmodule
