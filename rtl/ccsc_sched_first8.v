// ============================================================================
// ccsc_sched_first8.v
// Lowest set bit of 8 requests
// ============================================================================

module ccsc_sched_first8 (
  input  wire [7:0] request,
  output wire [7:0] grant,
  output wire [7:0] lower,
  output wire       any
);

  // lower[k]: some request below bit k
  assign lower[0] = 1'b0;
  assign lower[1] = request[0];
  assign lower[2] = |request[1:0];
  assign lower[3] = |request[2:0];
  assign lower[4] = |request[3:0];
  assign lower[5] = |request[4:0];
  assign lower[6] = |request[5:0];
  assign lower[7] = |request[6:0];

  assign grant = request & ~lower;
  assign any = |request;

endmodule
