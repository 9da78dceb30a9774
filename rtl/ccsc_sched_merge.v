// ============================================================================
// ccsc_sched_merge.v
// Merge one congestion event into a pending payload
// ============================================================================

module ccsc_sched_merge (
  input  wire [123:0] payload,
  input  wire [3:0]   event_type,
  input  wire [23:0]  event_psn,
  input  wire [15:0]  event_rtt,
  output wire [127:0] merged
);

  wire is_ack;
  wire is_nack;
  wire is_cnp;
  wire is_ecn;
  wire is_rtt;
  wire is_timer;

  assign is_ack = (event_type == 4'd0);
  assign is_nack = (event_type == 4'd1);
  assign is_cnp = (event_type == 4'd2);
  assign is_ecn = (event_type == 4'd3);
  assign is_rtt = (event_type == 4'd4);
  assign is_timer = (event_type == 4'd5);

  // saturating counts
  wire [7:0] event_count;
  wire [7:0] ack_count;
  wire [7:0] ecn_count;
  wire [7:0] cnp_count;
  wire [7:0] rtt_count;

  assign event_count = (payload[95:88] == 8'hFF) ? 8'hFF : payload[95:88] + 8'd1;
  assign ack_count = (payload[87:80] == 8'hFF) ? 8'hFF : payload[87:80] + 8'd1;
  assign ecn_count = (payload[79:72] == 8'hFF) ? 8'hFF : payload[79:72] + 8'd1;
  assign cnp_count = (payload[71:64] == 8'hFF) ? 8'hFF : payload[71:64] + 8'd1;
  assign rtt_count = (payload[39:32] == 8'hFF) ? 8'hFF : payload[39:32] + 8'd1;

  // fields
  assign merged[127:124] = event_type;
  assign merged[123:100] = payload[123:100];
  assign merged[99] = payload[99] | is_timer;
  assign merged[98] = payload[98] | is_ecn;
  assign merged[97] = payload[97] | is_cnp;
  assign merged[96] = payload[96] | is_nack;
  assign merged[95:88] = event_count;
  assign merged[87:80] = is_ack ? ack_count : payload[87:80];
  assign merged[79:72] = is_ecn ? ecn_count : payload[79:72];
  assign merged[71:64] = is_cnp ? cnp_count : payload[71:64];
  assign merged[63:40] = (is_ack | is_nack) ? event_psn : payload[63:40];
  assign merged[39:32] = is_rtt ? rtt_count : payload[39:32];
  assign merged[31:0] = is_rtt ? {16'h0000, event_rtt} : payload[31:0];

endmodule
