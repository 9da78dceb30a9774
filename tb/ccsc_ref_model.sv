// ============================================================================
// ccsc_ref_model.sv
// Transaction-level reference model and scoreboard
// ============================================================================

`timescale 1ns/1ps

// Watches the ports only. Dispatches of one flow take its accepted events in
// order: each dispatch carries the next n of them (n is its event count, so
// the merge grouping that timing decides is read from the payload and then
// checked field by field). The record of a dispatch is the flow's last
// accepted return, or the context memory's record when none is cached.

module ccsc_ref_model (
  input  wire          clk,
  input  wire          aclk,
  input  wire          rst_n,
  input  longint       cyc,

  input  wire          evt_valid,
  input  wire          evt_ready,
  input  wire  [127:0] evt_data,
  input  wire          ret_valid,
  input  wire  [3:0]   ret_engine,
  input  wire  [255:0] ret_data,
  input  wire          ret_credit,
  input  wire          disp_valid,
  input  wire  [3:0]   disp_engine,
  input  wire  [383:0] disp_data,
  input  wire          rate_valid,
  input  wire  [63:0]  rate_data,

  input  wire          ar_note,
  input  wire  [39:0]  ar_note_addr,
  input  wire          rd_note,
  input  wire  [39:0]  rd_note_addr,
  input  wire  [255:0] rd_note_data,
  input  wire          rd_note_err,
  input  wire          aw_note,
  input  wire  [39:0]  aw_note_addr,
  input  wire          wr_note,
  input  wire  [39:0]  wr_note_addr,
  input  wire  [255:0] wr_note_data,
  input  wire          wr_note_err
);

  import ccsc_tb_pkg::*;

  localparam int HIST_DEPTH = 16;

  bit final_rev = 0;
  int errors = 0;

  // flows with accepted, undispatched events
  ccsc_flow_state flows [logic [23:0]];
  longint pending_total = 0;

  // engines as the ports show them
  bit          eng_busy [ENGINES];
  logic [23:0] eng_flow [ENGINES];
  logic [34:0] eng_key [ENGINES];

  // records by 32-byte address: newest known value where it differs from memory
  logic [255:0] truth [logic [34:0]];
  bit           truth_err [logic [34:0]];
  logic [255:0] alt [logic [34:0]];
  logic [255:0] mirror [logic [34:0]];
  logic [255:0] hist [logic [38:0]];
  int           hist_n [logic [34:0]];
  bit           fetched [logic [34:0]];

  // registers and drain epochs
  logic [31:0] reg_base_lo = 0;
  logic [31:0] reg_base_hi = 0;
  logic [39:0] epoch_base [int];
  longint      epoch_events [int];
  int          latest_epoch = 0;
  int          active_epoch = 0;
  logic [39:0] cur_base = 0;

  // expected outputs
  logic [63:0] rate_exp [$];
  logic [63:0] cfg_exp [$];
  logic [63:0] cfg_mask [$];
  int          cfg_epoch [$];
  int          cfg_mode [logic [7:0]];
  logic [31:0] cfg_value [logic [7:0]];

  // counts since reset
  longint cnt_events = 0;
  longint cnt_dispatches = 0;
  longint cnt_returns = 0;
  longint cnt_ret_drops = 0;
  longint cnt_cfg_err = 0;
  longint cnt_bad_event = 0;
  longint cnt_ar = 0;
  longint cnt_aw = 0;
  longint cnt_wr = 0;
  longint cnt_rd_err = 0;
  longint cnt_wr_err = 0;

  // what was checked, over the whole run
  longint seen_dispatches = 0;
  longint seen_groups_merged = 0;
  longint seen_largest_group = 0;
  longint seen_returns = 0;
  longint seen_drops = 0;
  longint seen_rates = 0;
  longint seen_cfg = 0;
  longint seen_invalid = 0;
  longint seen_uncertain = 0;
  longint seen_drains = 0;
  longint seen_flushed_records = 0;
  longint seen_reads = 0;
  longint seen_writes = 0;
  longint seen_saturated = 0;

  // latency of uncontended hits, when the bench asks for it
  // recent fills, to name the source of a wrong record
  logic [255:0] recent_data [$];
  logic [39:0]  recent_addr [$];

  bit     measure_latency = 0;
  longint latency_max = 0;
  longint latency_count = 0;

  bit verbose = 0;
  bit in_reset = 0;
  int held_low = 0;
  int printed = 0;

  task automatic fail(input string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR %0.3f ns cycle %0d [model] %s", $realtime, cyc, text);
      printed++;
    end
  endtask

  function automatic logic [255:0] memory_record(input logic [34:0] key);
    if (mirror.exists(key)) begin
      return mirror[key];
    end
    return init_record({key, 5'h0});
  endfunction

  function automatic logic [255:0] expected_record(input logic [34:0] key);
    if (truth.exists(key)) begin
      return truth[key];
    end
    return memory_record(key);
  endfunction

  function automatic logic [34:0] flow_key(input logic [23:0] flow, input logic [39:0] base);
    logic [39:0] addr;
    addr = base + {11'h0, flow, 5'h0};
    return addr[39:5];
  endfunction

  function automatic bit in_table(input logic [39:0] addr, input logic [39:0] base, output logic [23:0] flow);
    logic [39:0] offset;
    offset = addr - base;
    flow = offset[28:5];
    return offset[39:29] == 11'h0 && offset[4:0] == 5'h0;
  endfunction

  task automatic remember(input logic [34:0] key, input logic [255:0] record);
    int n;
    n = hist_n.exists(key) ? hist_n[key] : 0;
    hist[{key, 4'(n % HIST_DEPTH)}] = record;
    hist_n[key] = n + 1;
  endtask

  function automatic bit was_returned(input logic [34:0] key, input logic [255:0] record);
    int n;
    if (!hist_n.exists(key)) begin
      return 0;
    end
    n = hist_n[key] < HIST_DEPTH ? hist_n[key] : HIST_DEPTH;
    for (int i = 0; i < n; i++) begin
      if (hist[{key, 4'(i)}] == record) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int busy_engines();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      count += eng_busy[e];
    end
    return count;
  endfunction

  function automatic logic [15:0] busy_mask();
    logic [15:0] mask;
    for (int e = 0; e < ENGINES; e++) begin
      mask[e] = eng_busy[e];
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic reset_model();
    flows.delete();
    pending_total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      eng_busy[e] = 0;
    end
    // the cache is lost; memory keeps what landed
    truth.delete();
    truth_err.delete();
    alt.delete();
    hist.delete();
    hist_n.delete();
    fetched.delete();
    reg_base_lo = 0;
    reg_base_hi = 0;
    epoch_base.delete();
    epoch_events.delete();
    latest_epoch = 0;
    active_epoch = 0;
    epoch_base[0] = 40'h0;
    epoch_events[0] = 0;
    cur_base = 0;
    rate_exp.delete();
    cfg_exp.delete();
    cfg_mask.delete();
    cfg_epoch.delete();
    cnt_events = 0;
    cnt_dispatches = 0;
    cnt_returns = 0;
    cnt_ret_drops = 0;
    cnt_cfg_err = 0;
    cnt_bad_event = 0;
    cnt_ar = 0;
    cnt_aw = 0;
    cnt_wr = 0;
    cnt_rd_err = 0;
    cnt_wr_err = 0;
  endtask

  initial begin
    verbose = $test$plusargs("verbose");
    reset_model();
  end

  // --------------------------------------------------------------------------
  // Drain epochs: a base write or a flush separates the events before it from
  // those after it. The first sign of work on a later event must find the
  // earlier work done and every returned record in memory.
  // --------------------------------------------------------------------------

  task automatic need_epoch(input int epoch, input string what);
    while (active_epoch < epoch) begin
      int stale;
      if (epoch_events[active_epoch] > 0) begin
        fail($sformatf("%s of an event behind a config write, with %0d earlier events not dispatched",
                       what, epoch_events[active_epoch]));
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_busy[e]) begin
          fail($sformatf("%s of an event behind a config write, while engine %0d holds flow %h", what, e, eng_flow[e]));
        end
      end
      if (cnt_aw != cnt_wr) begin
        fail($sformatf("%s of an event behind a config write, with %0d AXI writes unacknowledged", what, cnt_aw - cnt_wr));
      end
      stale = 0;
      foreach (truth[key]) begin
        if (!truth_err.exists(key) && !alt.exists(key)) begin
          seen_flushed_records++;
          if (memory_record(key) != truth[key]) begin
            stale++;
            if (stale <= 4) begin
              fail($sformatf("after the drain and flush, memory at %h holds %h, not the returned record %h",
                             {key, 5'h0}, memory_record(key), truth[key]));
            end
          end
        end
      end
      truth.delete();
      truth_err.delete();
      alt.delete();
      fetched.delete();
      active_epoch++;
      cur_base = epoch_base[active_epoch];
      seen_drains++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  task automatic accept_congestion(input logic [127:0] data);
    logic [23:0] flow;
    flow = data[123:100];
    if (!flows.exists(flow)) begin
      flows[flow] = new();
    end
    flows[flow].events.push_back(data);
    flows[flow].accepted_at.push_back(cyc);
    flows[flow].epochs.push_back(latest_epoch);
    epoch_events[latest_epoch]++;
    pending_total++;
    cnt_events++;
  endtask

  task automatic new_epoch();
    latest_epoch++;
    epoch_base[latest_epoch] = {reg_base_hi[7:0], reg_base_lo[31:5], 5'h0};
    epoch_events[latest_epoch] = 0;
  endtask

  task automatic accept_cfg_write(input logic [127:0] data);
    logic [7:0] addr;
    addr = data[115:108];
    case (addr)
      R_CTRL: begin
        if (data[0]) begin
          new_epoch();
        end
      end
      R_BASE_LO: begin
        reg_base_lo = {data[31:5], 5'h0};
        new_epoch();
      end
      R_BASE_HI: begin
        reg_base_hi = {24'h0, data[7:0]};
        new_epoch();
      end
      default: begin
        // read-only and unmapped addresses
        cnt_cfg_err++;
      end
    endcase
  endtask

  function automatic bit mapped(input logic [7:0] addr);
    return addr <= R_STATUS || (addr >= R_EVENTS && addr <= R_BAD_EVENT);
  endfunction

  function automatic logic [31:0] model_counter(input logic [7:0] addr);
    case (addr)
      R_EVENTS:     return cnt_events[31:0];
      R_MERGES:     return cnt_events[31:0] - cnt_dispatches[31:0] - pending_total[31:0];
      R_DISPATCHES: return cnt_dispatches[31:0];
      R_RETURNS:    return cnt_returns[31:0];
      R_RET_DROPS:  return cnt_ret_drops[31:0];
      R_MISSES:     return cnt_ar[31:0];
      R_WRITEBACKS: return cnt_aw[31:0];
      R_AXI_RD_ERR: return cnt_rd_err[31:0];
      R_AXI_WR_ERR: return cnt_wr_err[31:0];
      R_CFG_ERR:    return cnt_cfg_err[31:0];
      R_BAD_EVENT:  return cnt_bad_event[31:0];
      default:      return 32'h0;
    endcase
  endfunction

  task automatic accept_cfg_read(input logic [127:0] data);
    logic [7:0] tag;
    logic [7:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    int mode;
    tag = data[123:116];
    addr = data[115:108];
    mode = cfg_mode.exists(tag) ? cfg_mode[tag] : CHECK_ANY;
    value = 32'h0;
    mask = 32'hFFFF_FFFF;
    if (!mapped(addr)) begin
      cnt_cfg_err++;
      cfg_exp.push_back({K_CFG_ERR, 6'h0, tag, addr, 8'h0, 32'h0});
    end else begin
      case (addr)
        R_ID:      value = ID_VALUE;
        R_CTRL:    value = 32'h0;
        R_BASE_LO: value = reg_base_lo;
        R_BASE_HI: value = reg_base_hi;
        R_STATUS: begin
          if (mode == CHECK_EXACT) begin
            value = cfg_value[tag];
          end else if (mode == CHECK_MODEL) begin
            value = {busy_mask(), 16'h0};
          end else begin
            mask = 32'h0000_FFFF;
          end
        end
        default: begin
          if (mode == CHECK_EXACT) begin
            value = cfg_value[tag];
          end else if (mode == CHECK_MODEL) begin
            value = model_counter(addr);
          end else begin
            mask = 32'h0;
          end
        end
      endcase
      cfg_exp.push_back({K_CFG_DATA, 6'h0, tag, addr, 8'h0, value});
    end
    cfg_mask.push_back({32'hFFFF_FFFF, mask});
    cfg_epoch.push_back(latest_epoch);
  endtask

  task automatic accept_event(input logic [127:0] data);
    case (data[127:124])
      T_ACK, T_NACK, T_CNP, T_ECN, T_RTT, T_TIMER: accept_congestion(data);
      T_CFG_WR: accept_cfg_write(data);
      T_CFG_RD: accept_cfg_read(data);
      default: cnt_bad_event++;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  function automatic logic [127:0] group_payload(input ccsc_flow_state state, input int count);
    logic [127:0] payload;
    payload = payload_alloc(state.events[0]);
    for (int i = 1; i < count; i++) begin
      payload = payload_merge(payload, state.events[i]);
    end
    return payload;
  endfunction

  task automatic on_dispatch(input int engine, input logic [255:0] record, input logic [127:0] payload);
    logic [23:0] flow;
    logic [34:0] key;
    logic [127:0] expected;
    logic [255:0] expected_rec;
    ccsc_flow_state state;
    int count;
    int epoch;

    flow = payload[123:100];
    seen_dispatches++;
    if (eng_busy[engine]) begin
      fail($sformatf("dispatch of flow %h to engine %0d, which still holds flow %h", flow, engine, eng_flow[engine]));
    end
    state = null;
    count = 0;
    if (flows.exists(flow)) begin
      state = flows[flow];
      count = state.events.size();
    end
    if (count == 0) begin
      fail($sformatf("dispatch of flow %h (engine %0d, payload %h), which has no accepted event waiting",
                     flow, engine, payload));
      eng_busy[engine] = 1;
      eng_flow[engine] = flow;
      eng_key[engine] = flow_key(flow, cur_base);
      return;
    end
    if (state.engine >= 0) begin
      fail($sformatf("dispatch of flow %h to engine %0d while it runs on engine %0d", flow, engine, state.engine));
    end
    epoch = state.epochs[0];
    need_epoch(epoch, "dispatch");
    key = flow_key(flow, epoch_base[epoch]);

    // events of this dispatch
    count = int'(payload[95:88]);
    if (count == 255) begin
      // a saturated count: the largest run of waiting events that gives this payload
      seen_saturated++;
      for (int k = state.events.size(); k >= 255; k--) begin
        logic [127:0] candidate;
        candidate = group_payload(state, k);
        if (candidate[127:32] == payload[127:32] || (payload[127:124] == T_INVALID && candidate[123:32] == payload[123:32])) begin
          count = k;
          break;
        end
      end
    end
    if (count == 0 || count > state.events.size()) begin
      fail($sformatf("dispatch of flow %h carries %0d events, %0d are waiting", flow, count, state.events.size()));
      count = count == 0 ? 1 : state.events.size();
    end
    for (int i = 1; i < count; i++) begin
      if (state.epochs[i] != epoch) begin
        fail($sformatf("dispatch of flow %h merges events from both sides of a config write", flow));
        break;
      end
    end
    expected = group_payload(state, count);

    // record
    if (!fetched.exists(key)) begin
      fail($sformatf("dispatch of flow %h without an AXI read of its record (%h) since reset or flush",
                     flow, {key, 5'h0}));
    end
    expected_rec = expected_record(key);
    if (alt.exists(key)) begin
      // an earlier write-back failed: either copy may be the one that survived
      if (record == alt[key] || record == expected_rec) begin
        seen_uncertain++;
        expected_rec = record;
      end
      alt.delete(key);
    end
    if (record != expected_rec) begin
      string source;
      source = "";
      if (was_returned(key, record)) begin
        source = " (an older return of the flow)";
      end else if (record == memory_record(key)) begin
        source = " (the context memory's copy)";
      end
      foreach (recent_data[i]) begin
        if (recent_data[i][127:0] == record[127:0]) begin
          source = {source, $sformatf(" (low half as read from %h)", recent_addr[i])};
        end
        if (recent_data[i][255:128] == record[255:128]) begin
          source = {source, $sformatf(" (high half as read from %h)", recent_addr[i])};
        end
      end
      fail($sformatf("dispatch of flow %h (engine %0d): record %h, expected %h%s", flow, engine, record, expected_rec,
                     source));
    end

    // merged event
    if (truth_err.exists(key)) begin
      expected[127:124] = T_INVALID;
      seen_invalid++;
    end
    expected[31:0] = final_rev ? rtt_field_final(record) : rtt_field_base(expected, record);
    if (payload != expected) begin
      fail($sformatf("dispatch of flow %h (engine %0d, %0d events): merged event %h, expected %h",
                     flow, engine, count, payload, expected));
    end

    if (measure_latency) begin
      longint latency;
      latency = cyc - 1 - state.accepted_at[0];
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (count > 1) begin
      seen_groups_merged++;
    end
    if (count > seen_largest_group) begin
      seen_largest_group = count;
    end

    for (int i = 0; i < count; i++) begin
      void'(state.events.pop_front());
      void'(state.accepted_at.pop_front());
      void'(state.epochs.pop_front());
    end
    epoch_events[epoch] -= count;
    pending_total -= count;
    state.engine = engine;
    state.dispatches++;
    eng_busy[engine] = 1;
    eng_flow[engine] = flow;
    eng_key[engine] = key;
    cnt_dispatches++;
  endtask

  // --------------------------------------------------------------------------
  // Returns and rate output
  // --------------------------------------------------------------------------

  task automatic on_return(input int engine, input logic [255:0] record);
    if (eng_busy[engine]) begin
      logic [34:0] key;
      logic [23:0] flow;
      key = eng_key[engine];
      flow = eng_flow[engine];
      truth[key] = record;
      if (truth_err.exists(key)) begin
        truth_err.delete(key);
      end
      if (alt.exists(key)) begin
        alt.delete(key);
      end
      remember(key, record);
      rate_exp.push_back({K_RATE, 6'h0, flow, record[255:224]});
      eng_busy[engine] = 0;
      if (flows.exists(flow)) begin
        flows[flow].engine = -1;
      end
      cnt_returns++;
      seen_returns++;
    end else begin
      cnt_ret_drops++;
      seen_drops++;
    end
  endtask

  task automatic on_rate(input logic [63:0] data);
    if (data[63:62] == K_RATE) begin
      if (rate_exp.size() == 0) begin
        fail($sformatf("rate update %h with no accepted return waiting", data));
      end else begin
        if (data != rate_exp[0]) begin
          fail($sformatf("rate update %h, expected %h", data, rate_exp[0]));
        end
        void'(rate_exp.pop_front());
      end
      seen_rates++;
    end else if (data[63:62] == K_CFG_DATA || data[63:62] == K_CFG_ERR) begin
      if (cfg_exp.size() == 0) begin
        fail($sformatf("config response %h with no config read waiting", data));
      end else begin
        need_epoch(cfg_epoch[0], "config response");
        if ((data & cfg_mask[0]) != (cfg_exp[0] & cfg_mask[0])) begin
          fail($sformatf("config response %h, expected %h (mask %h)", data, cfg_exp[0], cfg_mask[0]));
        end
        void'(cfg_exp.pop_front());
        void'(cfg_mask.pop_front());
        void'(cfg_epoch.pop_front());
      end
      seen_cfg++;
    end else begin
      fail($sformatf("rate output of kind 00: %h", data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Core clock ports
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      held_low++;
      if (!in_reset) begin
        in_reset = 1;
        reset_model();
      end
      // outputs settle once the synchronised reset has acted
      if (held_low > 4) begin
        if (evt_ready !== 1'b0 || disp_valid !== 1'b0 || rate_valid !== 1'b0 || ret_credit !== 1'b0) begin
          fail($sformatf("in reset: evt_ready %b disp_valid %b rate_valid %b ret_credit %b",
                         evt_ready, disp_valid, rate_valid, ret_credit));
        end
      end
    end else begin
      held_low = 0;
      in_reset = 0;
      if ($isunknown({evt_ready, disp_valid, rate_valid, ret_credit})) begin
        fail($sformatf("unknown control output: evt_ready %b disp_valid %b rate_valid %b ret_credit %b",
                       evt_ready, disp_valid, rate_valid, ret_credit));
      end
      if (disp_valid === 1'b1) begin
        if ($isunknown({disp_engine, disp_data})) begin
          fail("unknown bits in a dispatch");
        end
        if (verbose) begin
          $display("%0.3f ns cycle %0d: dispatch engine %0d merged %h", $realtime, cyc, disp_engine, disp_data[127:0]);
        end
        on_dispatch(int'(disp_engine), disp_data[383:128], disp_data[127:0]);
      end
      if (ret_valid === 1'b1) begin
        if (verbose) begin
          $display("%0.3f ns cycle %0d: return engine %0d rate %h", $realtime, cyc, ret_engine, ret_data[255:224]);
        end
        on_return(int'(ret_engine), ret_data);
      end
      if (rate_valid === 1'b1) begin
        if ($isunknown(rate_data)) begin
          fail("unknown bits in a rate output");
        end
        on_rate(rate_data);
      end
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        if (verbose) begin
          $display("%0.3f ns cycle %0d: accepted %h", $realtime, cyc, evt_data);
        end
        accept_event(evt_data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context memory
  // --------------------------------------------------------------------------

  always @(posedge aclk) begin
    // memory contents follow every landed write, reset or not
    if (wr_note && !wr_note_err) begin
      mirror[wr_note_addr[39:5]] = wr_note_data;
    end
    if (rst_n && !in_reset) begin
      if (verbose && ar_note) begin
        $display("%0.3f ns: AXI read %h", $realtime, ar_note_addr);
      end
      if (verbose && wr_note) begin
        $display("%0.3f ns: AXI write %h err %b", $realtime, wr_note_addr, wr_note_err);
      end
      if (ar_note) begin
        logic [23:0] flow;
        bit found;
        cnt_ar++;
        seen_reads++;
        found = 0;
        for (int epoch = active_epoch; epoch <= latest_epoch && !found; epoch++) begin
          if (in_table(ar_note_addr, epoch_base[epoch], flow)) begin
            if (flows.exists(flow)) begin
              if (flows[flow].events.size() > 0) begin
                if (flows[flow].epochs[0] == epoch) begin
                  found = 1;
                  need_epoch(epoch, "AXI read");
                end
              end
            end
          end
        end
        if (!found) begin
          fail($sformatf("AXI read of %h, which is the record of no flow with an event waiting", ar_note_addr));
        end
      end
      if (rd_note) begin
        logic [34:0] key;
        key = rd_note_addr[39:5];
        fetched[key] = 1;
        recent_data.push_back(rd_note_data);
        recent_addr.push_back(rd_note_addr);
        if (recent_data.size() > 64) begin
          void'(recent_data.pop_front());
          void'(recent_addr.pop_front());
        end
        if (rd_note_err) begin
          cnt_rd_err++;
          truth[key] = rd_note_data;
          truth_err[key] = 1;
        end else if (truth_err.exists(key)) begin
          truth.delete(key);
          truth_err.delete(key);
        end
      end
      if (aw_note) begin
        cnt_aw++;
      end
      if (wr_note) begin
        logic [34:0] key;
        key = wr_note_addr[39:5];
        cnt_wr++;
        seen_writes++;
        if (!was_returned(key, wr_note_data)) begin
          fail($sformatf("AXI write of %h carries %h, which no engine returned for that record", wr_note_addr, wr_note_data));
        end
        if (wr_note_err) begin
          cnt_wr_err++;
          if (truth.exists(key)) begin
            if (truth[key] == wr_note_data) begin
              alt[key] = memory_record(key);
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queries for the bench
  // --------------------------------------------------------------------------

  function automatic bit quiet();
    return pending_total == 0 && busy_engines() == 0 && rate_exp.size() == 0 && cfg_exp.size() == 0;
  endfunction

  function automatic int dispatches_of(input logic [23:0] flow);
    if (!flows.exists(flow)) begin
      return 0;
    end
    return flows[flow].dispatches;
  endfunction

  function automatic int waiting_of(input logic [23:0] flow);
    if (!flows.exists(flow)) begin
      return 0;
    end
    return flows[flow].events.size();
  endfunction

  function automatic int engine_of(input logic [23:0] flow);
    if (!flows.exists(flow)) begin
      return -1;
    end
    return flows[flow].engine;
  endfunction

  function automatic int waiting_flows();
    int count;
    count = 0;
    foreach (flows[flow]) begin
      if (flows[flow].events.size() > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic show_waiting();
    int shown;
    shown = 0;
    foreach (flows[flow]) begin
      if (flows[flow].events.size() > 0 && shown < 8) begin
        $display("  flow %h: %0d events waiting since cycle %0d, engine %0d", flow, flows[flow].events.size(),
                 flows[flow].accepted_at[0], flows[flow].engine);
        shown++;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_busy[e]) begin
        $display("  engine %0d holds flow %h", e, eng_flow[e]);
      end
    end
    $display("  rate updates due %0d, config responses due %0d", rate_exp.size(), cfg_exp.size());
  endtask

  task automatic expect_cfg(input logic [7:0] tag, input int mode, input logic [31:0] value);
    cfg_mode[tag] = mode;
    cfg_value[tag] = value;
  endtask

  task automatic summary();
    $display("model: %0d dispatches checked (%0d merged groups, largest %0d events, %0d saturated counts, %0d record-invalid)",
             seen_dispatches, seen_groups_merged, seen_largest_group, seen_saturated, seen_invalid);
    $display("model: %0d returns, %0d dropped returns, %0d rate updates, %0d config responses checked",
             seen_returns, seen_drops, seen_rates, seen_cfg);
    $display("model: %0d AXI reads, %0d AXI writes checked; %0d drains with %0d memory records compared; %0d lost write-backs resolved",
             seen_reads, seen_writes, seen_drains, seen_flushed_records, seen_uncertain);
  endtask

endmodule
