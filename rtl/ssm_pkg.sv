// ======================================================================
// ssm_pkg.sv
// Shared parameters and types of the engine
// ======================================================================

package ssm_pkg;

  // Array shape
  localparam int COLUMNS      = 4;
  localparam int ROWS         = 4;
  localparam int LANES        = ROWS * COLUMNS;
  localparam int TILES        = 8;
  localparam int CHUNK        = 64;
  localparam int HEAD_DIM     = 64;
  localparam int STATE_DIM    = 16;

  // Accumulator
  localparam int ACC_BITS     = 48;
  localparam int WINDOW_BITS  = 10;
  localparam logic signed [WINDOW_BITS-1:0] WINDOW_RESET = -10'sd32;

  // Arithmetic pipeline latencies in cycles, from the inputs to the
  // registered result. Units with a parameter of the same name match them.
  localparam int FP32_ADD_LATENCY   = 3;
  localparam int FP32_MUL_LATENCY   = 3;
  localparam int SCALE_BF16_LATENCY = 2;
  localparam int MUL_BF16_LATENCY   = 3;
  localparam int EXP_LATENCY        = 8;

  // Output writer buffer, in 32-byte beats, and the beats of one group
  localparam int OUTPUT_BEATS       = 16;
  localparam int GROUP_BEATS        = TILES;

  // Tile feed operations
  typedef enum logic [1:0] {
    OP_P1 = 2'd0,
    OP_PA = 2'd1,
    OP_PB = 2'd2,
    OP_PC = 2'd3
  } feed_op_t;

  // Tile load kinds
  localparam logic [1:0] LOAD_C_WORD = 2'd0;
  localparam logic [1:0] LOAD_ROW    = 2'd1;

  // Command packet opcodes
  localparam logic [3:0] PKT_CONFIG  = 4'd1;
  localparam logic [3:0] PKT_COMMAND = 4'd2;

  // AXI read IDs
  localparam logic [3:0] RID_X       = 4'd0;
  localparam logic [3:0] RID_B       = 4'd1;
  localparam logic [3:0] RID_C       = 4'd2;
  localparam logic [3:0] RID_DECAY   = 4'd3;
  localparam logic [3:0] RID_STATE   = 4'd4;

  // AXI write IDs
  localparam logic [3:0] WID_OUTPUT  = 4'd0;
  localparam logic [3:0] WID_STATE   = 4'd1;

  // Decoded command
  typedef struct packed {
    logic [15:0] chunks;
    logic [15:0] tag;
    logic        has_init;
    logic        has_final;
    logic signed [WINDOW_BITS-1:0] w_state;
    logic signed [WINDOW_BITS-1:0] w_score;
    logic signed [WINDOW_BITS-1:0] w_out;
    logic [39:0] x_base;
    logic [39:0] b_base;
    logic [39:0] c_base;
    logic [39:0] a_base;
    logic [39:0] y_base;
    logic [39:0] init_base;
    logic [39:0] final_base;
  } command_t;

  // One lane pass, from the loader to the sequencer once its set is loaded
  typedef struct packed {
    logic        set;
    logic        pass_two;
    logic [2:0]  chunk;
    logic [3:0]  group_length;
    logic        first_group;
    logic        last_group;
    logic        last_pass;
    logic        c_forwarded;
    logic [1:0]  command_id;
    logic        has_init;
    logic        has_final;
    logic signed [WINDOW_BITS-1:0] w_state;
    logic signed [WINDOW_BITS-1:0] w_score;
    logic signed [WINDOW_BITS-1:0] w_out;
    logic [39:0] y_base;
    logic [39:0] final_base;
    logic [31:0] chunk_decay;
  } pass_t;

  // One finished sum group, from the sequencer to the result collector
  typedef struct packed {
    logic        output_group;
    logic [1:0]  command_id;
    logic [2:0]  slot;
    logic        half;
    logic [1:0]  group;
    logic [39:0] address;
    logic        last_of_command;
  } group_desc_t;

  // Completion record bits
  localparam int CPL_DONE        = 0;
  localparam int CPL_MALFORMED   = 1;
  localparam int CPL_WRITE_ERROR = 2;
  localparam int CPL_READ_ERROR  = 3;
  localparam int CPL_OVERFLOW    = 4;

endpackage
