// ============================================================================
// iwb_fifo_read.sv : receive FIFO read side and clear acknowledge
// ============================================================================

module iwb_fifo_read (
  input  logic              clk_core,
  input  logic              core_rst,

  input  logic              request_rx,
  input  logic [4:0]        write_gray_rx,
  input  logic [2:0]        drop_gray_rx,
  output logic              hold,
  output logic              ack,
  output logic [4:0]        read_gray,

  input  logic [15:0][134:0] entries,

  output logic              beat_valid,
  output logic              beat_sop,
  output logic              beat_eop,
  output logic              beat_err,
  output logic [3:0]        beat_empty,
  output logic [127:0]      beat_data,
  input  logic              beat_take,
  output logic              clear_close,
  output logic              evt_drop
);

  // ==========================================================================
  // Clear acknowledge states
  // ==========================================================================

  localparam logic [2:0] HOLD  = 3'd0;
  localparam logic [2:0] IDLE  = 3'd1;
  localparam logic [2:0] CLEAR = 3'd2;
  localparam logic [2:0] ACK   = 3'd3;
  localparam logic [2:0] RUN   = 3'd4;

  logic [2:0]   state;
  logic [2:0]   state_next;
  logic         request;
  logic [4:0]   write_gray;
  logic [2:0]   drop_gray;
  logic [4:0]   read_pointer;
  logic [4:0]   read_pointer_next;
  logic         empty;
  logic         load;
  logic [134:0] entry;
  logic [2:0]   drop_seen;
  logic [2:0]   drop_seen_binary;

  // Synchronizers
  iwb_sync #(.WIDTH(1)) request_sync (
    .clk (clk_core),
    .d   (request_rx),
    .q   (request)
  );

  iwb_sync #(.WIDTH(8)) pointer_sync (
    .clk (clk_core),
    .d   ({drop_gray_rx, write_gray_rx}),
    .q   ({drop_gray, write_gray})
  );

  // ==========================================================================
  // Clear acknowledge
  // ==========================================================================

  // After a core reset the side first waits for the request to be low, so a
  // request left over from before the reset is never acknowledged. The
  // acknowledge ends only when both rx values read zero.
  always_comb begin
    state_next = state;
    case (state)
      HOLD:    if (!request) state_next = IDLE;
      IDLE:    if (request)  state_next = CLEAR;
      CLEAR:   state_next = ACK;
      ACK:     if (!request && write_gray == 5'd0 && drop_gray == 3'd0) state_next = RUN;
      default: if (request)  state_next = CLEAR;
    endcase
  end

  assign clear_close = state == CLEAR;

  // The acknowledge falls one cycle into a reset, after hold has risen, so
  // the write side never sees it low without the hold behind it.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state <= HOLD;
      hold  <= 1'b1;
      ack   <= ack && !hold;
    end else begin
      state <= state_next;
      hold  <= state_next == HOLD;
      ack   <= state_next == ACK;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  assign empty = read_gray == write_gray;
  assign load  = state == RUN && !empty && (!beat_valid || beat_take);
  assign entry = entries[read_pointer[3:0]];

  always_comb begin
    read_pointer_next = read_pointer;
    if (core_rst || state == CLEAR) begin
      read_pointer_next = 5'd0;
    end else if (load) begin
      read_pointer_next = read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    read_pointer <= read_pointer_next;
    read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || state == CLEAR) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      beat_data  <= entry[127:0];
      beat_empty <= entry[131:128];
      beat_sop   <= entry[132];
      beat_eop   <= entry[133];
      beat_err   <= entry[134];
    end
  end

  // ==========================================================================
  // Drop events
  // ==========================================================================

  // The seen count follows the rx count one step a cycle, so two steps that
  // the synchronizer shows together still give two pulses.
  assign drop_seen_binary = {drop_seen[2], drop_seen[2] ^ drop_seen[1], drop_seen[2] ^ drop_seen[1] ^ drop_seen[0]};

  always_ff @(posedge clk_core) begin
    if (state != RUN) begin
      drop_seen <= drop_gray;
    end else if (drop_seen != drop_gray) begin
      drop_seen <= (drop_seen_binary + 3'd1) ^ ((drop_seen_binary + 3'd1) >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      evt_drop <= 1'b0;
    end else begin
      evt_drop <= state == RUN && drop_seen != drop_gray;
    end
  end

endmodule
