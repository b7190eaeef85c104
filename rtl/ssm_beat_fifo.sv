// ======================================================================
// ssm_beat_fifo.sv
// Small register FIFO for read beats
// ======================================================================

module ssm_beat_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  output logic             space
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Each entry loads through its own clock gate, held open in reset
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == POINTER_BITS'(index))) | ~rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_data  = entry[read_pointer];
  assign head_valid = count != '0;
  // A full buffer takes a beat in the cycle its head leaves
  assign space      = (count != COUNT_BITS'(DEPTH)) | pop;

  push_needs_space : assert property (@(posedge clk) disable iff (!rst_sync_n) push |-> space);
  pop_needs_data   : assert property (@(posedge clk) disable iff (!rst_sync_n) pop |-> head_valid);

endmodule
