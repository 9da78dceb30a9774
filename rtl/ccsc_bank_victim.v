// ============================================================================
// ccsc_bank_victim.v
// Victim buffer and write-back beats
// ============================================================================
// Two records in allocation order. An entry is written back in two beats and
// freed by its write response; responses return in order. A newer copy of a
// flow marks the older one stale, so a search finds only the newest.

module ccsc_bank_victim (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // allocation from the look-up stage
  input  wire         alloc,
  input  wire [23:0]  alloc_flow,
  input  wire [255:0] alloc_record,

  // search by a miss
  input  wire [23:0]  search_flow,
  output wire         search_hit,
  output wire [255:0] search_record,

  output wire [1:0]   count,
  output wire         freed,

  // write-back beats
  output reg          wb_valid,
  input  wire         wb_ready,
  output reg          wb_last,
  output reg  [23:0]  wb_flow,
  output reg  [127:0] wb_data,
  input  wire         wb_done
);

  reg [1:0]   entry_valid;
  reg [1:0]   entry_stale;
  reg [23:0]  entry_flow_0;
  reg [23:0]  entry_flow_1;
  reg [255:0] entry_record_0;
  reg [255:0] entry_record_1;

  // pointers with a wrap bit
  reg [1:0] alloc_ptr;
  reg [1:0] send_ptr;
  reg [1:0] free_ptr;
  reg       send_beat;

  assign count = alloc_ptr - free_ptr;
  assign freed = wb_done & (count != 2'd0);

  // search
  wire [1:0] flow_match;

  assign flow_match[0] = entry_valid[0] & ~entry_stale[0] & (entry_flow_0 == search_flow);
  assign flow_match[1] = entry_valid[1] & ~entry_stale[1] & (entry_flow_1 == search_flow);
  assign search_hit = |flow_match;
  assign search_record = flow_match[1] ? entry_record_1 : entry_record_0;

  // allocation and release
  wire [1:0] alloc_here;
  wire [1:0] free_here;
  wire [1:0] older_copy;

  assign alloc_here[0] = alloc & ~alloc_ptr[0];
  assign alloc_here[1] = alloc & alloc_ptr[0];
  assign free_here[0] = freed & ~free_ptr[0];
  assign free_here[1] = freed & free_ptr[0];
  assign older_copy[0] = alloc_here[1] & entry_valid[0] & (entry_flow_0 == alloc_flow);
  assign older_copy[1] = alloc_here[0] & entry_valid[1] & (entry_flow_1 == alloc_flow);

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_stale <= 2'b00;
      alloc_ptr <= 2'd0;
      free_ptr <= 2'd0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (freed) begin
        free_ptr <= free_ptr + 2'd1;
      end
      entry_valid <= (entry_valid & ~free_here) | alloc_here;
      entry_stale <= (entry_stale & ~alloc_here) | older_copy;
    end
  end

  // entry stores, clock-gated
  wire entry_clk_0;
  wire entry_clk_1;

  ccsc_icg u_entry_icg_0 (
    .clk     (clk),
    .enable  (alloc_here[0]),
    .scan_en (scan_en),
    .gclk    (entry_clk_0)
  );

  ccsc_icg u_entry_icg_1 (
    .clk     (clk),
    .enable  (alloc_here[1]),
    .scan_en (scan_en),
    .gclk    (entry_clk_1)
  );

  always @(posedge entry_clk_0) begin
    entry_flow_0 <= alloc_flow;
    entry_record_0 <= alloc_record;
  end

  always @(posedge entry_clk_1) begin
    entry_flow_1 <= alloc_flow;
    entry_record_1 <= alloc_record;
  end

  // Checks only: the reset as seen in the last three cycles, and a flag set
  // once it has been low in four cycles in a row and never cleared. Both
  // start cleared, so the checks wait until the first reset has reached the
  // unit and outlasted the start-up values of the reset flops ahead of it.
  reg  [2:0] chk_rst_low = 3'd0;
  reg        chk_rst_seen = 1'b0;

  always @(posedge clk) begin
    chk_rst_low <= {chk_rst_low[1:0], ~rst_n};
    chk_rst_seen <= chk_rst_seen | (&chk_rst_low & ~rst_n);
  end

  // two writes outstanding at most
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (count != 2'd3);
      assert (!(alloc & (count == 2'd2)));
    end
  end

  // write-back beats, low half first
  wire         beat_load;
  wire [255:0] send_record;
  wire [23:0]  send_flow;

  assign beat_load = (~wb_valid | wb_ready) & (alloc_ptr != send_ptr);
  assign send_record = send_ptr[0] ? entry_record_1 : entry_record_0;
  assign send_flow = send_ptr[0] ? entry_flow_1 : entry_flow_0;

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
      send_ptr <= 2'd0;
      send_beat <= 1'b0;
    end else if (beat_load) begin
      wb_valid <= 1'b1;
      wb_last <= send_beat;
      send_beat <= ~send_beat;
      if (send_beat) begin
        send_ptr <= send_ptr + 2'd1;
      end
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  // beat register behind a clock gate; wb_ready, late from the top's flop,
  // reaches the gate enable and the control flops through one or two gates
  wire beat_clk;

  ccsc_icg u_beat_icg (
    .clk     (clk),
    .enable  (beat_load),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge beat_clk) begin
    wb_flow <= send_flow;
    wb_data <= send_beat ? send_record[255:128] : send_record[127:0];
  end

endmodule
