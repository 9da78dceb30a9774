// ============================================================================
// ccsc_bank_rtt.v
// Dispatch RTT field: minimum and smoothed gradient
// ============================================================================
// The pairwise minima and the two half sums are registered first, because the
// record arrives about 0.24 ns after the clock from the data macros.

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

  // the pending RTT field is replaced by the record's figures
  wire unused_pending_rtt;

  assign unused_pending_rtt = &in_payload[31:0];

  // record samples, 0 newest
  wire [15:0] sample0;
  wire [15:0] sample1;
  wire [15:0] sample2;
  wire [15:0] sample3;
  wire [15:0] sample4;
  wire [15:0] sample5;
  wire [15:0] sample6;
  wire [15:0] sample7;

  assign sample0 = in_record[79:64];
  assign sample1 = in_record[95:80];
  assign sample2 = in_record[111:96];
  assign sample3 = in_record[127:112];
  assign sample4 = in_record[143:128];
  assign sample5 = in_record[159:144];
  assign sample6 = in_record[175:160];
  assign sample7 = in_record[191:176];

  // first stage: pairwise minima, half sums
  wire [15:0] min_01;
  wire [15:0] min_23;
  wire [15:0] min_45;
  wire [15:0] min_67;
  wire [17:0] sum_newer;
  wire [17:0] sum_older;

  assign min_01 = (sample1 < sample0) ? sample1 : sample0;
  assign min_23 = (sample3 < sample2) ? sample3 : sample2;
  assign min_45 = (sample5 < sample4) ? sample5 : sample4;
  assign min_67 = (sample7 < sample6) ? sample7 : sample6;
  assign sum_newer = {2'b00, sample0} + {2'b00, sample1} + {2'b00, sample2} + {2'b00, sample3};
  assign sum_older = {2'b00, sample4} + {2'b00, sample5} + {2'b00, sample6} + {2'b00, sample7};

  reg         stage_valid;
  reg [3:0]   stage_engine;
  reg [255:0] stage_record;
  reg [127:32] stage_payload;
  reg [15:0]  stage_min_01;
  reg [15:0]  stage_min_23;
  reg [15:0]  stage_min_45;
  reg [15:0]  stage_min_67;
  reg [17:0]  stage_sum_newer;
  reg [17:0]  stage_sum_older;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    stage_engine <= in_engine;
    stage_record <= in_record;
    stage_payload <= in_payload[127:32];
    stage_min_01 <= min_01;
    stage_min_23 <= min_23;
    stage_min_45 <= min_45;
    stage_min_67 <= min_67;
    stage_sum_newer <= sum_newer;
    stage_sum_older <= sum_older;
  end

  // second stage: minimum of eight
  wire [15:0] min_low;
  wire [15:0] min_high;
  wire [15:0] rtt_min;

  assign min_low = (stage_min_23 < stage_min_01) ? stage_min_23 : stage_min_01;
  assign min_high = (stage_min_67 < stage_min_45) ? stage_min_67 : stage_min_45;
  assign rtt_min = (min_high < min_low) ? min_high : min_low;

  // gradient: half-sum difference, arithmetic shift by 4, saturated to 16 bits
  wire signed [18:0] sum_diff;
  wire signed [18:0] diff_shifted;
  wire               diff_fits;
  wire [15:0]        gradient;

  assign sum_diff = $signed({1'b0, stage_sum_newer}) - $signed({1'b0, stage_sum_older});
  assign diff_shifted = sum_diff >>> 4;
  assign diff_fits = (diff_shifted[18:15] == 4'b0000) | (diff_shifted[18:15] == 4'b1111);
  assign gradient = diff_fits ? diff_shifted[15:0] : (diff_shifted[18] ? 16'h8000 : 16'h7fff);

  // result, registered by the dispatch FIFO head
  assign out_valid = stage_valid;
  assign out_engine = stage_engine;
  assign out_data = {stage_record, stage_payload[127:32], rtt_min, gradient};

  assign busy = stage_valid;

endmodule
