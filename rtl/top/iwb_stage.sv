// ============================================================================
// iwb_stage.sv : staging of one port's cells
// ============================================================================

module iwb_stage (
  input  logic         clk,
  input  logic         rst,

  input  logic         cell_valid,
  input  logic         cell_last,
  input  logic [255:0] cell_data,
  input  logic [27:0]  cell_hdr,
  output logic         cell_ready,
  output logic         credit_ret,

  input  logic         slot_early,
  input  logic         offer_ok,
  output logic         available,

  output logic         read_issue,
  output logic [255:0] read_beat0,
  output logic [255:0] read_beat1,
  output logic [27:0]  read_header,

  input  logic         evt_packet,
  input  logic         evt_error,
  input  logic         evt_pad,
  input  logic         evt_drop,
  input  logic         evt_pause,
  output logic [5:0]   events,

  input  logic         enable_in,
  input  logic [6:0]   xoff_in,
  input  logic [6:0]   xon_in,
  input  logic [7:0]   merge_wait_in,
  output logic         cfg_enable,
  output logic [6:0]   cfg_xoff,
  output logic [6:0]   cfg_xon,
  output logic [7:0]   cfg_merge_wait
);

  logic       slot_next;
  logic       read_enable;
  logic       write_beat0;
  logic       write_beat1;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] occupancy;
  logic [5:0] address;

  // ==========================================================================
  // Slot and read decision
  // ==========================================================================

  always_ff @(posedge clk) begin
    slot_next  <= slot_early;
    cell_ready <= !slot_next;
    credit_ret <= read_enable;
  end

  // A read decided in the previous cycle is not yet out of the occupancy,
  // which matters when a new slot table gives the port two slots in a row.
  assign available = read_enable ? (occupancy > 7'd1) : (occupancy != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= slot_next && offer_ok && available;
    end
  end

  // The bus registers the read decision in copies beside its select, so
  // that no register here drives the select of every bus bit.
  assign read_issue = read_enable;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  assign write_beat0 = cell_valid && cell_ready && !cell_last;
  assign write_beat1 = cell_valid && cell_ready && cell_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      occupancy     <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 6'(write_beat1);
      read_pointer  <= read_pointer + 6'(read_enable);
      occupancy     <= occupancy + 7'(write_beat1) - 7'(read_enable);
    end
  end

  // ==========================================================================
  // Staging SRAMs
  // ==========================================================================

  // cell_ready is low in every read cycle, so a read never meets a write
  assign address = read_enable ? read_pointer : write_pointer;

  iwb_stage_ram u_ram (
    .clk          (clk),
    .address      (address),
    .beat0_enable (read_enable || write_beat0),
    .beat0_write  (write_beat0),
    .beat1_enable (read_enable || write_beat1),
    .beat1_write  (write_beat1),
    .write_beat   (cell_data),
    .write_header (cell_hdr),
    .read_beat0   (read_beat0),
    .read_beat1   (read_beat1),
    .read_header  (read_header)
  );

  // ==========================================================================
  // Port events
  // ==========================================================================

  always_ff @(posedge clk) begin
    events <= {evt_pause, evt_drop, evt_pad, evt_error, evt_packet, write_beat1};
  end

  // ==========================================================================
  // Port configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    cfg_enable     <= enable_in;
    cfg_xoff       <= xoff_in;
    cfg_xon        <= xon_in;
    cfg_merge_wait <= merge_wait_in;
  end

endmodule
