// ======================================================================
// ssm_running_sum.sv
// Running sums and decay words of one loaded chunk
// ======================================================================

module ssm_running_sum
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         decay_phase_odd,

  // Chunk start
  input  logic         start,
  input  logic         granted,
  input  logic         pass_two,
  input  logic         forward,
  input  logic         set,
  output logic         done,
  output logic [31:0]  chunk_decay,

  // Log decay beats
  input  logic         decay_valid,
  input  logic [511:0] decay_data,
  output logic         decay_pop,

  // Decay macro, odd cycles
  output logic         decay_enable,
  output logic         decay_write,
  output logic [6:0]   decay_address,
  output logic [63:0]  decay_wdata,
  input  logic [63:0]  decay_read_data,

  // Spare bbuf words for pass-one sums
  output logic         temp_write,
  output logic         temp_read,
  output logic [4:0]   temp_index,
  output logic [63:0]  temp_wdata,
  input  logic [63:0]  temp_read_data,

  // Row values of block 0
  output logic         row_valid,
  input  logic         row_ready,
  output logic [4:0]   row_token,
  output logic [31:0]  row_sum
);

  // Raw words go to the set's raw region before the set is released,
  // because no pass reads that region. Everything else waits for the set.
  typedef enum logic [2:0] {
    PHASE_IDLE  = 3'd0,
    PHASE_RAW   = 3'd1,
    PHASE_SUM   = 3'd2,
    PHASE_DECAY = 3'd3,
    PHASE_DRAIN = 3'd4
  } phase_t;

  // Adder and exponential operation tags
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_SUM  = 2'd1;
  localparam logic [1:0] TAG_LOW  = 2'd2;
  localparam logic [1:0] TAG_HIGH = 2'd3;
  localparam logic [1:0] TAG_A    = 2'd1;

  phase_t      phase;
  logic        pass_two_q;
  logic        forward_q;
  logic        set_q;

  // ------------------------------------------------------------------
  // Arithmetic units
  // ------------------------------------------------------------------
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [31:0] exp_value;
  logic [31:0] exp_input;
  logic [31:0] exp_result;
  logic [1:0]  add_tag [FP32_ADD_LATENCY];
  logic [1:0]  exp_tag [EXP_LATENCY];
  logic [1:0]  add_start_tag;
  logic [1:0]  exp_start_tag;
  logic [1:0]  exp_input_tag;
  logic [1:0]  add_done_tag;
  logic [1:0]  exp_done_tag;

  ssm_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  ssm_exp u_exp (
    .clk    (clk),
    .value  (exp_input),
    .result (exp_result)
  );

  assign add_done_tag = add_tag[FP32_ADD_LATENCY-1];
  assign exp_done_tag = exp_tag[EXP_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int stage = 0; stage < FP32_ADD_LATENCY; stage++) begin
        add_tag[stage] <= TAG_NONE;
      end
      for (int stage = 0; stage < EXP_LATENCY; stage++) begin
        exp_tag[stage] <= TAG_NONE;
      end
      exp_input_tag <= TAG_NONE;
    end else begin
      add_tag[0] <= add_start_tag;
      for (int stage = 1; stage < FP32_ADD_LATENCY; stage++) begin
        add_tag[stage] <= add_tag[stage-1];
      end
      exp_input_tag <= exp_start_tag;
      exp_tag[0]    <= exp_input_tag;
      for (int stage = 1; stage < EXP_LATENCY; stage++) begin
        exp_tag[stage] <= exp_tag[stage-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Raw words
  // ------------------------------------------------------------------
  // The raw region is written from the beats and read back in token
  // order for the serial sum, so the stream buffer is freed early.
  logic [5:0]  raw_written;
  logic [5:0]  raw_read;
  logic        raw_wait;
  logic [63:0] raw_word [2];
  logic        raw_head;
  logic        raw_tail;
  logic [1:0]  raw_count;
  logic        raw_pop;
  logic        raw_landed;

  // Sum state
  logic [6:0]  token;
  logic [31:0] sum_previous;
  logic        sum_fresh;
  logic        phase_sum;
  logic        raw_head_next;
  logic        token_low_next;
  logic [31:0] add_operand;
  logic [31:0] pair_low;

  // Word waiting for bbuf or the derived region
  logic        word_valid;
  logic [63:0] word_data;
  logic [4:0]  word_index;
  logic [5:0]  derived_written;

  // Decay phase
  logic [5:0]  temp_count;
  logic        temp_wait;
  logic        temp_held;
  logic        sub_low;
  logic        sub_high;
  logic [63:0] temp_data;
  logic        decay_ready;

  // Decay port choice on the odd cycle
  logic        raw_behind;
  logic        raw_room;
  logic        raw_write_ready;
  logic        raw_read_start;
  logic        raw_write_start;
  logic        derived_write;
  logic        word_to_temp;

  // The raw counters move only on odd cycles, so their compares are
  // registered in the even cycle before. The write data and address take
  // their selects from the raw write alone, which holds the same values
  // in every cycle that writes.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      raw_behind <= 1'b0;
      raw_room   <= 1'b1;
    end else begin
      raw_behind <= (raw_read != 6'd32) & (raw_read < raw_written);
      raw_room   <= raw_written != 6'd32;
    end
  end

  always_comb begin
    word_to_temp    = ~pass_two_q & phase_sum;
    raw_write_ready = (phase != PHASE_IDLE) & decay_valid & raw_room;
    raw_read_start  = decay_phase_odd & phase_sum & raw_behind & (raw_count != 2'd2)
                    & ~(raw_landed & (raw_count == 2'd1)) & ~raw_wait;
    raw_write_start = decay_phase_odd & ~raw_read_start & raw_write_ready;
    derived_write   = decay_phase_odd & ~raw_read_start & ~raw_write_ready
                    & word_valid & ~word_to_temp;
    decay_pop       = raw_write_start & (raw_written[2:0] == 3'd7);

    decay_enable  = raw_read_start | raw_write_start | derived_write;
    decay_write   = raw_write_start | derived_write;
    decay_address = raw_read_start ? {set_q, raw_read} :
                    (raw_write_ready ? {set_q, raw_written} : {set_q, 1'b1, word_index});
    decay_wdata   = raw_write_ready ? decay_data[64*raw_written[2:0] +: 64] : word_data;

    temp_write    = word_valid & word_to_temp;
    temp_wdata    = word_data;
  end

  always_ff @(posedge clk) begin
    if (raw_wait) begin
      raw_word[raw_tail] <= decay_read_data;
    end
  end

  // ------------------------------------------------------------------
  // Serial sum
  // ------------------------------------------------------------------
  // The next add starts in the cycle after its predecessor's result
  // appears, with that result taken from the running sum's register, so
  // one step is the adder latency and a cycle. Taken straight from the
  // adder, the result's select and the adder's first stage missed placed
  // timing by 106 ps (run top-place-2-8). The adder's second operand is
  // registered a cycle ahead to keep its selects off the adder's first
  // stage, so a landed raw word counts one cycle after it is written, and
  // each subtraction waits a cycle after its spare word is read. The
  // exponential takes its input from a register too.
  logic        result_now;
  logic [31:0] sum_value;
  logic        sum_have;
  logic [5:0]  sum_index;
  logic        row_needed;
  logic        distribute_ok;
  logic        distribute;
  logic        sum_start;
  logic        sum_finished;

  always_comb begin
    result_now    = add_done_tag == TAG_SUM;
    sum_value     = result_now ? add_sum : sum_previous;
    sum_have      = result_now | sum_fresh;
    sum_index     = 6'(token - 7'd1);
    row_needed    = forward_q & ~sum_index[5];
    distribute_ok = (~sum_index[0] | ~word_valid) & (~row_needed | ~row_valid);
    distribute    = sum_have & distribute_ok;
    sum_start     = (phase == PHASE_SUM) & ~token[6] & (raw_count != 2'd0)
                  & (add_tag[0] == TAG_NONE) & (add_tag[1] == TAG_NONE) & ~result_now
                  & (~sum_have | distribute_ok);
    raw_pop       = sum_start & token[0];
    raw_head_next  = raw_head ^ raw_pop;
    token_low_next = token[0] ^ sum_start;
    sum_finished  = (phase == PHASE_SUM) & token[6] & ~sum_have & ~word_valid
                  & (add_tag[0] == TAG_NONE) & (add_tag[1] == TAG_NONE);
  end

  // ------------------------------------------------------------------
  // Decay phase of a pass-one set
  // ------------------------------------------------------------------
  // One spare word is read every second cycle and gives two subtractions
  // and two exponentials, which matches one derived write per odd cycle.
  // The chunk decay's exponential starts in the first cycle of the phase,
  // a cycle after the sum finishes, to keep the sum's control off the
  // exponential's input.
  logic        temp_start;
  logic        a_start;
  logic        a_issue;
  logic        a_done;
  logic [5:0]  decay_index;

  always_comb begin
    temp_start  = (phase == PHASE_DECAY) & (temp_count != 6'd32) & ~temp_wait;
    temp_read   = temp_start;
    temp_index  = word_to_temp ? word_index : temp_count[4:0];
    a_start     = sum_finished & ~pass_two_q;
    decay_ready = a_done & (derived_written == 6'd32);

    add_a = sum_previous;
    add_b = add_operand;

    if (phase == PHASE_SUM) begin
      add_start_tag = sum_start ? TAG_SUM : TAG_NONE;
    end else begin
      add_start_tag = sub_low ? TAG_LOW : (sub_high ? TAG_HIGH : TAG_NONE);
    end

    exp_value     = a_issue ? sum_previous : add_sum;
    exp_start_tag = a_issue ? TAG_A : ((phase == PHASE_DECAY) ? add_done_tag : TAG_NONE);
  end

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase           <= PHASE_IDLE;
      phase_sum       <= 1'b0;
      a_issue         <= 1'b0;
      raw_landed      <= 1'b0;
      raw_written     <= 6'd0;
      raw_read        <= 6'd0;
      raw_wait        <= 1'b0;
      raw_head        <= 1'b0;
      raw_tail        <= 1'b0;
      raw_count       <= 2'd0;
      token           <= 7'd0;
      sum_fresh       <= 1'b0;
      word_valid      <= 1'b0;
      derived_written <= 6'd0;
      row_valid       <= 1'b0;
      temp_count      <= 6'd0;
      temp_wait       <= 1'b0;
      temp_held       <= 1'b0;
      sub_low         <= 1'b0;
      sub_high        <= 1'b0;
      a_done          <= 1'b0;
      decay_index     <= 6'd0;
    end else if (start) begin
      phase           <= PHASE_RAW;
      phase_sum       <= 1'b0;
      a_issue         <= 1'b0;
      raw_landed      <= 1'b0;
      raw_written     <= 6'd0;
      raw_read        <= 6'd0;
      raw_head        <= 1'b0;
      raw_tail        <= 1'b0;
      raw_count       <= 2'd0;
      token           <= 7'd0;
      sum_fresh       <= 1'b0;
      derived_written <= 6'd0;
      temp_count      <= 6'd0;
      a_done          <= pass_two;
      decay_index     <= 6'd0;
    end else begin
      // raw region
      raw_wait <= raw_read_start;
      if (raw_write_start) begin
        raw_written <= raw_written + 6'd1;
      end
      if (raw_read_start) begin
        raw_read <= raw_read + 6'd1;
      end
      if (raw_wait) begin
        raw_tail <= ~raw_tail;
      end
      if (raw_pop) begin
        raw_head <= ~raw_head;
      end
      raw_landed <= raw_wait;
      raw_count  <= raw_count + 2'(raw_landed) - 2'(raw_pop);

      // serial sum
      if (sum_start) begin
        token <= token + 7'd1;
      end
      sum_fresh <= sum_have & ~distribute;

      // rows
      if (distribute && row_needed) begin
        row_valid <= 1'b1;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end

      // sum and decay words
      if ((phase == PHASE_SUM && distribute && sum_index[0])
          || (phase == PHASE_DECAY && exp_done_tag == TAG_HIGH)) begin
        word_valid <= 1'b1;
      end else if (temp_write || derived_write) begin
        word_valid <= 1'b0;
      end
      if (derived_write) begin
        derived_written <= derived_written + 6'd1;
      end
      if (phase == PHASE_DECAY && exp_done_tag == TAG_HIGH) begin
        decay_index <= decay_index + 6'd1;
      end

      // decay reads and subtractions
      temp_wait <= temp_start;
      temp_held <= temp_wait;
      sub_low   <= temp_held;
      sub_high  <= sub_low;
      if (temp_start) begin
        temp_count <= temp_count + 6'd1;
      end
      a_issue <= a_start;
      if (phase != PHASE_SUM && exp_done_tag == TAG_A) begin
        a_done <= 1'b1;
      end

      // phases
      case (phase)
        PHASE_RAW: begin
          if (granted) begin
            phase     <= PHASE_SUM;
            phase_sum <= 1'b1;
          end
        end
        PHASE_SUM: begin
          if (sum_finished) begin
            phase     <= pass_two_q ? PHASE_DRAIN : PHASE_DECAY;
            phase_sum <= 1'b0;
          end
        end
        PHASE_DECAY: begin
          if (decay_ready) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_DRAIN: begin
          if (derived_written == 6'd32 && raw_written == 6'd32 && !row_valid) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Datapath registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      pass_two_q   <= pass_two;
      forward_q    <= forward;
      set_q        <= set;
      sum_previous <= 32'd0;
    end else if (result_now) begin
      sum_previous <= add_sum;
    end

    if (phase == PHASE_SUM && distribute) begin
      if (sum_index[0]) begin
        word_data  <= {sum_value, pair_low};
        word_index <= sum_index[5:1];
      end else begin
        pair_low <= sum_value;
      end
    end

    if (phase == PHASE_SUM && distribute && row_needed) begin
      row_token <= sum_index[4:0];
      row_sum   <= sum_value;
    end

    if (temp_wait) begin
      temp_data <= temp_read_data;
    end

    if (temp_held) begin
      add_operand <= {~temp_data[31], temp_data[30:0]};
    end else if (sub_low) begin
      add_operand <= {~temp_data[63], temp_data[62:32]};
    end else begin
      add_operand <= raw_word[raw_head_next][32*token_low_next +: 32];
    end

    exp_input <= exp_value;

    if (phase == PHASE_DECAY) begin
      if (exp_done_tag == TAG_LOW) begin
        pair_low <= exp_result;
      end
      if (exp_done_tag == TAG_HIGH) begin
        word_data  <= {exp_result, pair_low};
        word_index <= decay_index[4:0];
      end
    end

    if (exp_done_tag == TAG_A && phase != PHASE_SUM) begin
      chunk_decay <= exp_result;
    end
  end

  assign done = phase == PHASE_IDLE;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  phase_copy : assert property (@(posedge clk) disable iff (!rst_sync_n)
    phase_sum == (phase == PHASE_SUM));

  // An add starts only with the adder empty, so the running sum's
  // register already holds its predecessor's result
  sum_after_result : assert property (@(posedge clk) disable iff (!rst_sync_n)
    sum_start |-> add_tag[0] == TAG_NONE && add_tag[1] == TAG_NONE && add_tag[2] == TAG_NONE);

  raw_compares : assert property (@(posedge clk) disable iff (!rst_sync_n)
    decay_phase_odd |-> raw_behind == ((raw_read != 6'd32) && (raw_read < raw_written))
                        && raw_room == (raw_written != 6'd32));

  a_issue_alone : assert property (@(posedge clk) disable iff (!rst_sync_n)
    a_issue |-> phase == PHASE_DECAY && add_done_tag == TAG_NONE);

  operand_ahead : assert property (@(posedge clk) disable iff (!rst_sync_n)
    sum_start |-> add_operand == raw_word[raw_head][32*token[0] +: 32]);

  low_operand_ahead : assert property (@(posedge clk) disable iff (!rst_sync_n)
    sub_low |-> add_operand == {~temp_data[31], temp_data[30:0]});

  high_operand_ahead : assert property (@(posedge clk) disable iff (!rst_sync_n)
    sub_high |-> add_operand == {~$past(temp_data[63]), $past(temp_data[62:32])});

endmodule
