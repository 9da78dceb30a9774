// ============================================================================
// ccsc_rf_64x64.v
// Payload register file wrapper, 64 words of 64 bits
// ============================================================================

module ccsc_rf_64x64 (
  input  wire        clk,
  input  wire        rd_en,
  input  wire [5:0]  rd_addr,
  output wire [63:0] rd_data,
  input  wire        wr_en,
  input  wire [5:0]  wr_addr,
  input  wire [63:0] wr_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rd_data),
    .wdata_in  (wr_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
