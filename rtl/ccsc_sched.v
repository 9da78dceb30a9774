// ============================================================================
// ccsc_sched.v
// Scheduler partition: pending table, flow locks, issue
// ============================================================================

module ccsc_sched #(
  parameter PEND_ENTRIES = 64
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         ev_valid,
  input  wire [51:0]  ev_head,
  input  wire [15:0]  ev_rtt,
  output reg  [1:0]   ev_credit,

  output reg          iss_valid,
  output reg  [1:0]   iss_bank,
  output reg  [3:0]   iss_engine,
  output reg  [23:0]  iss_flow,
  output wire [127:0] iss_payload,
  input  wire [3:0]   iss_credit,
  input  wire [3:0]   miss_credit,

  input  wire         rel_valid,
  input  wire [3:0]   rel_engine,

  output reg          stat_merge,
  output reg          idle,

  // verilator lint_off UNUSEDSIGNAL
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [1:0]   scan_out
);

  localparam [63:0] ENTRY_MASK = (PEND_ENTRIES >= 64) ? {64{1'b1}} : ((64'd1 << PEND_ENTRIES) - 64'd1);
  localparam [2:0]  ISS_CREDITS = 3'd2;
  localparam [2:0]  MISS_CREDITS = 3'd4;

  integer entry;
  integer engine;
  integer bank;
  integer group;
  integer other;

  genvar group_index;

  // ==========================================================================
  // E1 input register
  // ==========================================================================

  reg         event_valid;
  reg  [3:0]  event_type;
  reg  [23:0] event_flow;
  reg  [23:0] event_psn;
  reg  [15:0] event_rtt;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid;
    end
  end

  always @(posedge clk) begin
    event_type <= ev_head[51:48];
    event_flow <= ev_head[47:24];
    event_psn <= ev_head[23:0];
    event_rtt <= ev_rtt;
  end

  // verilator lint_off UNUSEDSIGNAL
  wire [23:0] event_key;
  // verilator lint_on UNUSEDSIGNAL
  wire [1:0]  event_bank;

  ccsc_flow_hash u_hash (
    .flow (event_flow),
    .key  (event_key)
  );

  assign event_bank = event_key[1:0];

  // ==========================================================================
  // Pending table and locks
  // ==========================================================================

  // entry_ready: valid and not blocked on a lock, so issuable but for credits
  reg  [63:0] entry_valid;
  reg  [63:0] entry_ready;
  reg  [23:0] entry_flow [0:63];
  reg  [1:0]  entry_bank [0:63];
  reg  [3:0]  entry_lock [0:63];

  reg  [15:0] lock_busy;
  reg  [23:0] lock_flow [0:15];

  // release of this cycle
  reg  [15:0] release_now;

  always @(*) begin
    for (engine = 0; engine < 16; engine = engine + 1) begin
      release_now[engine] = rel_valid & (rel_engine == engine[3:0]);
    end
  end

  // ==========================================================================
  // Match (E1 -> E2)
  // ==========================================================================

  reg  [63:0] entry_hit;
  reg  [15:0] lock_match;

  always @(*) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      entry_hit[entry] = entry_valid[entry] & (entry_flow[entry] == event_flow);
    end
  end

  always @(*) begin
    for (engine = 0; engine < 16; engine = engine + 1) begin
      lock_match[engine] = lock_busy[engine] & (lock_flow[engine] == event_flow);
    end
  end

  wire       hit_any;
  wire       lock_match_any;
  wire [5:0] hit_index;
  wire [3:0] lock_match_index;

  assign hit_any = |entry_hit;
  assign lock_match_any = |lock_match;

  ccsc_sched_encode64 u_hit_encode (
    .onehot (entry_hit),
    .index  (hit_index)
  );

  ccsc_sched_encode16 u_lock_encode (
    .onehot (lock_match),
    .index  (lock_match_index)
  );

  // The match sees the locks after this cycle's release. The release is
  // compared with the matched lock's index alone, to keep the input shallow.
  wire lock_hit_any;

  assign lock_hit_any = lock_match_any & ~(rel_valid & (rel_engine == lock_match_index));

  // free entry for an allocation
  wire [63:0] free_grant;
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] free_lower;
  // verilator lint_on UNUSEDSIGNAL
  wire        free_any;
  wire [5:0]  free_index;

  ccsc_sched_first64 u_free_first (
    .request (~entry_valid & ENTRY_MASK),
    .grant   (free_grant),
    .lower   (free_lower),
    .any     (free_any)
  );

  ccsc_sched_encode64 u_free_encode (
    .onehot (free_grant),
    .index  (free_index)
  );

  wire allocate;

  assign allocate = event_valid & ~hit_any;

  // ==========================================================================
  // Entry pick (E2 -> E3)
  // ==========================================================================

  // bank_ok: issue and miss credit for each bank, computed a cycle ahead.
  // Each group of 8 entries has its own copy, to keep the fan-out low.
  reg  [3:0]  bank_ok [0:7];
  reg  [63:0] eligible;

  always @(*) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      eligible[entry] = entry_ready[entry] & bank_ok[entry / 8][entry_bank[entry]];
    end
  end

  // Two-level round robin: a pick inside each group of 8 entries and a pick
  // among the groups, both with their own pointer.
  reg  [7:0]  group_above;
  reg  [7:0]  local_above [0:7];
  wire [7:0]  group_request;
  wire [7:0]  group_grant;
  wire [7:0]  group_higher;
  wire        issue_any;
  wire [7:0]  local_grant [0:7];
  wire [7:0]  local_higher [0:7];
  wire [23:0] local_flow [0:7];
  wire [1:0]  local_bank [0:7];
  wire [2:0]  local_index [0:7];

  generate
    for (group_index = 0; group_index < 8; group_index = group_index + 1) begin : gen_group
      wire [7:0] request;
      // verilator lint_off UNUSEDSIGNAL
      wire       request_any;
      // verilator lint_on UNUSEDSIGNAL
      reg  [23:0] flow;
      reg  [1:0]  bank_select;
      integer     slot;

      assign request = eligible[8 * group_index +: 8];
      assign group_request[group_index] = |request;

      ccsc_sched_pick8 u_local_pick (
        .request (request),
        .above   (local_above[group_index]),
        .grant   (local_grant[group_index]),
        .higher  (local_higher[group_index]),
        .any     (request_any)
      );

      ccsc_sched_encode8 u_local_encode (
        .onehot (local_grant[group_index]),
        .index  (local_index[group_index])
      );

      // flow and bank of the group's pick, one-hot select
      always @(*) begin
        flow = 24'h000000;
        bank_select = 2'b00;
        for (slot = 0; slot < 8; slot = slot + 1) begin
          flow = flow | (entry_flow[8 * group_index + slot] & {24{local_grant[group_index][slot]}});
          bank_select = bank_select | (entry_bank[8 * group_index + slot] & {2{local_grant[group_index][slot]}});
        end
      end

      assign local_flow[group_index] = flow;
      assign local_bank[group_index] = bank_select;
    end
  endgenerate

  ccsc_sched_pick8 u_group_pick (
    .request (group_request),
    .above   (group_above),
    .grant   (group_grant),
    .higher  (group_higher),
    .any     (issue_any)
  );

  wire [2:0] group_number;

  ccsc_sched_encode8 u_group_encode (
    .onehot (group_grant),
    .index  (group_number)
  );

  reg  [63:0] issue_pick;
  reg  [23:0] issue_flow;
  reg  [1:0]  issue_bank;
  reg  [2:0]  issue_slot;

  always @(*) begin
    issue_flow = 24'h000000;
    issue_bank = 2'b00;
    issue_slot = 3'b000;
    for (group = 0; group < 8; group = group + 1) begin
      issue_pick[8 * group +: 8] = local_grant[group] & {8{group_grant[group]}};
      issue_flow = issue_flow | (local_flow[group] & {24{group_grant[group]}});
      issue_bank = issue_bank | (local_bank[group] & {2{group_grant[group]}});
      issue_slot = issue_slot | (local_index[group] & {3{group_grant[group]}});
    end
  end

  wire [5:0] issue_index;

  assign issue_index = {group_number, issue_slot};

  // ==========================================================================
  // Engine pick
  // ==========================================================================

  // Free engines wait in a queue in the order of their release, so the
  // engine of the next issue is read from flops. The engine released in
  // this cycle is taken straight from rel_engine when the queue is empty,
  // so the release input passes a single multiplexer.
  reg  [3:0]  free_engine [0:15];
  reg  [3:0]  free_head;
  reg  [3:0]  free_tail;
  reg  [4:0]  free_count;
  reg         free_nonempty;

  wire [15:0] engine_pick;
  wire [3:0]  engine_index;
  wire        engine_any;
  wire [3:0]  head_engine;

  assign head_engine = free_engine[free_head];
  assign engine_index = free_nonempty ? head_engine : rel_engine;
  assign engine_any = free_nonempty | rel_valid;

  genvar engine_number;

  generate
    for (engine_number = 0; engine_number < 16; engine_number = engine_number + 1) begin : gen_engine_pick
      assign engine_pick[engine_number] = free_nonempty ? (head_engine == engine_number) : release_now[engine_number];
    end
  endgenerate

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  reg         issue_stage_valid;
  reg  [5:0]  issue_stage_index;
  reg  [1:0]  issue_stage_bank;
  reg  [3:0]  issue_stage_engine;
  reg  [23:0] issue_stage_flow;

  // A merge that reads the payload takes the read port first. The issue
  // waits, and while it waits the table credits are held back.
  wire merge_read;
  wire issue_want;
  wire issue_fire;

  assign issue_want = issue_any & engine_any;
  assign issue_fire = issue_want & ~merge_read;

  // An event that merges into the entry issued in the same cycle restarts
  // the entry: it stays valid with the event alone, blocked on the lock
  // that the issue takes.
  reg  [63:0] issued;
  reg  [63:0] restart;

  always @(*) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      issued[entry] = issue_pick[entry] & issue_fire;
      restart[entry] = issued[entry] & event_valid & entry_hit[entry];
    end
  end

  // ==========================================================================
  // Table update (E2 for events, E3 for issues)
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 64'h0;
    end else begin
      entry_valid <= (entry_valid & ~(issued & ~restart)) | (free_grant & {64{allocate}});
    end
  end

  // New entries start ready unless their flow holds a lock. A blocked entry
  // turns ready on the release of its lock, also when both fall in one cycle.
  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      if (!rst_n) begin
        entry_ready[entry] <= 1'b0;
      end else if (allocate & free_grant[entry]) begin
        entry_ready[entry] <= ~lock_hit_any;
      end else if (issued[entry]) begin
        entry_ready[entry] <= 1'b0;
      end else if (entry_valid[entry] & rel_valid & (entry_lock[entry] == rel_engine)) begin
        entry_ready[entry] <= 1'b1;
      end
    end
  end

  // Fields of a free entry may be written by an event that merges: the
  // entry stays invalid, so the match result is kept off these enables.
  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      if (event_valid & free_grant[entry]) begin
        entry_flow[entry] <= event_flow;
        entry_bank[entry] <= event_bank;
      end
    end
  end

  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      if (event_valid & free_grant[entry]) begin
        entry_lock[entry] <= lock_match_index;
      end else if (restart[entry]) begin
        entry_lock[entry] <= engine_index;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lock_busy <= 16'h0000;
    end else begin
      lock_busy <= (lock_busy & ~release_now) | (engine_pick & {16{issue_fire}});
    end
  end

  // Every free engine takes the flow of the pick, so the write enable does
  // not wait for the decision. Only the engine that is taken keeps it.
  always @(posedge clk) begin
    for (engine = 0; engine < 16; engine = engine + 1) begin
      if (~lock_busy[engine] | release_now[engine]) begin
        lock_flow[engine] <= issue_flow;
      end
    end
  end

  // round-robin pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      group_above <= 8'h00;
    end else if (issue_fire) begin
      group_above <= group_higher;
    end
  end

  always @(posedge clk) begin
    for (group = 0; group < 8; group = group + 1) begin
      if (!rst_n) begin
        local_above[group] <= 8'h00;
      end else if (issue_fire & group_grant[group]) begin
        local_above[group] <= local_higher[group];
      end
    end
  end

  // free engine queue
  wire free_pop;
  wire free_push;

  assign free_pop = issue_fire & free_nonempty;
  assign free_push = rel_valid & ~(issue_fire & ~free_nonempty);

  always @(posedge clk) begin
    for (engine = 0; engine < 16; engine = engine + 1) begin
      if (!rst_n) begin
        free_engine[engine] <= engine[3:0];
      end else if (free_push & (free_tail == engine[3:0])) begin
        free_engine[engine] <= rel_engine;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_head <= 4'h0;
      free_tail <= 4'h0;
      free_count <= 5'd16;
      free_nonempty <= 1'b1;
    end else begin
      free_head <= free_head + {3'b000, free_pop};
      free_tail <= free_tail + {3'b000, free_push};
      free_count <= free_count + {4'h0, free_push} - {4'h0, free_pop};
      free_nonempty <= free_push | (free_count > 5'd1) | ((free_count == 5'd1) & ~free_pop);
    end
  end

  // ==========================================================================
  // Payload store
  // ==========================================================================

  wire payload_busy;
  wire merge_done;

  ccsc_sched_payload u_payload (
    .clk               (clk),
    .rst_n             (rst_n),
    .commit_valid      (event_valid),
    .commit_merge      (hit_any),
    .commit_index      (hit_any ? hit_index : free_index),
    .commit_type       (event_type),
    .commit_flow       (event_flow),
    .commit_psn        (event_psn),
    .commit_rtt        (event_rtt),
    .issue_read        (issue_any),
    .issue_index       (issue_index),
    .issue_stage_valid (issue_stage_valid),
    .issue_stage_index (issue_stage_index),
    .merge_read        (merge_read),
    .merge_done        (merge_done),
    .busy              (payload_busy),
    .issue_payload     (iss_payload)
  );

  // ==========================================================================
  // E3 issue register and E4 output register
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_stage_valid <= 1'b0;
    end else begin
      issue_stage_valid <= issue_fire;
    end
  end

  always @(posedge clk) begin
    issue_stage_index <= issue_index;
    issue_stage_bank <= issue_bank;
    issue_stage_engine <= engine_index;
    issue_stage_flow <= issue_flow;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue_stage_valid;
    end
  end

  always @(posedge clk) begin
    iss_bank <= issue_stage_bank;
    iss_engine <= issue_stage_engine;
    iss_flow <= issue_stage_flow;
  end

  // ==========================================================================
  // Bank credits
  // ==========================================================================

  // The counts hold the credits left after every issue decided so far. The
  // next bank_ok is prepared for both outcomes of this cycle's issue, and
  // the issue's bank only selects.
  reg  [2:0] iss_count [0:3];
  reg  [2:0] miss_count [0:3];
  reg  [3:0] iss_credit_in;
  reg  [3:0] miss_credit_in;
  reg  [2:0] iss_total [0:3];
  reg  [2:0] miss_total [0:3];
  reg  [3:0] bank_ok_keep;
  reg  [3:0] bank_ok_take;
  reg  [3:0] bank_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      iss_credit_in <= 4'h0;
      miss_credit_in <= 4'h0;
    end else begin
      iss_credit_in <= iss_credit;
      miss_credit_in <= miss_credit;
    end
  end

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      iss_total[bank] = iss_count[bank] + {2'b00, iss_credit_in[bank]};
      miss_total[bank] = miss_count[bank] + {2'b00, miss_credit_in[bank]};
      bank_ok_keep[bank] = (iss_total[bank] != 3'd0) & (miss_total[bank] != 3'd0);
      bank_ok_take[bank] = (iss_total[bank] > 3'd1) & (miss_total[bank] > 3'd1);
      bank_taken[bank] = issue_fire & (issue_bank == bank[1:0]);
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (!rst_n) begin
        iss_count[bank] <= ISS_CREDITS;
        miss_count[bank] <= MISS_CREDITS;
      end else begin
        iss_count[bank] <= iss_total[bank] - {2'b00, bank_taken[bank]};
        miss_count[bank] <= miss_total[bank] - {2'b00, bank_taken[bank]};
      end
    end
  end

  always @(posedge clk) begin
    for (group = 0; group < 8; group = group + 1) begin
      if (!rst_n) begin
        bank_ok[group] <= 4'hF;
      end else begin
        bank_ok[group] <= (bank_taken & bank_ok_take) | (~bank_taken & bank_ok_keep);
      end
    end
  end

  // ==========================================================================
  // Table credits
  // ==========================================================================

  // A merge's credit leaves in ev_credit after its commit stage, an issue's
  // after E4. While a merge read keeps a wanted issue off the read port,
  // every credit is held back. The event stream then stops once the top has
  // spent the credits it holds, and the issue gets the port.
  reg        issue_starved;
  reg  [6:0] credit_owed;
  reg  [6:0] credit_total;
  reg  [1:0] credit_return;

  always @(posedge clk) begin
    if (!rst_n) begin
      stat_merge <= 1'b0;
      issue_starved <= 1'b0;
    end else begin
      stat_merge <= merge_done;
      issue_starved <= issue_want & merge_read;
    end
  end

  always @(*) begin
    credit_total = credit_owed + {6'h00, stat_merge} + {6'h00, issue_stage_valid};
    if (issue_starved) begin
      credit_return = 2'd0;
    end else if (credit_total >= 7'd2) begin
      credit_return = 2'd2;
    end else begin
      credit_return = credit_total[1:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 7'h00;
      ev_credit <= 2'd0;
    end else begin
      credit_owed <= credit_total - {5'h00, credit_return};
      ev_credit <= credit_return;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~ev_valid & ~event_valid & ~payload_busy & ~stat_merge & ~issue_stage_valid & ~iss_valid & ~(|entry_valid) & ~(|lock_busy) & (credit_owed == 7'h00);
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  function [4:0] free_engines;
    input [15:0] busy;
    integer position;
    begin
      free_engines = 5'd0;
      for (position = 0; position < 16; position = position + 1) begin
        free_engines = free_engines + {4'h0, ~busy[position]};
      end
    end
  endfunction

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

  // DR-02: an allocation always finds a free entry
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!allocate || free_any);
    end
  end

  // DR-03: a blocked entry waits on the lock that holds its flow
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        assert (!entry_valid[entry] || entry_ready[entry] || (lock_busy[entry_lock[entry]] && (lock_flow[entry_lock[entry]] == entry_flow[entry])));
      end
    end
  end

  // a lock is taken only when free, and a flow holds at most one lock
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!issue_fire || !lock_busy[engine_index] || release_now[engine_index]);
      for (engine = 0; engine < 16; engine = engine + 1) begin
        assert (!issue_fire || !lock_busy[engine] || release_now[engine] || (lock_flow[engine] != issue_flow));
      end
    end
  end

  // a release names a taken lock, and the free queue holds every free engine
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!rel_valid || lock_busy[rel_engine]);
      assert (free_count == free_engines(lock_busy));
      assert (free_nonempty == (free_count != 5'd0));
    end
  end

  // credits within their maximum, and spent only where available
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      for (bank = 0; bank < 4; bank = bank + 1) begin
        assert (iss_count[bank] <= ISS_CREDITS);
        assert (miss_count[bank] <= MISS_CREDITS);
        assert (!bank_taken[bank] || ((iss_total[bank] != 3'd0) && (miss_total[bank] != 3'd0)));
      end
    end
  end

  // one entry per flow
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      for (entry = 0; entry < 63; entry = entry + 1) begin
        for (other = entry + 1; other < 64; other = other + 1) begin
          assert (!entry_valid[entry] || !entry_valid[other] || (entry_flow[entry] != entry_flow[other]));
        end
      end
    end
  end

endmodule
