// ============================================================================
// iwb_fifo_write.sv : receive FIFO write side and clear request
// ============================================================================

module iwb_fifo_write (
  input  logic         rx_clk,
  input  logic         rx_rst,

  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic         rx_err,
  input  logic [3:0]   rx_empty,
  input  logic [127:0] rx_data,

  input  logic         enable_core,
  input  logic         hold_core,
  input  logic         ack_core,
  input  logic [4:0]   read_gray_core,
  input  logic [15:0]  entry_end,

  output logic         request,
  output logic [4:0]   write_gray,
  output logic [2:0]   drop_gray,
  output logic [15:0]  entry_write,
  output logic [134:0] entry_word,
  output logic         accept_next,
  output logic         fifo_high
);

  // ==========================================================================
  // Clear handshake states
  // ==========================================================================

  localparam logic [1:0] WAIT    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;
  localparam logic [1:0] RUN     = 2'd3;

  logic [1:0]   state;
  logic [1:0]   state_next;
  logic         enable;
  logic         hold;
  logic         ack;
  logic [4:0]   read_gray;
  logic [4:0]   read_pointer;
  logic [4:0]   write_pointer;
  logic [4:0]   write_pointer_next;
  logic [2:0]   drop_count;
  logic [2:0]   drop_count_next;
  logic [4:0]   used;
  logic [15:0]  below_write;
  logic [15:0]  below_read;
  logic [15:0]  held;
  logic [4:0]   ends;
  logic         room;
  logic         run;
  logic         gate;
  logic         gate_late;
  logic         live;
  logic         packet_open;
  logic         take_beat;
  logic         abort;
  logic         drop;
  logic         zero;

  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic         in_err;
  logic [3:0]   in_empty;
  logic [127:0] in_data;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Synchronizers
  iwb_sync #(.WIDTH(3)) control_sync (
    .clk (rx_clk),
    .d   ({enable_core, hold_core, ack_core}),
    .q   ({enable, hold, ack})
  );

  iwb_sync #(.WIDTH(5)) read_sync (
    .clk (rx_clk),
    .d   (read_gray_core),
    .q   (read_gray)
  );

  // MAC input registers
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    in_sop   <= rx_sop;
    in_eop   <= rx_eop;
    in_err   <= rx_err;
    in_empty <= rx_empty;
    in_data  <= rx_data;
  end

  // ==========================================================================
  // Clear handshake
  // ==========================================================================

  // A core hold restarts the handshake from any state. Both pointers and the
  // drop count are zeroed only while the acknowledge is seen, when the core
  // reads nothing and waits for all three to read zero.
  always_comb begin
    state_next = state;
    case (state)
      WAIT:    if (!ack) state_next = REQUEST;
      REQUEST: if (ack)  state_next = RELEASE;
      RELEASE: if (!ack) state_next = RUN;
      default: state_next = RUN;
    endcase
    if (hold) begin
      state_next = WAIT;
    end
  end

  assign zero        = ack && (state == WAIT || state == REQUEST);
  assign run         = state == RUN;
  assign accept_next = state_next == RUN && enable;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state     <= WAIT;
      request   <= 1'b0;
      gate      <= 1'b0;
      gate_late <= 1'b0;
    end else begin
      state     <= state_next;
      request   <= state_next == REQUEST;
      gate      <= accept_next;
      gate_late <= gate;
    end
  end

  // ==========================================================================
  // Beat acceptance, overflow and drops
  // ==========================================================================

  // gate_late is the pause gate of the cycle in which the registered beat was
  // at the pins, so a beat is taken exactly when pause was low for it.
  assign read_pointer = gray_to_binary(read_gray);
  assign used         = write_pointer - read_pointer;
  assign room         = used <= 5'd14;
  assign live         = run && gate_late;
  assign take_beat    = live && in_valid && (in_sop || packet_open) && room;
  assign abort        = run && packet_open && (!gate_late || (in_valid && !take_beat));
  assign drop         = live && in_valid && !take_beat;

  // Pause level. Each packet end in the FIFO can hold the read side for a
  // cell of its own, so ends are counted as well as entries. Four ends keep
  // the backlog ahead of a packet that the MAC may still finish to five
  // cells, which drain while it brings about nine beats. After the first
  // cycle that counts 12 entries, two more one-beat packets can come (the
  // pause and input registers), which entries 13 and 14 hold. The read
  // pointer is seen late, so neither count is ever low.
  assign below_write = ~(16'hffff << write_pointer[3:0]);
  assign below_read  = ~(16'hffff << read_pointer[3:0]);
  assign held        = write_pointer[4] == read_pointer[4] ? below_write & ~below_read
                                                           : below_write | ~below_read;

  always_comb begin
    ends = 5'd0;
    for (int i = 0; i < 16; i++) begin
      ends = ends + 5'(held[i] && entry_end[i]);
    end
  end

  assign fifo_high    = used >= 5'd12 || ends >= 5'd4;

  always_ff @(posedge rx_clk) begin
    if (rx_rst || !run || abort) begin
      packet_open <= 1'b0;
    end else if (take_beat) begin
      packet_open <= !in_eop;
    end
  end

  // Entry write
  always_comb begin
    entry_word[127:0]   = in_data;
    entry_word[131:128] = in_eop ? in_empty : 4'd0;
    entry_word[132]     = in_sop && !abort;
    entry_word[133]     = in_eop && !abort;
    entry_word[134]     = (in_err && in_eop) || abort;
  end

  for (genvar i = 0; i < 16; i++) begin : decode
    assign entry_write[i] = (take_beat || abort) && write_pointer[3:0] == 4'(i);
  end

  // ==========================================================================
  // Pointers and drop count
  // ==========================================================================

  // Neither register is reset: rx_rst alone must not move a value that the
  // core side is sampling. The handshake zeroes both.
  always_comb begin
    write_pointer_next = write_pointer;
    drop_count_next    = drop_count;
    if (zero) begin
      write_pointer_next = 5'd0;
      drop_count_next    = 3'd0;
    end else begin
      if (take_beat || abort) begin
        write_pointer_next = write_pointer + 5'd1;
      end
      if (drop) begin
        drop_count_next = drop_count + 3'd1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    write_pointer <= write_pointer_next;
    write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    drop_count    <= drop_count_next;
    drop_gray     <= drop_count_next ^ (drop_count_next >> 1);
  end

endmodule
