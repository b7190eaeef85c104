// ======================================================================
// ssm_scan_unit.sv
// Group scan lane and final-state reads
// ======================================================================

module ssm_scan_unit
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_mode,

  // Pass starts
  input  logic         pass_start_valid,
  input  pass_t        pass_start,

  // Slot status
  input  logic [7:0]   local_done,
  input  logic         carry_ready,

  // State store reads
  output logic         scan_read_valid,
  input  logic         scan_read_ready,
  output logic [2:0]   scan_read_slot,
  output logic [5:0]   scan_read_word,
  output logic         scan_read_high,
  input  logic [255:0] scan_read_data,

  // State store writes
  output logic         scan_write_valid,
  input  logic         scan_write_ready,
  output logic [2:0]   scan_write_slot,
  output logic [5:0]   scan_write_word,
  output logic         scan_write_high,
  output logic [255:0] scan_write_low_data,
  output logic [255:0] scan_write_high_data,

  // Progress
  output logic [3:0]   scan_position,
  output logic         scan_fold_done,

  // Final state
  output logic [2:0]   final_read_slot,
  output logic         final_read_done,
  output logic         fstate_valid,
  input  logic         fstate_ready,
  output logic [39:0]  fstate_address,
  output logic [511:0] fstate_data,
  output logic         fstate_last,
  output logic [1:0]   fstate_command_id
);

  localparam logic [3:0]  PASSES       = 4'd12;
  localparam logic [31:0] FP32_ONE     = 32'h3F80_0000;
  localparam logic [39:0] BEAT_STRIDE  = 40'd64;
  localparam int          MUL_LATENCY   = 4;
  localparam int          PRODUCT_STAGE = MUL_LATENCY + 1;
  localparam int          TARGET_STAGE  = PRODUCT_STAGE - 1;
  localparam int          SUM_STAGE     = PRODUCT_STAGE + FP32_ADD_LATENCY + 1;
  localparam int          PIPE_DEPTH    = SUM_STAGE + 1;

  // Pass order: fold, 0-1, 2-3, 1-2, 1-3, 4-5, 3-4, 6-7, 5-7, 3-5, 3-7, 5-6.
  // The fold reads the carry from slot 7 and writes slot 0.
  // Entries 12 to 15 are never used.
  localparam logic [15:0][2:0] PASS_SOURCE = {3'd0, 3'd0, 3'd0, 3'd0,
                                              3'd5, 3'd3, 3'd3, 3'd5, 3'd6, 3'd3,
                                              3'd4, 3'd1, 3'd1, 3'd2, 3'd0, 3'd7};
  localparam logic [15:0][2:0] PASS_TARGET = {3'd0, 3'd0, 3'd0, 3'd0,
                                              3'd6, 3'd7, 3'd5, 3'd7, 3'd7, 3'd4,
                                              3'd5, 3'd3, 3'd2, 3'd3, 3'd1, 3'd0};

  // ----------------------------------------------------------------------
  // Group and chunk decays
  // ----------------------------------------------------------------------

  logic              group_start;
  logic [3:0]        group_length;
  logic              zero_carry;
  logic              group_final;
  logic [39:0]       group_final_base;
  logic [1:0]        group_command_id;
  logic [7:0][31:0]  decay;
  logic              decay_update;
  logic [31:0]       product;

  assign group_start = pass_start_valid && !pass_start.pass_two && pass_start.chunk == 3'd0;

  logic group_clk;

  ssm_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_start | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_length     <= pass_start.group_length;
    zero_carry       <= pass_start.first_group && !pass_start.has_init;
    group_final      <= pass_start.last_group && pass_start.has_final;
    group_final_base <= pass_start.final_base;
    group_command_id <= pass_start.command_id;
  end

  // ----------------------------------------------------------------------
  // Pass sequence
  // ----------------------------------------------------------------------

  logic [3:0]   position;
  logic         running;
  logic [2:0]   next_source;
  logic [2:0]   next_target;
  logic         next_skip;
  logic         next_ready;
  logic         pass_begin;
  logic         pass_end;
  logic         advance;
  logic         group_done;
  logic         final_job;
  logic [2:0]   source;
  logic [2:0]   target;
  logic         zero_source;
  logic [31:0]  multiplier;
  logic [31:0]  update_operand;
  logic         update_pending;

  assign next_source = PASS_SOURCE[position];
  assign next_target = PASS_TARGET[position];
  assign next_skip   = position != 4'd0 && (4'(next_source) >= group_length || 4'(next_target) >= group_length);

  // The final-state read of the previous group uses the operand buffers,
  // so the next group's fold waits for it.
  always_comb begin
    if (position == 4'd0) begin
      next_ready = local_done[0] && carry_ready && !final_job;
    end else begin
      next_ready = local_done[next_source] && local_done[next_target];
    end
  end

  assign pass_begin = !running && position != PASSES && !next_skip && next_ready && !group_start;
  assign advance    = (!running && position != PASSES && next_skip && !group_start) || pass_end;
  assign group_done = advance && position == PASSES - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position       <= PASSES;
      running        <= 1'b0;
      scan_fold_done <= 1'b0;
    end else begin
      scan_fold_done <= pass_end && position == 4'd0;
      if (group_start) begin
        position <= 4'd0;
      end else if (advance) begin
        position <= position + 4'd1;
      end
      if (pass_begin) begin
        running <= 1'b1;
      end else if (pass_end) begin
        running <= 1'b0;
      end
    end
  end

  assign scan_position = position;

  logic pass_clk;

  ssm_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_begin | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    source      <= next_source;
    target      <= next_target;
    zero_source <= position == 4'd0 && zero_carry;
    multiplier  <= decay[next_target];
  end

  assign update_operand = source == 3'd7 && target == 3'd0 ? FP32_ONE : decay[source];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= pass_begin;
    end
  end

  // Decays from pass one, combined decays from the lane, each slot's
  // through its own clock gate, held open in reset
  for (genvar k = 0; k < 8; k++) begin : g_decay
    logic decay_clk;
    logic decay_start;

    assign decay_start = pass_start_valid & ~pass_start.pass_two & (pass_start.chunk == 3'(k));

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      (decay_start | (decay_update & (target == 3'(k))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (decay_clk)
    );

    logic [31:0] value;

    always_ff @(posedge decay_clk) begin
      if (decay_start) begin
        value <= pass_start.chunk_decay;
      end else begin
        value <= product;
      end
    end

    assign decay[k] = value;
  end

  // ----------------------------------------------------------------------
  // Operand buffers
  // ----------------------------------------------------------------------

  // Half-word u of a pass (word u/2, low or high macro by u[0]) uses buffer
  // u[0]. Fetch, issue and write-back each walk the half-words in order.
  // A buffer is refetched only after its sums are written back, because the
  // sums replace the target values in place.

  logic [1:0][255:0] source_buffer;
  logic [1:0][255:0] target_buffer;
  logic [1:0]        fetching;
  logic [1:0]        filled;
  logic [1:0]        active;
  logic [1:0]        summed;
  logic [1:0]        buffer_free;

  logic [7:0]   fetch_count;
  logic         fetch_target_step;
  logic         fetch_buffer;
  logic         fetch_open;
  logic         fetch_skip_source;
  logic         read_grant;
  logic         fetch_step;
  logic         landing_valid;
  logic         landing_target;
  logic         landing_buffer;

  logic [7:0]   issue_count;
  logic [2:0]   issue_element;
  logic         issue_buffer;
  logic         issue;

  logic [7:0]   write_count;
  logic         write_buffer;
  logic         write_grant;

  logic         sum_valid;
  logic         sum_buffer;
  logic [2:0]   sum_element;
  logic [31:0]  sum;

  assign buffer_free = ~(fetching | filled | active | summed);

  // Fetch: source word, then target word
  assign fetch_buffer      = fetch_count[0];
  assign fetch_open        = running && !fetch_count[7] && (fetch_target_step || buffer_free[fetch_buffer]);
  assign fetch_skip_source = fetch_open && !fetch_target_step && zero_source;

  logic         final_request;
  logic         final_high;
  logic [5:0]   final_word;

  assign scan_read_valid = (fetch_open && !fetch_skip_source) || final_request;
  assign scan_read_slot  = final_job ? final_read_slot : fetch_target_step ? target : source;
  assign scan_read_word  = final_job ? final_word : fetch_count[6:1];
  assign scan_read_high  = final_job ? final_high : fetch_buffer;
  assign read_grant      = scan_read_valid && scan_read_ready;
  assign fetch_step      = (read_grant && !final_job) || fetch_skip_source;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_count       <= 8'd0;
      fetch_target_step <= 1'b0;
      landing_valid     <= 1'b0;
    end else begin
      landing_valid <= read_grant;
      if (pass_begin) begin
        fetch_count       <= 8'd0;
        fetch_target_step <= 1'b0;
      end else if (fetch_step) begin
        fetch_target_step <= !fetch_target_step;
        if (fetch_target_step) begin
          fetch_count <= fetch_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      landing_target <= fetch_target_step && !final_job;
      landing_buffer <= scan_read_high;
    end
  end

  // Issue: eight elements of one half-word on consecutive cycles
  assign issue_buffer = issue_count[0];
  assign issue        = running && !update_pending && (issue_element != 3'd0 || filled[issue_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_count   <= 8'd0;
      issue_element <= 3'd0;
    end else if (pass_begin) begin
      issue_count   <= 8'd0;
      issue_element <= 3'd0;
    end else if (issue) begin
      issue_element <= issue_element + 3'd1;
      if (issue_element == 3'd7) begin
        issue_count <= issue_count + 8'd1;
      end
    end
  end

  // Write-back
  assign write_buffer         = write_count[0];
  assign scan_write_valid     = running && summed[write_buffer];
  assign scan_write_slot      = target;
  assign scan_write_word      = write_count[6:1];
  assign scan_write_high      = write_buffer;
  assign scan_write_low_data  = target_buffer[0];
  assign scan_write_high_data = target_buffer[1];
  assign write_grant          = scan_write_valid && scan_write_ready;
  assign pass_end             = write_grant && write_count == 8'd127;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_count <= 8'd0;
    end else if (pass_begin) begin
      write_count <= 8'd0;
    end else if (write_grant) begin
      write_count <= write_count + 8'd1;
    end
  end

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetching <= 2'b00;
      filled   <= 2'b00;
      active   <= 2'b00;
      summed   <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fetch_step && !fetch_target_step && fetch_buffer == 1'(b)) begin
          fetching[b] <= 1'b1;
        end
        if (landing_valid && landing_target && landing_buffer == 1'(b)) begin
          fetching[b] <= 1'b0;
          filled[b]   <= 1'b1;
        end
        if (issue && issue_element == 3'd0 && issue_buffer == 1'(b)) begin
          filled[b] <= 1'b0;
          active[b] <= 1'b1;
        end
        if (sum_valid && sum_element == 3'd7 && sum_buffer == 1'(b)) begin
          active[b] <= 1'b0;
          summed[b] <= 1'b1;
        end
        if (write_grant && write_buffer == 1'(b)) begin
          summed[b] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Combine lane
  // ----------------------------------------------------------------------

  // Element m of a half-word enters the multiplier with the target slot's
  // decay, meets its target value at the adder and replaces it in the
  // buffer. The decay update A_target := A_source * A_target takes one
  // slot of the multiplier at the start of every pass.

  logic [PIPE_DEPTH-1:0]        stage_valid;
  logic [PIPE_DEPTH-1:0]        stage_update;
  logic [PIPE_DEPTH-1:0]        stage_buffer;
  logic [PIPE_DEPTH-1:0][2:0]   stage_element;
  logic [31:0]  operand;
  logic [31:0]  source_value;
  logic [31:0]  target_value;
  logic [31:0]  multiply_a;
  logic [31:0]  multiply_b;
  logic [31:0]  add_a;
  logic [31:0]  add_b;

  assign source_value = zero_source ? 32'd0 : source_buffer[issue_buffer][32 * issue_element +: 32];

  always_ff @(posedge clk) begin
    if (update_pending) begin
      operand <= update_operand;
    end else begin
      operand <= source_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PIPE_DEPTH-2:0], issue || update_pending};
    end
  end

  always_ff @(posedge clk) begin
    stage_update  <= {stage_update[PIPE_DEPTH-2:0], update_pending};
    stage_buffer  <= {stage_buffer[PIPE_DEPTH-2:0], issue_buffer};
    stage_element <= {stage_element[PIPE_DEPTH-2:0], issue_element};
  end

  // Each unit takes its operands from registers of its own, which are
  // placed beside it, because the operand and target selects lie far from
  // the multiplier and the adder.
  always_ff @(posedge clk) begin
    multiply_a <= multiplier;
    multiply_b <= operand;
  end

  ssm_fp32_mul4 u_multiply (
    .clk     (clk),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    target_value <= target_buffer[stage_buffer[TARGET_STAGE]][32 * stage_element[TARGET_STAGE] +: 32];
    add_a        <= product;
    add_b        <= target_value;
  end

  ssm_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (sum)
  );

  assign decay_update = stage_valid[PRODUCT_STAGE] && stage_update[PRODUCT_STAGE];
  assign sum_valid    = stage_valid[SUM_STAGE] && !stage_update[SUM_STAGE];
  assign sum_buffer   = stage_buffer[SUM_STAGE];
  assign sum_element  = stage_element[SUM_STAGE];

  // Landing reads and returning sums. Each source buffer and each word of
  // a target buffer loads through its own clock gate, held open in reset.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic source_clk;
    logic target_landing;

    assign target_landing = landing_valid & landing_target & (landing_buffer == 1'(b));

    ssm_clock_gate u_source_gate (
      .clk         (clk),
      .enable      ((landing_valid & ~landing_target & (landing_buffer == 1'(b))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (source_clk)
    );

    logic [255:0] source_word;

    always_ff @(posedge source_clk) begin
      source_word <= scan_read_data;
    end

    assign source_buffer[b] = source_word;

    for (genvar e = 0; e < 8; e++) begin : g_target_word
      logic target_clk;

      ssm_clock_gate u_gate (
        .clk         (clk),
        .enable      (target_landing | (sum_valid & (sum_buffer == 1'(b)) & (sum_element == 3'(e))) | ~rst_sync_n),
        .test_enable (test_mode),
        .gated_clk   (target_clk)
      );

      logic [31:0] value;

      always_ff @(posedge target_clk) begin
        if (target_landing) begin
          value <= scan_read_data[32 * e +: 32];
        end else begin
          value <= sum;
        end
      end

      assign target_buffer[b][32 * e +: 32] = value;
    end
  end

  // ----------------------------------------------------------------------
  // Final state
  // ----------------------------------------------------------------------

  // After the last group of a command with a final state, slot L-1 is read
  // word by word into the source buffers (low half, then high half) and
  // handed to the writer as one beat.

  logic         final_pending;
  logic         fstate_step;

  assign final_request  = final_job && !final_pending && !fstate_valid;
  assign fstate_step    = fstate_valid && fstate_ready;
  assign fstate_last    = final_word == 6'd63;
  assign fstate_data    = {source_buffer[1], source_buffer[0]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      final_job       <= 1'b0;
      final_pending   <= 1'b0;
      final_high      <= 1'b0;
      final_word      <= 6'd0;
      fstate_valid    <= 1'b0;
      final_read_done <= 1'b0;
    end else begin
      final_read_done <= final_request && scan_read_ready && final_high && fstate_last;
      if (group_done && group_final) begin
        final_job  <= 1'b1;
        final_high <= 1'b0;
        final_word <= 6'd0;
      end
      if (final_request && scan_read_ready) begin
        final_high    <= !final_high;
        final_pending <= final_high;
      end
      if (final_pending && landing_valid) begin
        final_pending <= 1'b0;
        fstate_valid  <= 1'b1;
      end
      if (fstate_step) begin
        fstate_valid <= 1'b0;
        final_word   <= final_word + 6'd1;
        if (fstate_last) begin
          final_job <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      final_read_slot   <= 3'(group_length - 4'd1);
      fstate_command_id <= group_command_id;
    end
  end

  logic fstate_address_clk;

  ssm_clock_gate u_fstate_address_gate (
    .clk         (clk),
    .enable      ((group_done | fstate_step) | ~rst_sync_n),
    .test_enable (test_mode),
    .gated_clk   (fstate_address_clk)
  );

  always_ff @(posedge fstate_address_clk) begin
    if (group_done) begin
      fstate_address <= group_final_base;
    end else begin
      fstate_address <= fstate_address + BEAT_STRIDE;
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  group_after_scan : assert property (@(posedge clk) disable iff (!rst_sync_n)
    group_start |-> position == PASSES && !running);

  final_after_passes : assert property (@(posedge clk) disable iff (!rst_sync_n)
    final_job |-> !running);

  pass_slots_ready : assert property (@(posedge clk) disable iff (!rst_sync_n)
    running |-> local_done[target] && (position == 4'd0 || local_done[source]));

endmodule
