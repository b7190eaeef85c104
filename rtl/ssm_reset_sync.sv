// ======================================================================
// ssm_reset_sync.sv
// Synchronizer for the release of rst_n
// ======================================================================

module ssm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic last_input;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      rst_sync_n  <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_sync_n  <= last_input;
    end
  end

  // Stages between the first and the last
  if (STAGES > 2) begin : g_middle
    logic [STAGES-3:0] middle_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        middle_stage <= '0;
      end else begin
        middle_stage[0] <= first_stage;
        for (int index = 1; index < STAGES - 2; index++) begin
          middle_stage[index] <= middle_stage[index - 1];
        end
      end
    end

    assign last_input = middle_stage[STAGES-3];
  end else begin : g_direct
    assign last_input = first_stage;
  end

endmodule
