// ============================================================================
// iwb_ahb.sv : AHB-Lite slave for the register map
// ============================================================================

module iwb_ahb (
  input  logic        clk,
  input  logic        rst,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_in_reset,
  input  logic        slot_ok,
  input  logic        water_ok,
  input  logic [31:0] register_value,
  input  logic [31:0] count_value,

  output logic        write_ctrl,
  output logic        write_merge,
  output logic        check_write,
  output logic        commit_slot,
  output logic        commit_water,
  output logic        clear_valid,
  output logic [5:0]  clear_index
);

  logic request;
  logic select_ctrl;
  logic select_slot;
  logic select_water;
  logic select_merge;
  logic select_status;
  logic select_count;
  logic mapped;
  logic refused;
  logic checked;
  logic check_slot;
  logic check_water;
  logic check_passed;

  // ==========================================================================
  // Address-phase decode
  // ==========================================================================

  assign request       = hsel && hready && htrans[1];
  assign select_ctrl   = haddr == 12'h000;
  assign select_slot   = haddr == 12'h004;
  assign select_water  = haddr == 12'h008;
  assign select_merge  = haddr == 12'h00C;
  assign select_status = haddr == 12'h010;
  assign select_count  = haddr[11:8] == 4'h1 && haddr[4:2] < 3'd6 && haddr[1:0] == 2'b00;

  assign mapped  = select_ctrl || select_slot || select_water || select_merge || select_status || select_count;
  assign refused = !mapped || hsize != 3'd2 || (hwrite && select_status) || (select_count && core_in_reset);
  assign checked = hwrite && (select_slot || select_water);

  // ==========================================================================
  // Response
  // ==========================================================================

  assign check_write  = check_slot || check_water;
  assign check_passed = check_slot ? slot_ok : water_ok;

  // hreadyout is low from reset, through the wait state of a checked write
  // and in the first cycle of an ERROR response.
  always_ff @(posedge clk) begin
    if (rst) begin
      hreadyout    <= 1'b0;
      hresp        <= 1'b0;
      check_slot   <= 1'b0;
      check_water  <= 1'b0;
      write_ctrl   <= 1'b0;
      write_merge  <= 1'b0;
      commit_slot  <= 1'b0;
      commit_water <= 1'b0;
      clear_valid  <= 1'b0;
    end else begin
      check_slot   <= 1'b0;
      check_water  <= 1'b0;
      write_ctrl   <= 1'b0;
      write_merge  <= 1'b0;
      commit_slot  <= 1'b0;
      commit_water <= 1'b0;
      clear_valid  <= 1'b0;
      if (check_write) begin
        hreadyout    <= check_passed;
        hresp        <= !check_passed;
        commit_slot  <= check_slot && slot_ok;
        commit_water <= check_water && water_ok;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
      end else if (request && refused) begin
        hreadyout <= 1'b0;
        hresp     <= 1'b1;
      end else if (request) begin
        hreadyout   <= !checked;
        hresp       <= 1'b0;
        check_slot  <= hwrite && select_slot;
        check_water <= hwrite && select_water;
        write_ctrl  <= hwrite && select_ctrl;
        write_merge <= hwrite && select_merge;
        clear_valid <= hwrite && select_count;
      end else begin
        hresp <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    clear_index <= haddr[7:2];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Counters are clk_core registers. This path is timed as one core cycle,
  // so count_value is selected beside the counters.
  always_ff @(posedge clk) begin
    if (request && !hwrite) begin
      hrdata <= haddr[8] ? count_value : register_value;
    end
  end

endmodule
