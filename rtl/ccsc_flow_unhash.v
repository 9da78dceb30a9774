// ============================================================================
// ccsc_flow_unhash.v
// Inverse of the flow ID mix
// ============================================================================

module ccsc_flow_unhash (
  input  wire [23:0] key,
  output wire [23:0] flow
);

  wire [11:0] left_mixed;
  wire [11:0] right_mixed;
  wire [11:0] round_g;
  wire [11:0] left;
  wire [11:0] round_f;
  wire [11:0] right;

  assign left_mixed = key[23:12];
  assign right_mixed = key[11:0];

  // undo second round
  assign round_g = right_mixed ^ {right_mixed[8:0], right_mixed[11:9]} ^ {right_mixed[3:0], right_mixed[11:4]};
  assign left = left_mixed ^ round_g;

  // undo first round
  assign round_f = left ^ {left[6:0], left[11:7]} ^ {left[2:0], left[11:3]};
  assign right = right_mixed ^ round_f;

  assign flow = {left, right};

endmodule
