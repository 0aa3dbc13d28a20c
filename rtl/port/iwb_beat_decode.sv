// ============================================================================
// iwb_beat_decode.sv : beat byte count, end and next head
// ============================================================================

module iwb_beat_decode #(
  parameter int MERGE_ALIGN = 1
) (
  input  logic [5:0]  write_offset,
  input  logic [3:0]  empty,
  output logic [15:0] byte_valid,
  output logic [6:0]  end_position,
  output logic        end_fill,
  output logic        end_cross,
  output logic [5:0]  next_head,
  output logic        head_full
);

  logic [6:0] aligned_end;

  // Valid bytes
  for (genvar i = 0; i < 16; i++) begin : count
    assign byte_valid[i] = 5'(i) + {1'b0, empty} < 5'd16;
  end

  // End position and next head
  assign end_position = {1'b0, write_offset} + 7'd16 - {3'b000, empty};
  assign end_fill     = end_position[6];
  assign end_cross    = end_position[6] && end_position[5:0] != 6'd0;
  assign aligned_end  = (end_position + 7'(MERGE_ALIGN - 1)) & ~7'(MERGE_ALIGN - 1);
  assign next_head    = aligned_end[5:0];
  assign head_full    = aligned_end[6];

endmodule
