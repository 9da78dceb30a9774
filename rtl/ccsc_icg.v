// ============================================================================
// ccsc_icg.v
// Integrated clock gate wrapper
// ============================================================================

module ccsc_icg (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
