// ============================================================================
// iwb_bus.sv : write-bus select and output pipeline
// ============================================================================

module iwb_bus #(
  parameter logic BUS = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [3:0]        read_issue,
  input  logic [3:0][255:0] read_beat0,
  input  logic [3:0][255:0] read_beat1,
  input  logic [3:0][27:0]  read_header,
  input  logic [12:0]       cell_row,
  input  logic [2:0]        cell_bank,

  output logic              wb_valid,
  output logic [2:0]        wb_bank,
  output logic [12:0]       wb_row,
  output logic [27:0]       wb_hdr,
  output logic [511:0]      wb_data
);

  localparam int WIDTH = 3 + 13 + 28 + 512;

  logic [3:0]       read_valid;
  logic [255:0]     select_beat0;
  logic [255:0]     select_beat1;
  logic [27:0]      select_header;
  logic [1:0]       port;
  logic [WIDTH-1:0] selected;
  logic             bus_valid;
  logic             pipe_valid;
  logic [WIDTH-1:0] bus_cell_n;
  logic [WIDTH-1:0] pipe_cell;
  logic [WIDTH-1:0] out_cell_n;
  logic             bus_clk;
  logic             pipe_clk;
  logic             out_clk;

  // ==========================================================================
  // Read valid, registered beside the select
  // ==========================================================================

  // A port's SRAMs deliver their words in the cycle after its read issue.
  // Each copy of the registered issue selects 32 bits of each beat and, in
  // seven of them, four header bits, so that no register drives all 540
  // select gates across the band. The valid pipeline, the gate and the port
  // number take a copy of their own.
  localparam int COPIES = 8;

  logic [COPIES-1:0][3:0] select_copy;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    iwb_select_reg u_copy (
      .clk        (clk),
      .read_issue (read_issue),
      .read_valid (select_copy[c])
    );
  end

  iwb_select_reg u_valid_copy (
    .clk        (clk),
    .read_issue (read_issue),
    .read_valid (read_valid)
  );

  // ==========================================================================
  // Four-way select
  // ==========================================================================

  // The read issue is one-hot, and an SRAM that was not read is masked off
  for (genvar c = 0; c < COPIES; c++) begin : g_select
    assign select_beat0[c*32 +: 32] = (read_beat0[0][c*32 +: 32] & {32{select_copy[c][0]}})
                                    | (read_beat0[1][c*32 +: 32] & {32{select_copy[c][1]}})
                                    | (read_beat0[2][c*32 +: 32] & {32{select_copy[c][2]}})
                                    | (read_beat0[3][c*32 +: 32] & {32{select_copy[c][3]}});
    assign select_beat1[c*32 +: 32] = (read_beat1[0][c*32 +: 32] & {32{select_copy[c][0]}})
                                    | (read_beat1[1][c*32 +: 32] & {32{select_copy[c][1]}})
                                    | (read_beat1[2][c*32 +: 32] & {32{select_copy[c][2]}})
                                    | (read_beat1[3][c*32 +: 32] & {32{select_copy[c][3]}});
  end

  for (genvar c = 0; c < 7; c++) begin : g_header
    assign select_header[c*4 +: 4] = (read_header[0][c*4 +: 4] & {4{select_copy[c][0]}})
                                   | (read_header[1][c*4 +: 4] & {4{select_copy[c][1]}})
                                   | (read_header[2][c*4 +: 4] & {4{select_copy[c][2]}})
                                   | (read_header[3][c*4 +: 4] & {4{select_copy[c][3]}});
  end

  assign port = {read_valid[3] || read_valid[2], read_valid[3] || read_valid[1]};
  assign selected = {cell_bank, cell_row, BUS, port, select_header[24:0], select_beat1, select_beat0};

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid  <= 1'b0;
      pipe_valid <= 1'b0;
      wb_valid   <= 1'b0;
    end else begin
      bus_valid  <= |read_valid;
      pipe_valid <= bus_valid;
      wb_valid   <= pipe_valid;
    end
  end

  // ==========================================================================
  // Cell pipeline, clocked only for a valid cell
  // ==========================================================================

  iwb_clock_gate u_gate_bus (
    .clk     (clk),
    .enable  (|read_valid),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  iwb_clock_gate u_gate_pipe (
    .clk     (clk),
    .enable  (bus_valid),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  iwb_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (pipe_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The kit's flops have only an inverting output, so the bus and output
  // registers hold the cell inverted. No stage then needs an inverter.
  always_ff @(posedge bus_clk) begin
    bus_cell_n <= ~selected;
  end

  always_ff @(posedge pipe_clk) begin
    pipe_cell <= ~bus_cell_n;
  end

  always_ff @(posedge out_clk) begin
    out_cell_n <= ~pipe_cell;
  end

  assign {wb_bank, wb_row, wb_hdr, wb_data} = ~out_cell_n;

endmodule
