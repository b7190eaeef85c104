// ======================================================================
// ssm_state_store.sv
// State macros, their arbitration and slot status
// ======================================================================

module ssm_state_store
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,

  // Pass starts
  input  logic         pass_start_valid,
  input  pass_t        pass_start,

  // Slot status
  output logic [7:0]   slot_ready_p2,
  output logic [7:0]   slot_free_p1,
  output logic         slot7_free,
  output logic [7:0]   local_done,
  output logic         carry_ready,

  // Phase C reads
  input  logic         pc_read_en,
  input  logic [2:0]   pc_read_slot,
  input  logic [5:0]   pc_read_word,
  output logic [511:0] pc_read_data,
  input  logic         p2_read_done,

  // Initial state
  input  logic         init_valid,
  output logic         init_ready,
  input  logic [5:0]   init_index,
  input  logic [511:0] init_data,

  // Pass-one results
  input  logic         local_write_valid,
  output logic         local_write_ready,
  input  logic         local_write_high,
  input  logic [2:0]   local_write_slot,
  input  logic [5:0]   local_write_word,
  input  logic [255:0] local_write_low_data,
  input  logic [255:0] local_write_high_data,

  // Final-state reads, made by the scan unit through its own port
  input  logic [2:0]   final_read_slot,
  input  logic         final_read_done,

  // Scan unit
  input  logic         scan_read_valid,
  output logic         scan_read_ready,
  input  logic [2:0]   scan_read_slot,
  input  logic [5:0]   scan_read_word,
  input  logic         scan_read_high,
  output logic [255:0] scan_read_data,
  input  logic         scan_write_valid,
  output logic         scan_write_ready,
  input  logic [2:0]   scan_write_slot,
  input  logic [5:0]   scan_write_word,
  input  logic         scan_write_high,
  input  logic [255:0] scan_write_low_data,
  input  logic [255:0] scan_write_high_data,
  input  logic [3:0]   scan_position,
  input  logic         scan_fold_done
);

  localparam int         MACROS        = 4;
  localparam logic [3:0] SCAN_COMPLETE = 4'd12;

  // ----------------------------------------------------------------------
  // Group and pass two in progress
  // ----------------------------------------------------------------------

  logic         pass_one_start;
  logic         pass_two_start;
  logic [3:0]   group_length;
  logic         group_first;
  logic         group_has_init;
  logic [2:0]   p2_chunk;
  logic         p2_zero_carry;
  logic         scan_complete;

  assign pass_one_start = pass_start_valid && !pass_start.pass_two;
  assign pass_two_start = pass_start_valid && pass_start.pass_two;
  assign scan_complete  = scan_position == SCAN_COMPLETE;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_length   <= 4'd0;
      group_first    <= 1'b0;
      group_has_init <= 1'b0;
    end else if (pass_one_start) begin
      group_length   <= pass_start.group_length;
      group_first    <= pass_start.first_group;
      group_has_init <= pass_start.has_init;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      p2_chunk      <= 3'd0;
      p2_zero_carry <= 1'b0;
    end else if (pass_two_start) begin
      p2_chunk      <= pass_start.chunk;
      p2_zero_carry <= pass_start.chunk == 3'd0 && pass_start.first_group && !pass_start.has_init;
    end
  end

  // ----------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------

  // Macro m is state<m>: m[1] selects the pair, m[0] the high half of p.
  // Phase C reads win every cycle, then pass-one writes, initial-state
  // writes, and the scan unit's writes and reads (final-state reads among
  // them).

  logic         pc_zero;
  logic         local_grant;
  logic         init_grant;
  logic         scan_write_grant;
  logic [1:0]   scan_write_macro;
  logic [1:0]   scan_read_macro;
  logic [3:0]   upper_busy;

  assign pc_zero           = pc_read_slot == 3'd7 && p2_zero_carry;

  assign local_write_ready = !(pc_read_en && pc_read_slot[2] == local_write_slot[2]);
  assign local_grant       = local_write_valid && local_write_ready;

  assign init_ready        = !(pc_read_en && pc_read_slot[2])
                             && !(local_write_valid && local_write_slot[2]);
  assign init_grant        = init_valid && init_ready;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      upper_busy[m] = (pc_read_en && pc_read_slot[2] == m[1])
                      || (local_grant && local_write_slot[2] == m[1] && local_write_high == m[0])
                      || (init_grant && m[1]);
    end
  end

  assign scan_write_macro = {scan_write_slot[2], scan_write_high};
  assign scan_read_macro  = {scan_read_slot[2], scan_read_high};
  assign scan_write_ready = !upper_busy[scan_write_macro];
  assign scan_write_grant = scan_write_valid && scan_write_ready;
  assign scan_read_ready  = !upper_busy[scan_read_macro]
                            && !(scan_write_grant && scan_write_macro == scan_read_macro);

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic [3:0]         macro_enable;
  logic [3:0]         macro_write;
  logic [3:0][7:0]    macro_address;
  logic [3:0][255:0]  macro_write_data;
  logic [3:0][255:0]  macro_read_data;

  logic [3:0]         pc_hit;
  logic [3:0]         local_hit;
  logic [3:0]         init_select;
  logic [3:0]         scan_write_hit;
  logic [3:0]         scan_read_hit;

  // Address and data follow the same priority as the grants but are chosen
  // without them, so phase C reaches a macro address through one mux.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      pc_hit[m]         = pc_read_en && pc_read_slot[2] == m[1];
      local_hit[m]      = local_write_valid && local_write_slot[2] == m[1] && local_write_high == m[0];
      init_select[m]    = init_valid && m[1] && !(local_write_valid && local_write_slot[2]);
      scan_write_hit[m] = scan_write_valid && scan_write_macro == m[1:0];
      scan_read_hit[m]  = scan_read_valid && scan_read_macro == m[1:0];
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (pc_hit[m]) begin
        macro_address[m] = {pc_read_slot[1:0], pc_read_word};
      end else if (local_hit[m]) begin
        macro_address[m] = {local_write_slot[1:0], local_write_word};
      end else if (init_select[m]) begin
        macro_address[m] = {2'b11, init_index};
      end else if (scan_write_hit[m]) begin
        macro_address[m] = {scan_write_slot[1:0], scan_write_word};
      end else begin
        macro_address[m] = {scan_read_slot[1:0], scan_read_word};
      end

      if (local_hit[m]) begin
        macro_write_data[m] = m[0] ? local_write_high_data : local_write_low_data;
      end else if (init_select[m]) begin
        macro_write_data[m] = m[0] ? init_data[511:256] : init_data[255:0];
      end else begin
        macro_write_data[m] = m[0] ? scan_write_high_data : scan_write_low_data;
      end

      macro_write[m]  = !pc_hit[m] && (local_hit[m] || init_select[m] || scan_write_hit[m]);
      macro_enable[m] = (pc_hit[m] && !pc_zero)
                        || (!pc_hit[m] && (local_hit[m] || init_select[m] || scan_write_hit[m]))
                        || (scan_read_hit[m] && scan_read_ready);
    end
  end

  ssm_sram_256x256 state0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  ssm_sram_256x256 state1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  ssm_sram_256x256 state2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  ssm_sram_256x256 state3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [15:0]  read_low;
  logic [15:0]  read_high;
  logic [1:0]   scan_data_macro;
  logic [511:0] low_pair_data;
  logic [511:0] high_pair_data;

  // The pair selects are one-hot, with one copy for each 32-bit value,
  // because they sit on the path from the macros through the rounding to
  // the feeder's capture. A zero read selects neither pair.
  always_ff @(posedge clk) begin
    read_low        <= {16{!pc_read_slot[2] && !pc_zero}};
    read_high       <= {16{pc_read_slot[2] && !pc_zero}};
    scan_data_macro <= scan_read_macro;
  end

  assign low_pair_data  = {macro_read_data[1], macro_read_data[0]};
  assign high_pair_data = {macro_read_data[3], macro_read_data[2]};

  always_comb begin
    for (int value = 0; value < 16; value++) begin
      pc_read_data[32*value +: 32] = ({32{read_low[value]}} & low_pair_data[32*value +: 32])
                                   | ({32{read_high[value]}} & high_pair_data[32*value +: 32]);
    end
  end

  assign scan_read_data = macro_read_data[scan_data_macro];

  // ----------------------------------------------------------------------
  // Slot status
  // ----------------------------------------------------------------------

  // A slot stays in use while a pass two, the next group's fold or the
  // final-state read still has to read what it holds. The scan of a group
  // ends before the next group's pass one of chunk 0 starts, so only slot 0
  // waits for it.

  logic [6:0]   init_count;
  logic         init_complete;
  logic         carry_reads;
  logic [2:0]   p2_slot;
  logic         p2_slot_read;
  logic [7:0]   use_p2;
  logic         use_fold;
  logic [7:0]   use_final;

  assign init_complete = init_grant && init_count == 7'd63;
  assign carry_reads   = !(group_first && !group_has_init);
  assign p2_slot       = p2_chunk - 3'd1;
  assign p2_slot_read  = p2_read_done && !p2_zero_carry;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      init_count <= 7'd0;
    end else if (init_grant) begin
      init_count <= init_complete ? 7'd0 : init_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      local_done <= 8'd0;
      use_p2     <= 8'd0;
      use_final  <= 8'd0;
      use_fold   <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (pass_one_start && pass_start.chunk == 3'd0) begin
          local_done[k] <= 1'b0;
        end
        if (local_grant && local_write_high && local_write_word == 6'd63 && local_write_slot == 3'(k)) begin
          local_done[k] <= 1'b1;
        end

        if (p2_slot_read && p2_slot == 3'(k)) begin
          use_p2[k] <= 1'b0;
        end
        if (pass_one_start && pass_start.chunk == 3'(k)
            && (4'(k + 1) != pass_start.group_length || !pass_start.last_group)) begin
          use_p2[k] <= 1'b1;
        end

        if (final_read_done && final_read_slot == 3'(k)) begin
          use_final[k] <= 1'b0;
        end
        if (pass_one_start && pass_start.chunk == 3'(k) && pass_start.last_group
            && pass_start.has_final && 4'(k + 1) == pass_start.group_length) begin
          use_final[k] <= 1'b1;
        end
      end

      if (init_complete) begin
        use_p2[7] <= 1'b1;
      end

      if (scan_fold_done && carry_reads) begin
        use_fold <= 1'b0;
      end
      if ((pass_one_start && pass_start.chunk == 3'd7 && !pass_start.last_group) || init_complete) begin
        use_fold <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status outputs
  // ----------------------------------------------------------------------

  // Pass index after which each slot is final, in the fixed pass order
  // fold, 0-1, 2-3, 1-2, 1-3, 4-5, 3-4, 6-7, 5-7, 3-5, 3-7, 5-6.
  localparam logic [7:0][3:0] FINAL_PASS = {4'd10, 4'd11, 4'd9, 4'd6, 4'd4, 4'd3, 4'd1, 4'd0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_free_p1[k] = !use_p2[k] && !use_final[k];
    end
    slot_free_p1[0] = !use_p2[0] && !use_final[0] && scan_complete;
    slot_free_p1[7] = !use_p2[7] && !use_final[7] && !use_fold;

    slot_ready_p2[0] = !(group_first && group_has_init) || use_p2[7];
    for (int k = 1; k < 8; k++) begin
      slot_ready_p2[k] = scan_position > FINAL_PASS[k - 1];
    end
  end

  // The scan of an eight-chunk group writes slot 7 until it completes, so it
  // holds the next command's initial state back. A first group whose fold
  // still waits for its own initial state does not hold it, because every
  // earlier scan completed before that group started.
  logic carry_wait;
  logic slot7_scan;

  assign carry_ready = !(group_first && group_has_init) || use_fold;
  assign carry_wait  = !carry_ready && scan_position == 4'd0;
  assign slot7_scan  = group_length == 4'd8 && !scan_complete && !carry_wait;
  assign slot7_free  = !use_p2[7] && !use_fold && !use_final[7] && !slot7_scan;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  local_write_never_waits : assert property (@(posedge clk) disable iff (!rst_sync_n)
    local_write_valid |-> local_write_ready);

  group_after_scan : assert property (@(posedge clk) disable iff (!rst_sync_n)
    pass_one_start && pass_start.chunk == 3'd0 |-> scan_complete);

  init_into_free_slot : assert property (@(posedge clk) disable iff (!rst_sync_n)
    init_grant |-> !use_p2[7] && !use_fold && !use_final[7]);

  init_after_scan : assert property (@(posedge clk) disable iff (!rst_sync_n)
    init_grant |-> !slot7_scan);

  slot_free_at_pass_one : assert property (@(posedge clk) disable iff (!rst_sync_n)
    pass_one_start |-> slot_free_p1[pass_start.chunk]);

endmodule
