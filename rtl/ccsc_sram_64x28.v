// ============================================================================
// ccsc_sram_64x28.v
// Wrapper of the 64x28 tag macro
// ============================================================================

module ccsc_sram_64x28 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [5:0]  addr,
  input  wire [27:0] wr_data,
  output wire [27:0] rd_data
);

  fakeram7_64x28 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
