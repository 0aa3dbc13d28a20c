// ============================================================================
// iwb_stage_ram.sv : staging SRAMs of one port
// ============================================================================

module iwb_stage_ram (
  input  logic         clk,
  input  logic [5:0]   address,
  input  logic         beat0_enable,
  input  logic         beat0_write,
  input  logic         beat1_enable,
  input  logic         beat1_write,
  input  logic [255:0] write_beat,
  input  logic [27:0]  write_header,
  output logic [255:0] read_beat0,
  output logic [255:0] read_beat1,
  output logic [27:0]  read_header
);

  fakeram7_64x256 beat0 (
    .clk     (clk),
    .ce_in   (beat0_enable),
    .we_in   (beat0_write),
    .addr_in (address),
    .wd_in   (write_beat),
    .rd_out  (read_beat0)
  );

  fakeram7_64x256 beat1 (
    .clk     (clk),
    .ce_in   (beat1_enable),
    .we_in   (beat1_write),
    .addr_in (address),
    .wd_in   (write_beat),
    .rd_out  (read_beat1)
  );

  // Header is written with the second beat
  fakeram7_64x28 header (
    .clk     (clk),
    .ce_in   (beat1_enable),
    .we_in   (beat1_write),
    .addr_in (address),
    .wd_in   (write_header),
    .rd_out  (read_header)
  );

endmodule
