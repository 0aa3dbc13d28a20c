// ============================================================================
// iwb_rotator.sv : beat rotation to the cell write offset
// ============================================================================

module iwb_rotator #(
  parameter int MERGE_ALIGN = 1
) (
  input  logic         clk_core,
  input  logic [127:0] beat_data,
  input  logic [15:0]  byte_valid,
  input  logic [5:0]   write_offset,
  input  logic         write_beat,
  output logic [127:0] lane_data,
  output logic [63:0]  cell_mask,
  output logic [15:0]  next_mask
);

  localparam int ALIGN_BITS = $clog2(MERGE_ALIGN);

  logic [127:0] rotated_data;
  logic [15:0]  rotated_valid;
  logic [1:0]   lane;
  logic [3:0]   shift;
  logic [63:0]  cell_mask_next;
  logic [15:0]  next_mask_next;

  assign lane  = write_offset[5:4];
  assign shift = write_offset[3:0];

  // ==========================================================================
  // Byte rotation
  // ==========================================================================

  // Byte b of the rotated beat lands on byte b of some lane, so one 16-byte
  // rotation serves all four lanes and the next cell. Offset bits below the
  // merge alignment are always zero and get no stage.
  always_comb begin
    rotated_data  = beat_data;
    rotated_valid = byte_valid;
    for (int k = ALIGN_BITS; k < 4; k++) begin
      if (shift[k]) begin
        rotated_data  = (rotated_data << (8 * 2**k)) | (rotated_data >> (128 - 8 * 2**k));
        rotated_valid = (rotated_valid << 2**k) | (rotated_valid >> (16 - 2**k));
      end
    end
  end

  // ==========================================================================
  // Lane masks
  // ==========================================================================

  // Bytes at or above the shift stay in the offset's lane, the rest wrap into
  // the lane above, or into lane 0 of the next cell from lane 3.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int l = 0; l < 4; l++) begin
        cell_mask_next[16*l+b] = write_beat && rotated_valid[b]
                               && ((lane == 2'(l) && 4'(b) >= shift)
                               || (l > 0 && lane == 2'(l - 1) && 4'(b) < shift));
      end
      next_mask_next[b] = write_beat && rotated_valid[b] && lane == 2'd3 && 4'(b) < shift;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_data <= rotated_data;
    cell_mask <= cell_mask_next;
    next_mask <= next_mask_next;
  end

endmodule
