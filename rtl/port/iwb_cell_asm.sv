// ============================================================================
// iwb_cell_asm.sv : cell packing, header and merge wait
// ============================================================================

module iwb_cell_asm #(
  parameter int MERGE_ALIGN = 1
) (
  input  logic         clk_core,
  input  logic         core_rst,

  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_err,
  output logic         beat_take,
  input  logic         clear_close,

  input  logic [6:0]   end_position,
  input  logic         end_fill,
  input  logic         end_cross,
  input  logic [5:0]   next_head,
  input  logic         head_full,
  output logic [5:0]   write_offset,
  output logic         write_beat,

  input  logic [127:0] lane_data,
  input  logic [63:0]  cell_mask,
  input  logic [15:0]  next_mask,

  output logic         close_valid,
  output logic [511:0] close_data,
  output logic [27:0]  close_hdr,
  input  logic         cell_leave,

  input  logic [7:0]   cfg_merge_wait,
  output logic         evt_packet,
  output logic         evt_error,
  output logic         evt_pad
);

  localparam int ALIGN_BITS = $clog2(MERGE_ALIGN);
  localparam int SLOT_BITS  = 6 - ALIGN_BITS;

  // Open cell state
  logic [SLOT_BITS-1:0] offset_slot;
  logic                 packet_open;
  logic                 head;
  logic                 has_end0;
  logic [6:0]           end0_pos;
  logic                 end0_err;
  logic                 waiting;
  logic [7:0]           wait_left;
  logic                 close_pending;
  logic [1:0]           reserved;

  // Step decisions
  logic                 may_close;
  logic                 slot_free;
  logic                 timed_out;
  logic                 abort_word;
  logic                 step;
  logic                 zero_end;
  logic                 data_beat;
  logic                 data_end;
  logic                 end_here;
  logic [6:0]           end_here_pos;
  logic                 end_here_err;
  logic                 end_room;
  logic                 second_end;
  logic                 pad_close;
  logic                 close;
  logic                 pad;
  logic                 head_now;
  logic [19:0]          header;

  // Cell buffer stage
  logic                 close_cell;
  logic                 clearing;
  logic [19:0]          close_header;
  logic [7:0]           seq;
  logic [511:0]         open_cell;
  logic [511:0]         merged;
  logic [127:0]         fresh;

  assign write_offset = 6'(offset_slot) << ALIGN_BITS;

  // ==========================================================================
  // Step decisions
  // ==========================================================================

  // A step that may close a cell needs a free place in the output queue.
  // The test reads registered state alone, so that it does not wait for the
  // end position: a cell closes only at a timeout, at a write offset of 48
  // or more, or at a second end.
  assign may_close  = timed_out
                   || write_offset[5:4] == 2'b11
                   || (has_end0 && (beat_eop || beat_sop || beat_err || close_pending));
  assign slot_free  = reserved != 2'd2 || !may_close;
  assign timed_out  = waiting && wait_left == 8'd0;
  assign abort_word = !beat_sop && !beat_eop && beat_err;
  assign step       = slot_free && !timed_out;
  assign pad_close  = slot_free && timed_out;

  // A start inside an open packet first ends that packet, and is taken in a
  // later cycle.
  assign zero_end   = step && (close_pending ? packet_open
                                             : beat_valid && (abort_word || (beat_sop && packet_open)));
  assign beat_take  = step && !close_pending && beat_valid && !(beat_sop && packet_open);
  assign data_beat  = beat_take && !abort_word;
  assign write_beat = data_beat;
  assign data_end   = data_beat && beat_eop;

  // End in this cell
  assign end_here     = zero_end || (data_end && !end_cross);
  assign end_here_pos = zero_end ? {1'b0, write_offset} : end_position;
  assign end_here_err = zero_end || beat_err;
  assign end_room     = zero_end || !head_full;
  assign second_end   = end_here && has_end0;

  assign close = pad_close
              || second_end
              || (end_here && !end_room)
              || (data_beat && end_fill);
  assign pad   = pad_close || (second_end && end_room);

  // Header of the open cell as it closes
  assign head_now = head || (data_beat && beat_sop && write_offset == 6'd0);

  always_comb begin
    header[19] = head_now;
    header[18] = has_end0 || end_here;
    if (has_end0) begin
      header[17:11] = end0_pos;
      header[10]    = end0_err;
    end else begin
      header[17:11] = end_here ? end_here_pos : 7'd0;
      header[10]    = end_here && end_here_err;
    end
    header[9]   = second_end;
    header[8:2] = second_end ? end_here_pos : 7'd0;
    header[1]   = second_end && end_here_err;
    header[0]   = pad;
  end

  // ==========================================================================
  // Open cell state
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      offset_slot <= '0;
      head        <= 1'b0;
      has_end0    <= 1'b0;
      end0_pos    <= 7'd0;
      end0_err    <= 1'b0;
      waiting     <= 1'b0;
      wait_left   <= 8'd0;
    end else if (close) begin
      offset_slot <= (data_beat && !second_end) ? SLOT_BITS'(next_head >> ALIGN_BITS) : '0;
      head        <= 1'b0;
      if (data_end && end_cross) begin
        has_end0  <= 1'b1;
        end0_pos  <= {1'b0, end_position[5:0]};
        end0_err  <= beat_err;
        waiting   <= 1'b1;
        wait_left <= cfg_merge_wait;
      end else begin
        has_end0  <= 1'b0;
        end0_pos  <= 7'd0;
        end0_err  <= 1'b0;
        waiting   <= 1'b0;
      end
    end else begin
      if (data_beat) begin
        offset_slot <= SLOT_BITS'(next_head >> ALIGN_BITS);
        head        <= head_now;
        waiting     <= 1'b0;
      end
      if (end_here) begin
        has_end0  <= 1'b1;
        end0_pos  <= end_here_pos;
        end0_err  <= end_here_err;
        waiting   <= 1'b1;
        wait_left <= cfg_merge_wait;
      end else if (waiting && !timed_out) begin
        wait_left <= wait_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || zero_end || data_end) begin
      packet_open <= 1'b0;
    end else if (data_beat) begin
      packet_open <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      close_pending <= 1'b0;
    end else if (clear_close) begin
      close_pending <= 1'b1;
    end else if (step) begin
      close_pending <= 1'b0;
    end
  end

  // Cells closed and not yet gone from the output queue
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      reserved <= 2'd0;
    end else if (close && !cell_leave) begin
      reserved <= reserved + 2'd1;
    end else if (!close && cell_leave) begin
      reserved <= reserved - 2'd1;
    end
  end

  // Events
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      evt_packet <= 1'b0;
      evt_error  <= 1'b0;
      evt_pad    <= 1'b0;
    end else begin
      evt_packet <= zero_end || data_end;
      evt_error  <= zero_end || (data_end && beat_err);
      evt_pad    <= close && pad;
    end
  end

  // ==========================================================================
  // Cell buffer
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      close_cell <= 1'b0;
    end else begin
      close_cell <= close;
    end
  end

  always_ff @(posedge clk_core) begin
    close_header <= header;
  end

  // Byte merge: byte b of every lane takes byte b of the rotated beat
  for (genvar p = 0; p < 64; p++) begin : merge
    assign merged[8*p+:8] = cell_mask[p] ? lane_data[8*(p%16)+:8] : open_cell[8*p+:8];
  end

  for (genvar b = 0; b < 16; b++) begin : spill
    assign fresh[8*b+:8] = next_mask[b] ? lane_data[8*b+:8] : 8'd0;
  end

  // A closing cell leaves the bytes that ran past byte 63 in lane 0 and zero
  // elsewhere, so padding and alignment gaps are zero. The reset clears the
  // buffer the same way, one cycle late, which keeps its 512 flops off the
  // reset input.
  always_ff @(posedge clk_core) begin
    clearing <= core_rst;
  end

  always_ff @(posedge clk_core) begin
    if (close_cell || clearing) begin
      open_cell <= {384'd0, fresh};
    end else begin
      open_cell <= merged;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      seq <= 8'd0;
    end else if (close_cell) begin
      seq <= seq + 8'd1;
    end
  end

  assign close_valid = close_cell;
  assign close_data  = merged;
  assign close_hdr   = {seq, close_header};

endmodule
