// ============================================================================
// iwb_cell_out.sv : cell queue, beats, credit and credit-low flag
// ============================================================================

module iwb_cell_out (
  input  logic         clk_core,
  input  logic         core_rst,

  input  logic         close_valid,
  input  logic [511:0] close_data,
  input  logic [27:0]  close_hdr,
  output logic         cell_leave,

  output logic         cell_valid,
  output logic         cell_last,
  output logic [255:0] cell_data,
  output logic [27:0]  cell_hdr,
  input  logic         cell_ready,
  input  logic         credit_ret,

  input  logic [6:0]   cfg_xoff,
  input  logic [6:0]   cfg_xon,
  output logic         credit_low,
  output logic         pause_flag
);

  logic         head_full;
  logic [255:0] head_upper;
  logic         tail_full;
  logic [511:0] tail_data;
  logic [27:0]  tail_hdr;
  logic [6:0]   credit;
  logic         transfer;
  logic         first_beat;
  logic         head_free;
  logic         head_from_close;
  logic         head_from_tail;
  logic         tail_from_close;
  logic         head_full_next;
  logic         cell_last_next;
  logic         credit_zero_next;
  logic         credit_low_next;
  logic         credit_low_last;

  assign transfer   = cell_valid && cell_ready;
  assign first_beat = transfer && !cell_last;
  assign cell_leave = transfer && cell_last;

  // ==========================================================================
  // Queue of two cells
  // ==========================================================================

  // The head refills in the cycle of its cell's second beat, so cells can
  // leave back to back. Its lower half is the output register itself, and
  // the upper half moves down into it with the first beat. The packer closes
  // a cell only when the queue has room for it, so the tail is empty
  // whenever a cell closes and can take every closing cell, which keeps
  // cell_ready off the tail's enables.
  assign head_free       = !head_full || cell_leave;
  assign head_from_close = close_valid && head_free && !tail_full;
  assign head_from_tail  = tail_full && head_free;
  assign tail_from_close = close_valid && !head_from_close;
  assign head_full_next  = head_from_close || head_from_tail || (head_full && !cell_leave);
  assign cell_last_next  = first_beat || (cell_last && !cell_leave);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
      cell_last <= 1'b0;
    end else begin
      head_full <= head_full_next;
      tail_full <= tail_from_close || (tail_full && !head_from_tail);
      cell_last <= cell_last_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_from_close) begin
      cell_data  <= close_data[255:0];
      cell_hdr   <= close_hdr;
    end else if (head_from_tail) begin
      cell_data  <= tail_data[255:0];
      cell_hdr   <= tail_hdr;
    end else if (first_beat) begin
      cell_data  <= head_upper;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_from_close) begin
      head_upper <= close_data[511:256];
    end else if (head_from_tail) begin
      head_upper <= tail_data[511:256];
    end
  end

  always_ff @(posedge clk_core) begin
    if (close_valid) begin
      tail_data <= close_data;
      tail_hdr  <= close_hdr;
    end
  end

  // ==========================================================================
  // Credit
  // ==========================================================================

  // A first beat is offered only with a credit. A first beat needs credit of
  // at least one, so credit - first + return reaches zero in two ways only.
  assign credit_zero_next = !credit_ret && (credit == 7'd0 || (credit == 7'd1 && first_beat));

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= head_full_next && (cell_last_next || !credit_zero_next);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      credit <= 7'd64;
    end else if (first_beat && !credit_ret) begin
      credit <= credit - 7'd1;
    end else if (credit_ret && !first_beat) begin
      credit <= credit + 7'd1;
    end
  end

  always_comb begin
    if (credit <= cfg_xoff) begin
      credit_low_next = 1'b1;
    end else if (credit >= cfg_xon) begin
      credit_low_next = 1'b0;
    end else begin
      credit_low_next = credit_low;
    end
  end

  // A setting of one cycle is shorter than an rx_clk period, so its copy
  // toward rx_clk is held for a second cycle and reaches the pause
  // register. Longer settings are copied as they are.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      credit_low      <= 1'b0;
      credit_low_last <= 1'b0;
      pause_flag      <= 1'b0;
    end else begin
      credit_low      <= credit_low_next;
      credit_low_last <= credit_low;
      pause_flag      <= credit_low_next || (credit_low && !credit_low_last);
    end
  end

endmodule
