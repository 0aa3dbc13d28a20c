// ============================================================================
// iwb_regs.sv : configuration registers and their core copies
// ============================================================================

module iwb_regs (
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        clk_core,

  input  logic [31:0] hwdata,
  input  logic [2:0]  read_select,
  input  logic        write_ctrl,
  input  logic        write_merge,
  input  logic        check_write,
  input  logic        commit_slot,
  input  logic        commit_water,
  output logic        slot_ok,
  output logic        water_ok,
  output logic [31:0] register_value,

  input  logic        core_in_reset,
  input  logic        phase_known,

  output logic [7:0]  port_enable,
  output logic [6:0]  xoff,
  output logic [6:0]  xon,
  output logic [7:0]  merge_wait,
  output logic [15:0] slot_table
);

  localparam int CONFIG_WIDTH = 16 + 8 + 7 + 7 + 8;

  logic [7:0]              ctrl;
  logic [15:0]             slot;
  logic [6:0]              water_xoff;
  logic [6:0]              water_xon;
  logic [7:0]              merge;
  logic [15:0]             pending;
  logic [3:0]              bus0_ports;
  logic [3:0]              bus1_ports;
  logic                    phase_status;
  logic [CONFIG_WIDTH-1:0] config_copy;
  logic [CONFIG_WIDTH-1:0] config_pipe;
  logic [CONFIG_WIDTH-1:0] config_out;

  // ==========================================================================
  // Write checks on the bus data
  // ==========================================================================

  always_comb begin
    bus0_ports = '0;
    bus1_ports = '0;
    for (int s = 0; s < 4; s++) begin
      bus0_ports = bus0_ports | (4'b0001 << hwdata[2*s +: 2]);
      bus1_ports = bus1_ports | (4'b0001 << hwdata[8 + 2*s +: 2]);
    end
  end

  assign slot_ok  = &bus0_ports && &bus1_ports;
  assign water_ok = hwdata[6:0] < hwdata[14:8] && hwdata[14:8] <= 7'd64;

  // ==========================================================================
  // Registers in clk_fab
  // ==========================================================================

  always_ff @(posedge clk_fab) begin
    if (check_write) begin
      pending <= hwdata[15:0];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      ctrl       <= 8'hFF;
      slot       <= 16'hE4E4;
      water_xoff <= 7'h20;
      water_xon  <= 7'h30;
      merge      <= 8'h20;
    end else begin
      if (write_ctrl) begin
        ctrl <= hwdata[7:0];
      end
      if (write_merge) begin
        merge <= hwdata[7:0];
      end
      if (commit_slot) begin
        slot <= pending;
      end
      if (commit_water) begin
        water_xoff <= pending[6:0];
        water_xon  <= pending[14:8];
      end
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  always_comb begin
    case (read_select)
      3'd0:    register_value = {24'd0, ctrl};
      3'd1:    register_value = {16'd0, slot};
      3'd2:    register_value = {17'd0, water_xon, 1'b0, water_xoff};
      3'd3:    register_value = {24'd0, merge};
      3'd4:    register_value = {30'd0, phase_status, core_in_reset};
      default: register_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Copies in clk_core
  // ==========================================================================

  // The copy sits beside the clk_fab registers and takes their value one
  // core cycle after each clk_fab edge. Two more stages carry it across the
  // die to the users' own registers.
  always_ff @(posedge clk_core) begin
    config_copy  <= {slot, merge, water_xon, water_xoff, ctrl};
    config_pipe  <= config_copy;
    config_out   <= config_pipe;
    phase_status <= phase_known;
  end

  assign {slot_table, merge_wait, xon, xoff, port_enable} = config_out;

endmodule
