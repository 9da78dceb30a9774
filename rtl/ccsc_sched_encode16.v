// ============================================================================
// ccsc_sched_encode16.v
// One-hot to binary index, 16 inputs
// ============================================================================

module ccsc_sched_encode16 (
  input  wire [15:0] onehot,
  output wire [3:0]  index
);

  assign index[0] = |(onehot & 16'hAAAA);
  assign index[1] = |(onehot & 16'hCCCC);
  assign index[2] = |(onehot & 16'hF0F0);
  assign index[3] = |(onehot & 16'hFF00);

endmodule
