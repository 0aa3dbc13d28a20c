// ============================================================================
// iwb_pause.sv : registered MAC pause
// ============================================================================

module iwb_pause (
  input  logic rx_clk,
  input  logic rx_rst,
  input  logic accept_next,
  input  logic fifo_high,
  input  logic credit_low_core,
  output logic rx_pause
);

  logic credit_low;

  iwb_sync #(.WIDTH(1)) credit_sync (
    .clk (rx_clk),
    .d   (credit_low_core),
    .q   (credit_low)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_pause <= 1'b1;
    end else begin
      rx_pause <= !accept_next || credit_low || fifo_high;
    end
  end

endmodule
