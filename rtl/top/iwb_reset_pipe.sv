// ============================================================================
// iwb_reset_pipe.sv : register pipeline for the core reset
// ============================================================================

module iwb_reset_pipe #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [DEPTH-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[DEPTH-2:0], reset_in};
  end

  assign reset_out = stages[DEPTH-1];

endmodule
