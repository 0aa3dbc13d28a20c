// ============================================================================
// fakeram7_64x28.sv : behavioural model of the 64x28 SRAM
// ============================================================================

module fakeram7_64x28 (
  output reg [27:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [27:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [27:0] mem [0:63];

  // rd_out changes only on a read and keeps its last value otherwise, so it
  // carries no unknown after the first read but means nothing until the next.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
