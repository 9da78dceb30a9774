// ============================================================================
// ccsc_sched_payload.v
// Pending payload store, merge pipeline and issue read
// ============================================================================
// A committed event walks through two stages: the commit stage (E2 for its
// event), which drives the read address when the merge needs the stored
// payload, and the modify stage, which writes the result one edge later. The
// newest write is held in a register, because the macros return the old word
// for a read at the edge of a write.

module ccsc_sched_payload (
  input  wire         clk,
  input  wire         rst_n,

  // commit from the match stage
  input  wire         commit_valid,
  input  wire         commit_merge,
  input  wire [5:0]   commit_index,
  input  wire [3:0]   commit_type,
  input  wire [23:0]  commit_flow,
  input  wire [23:0]  commit_psn,
  input  wire [15:0]  commit_rtt,

  // issue choice of this cycle and the issue in E3
  input  wire         issue_read,
  input  wire [5:0]   issue_index,
  input  wire         issue_stage_valid,
  input  wire [5:0]   issue_stage_index,

  output wire         merge_read,
  output wire         merge_done,
  output wire         busy,
  output reg  [127:0] issue_payload
);

  // ==========================================================================
  // Commit stage
  // ==========================================================================

  reg         commit_stage_valid;
  reg         commit_stage_merge;
  reg         commit_stage_read;
  reg  [5:0]  commit_stage_index;
  reg  [3:0]  commit_stage_type;
  reg  [23:0] commit_stage_flow;
  reg  [23:0] commit_stage_psn;
  reg  [15:0] commit_stage_rtt;

  // A merge behind a commit of the same flow takes that commit's result from
  // the write register and leaves the read port to the issue.
  wire same_flow;

  assign same_flow = commit_stage_valid & (commit_stage_flow == commit_flow);

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_stage_valid <= 1'b0;
      commit_stage_read <= 1'b0;
    end else begin
      commit_stage_valid <= commit_valid;
      commit_stage_read <= commit_valid & commit_merge & ~same_flow;
    end
  end

  always @(posedge clk) begin
    commit_stage_merge <= commit_merge;
    commit_stage_index <= commit_index;
    commit_stage_type <= commit_type;
    commit_stage_flow <= commit_flow;
    commit_stage_psn <= commit_psn;
    commit_stage_rtt <= commit_rtt;
  end

  assign merge_read = commit_stage_read;

  // A merge committed in the issue cycle of its entry restarts the entry:
  // the issue takes the stored payload, and the event is written as a new
  // payload. Such an event is not counted as a merge.
  wire restart;

  assign restart = issue_stage_valid & commit_stage_valid & commit_stage_merge & (commit_stage_index == issue_stage_index);

  assign merge_done = commit_stage_valid & commit_stage_merge & ~restart;

  // ==========================================================================
  // Payload macros
  // ==========================================================================

  wire         read_enable;
  wire [5:0]   read_address;
  wire [127:0] read_data;
  wire         write_enable;
  wire [5:0]   write_address;
  wire [127:0] write_data;

  // Merge reads first, the issue otherwise. The issue reads as soon as an
  // entry is eligible, because a read without an issue changes nothing.
  assign read_enable = commit_stage_read | issue_read;
  assign read_address = commit_stage_read ? commit_stage_index : issue_index;

  ccsc_rf_64x64 u_payload_low (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[63:0]),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data[63:0])
  );

  ccsc_rf_64x64 u_payload_high (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[127:64]),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data[127:64])
  );

  // ==========================================================================
  // Modify stage
  // ==========================================================================

  reg         modify_valid;
  reg         modify_merge;
  reg         modify_read;
  reg  [5:0]  modify_index;
  reg  [3:0]  modify_type;
  reg  [23:0] modify_flow;
  reg  [23:0] modify_psn;
  reg  [15:0] modify_rtt;

  always @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= commit_stage_valid;
    end
  end

  always @(posedge clk) begin
    modify_merge <= commit_stage_merge & ~restart;
    modify_read <= commit_stage_read & ~restart;
    modify_index <= commit_stage_index;
    modify_type <= commit_stage_type;
    modify_flow <= commit_stage_flow;
    modify_psn <= commit_stage_psn;
    modify_rtt <= commit_stage_rtt;
  end

  // newest write
  reg          last_valid;
  reg  [5:0]   last_index;
  reg  [127:0] last_data;

  // Two merge units: one on the macro output for merges that read, one on
  // the write register or a new entry. Only the second feeds the issue path,
  // because a merge that reads never shares its cycle with an issue read.
  wire [123:0] fresh_payload;
  wire [123:0] forward_base;
  wire [127:0] forward_merged;
  wire [127:0] read_merged;

  assign fresh_payload = {modify_flow, 100'h0};
  assign forward_base = modify_merge ? last_data[123:0] : fresh_payload;

  ccsc_sched_merge u_merge_forward (
    .payload    (forward_base),
    .event_type (modify_type),
    .event_psn  (modify_psn),
    .event_rtt  (modify_rtt),
    .merged     (forward_merged)
  );

  ccsc_sched_merge u_merge_read (
    .payload    (read_data[123:0]),
    .event_type (modify_type),
    .event_psn  (modify_psn),
    .event_rtt  (modify_rtt),
    .merged     (read_merged)
  );

  assign write_enable = modify_valid;
  assign write_address = modify_index;
  assign write_data = modify_read ? read_merged : forward_merged;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= modify_valid;
    end
  end

  always @(posedge clk) begin
    last_index <= modify_index;
    last_data <= write_data;
  end

  // ==========================================================================
  // Issue payload (E4)
  // ==========================================================================

  // The macros miss the write of this edge and the one in flight.
  wire         modify_hit;
  wire         last_hit;
  wire [127:0] issue_base;

  assign modify_hit = modify_valid & (modify_index == issue_stage_index);
  assign last_hit = last_valid & (last_index == issue_stage_index);
  assign issue_base = modify_hit ? forward_merged : (last_hit ? last_data : read_data);

  always @(posedge clk) begin
    issue_payload <= issue_base;
  end

  assign busy = commit_stage_valid | modify_valid;

endmodule
