// ============================================================================
// ccsc_bank_rtt.v
// Dispatch RTT field: newest raw sample
// ============================================================================

module ccsc_bank_rtt (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [3:0]   in_engine,
  input  wire [255:0] in_record,
  input  wire [127:0] in_payload,
  output wire         out_valid,
  output wire [3:0]   out_engine,
  output wire [383:0] out_data,
  output wire         busy
);

  // the base revision adds no stage, so clock and reset stay unloaded
  wire unused_clock_reset;

  assign unused_clock_reset = clk & rst_n;

  wire        sample_seen;
  wire [31:0] rtt_field;

  // newest merged sample, else record sample 0
  assign sample_seen = |in_payload[39:32];
  assign rtt_field = sample_seen ? in_payload[31:0] : {16'h0000, in_record[79:64]};

  assign out_valid = in_valid;
  assign out_engine = in_engine;
  assign out_data = {in_record, in_payload[127:32], rtt_field};
  assign busy = 1'b0;

endmodule
