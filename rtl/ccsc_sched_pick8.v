// ============================================================================
// ccsc_sched_pick8.v
// Round-robin pick of one among 8 requests
// ============================================================================

module ccsc_sched_pick8 (
  input  wire [7:0] request,
  input  wire [7:0] above,
  output wire [7:0] grant,
  output wire [7:0] higher,
  output wire       any
);

  // requests above the last grant first, then from the bottom
  wire [7:0] masked_grant;
  wire [7:0] masked_lower;
  wire       masked_any;
  wire [7:0] all_grant;
  wire [7:0] all_lower;

  ccsc_sched_first8 u_masked (
    .request (request & above),
    .grant   (masked_grant),
    .lower   (masked_lower),
    .any     (masked_any)
  );

  ccsc_sched_first8 u_all (
    .request (request),
    .grant   (all_grant),
    .lower   (all_lower),
    .any     (any)
  );

  assign grant = masked_any ? masked_grant : all_grant;
  assign higher = masked_any ? masked_lower : all_lower;

endmodule
