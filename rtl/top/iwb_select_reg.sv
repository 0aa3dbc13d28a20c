// ============================================================================
// iwb_select_reg.sv : one registered copy of a bus's read issue
// ============================================================================

// The write bus keeps several equal copies of the registered read issue,
// each beside the select gates that it drives. Synthesis keeps each copy as
// a module of its own, since it would otherwise merge equal registers into
// one.
module iwb_select_reg (
  input  logic       clk,
  input  logic [3:0] read_issue,
  output logic [3:0] read_valid
);

  always_ff @(posedge clk) begin
    read_valid <= read_issue;
  end

endmodule
