// ============================================================================
// ccsc_sched_encode8.v
// One-hot to binary index, 8 inputs
// ============================================================================

module ccsc_sched_encode8 (
  input  wire [7:0] onehot,
  output wire [2:0] index
);

  assign index[0] = |(onehot & 8'hAA);
  assign index[1] = |(onehot & 8'hCC);
  assign index[2] = |(onehot & 8'hF0);

endmodule
