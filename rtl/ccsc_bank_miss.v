// ============================================================================
// ccsc_bank_miss.v
// Miss buffer: four entries, fills, read requests
// ============================================================================
// An entry that found no victim waits and is retried only after an event that
// can free one (a pin cleared, a fill done, a victim entry freed), so retries
// never hold new operations off for long.

module ccsc_bank_miss (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // launch of fills and replays
  output wire         fill_pending,
  output wire [1:0]   fill_pick,
  output wire         replay_pending,
  output wire [1:0]   replay_pick,
  input  wire         launch_fill,
  input  wire         launch_replay,
  input  wire [1:0]   launch_idx,

  // entry picked for launch
  output wire [23:0]  launch_flow,
  output wire [3:0]   launch_engine,
  output wire [127:0] launch_payload,
  output wire [255:0] launch_record,
  output wire [1:0]   launch_way,
  output wire         launch_err,

  // look-up outcome from the held index
  input  wire         done_valid,
  input  wire [1:0]   done_idx,
  input  wire         alloc_valid,
  input  wire [23:0]  alloc_flow,
  input  wire [3:0]   alloc_engine,
  input  wire [127:0] alloc_payload,
  input  wire         outcome_hit,
  input  wire         outcome_take,
  input  wire [1:0]   outcome_way,
  input  wire         outcome_copy,
  input  wire [255:0] copy_record,
  input  wire         arm,

  // read beats
  input  wire         fill_valid,
  input  wire [1:0]   fill_slot,
  input  wire         fill_last,
  input  wire         fill_err,
  input  wire [127:0] fill_data,

  // read requests
  output reg          mr_valid,
  input  wire         mr_ready,
  output reg  [1:0]   mr_slot,
  output reg  [23:0]  mr_flow,

  output wire         want_next,
  output wire         empty
);

  localparam [2:0] ST_FREE   = 3'd0;
  localparam [2:0] ST_WAIT   = 3'd1;
  localparam [2:0] ST_RDREQ  = 3'd2;
  localparam [2:0] ST_RDWAIT = 3'd3;
  localparam [2:0] ST_FILLED = 3'd4;
  localparam [2:0] ST_REPLAY = 3'd5;
  localparam [2:0] ST_BUSY   = 3'd6;

  function [1:0] first_of;
    input [3:0] mask;
    begin
      if (mask[0]) begin
        first_of = 2'd0;
      end else if (mask[1]) begin
        first_of = 2'd1;
      end else if (mask[2]) begin
        first_of = 2'd2;
      end else if (mask[3]) begin
        first_of = 2'd3;
      end else begin
        first_of = 2'd0;
      end
    end
  endfunction

  reg [2:0]   entry_state   [0:3];
  reg         entry_armed   [0:3];
  reg [1:0]   entry_way     [0:3];
  reg         entry_err     [0:3];

  // clock-gated stores, one slice per entry
  wire [95:0]   entry_flow;
  wire [15:0]   entry_engine;
  wire [511:0]  entry_payload;
  wire [1023:0] entry_record;

  // state masks
  wire [3:0] is_free;
  wire [3:0] is_filled;
  wire [3:0] is_replay;
  wire [3:0] is_retry;
  wire [3:0] is_rdreq;
  wire [1:0] free_pick;
  wire [1:0] rdreq_pick;

  genvar idx;
  generate
    for (idx = 0; idx < 4; idx = idx + 1) begin : g_mask
      assign is_free[idx] = (entry_state[idx] == ST_FREE);
      assign is_filled[idx] = (entry_state[idx] == ST_FILLED);
      assign is_replay[idx] = (entry_state[idx] == ST_REPLAY);
      assign is_retry[idx] = (entry_state[idx] == ST_WAIT) & entry_armed[idx];
      assign is_rdreq[idx] = (entry_state[idx] == ST_RDREQ);
    end
  endgenerate

  assign free_pick = first_of(is_free);
  assign rdreq_pick = first_of(is_rdreq);
  assign fill_pending = |is_filled;
  assign fill_pick = first_of(is_filled);
  assign replay_pending = |(is_replay | is_retry);
  assign replay_pick = (|is_replay) ? first_of(is_replay) : first_of(is_retry);
  assign empty = &is_free;

  // entry read at launch
  assign launch_flow = entry_flow[24*launch_idx +: 24];
  assign launch_engine = entry_engine[4*launch_idx +: 4];
  assign launch_payload = entry_payload[128*launch_idx +: 128];
  assign launch_record = entry_record[256*launch_idx +: 256];
  assign launch_way = entry_way[launch_idx];
  assign launch_err = entry_err[launch_idx];

  // outcome state
  wire [2:0] outcome_state;

  assign outcome_state = outcome_hit ? ST_FREE : (outcome_take ? (outcome_copy ? ST_FILLED : ST_RDREQ) : ST_WAIT);

  // per entry next state
  wire [3:0] want_entry;
  wire       mr_load;

  assign mr_load = ~mr_valid & (|is_rdreq);

  generate
    for (idx = 0; idx < 4; idx = idx + 1) begin : g_entry
      wire       alloc_here;
      wire       result_here;
      wire       launch_here;
      wire       request_here;
      wire       beat_here;
      reg  [2:0] state_next;
      wire       armed_next;

      assign alloc_here = alloc_valid & (free_pick == idx);
      assign result_here = alloc_here | (done_valid & (done_idx == idx));
      assign launch_here = (launch_fill | launch_replay) & (launch_idx == idx);
      assign request_here = mr_load & (rdreq_pick == idx);
      assign beat_here = fill_valid & (fill_slot == idx) & (entry_state[idx] == ST_RDWAIT);

      always @(*) begin
        if (result_here) begin
          state_next = outcome_state;
        end else if (launch_here) begin
          state_next = launch_fill ? ST_REPLAY : ST_BUSY;
        end else if (request_here) begin
          state_next = ST_RDWAIT;
        end else if (beat_here & fill_last) begin
          state_next = ST_FILLED;
        end else begin
          state_next = entry_state[idx];
        end
      end

      // a retry launch clears the flag; any later event sets it again
      assign armed_next = (launch_replay & (launch_idx == idx)) ? 1'b0 : (entry_armed[idx] | arm);

      assign want_entry[idx] = (state_next == ST_FILLED) | (state_next == ST_REPLAY) | ((state_next == ST_WAIT) & armed_next);

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_state[idx] <= ST_FREE;
          entry_armed[idx] <= 1'b0;
        end else begin
          entry_state[idx] <= state_next;
          entry_armed[idx] <= armed_next;
        end
      end

      // stores written at allocation, clock-gated
      wire        alloc_clk;
      reg [23:0]  flow_q;
      reg [3:0]   engine_q;
      reg [127:0] payload_q;

      ccsc_icg u_alloc_icg (
        .clk     (clk),
        .enable  (alloc_here),
        .scan_en (scan_en),
        .gclk    (alloc_clk)
      );

      always @(posedge alloc_clk) begin
        flow_q <= alloc_flow;
        engine_q <= alloc_engine;
        payload_q <= alloc_payload;
      end

      assign entry_flow[24*idx +: 24] = flow_q;
      assign entry_engine[4*idx +: 4] = engine_q;
      assign entry_payload[128*idx +: 128] = payload_q;

      always @(posedge clk) begin
        if (result_here & outcome_take) begin
          entry_way[idx] <= outcome_way;
        end
        if (result_here) begin
          entry_err[idx] <= 1'b0;
        end else if (beat_here) begin
          entry_err[idx] <= entry_err[idx] | fill_err;
        end
      end

      // record halves, clock-gated: a copy from the victim buffer or a beat
      wire        copy_here;
      wire        low_clk;
      wire        high_clk;
      reg [127:0] record_low_q;
      reg [127:0] record_high_q;

      assign copy_here = result_here & outcome_take & outcome_copy;

      ccsc_icg u_low_icg (
        .clk     (clk),
        .enable  (copy_here | (beat_here & ~fill_last)),
        .scan_en (scan_en),
        .gclk    (low_clk)
      );

      ccsc_icg u_high_icg (
        .clk     (clk),
        .enable  (copy_here | (beat_here & fill_last)),
        .scan_en (scan_en),
        .gclk    (high_clk)
      );

      always @(posedge low_clk) begin
        record_low_q <= copy_here ? copy_record[127:0] : fill_data;
      end

      always @(posedge high_clk) begin
        record_high_q <= copy_here ? copy_record[255:128] : fill_data;
      end

      assign entry_record[256*idx +: 256] = {record_high_q, record_low_q};
    end
  endgenerate

  assign want_next = |want_entry;

  // read request register; mr_ready, late from the top's flop, reaches only
  // the valid flop through one gate, since an entry leaves its request state
  // when it is loaded here
  always @(posedge clk) begin
    if (!rst_n) begin
      mr_valid <= 1'b0;
    end else if (mr_valid) begin
      mr_valid <= ~mr_ready;
    end else begin
      mr_valid <= |is_rdreq;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mr_slot <= 2'd0;
    end else if (mr_load) begin
      mr_slot <= rdreq_pick;
    end
  end

  always @(posedge clk) begin
    if (mr_load) begin
      mr_flow <= entry_flow[24*rdreq_pick +: 24];
    end
  end

endmodule
