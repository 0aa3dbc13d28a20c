// ============================================================================
// iwb_sched.sv : slot counter and active slot table
// ============================================================================

module iwb_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] slot_table,
  input  logic        fp_phase,
  output logic        phase_known,
  output logic [7:0]  slot_early,
  output logic [1:0]  bus0_port,
  output logic [1:0]  bus1_port
);

  logic [15:0] table_next;
  logic [15:0] table_active;
  logic [1:0]  slot;
  logic [1:0]  bus0_field;
  logic [1:0]  bus1_field;

  // ==========================================================================
  // Table copy
  // ==========================================================================

  // The active table changes only before a lookup of slot 0. It follows the
  // configuration during reset so that the first round uses it.
  always_ff @(posedge clk) begin
    table_next <= slot_table;
    if (rst || slot == 2'd3) begin
      table_active <= table_next;
    end
  end

  // ==========================================================================
  // Slot lookup, three cycles ahead of the staging read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign bus0_field = table_active[2*slot +: 2];
  assign bus1_field = table_active[8 + 2*slot +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_early <= 8'd0;
    end else begin
      slot_early <= {4'b0001 << bus1_field, 4'b0001 << bus0_field};
    end
  end

  always_ff @(posedge clk) begin
    bus0_port <= bus0_field;
    bus1_port <= bus1_field;
  end

  // ==========================================================================
  // Bank phase
  // ==========================================================================

  // Offers are used from the cycle after the first fp_phase that follows
  // the core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_known <= 1'b0;
    end else begin
      phase_known <= phase_known || fp_phase;
    end
  end

endmodule
