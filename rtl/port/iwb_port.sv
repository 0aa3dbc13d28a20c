// ============================================================================
// iwb_port.sv : port partition, MAC stream to cells
// ============================================================================

module iwb_port #(
  parameter int MERGE_ALIGN = 1
) (
  // MAC receive
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic         rx_err,
  input  logic [3:0]   rx_empty,
  input  logic [127:0] rx_data,
  output logic         rx_pause,

  // Core clock and reset
  input  logic         clk_core,
  input  logic         core_rst,

  // Cells out
  output logic         cell_valid,
  output logic         cell_last,
  output logic [255:0] cell_data,
  output logic [27:0]  cell_hdr,
  input  logic         cell_ready,
  input  logic         credit_ret,

  // Configuration
  input  logic         cfg_enable,
  input  logic [6:0]   cfg_xoff,
  input  logic [6:0]   cfg_xon,
  input  logic [7:0]   cfg_merge_wait,

  // Events
  output logic         evt_packet,
  output logic         evt_error,
  output logic         evt_pad,
  output logic         evt_drop,
  output logic         evt_pause,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         rx_rst;
  logic         accept_next;
  logic         fifo_high;

  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_err;
  logic [3:0]   beat_empty;
  logic [127:0] beat_data;
  logic         beat_take;
  logic         clear_close;

  logic [15:0]  byte_valid;
  logic [6:0]   end_position;
  logic         end_fill;
  logic         end_cross;
  logic [5:0]   next_head;
  logic         head_full;
  logic [5:0]   write_offset;
  logic         write_beat;

  logic [127:0] lane_data;
  logic [63:0]  cell_mask;
  logic [15:0]  next_mask;

  logic         close_valid;
  logic [511:0] close_data;
  logic [27:0]  close_hdr;
  logic         cell_leave;
  logic         pause_flag;

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  iwb_reset_sync rx_reset (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (rx_rst)
  );

  // ==========================================================================
  // MAC side
  // ==========================================================================

  iwb_rx_fifo fifo (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .rx_valid    (rx_valid),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_err      (rx_err),
    .rx_empty    (rx_empty),
    .rx_data     (rx_data),
    .accept_next (accept_next),
    .fifo_high   (fifo_high),
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .cfg_enable  (cfg_enable),
    .beat_valid  (beat_valid),
    .beat_sop    (beat_sop),
    .beat_eop    (beat_eop),
    .beat_err    (beat_err),
    .beat_empty  (beat_empty),
    .beat_data   (beat_data),
    .beat_take   (beat_take),
    .clear_close (clear_close),
    .evt_drop    (evt_drop),
    .scan_en     (scan_en)
  );

  iwb_pause pause (
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .accept_next     (accept_next),
    .fifo_high       (fifo_high),
    .credit_low_core (pause_flag),
    .rx_pause        (rx_pause)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  iwb_beat_decode #(.MERGE_ALIGN(MERGE_ALIGN)) decode (
    .write_offset (write_offset),
    .empty        (beat_empty),
    .byte_valid   (byte_valid),
    .end_position (end_position),
    .end_fill     (end_fill),
    .end_cross    (end_cross),
    .next_head    (next_head),
    .head_full    (head_full)
  );

  iwb_rotator #(.MERGE_ALIGN(MERGE_ALIGN)) rotator (
    .clk_core     (clk_core),
    .beat_data    (beat_data),
    .byte_valid   (byte_valid),
    .write_offset (write_offset),
    .write_beat   (write_beat),
    .lane_data    (lane_data),
    .cell_mask    (cell_mask),
    .next_mask    (next_mask)
  );

  iwb_cell_asm #(.MERGE_ALIGN(MERGE_ALIGN)) assembly (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_err       (beat_err),
    .beat_take      (beat_take),
    .clear_close    (clear_close),
    .end_position   (end_position),
    .end_fill       (end_fill),
    .end_cross      (end_cross),
    .next_head      (next_head),
    .head_full      (head_full),
    .write_offset   (write_offset),
    .write_beat     (write_beat),
    .lane_data      (lane_data),
    .cell_mask      (cell_mask),
    .next_mask      (next_mask),
    .close_valid    (close_valid),
    .close_data     (close_data),
    .close_hdr      (close_hdr),
    .cell_leave     (cell_leave),
    .cfg_merge_wait (cfg_merge_wait),
    .evt_packet     (evt_packet),
    .evt_error      (evt_error),
    .evt_pad        (evt_pad)
  );

  iwb_cell_out cell_output (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .close_valid (close_valid),
    .close_data  (close_data),
    .close_hdr   (close_hdr),
    .cell_leave  (cell_leave),
    .cell_valid  (cell_valid),
    .cell_last   (cell_last),
    .cell_data   (cell_data),
    .cell_hdr    (cell_hdr),
    .cell_ready  (cell_ready),
    .credit_ret  (credit_ret),
    .cfg_xoff    (cfg_xoff),
    .cfg_xon     (cfg_xon),
    .credit_low  (evt_pause),
    .pause_flag  (pause_flag)
  );

endmodule
