// ============================================================================
// iwb_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module iwb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // These two flops are the only ones with an asynchronous clear, so they
  // stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Bypassed in scan so that shifting never resets the domain
  assign rst = !stage2_n && !scan_mode;

endmodule
