// ======================================================================
// fakeram_256x64.sv
// Simulation model of the fakeram_256x64 SRAM macro
// ======================================================================

// Writes replace the whole word. A read returns the word before the
// write of the same cycle, and a cycle without enable leaves rd_out
// unknown, as the macro's datasheet behaviour allows.
module fakeram_256x64 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
