// ============================================================================
// ccsc_flow_hash.v
// Invertible flow ID mix: bank, set and tag
// ============================================================================
// Two Feistel rounds on 12-bit halves, so ccsc_flow_unhash rebuilds the flow ID
// of a victim from its tag, set and bank.

module ccsc_flow_hash (
  input  wire [23:0] flow,
  output wire [23:0] key
);

  wire [11:0] left;
  wire [11:0] right;
  wire [11:0] round_f;
  wire [11:0] right_mixed;
  wire [11:0] round_g;
  wire [11:0] left_mixed;

  assign left = flow[23:12];
  assign right = flow[11:0];

  // first round
  assign round_f = left ^ {left[6:0], left[11:7]} ^ {left[2:0], left[11:3]};
  assign right_mixed = right ^ round_f;

  // second round
  assign round_g = right_mixed ^ {right_mixed[8:0], right_mixed[11:9]} ^ {right_mixed[3:0], right_mixed[11:4]};
  assign left_mixed = left ^ round_g;

  assign key = {left_mixed, right_mixed};

endmodule
