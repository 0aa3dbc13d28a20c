// ============================================================================
// iwb_counters.sv : per-port event counters
// ============================================================================

module iwb_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0][5:0]  events,
  input  logic             clear_valid,
  input  logic [5:0]       clear_index,
  input  logic [5:0]       read_index,
  output logic [31:0]      count_value
);

  logic [7:0][5:0] events_in;
  logic [31:0]     counts [8][6];
  logic [2:0]      read_port;
  logic [2:0]      read_kind;

  // ==========================================================================
  // Event inputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    events_in <= events;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // clear_valid comes from clk_fab and lasts a whole data phase. The counter
  // is cleared in each core cycle of it and keeps that cycle's increment.
  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar k = 0; k < 6; k++) begin : g_count
      always_ff @(posedge clk) begin
        if (rst) begin
          counts[p][k] <= 32'd0;
        end else if (clear_valid && clear_index == 6'(8 * p + k)) begin
          counts[p][k] <= 32'(events_in[p][k]);
        end else begin
          counts[p][k] <= counts[p][k] + 32'(events_in[p][k]);
        end
      end
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  assign read_port = read_index[5:3];
  assign read_kind = read_index[2:0];

  always_comb begin
    case (read_kind)
      3'd0:    count_value = counts[read_port][0];
      3'd1:    count_value = counts[read_port][1];
      3'd2:    count_value = counts[read_port][2];
      3'd3:    count_value = counts[read_port][3];
      3'd4:    count_value = counts[read_port][4];
      3'd5:    count_value = counts[read_port][5];
      default: count_value = 32'd0;
    endcase
  end

endmodule
