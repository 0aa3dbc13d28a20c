// ============================================================================
// iwb_rx_fifo.sv : receive FIFO between rx_clk and clk_core
// ============================================================================

module iwb_rx_fifo (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic         rx_err,
  input  logic [3:0]   rx_empty,
  input  logic [127:0] rx_data,
  output logic         accept_next,
  output logic         fifo_high,

  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         cfg_enable,
  output logic         beat_valid,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_err,
  output logic [3:0]   beat_empty,
  output logic [127:0] beat_data,
  input  logic         beat_take,
  output logic         clear_close,
  output logic         evt_drop,

  input  logic         scan_en
);

  logic               enable_core;
  logic               hold;
  logic               ack;
  logic [4:0]         read_gray;
  logic               request;
  logic [4:0]         write_gray;
  logic [2:0]         drop_gray;
  logic [15:0]        entry_write;
  logic [134:0]       entry_word;
  logic [15:0]        entry_clock;
  logic [15:0][134:0] entries;
  logic [15:0]        entry_end;

  // Enable source flop for the crossing
  always_ff @(posedge clk_core) begin
    enable_core <= cfg_enable;
  end

  iwb_fifo_write write_side (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_err         (rx_err),
    .rx_empty       (rx_empty),
    .rx_data        (rx_data),
    .enable_core    (enable_core),
    .hold_core      (hold),
    .ack_core       (ack),
    .read_gray_core (read_gray),
    .entry_end      (entry_end),
    .request        (request),
    .write_gray     (write_gray),
    .drop_gray      (drop_gray),
    .entry_write    (entry_write),
    .entry_word     (entry_word),
    .accept_next    (accept_next),
    .fifo_high      (fifo_high)
  );

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================

  for (genvar i = 0; i < 16; i++) begin : entry
    logic [134:0] stored;

    iwb_clock_gate gate (
      .clk     (rx_clk),
      .enable  (entry_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored <= entry_word;
    end

    assign entries[i]   = stored;
    assign entry_end[i] = stored[133] || stored[134];
  end

  iwb_fifo_read read_side (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .request_rx    (request),
    .write_gray_rx (write_gray),
    .drop_gray_rx  (drop_gray),
    .hold          (hold),
    .ack           (ack),
    .read_gray     (read_gray),
    .entries       (entries),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_err      (beat_err),
    .beat_empty    (beat_empty),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .clear_close   (clear_close),
    .evt_drop      (evt_drop)
  );

endmodule
