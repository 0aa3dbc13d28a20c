// ============================================================================
// iwb_free_ptr.sv : free-pointer offers and bank alignment
// ============================================================================

module iwb_free_ptr #(
  parameter logic [2:0] BANK_OFFSET = 3'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fp_valid,
  input  logic [12:0] fp_row,
  input  logic        fp_phase,
  output logic        fp_used,

  input  logic [1:0]  slot_port,
  input  logic [3:0]  available,
  input  logic        phase_known,
  output logic        offer_ok,

  output logic [12:0] cell_row,
  output logic [2:0]  cell_bank
);

  logic [1:0]  serve_port;
  logic [12:0] offer_row;
  logic [2:0]  offer_bank;
  logic [12:0] used_row;
  logic [2:0]  used_bank;

  // ==========================================================================
  // Offer registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_ok <= 1'b0;
    end else begin
      offer_ok <= fp_valid && phase_known;
    end
  end

  // Each fp_phase reloads the bank counter
  always_ff @(posedge clk) begin
    offer_row  <= fp_row;
    offer_bank <= fp_phase ? BANK_OFFSET : offer_bank + 3'd1;
    serve_port <= slot_port;
  end

  // ==========================================================================
  // Offer use
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_used <= 1'b0;
    end else begin
      fp_used <= offer_ok && available[serve_port];
    end
  end

  // ==========================================================================
  // Row and bank toward the bus register
  // ==========================================================================

  always_ff @(posedge clk) begin
    used_row  <= offer_row;
    used_bank <= offer_bank;
    cell_row  <= used_row;
    cell_bank <= used_bank;
  end

endmodule
