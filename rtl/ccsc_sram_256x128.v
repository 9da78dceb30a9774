// ============================================================================
// ccsc_sram_256x128.v
// Wrapper of the 256x128 record macro
// ============================================================================

module ccsc_sram_256x128 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wr_data,
  output wire [127:0] rd_data
);

  fakeram_256x128 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
