// ============================================================================
// ccsc_sched_encode64.v
// One-hot to binary index, 64 inputs
// ============================================================================

module ccsc_sched_encode64 (
  input  wire [63:0] onehot,
  output wire [5:0]  index
);

  assign index[0] = |(onehot & 64'hAAAA_AAAA_AAAA_AAAA);
  assign index[1] = |(onehot & 64'hCCCC_CCCC_CCCC_CCCC);
  assign index[2] = |(onehot & 64'hF0F0_F0F0_F0F0_F0F0);
  assign index[3] = |(onehot & 64'hFF00_FF00_FF00_FF00);
  assign index[4] = |(onehot & 64'hFFFF_0000_FFFF_0000);
  assign index[5] = |(onehot & 64'hFFFF_FFFF_0000_0000);

endmodule
