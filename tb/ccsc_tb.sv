// ============================================================================
// ccsc_tb.sv
// Self-checking top-level testbench of ccsc_top
// ============================================================================
// One run a +test= name. Stimulus is generated here; the reference model,
// the engine model and the AXI memory model check every transfer. A run ends
// with BENCH PASS or BENCH FAIL.

`timescale 1ns/1ps

module ccsc_tb;

  import ccsc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  real    period_ns = 1.111;
  real    aperiod_ns = 1.666;
  logic   clk = 0;
  logic   aclk = 0;
  logic   rst_n = 0;
  longint cyc = 0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  initial begin
    #(0.317);
    forever begin
      #(aperiod_ns / 2.0) aclk = ~aclk;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  logic          evt_valid = 0;
  wire           evt_ready;
  logic [127:0]  evt_data = 0;
  wire           ret_valid;
  wire  [3:0]    ret_engine;
  wire  [255:0]  ret_data;
  wire           ret_credit;
  wire           disp_valid;
  wire  [3:0]    disp_engine;
  wire  [383:0]  disp_data;
  wire           rate_valid;
  wire  [63:0]   rate_data;

  wire           m_axi_awvalid;
  wire           m_axi_awready;
  wire  [3:0]    m_axi_awid;
  wire  [39:0]   m_axi_awaddr;
  wire  [7:0]    m_axi_awlen;
  wire  [2:0]    m_axi_awsize;
  wire  [1:0]    m_axi_awburst;
  wire           m_axi_wvalid;
  wire           m_axi_wready;
  wire  [127:0]  m_axi_wdata;
  wire  [15:0]   m_axi_wstrb;
  wire           m_axi_wlast;
  wire           m_axi_bvalid;
  wire           m_axi_bready;
  wire  [3:0]    m_axi_bid;
  wire  [1:0]    m_axi_bresp;
  wire           m_axi_arvalid;
  wire           m_axi_arready;
  wire  [3:0]    m_axi_arid;
  wire  [39:0]   m_axi_araddr;
  wire  [7:0]    m_axi_arlen;
  wire  [2:0]    m_axi_arsize;
  wire  [1:0]    m_axi_arburst;
  wire           m_axi_rvalid;
  wire           m_axi_rready;
  wire  [3:0]    m_axi_rid;
  wire  [127:0]  m_axi_rdata;
  wire  [1:0]    m_axi_rresp;
  wire           m_axi_rlast;
  wire  [13:0]   scan_out;

  wire           ar_note;
  wire  [39:0]   ar_note_addr;
  wire           rd_note;
  wire  [39:0]   rd_note_addr;
  wire  [255:0]  rd_note_data;
  wire           rd_note_err;
  wire           aw_note;
  wire  [39:0]   aw_note_addr;
  wire           wr_note;
  wire  [39:0]   wr_note_addr;
  wire  [255:0]  wr_note_data;
  wire           wr_note_err;

  ccsc_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .ret_valid     (ret_valid),
    .ret_engine    (ret_engine),
    .ret_data      (ret_data),
    .ret_credit    (ret_credit),
    .disp_valid    (disp_valid),
    .disp_engine   (disp_engine),
    .disp_data     (disp_data),
    .rate_valid    (rate_valid),
    .rate_data     (rate_data),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .scan_en       (1'b0),
    .scan_in       (14'h0000),
    .scan_out      (scan_out)
  );

  ccsc_engine_model u_eng (
    .clk         (clk),
    .rst_n       (rst_n),
    .cyc         (cyc),
    .disp_valid  (disp_valid),
    .disp_engine (disp_engine),
    .disp_data   (disp_data),
    .ret_credit  (ret_credit),
    .ret_valid   (ret_valid),
    .ret_engine  (ret_engine),
    .ret_data    (ret_data)
  );

  ccsc_axi_mem u_mem (
    .aclk         (aclk),
    .rst_n        (rst_n),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .awid         (m_axi_awid),
    .awaddr       (m_axi_awaddr),
    .awlen        (m_axi_awlen),
    .awsize       (m_axi_awsize),
    .awburst      (m_axi_awburst),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .wdata        (m_axi_wdata),
    .wstrb        (m_axi_wstrb),
    .wlast        (m_axi_wlast),
    .bvalid       (m_axi_bvalid),
    .bready       (m_axi_bready),
    .bid          (m_axi_bid),
    .bresp        (m_axi_bresp),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arsize       (m_axi_arsize),
    .arburst      (m_axi_arburst),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .rid          (m_axi_rid),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .ar_note      (ar_note),
    .ar_note_addr (ar_note_addr),
    .rd_note      (rd_note),
    .rd_note_addr (rd_note_addr),
    .rd_note_data (rd_note_data),
    .rd_note_err  (rd_note_err),
    .aw_note      (aw_note),
    .aw_note_addr (aw_note_addr),
    .wr_note      (wr_note),
    .wr_note_addr (wr_note_addr),
    .wr_note_data (wr_note_data),
    .wr_note_err  (wr_note_err)
  );

  ccsc_ref_model u_ref (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .cyc          (cyc),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .ret_valid    (ret_valid),
    .ret_engine   (ret_engine),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit),
    .disp_valid   (disp_valid),
    .disp_engine  (disp_engine),
    .disp_data    (disp_data),
    .rate_valid   (rate_valid),
    .rate_data    (rate_data),
    .ar_note      (ar_note),
    .ar_note_addr (ar_note_addr),
    .rd_note      (rd_note),
    .rd_note_addr (rd_note_addr),
    .rd_note_data (rd_note_data),
    .rd_note_err  (rd_note_err),
    .aw_note      (aw_note),
    .aw_note_addr (aw_note_addr),
    .wr_note      (wr_note),
    .wr_note_addr (wr_note_addr),
    .wr_note_data (wr_note_data),
    .wr_note_err  (wr_note_err)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string  test = "workload";
  int     seed = 1;
  int     bench_errors = 0;
  longint watchdog_cycles = 400000;
  bit     abort_send = 0;
  logic [7:0]  tag_next = 0;
  logic [23:0] psn_next = 24'h000100;

  function automatic int total_errors();
    return bench_errors + u_ref.errors + u_eng.errors + u_mem.errors;
  endfunction

  task automatic fail(input string text);
    bench_errors++;
    $display("ERROR %0.3f ns cycle %0d [bench] %s", $realtime, cyc, text);
  endtask

  task automatic finish_run();
    u_ref.summary();
    $display("engines: %0d dispatches seen, at most %0d engines busy at once; %0d returns sent", u_eng.dispatches,
             u_eng.most_busy, u_eng.sent);
    $display("axi: %0d reads, %0d writes, at most %0d reads and %0d writes outstanding; %0d responses reordered across IDs, %0d read bursts overtaken; %0d records written back again, %0d of them while the earlier write was outstanding",
             u_mem.ar_count, u_mem.aw_count, u_mem.max_rd_outstanding, u_mem.max_wr_outstanding, u_mem.reordered_b,
             u_mem.interleaved_r, u_mem.rewrites, u_mem.same_addr_writes);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test);
    end
    $finish;
  endtask

  // stop early once the run is clearly broken
  always @(posedge clk) begin
    if (total_errors() >= 25) begin
      $display("too many errors, run stopped");
      finish_run();
    end
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      u_ref.show_waiting();
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  // Called between clock edges. Verilator resumes a waiting task after the
  // edge's nonblocking updates, so all stimulus moves on the falling edge,
  // where evt_ready shows what the next rising edge samples.
  task automatic send(input logic [127:0] data);
    evt_valid = 1'b1;
    evt_data = data;
    while (evt_ready !== 1'b1 && !abort_send) begin
      @(negedge clk);
    end
    @(negedge clk);
    evt_valid = 1'b0;
    evt_data = {4{scramble(cyc[31:0])}};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [127:0] ev(input logic [3:0] kind, input logic [23:0] flow);
    logic [31:0] noise;
    psn_next = psn_next + 24'd1;
    noise = scramble({psn_next, kind, 4'h0});
    return make_event(kind, flow, psn_next, noise[15:0]);
  endfunction

  function automatic logic [3:0] random_kind();
    int draw;
    draw = int'($urandom % 100);
    if (draw < 45) return T_ACK;
    if (draw < 55) return T_NACK;
    if (draw < 65) return T_CNP;
    if (draw < 77) return T_ECN;
    if (draw < 92) return T_RTT;
    return T_TIMER;
  endfunction

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] value);
    send(make_cfg(1'b1, tag_next, addr, value));
    tag_next = tag_next + 8'd1;
  endtask

  task automatic cfg_read(input logic [7:0] addr, input int mode, input logic [31:0] value);
    u_ref.expect_cfg(tag_next, mode, value);
    send(make_cfg(1'b0, tag_next, addr, 32'h0));
    tag_next = tag_next + 8'd1;
  endtask

  task automatic set_base(input logic [39:0] base);
    cfg_write(R_BASE_HI, {24'h0, base[39:32]});
    cfg_write(R_BASE_LO, base[31:0]);
  endtask

  task automatic apply_reset(input int cycles);
    abort_send = 1;
    evt_valid = 1'b0;
    #(0.291);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #(0.437);
    rst_n = 1'b1;
    abort_send = 0;
  endtask

  task automatic start_run(input logic [39:0] base);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    #(0.2);
    rst_n = 1'b1;
    @(negedge clk);
    set_base(base);
  endtask

  // everything accepted is dispatched, returned and reported, and AXI is idle
  task automatic wait_quiet(input int timeout, input string what);
    longint start;
    int stable;
    start = cyc;
    stable = 0;
    while (stable < 150) begin
      @(negedge clk);
      if (u_ref.quiet() && u_mem.rd_outstanding == 0 && u_mem.wr_outstanding == 0) begin
        stable++;
      end else begin
        stable = 0;
      end
      if (cyc - start > timeout) begin
        fail($sformatf("%s: work still open after %0d cycles (%0d AXI reads and %0d writes outstanding)", what, timeout,
                       u_mem.rd_outstanding, u_mem.wr_outstanding));
        u_ref.show_waiting();
        return;
      end
    end
  endtask

  task automatic wait_dispatch(input logic [23:0] flow, input int previous, input int timeout, input string what);
    longint start;
    start = cyc;
    while (u_ref.dispatches_of(flow) <= previous) begin
      @(negedge clk);
      if (cyc - start > timeout) begin
        fail($sformatf("%s: flow %h not dispatched within %0d cycles", what, flow, timeout));
        u_ref.show_waiting();
        return;
      end
    end
  endtask

  task automatic wait_running(input logic [23:0] flow, input int timeout, input string what);
    longint start;
    start = cyc;
    while (u_ref.engine_of(flow) < 0) begin
      @(negedge clk);
      if (cyc - start > timeout) begin
        fail($sformatf("%s: flow %h not running after %0d cycles", what, flow, timeout));
        return;
      end
    end
  endtask

  // every counter against the model, in quiet
  task automatic check_counters(input string what);
    logic [7:0] counters [11];
    counters = '{R_EVENTS, R_MERGES, R_DISPATCHES, R_RETURNS, R_RET_DROPS, R_MISSES, R_WRITEBACKS,
                 R_AXI_RD_ERR, R_AXI_WR_ERR, R_CFG_ERR, R_BAD_EVENT};
    wait_quiet(20000, what);
    cfg_read(R_STATUS, CHECK_EXACT, 32'h0);
    cfg_read(R_ID, CHECK_EXACT, ID_VALUE);
    for (int i = 0; i < 11; i++) begin
      cfg_read(counters[i], CHECK_MODEL, 32'h0);
    end
    wait_quiet(5000, what);
    if (u_eng.credits != RET_DEPTH || u_eng.pulses != RET_DEPTH + u_eng.sent) begin
      fail($sformatf("%s: the engines hold %0d return credits (%0d pulses for %0d returns), not %0d",
                     what, u_eng.credits, u_eng.pulses, u_eng.sent, RET_DEPTH));
    end
    $display("%s: counters, STATUS and return credits checked against the model", what);
  endtask

  // write back and invalidate everything, then compare memory with the model
  task automatic flush_and_check(input string what);
    cfg_write(R_CTRL, 32'h1);
    cfg_read(R_CTRL, CHECK_EXACT, 32'h0);
    wait_quiet(30000, what);
    check_counters(what);
  endtask

  // --------------------------------------------------------------------------
  // workload: spread hits, throughput and hit latency
  // --------------------------------------------------------------------------

  logic [23:0] work [256];

  function automatic logic [3:0] workload_kind(input int i);
    if (i % 16 == 5) return T_RTT;
    if (i % 16 == 9) return T_ECN;
    if (i % 32 == 13) return T_CNP;
    if (i % 64 == 17) return T_NACK;
    if (i % 128 == 33) return T_TIMER;
    return T_ACK;
  endfunction

  task automatic measure_rate(input int events, input int skip, input int window,
                              output real events_rate, output real dispatch_rate);
    longint c0;
    longint c1;
    longint e0;
    longint e1;
    longint d0;
    longint d1;
    fork
      begin
        for (int i = 0; i < events; i++) begin
          send(ev(workload_kind(i), work[i % 256]));
        end
      end
      begin
        while (u_ref.cnt_events < skip) begin
          @(negedge clk);
        end
        c0 = cyc;
        e0 = u_ref.cnt_events;
        d0 = u_ref.cnt_dispatches;
        repeat (window) @(negedge clk);
        c1 = cyc;
        e1 = u_ref.cnt_events;
        d1 = u_ref.cnt_dispatches;
      end
    join
    events_rate = real'(e1 - e0) * 1000.0 / real'(c1 - c0);
    dispatch_rate = real'(d1 - d0) * 1000.0 / real'(c1 - c0);
  endtask

  task automatic test_workload();
    real events_rate;
    real dispatch_rate;
    real fast_events;
    real fast_dispatch;
    int reads_before;
    for (int i = 0; i < 256; i++) begin
      work[i] = make_flow(i % 4, i / 4, 16'h0100 + i);
    end
    u_mem.configure(8, 16, 8, 16, 100, 0, 0);
    u_eng.configure(4, 4);
    start_run(40'h00_4000_0000);

    // warm-up fills every flow of the working set
    for (int i = 0; i < 256; i++) begin
      send(ev(T_ACK, work[i]));
    end
    wait_quiet(20000, "workload warm-up");

    // steady window, engines returning 4 cycles after dispatch
    measure_rate(7000, 1000, 5000, events_rate, dispatch_rate);
    wait_quiet(20000, "workload steady");

    // engines returning after 1 cycle
    u_eng.configure(1, 1);
    measure_rate(3200, 600, 2000, fast_events, fast_dispatch);
    wait_quiet(20000, "workload fast engines");
    u_eng.configure(4, 4);

    // uncontended hits
    reads_before = u_mem.ar_count;
    u_ref.measure_latency = 1;
    for (int i = 0; i < 48; i++) begin
      send(ev(workload_kind(i), work[(i * 37) % 256]));
      idle(30);
    end
    wait_quiet(5000, "workload latency");
    u_ref.measure_latency = 0;
    if (u_mem.ar_count != reads_before) begin
      fail($sformatf("workload: %0d misses among the hits measured for latency", u_mem.ar_count - reads_before));
    end

    // one bank at a time: cached flows of one bank back to back with every
    // engine free, against the top's rate of one dispatch of a bank every
    // other cycle
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        send(ev(workload_kind(k), work[4 * k + b]));
      end
      wait_quiet(5000, "workload one-bank burst");
      for (int k = 0; k < 48; k++) begin
        send(ev(workload_kind(k), work[4 * (16 + k % 24) + b]));
      end
      wait_quiet(5000, "workload one-bank stream");
    end
    if (u_mem.ar_count != reads_before) begin
      fail($sformatf("workload: %0d misses among the one-bank hits", u_mem.ar_count - reads_before));
    end

    // misses of one bank whose fills come back in a stream of hits, so that
    // the bank's replays and hits queue for dispatch
    u_eng.configure(1, 1);
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 4; i++) begin
        send(ev(T_ACK, make_flow(r % 4, 16 * i + r, 16'h0800 + 4 * r + i)));
      end
      for (int k = 0; k < 96; k++) begin
        send(ev(workload_kind(k), work[(r < 4) ? (4 * ((k * 5) % 64) + r % 4) : ((k * 5 + r) % 256)]));
      end
      wait_quiet(5000, "workload misses in a stream of hits");
    end
    u_eng.configure(4, 4);

    $display("workload: %0d-cycle window, engine delay 4: %0.1f events and %0.1f dispatches per 1000 cycles",
             5000, events_rate, dispatch_rate);
    $display("workload: 2000-cycle window, engine delay 1: %0.1f events and %0.1f dispatches per 1000 cycles",
             fast_events, fast_dispatch);
    $display("workload: hit latency over %0d uncontended hits: at most %0d cycles", u_ref.latency_count,
             u_ref.latency_max);
    if (u_ref.latency_count < 48) begin
      fail("workload: latency measured on fewer hits than sent");
    end
    $display("FIGURE events_per_kcycle %0.1f", events_rate);
    $display("FIGURE dispatches_per_kcycle %0.1f", dispatch_rate);
    $display("FIGURE dispatches_per_kcycle_ret1 %0.1f", fast_dispatch);
    $display("FIGURE hit_latency_cycles %0d", u_ref.latency_max);
    flush_and_check("workload");
  endtask

  // --------------------------------------------------------------------------
  // merge: back-to-back merges, merges into a running flow, same-cycle release
  // --------------------------------------------------------------------------

  // An event that arrives in the cycle its flow's entry is issued restarts
  // the entry, at every entry of the pending table. Bank 0 stalls on four
  // misses with slow reads, so its later events keep the lowest entries
  // valid; each step adds one such entry, so that an idle, cached flow of
  // another bank allocates the next entry with two events back to back, and
  // a third event merges into the entry while its flow runs.
  task automatic restart_sweep();
    logic [23:0] stall [4];
    logic [23:0] pair [64];
    int reads_before;
    for (int n = 0; n < 64; n++) begin
      pair[n] = make_flow(1 + n % 3, n, 16'h2300 + n);
      send(ev(T_ACK, pair[n]));
    end
    wait_quiet(5000, "restart sweep warm-up");
    u_eng.configure(4, 4);
    u_mem.configure(4200, 4200, 10, 20, 100, 0, 0);
    reads_before = u_mem.ar_count;
    for (int i = 0; i < 4; i++) begin
      stall[i] = make_flow(0, 60 + i, 16'h2380 + i);
      send(ev(T_ACK, stall[i]));
    end
    while (u_mem.ar_count < reads_before + 4) begin
      @(negedge clk);
    end
    u_mem.configure(10, 20, 10, 20, 100, 0, 0);
    for (int n = 0; n < 64; n++) begin
      send(ev(T_ACK, pair[n]));
      send(ev(T_RTT, pair[n]));
      idle(3);
      send(ev(T_ECN, pair[n]));
      while (u_ref.waiting_of(pair[n]) != 0 || u_ref.engine_of(pair[n]) >= 0) begin
        @(negedge clk);
        if (u_mem.rd_outstanding < 4) begin
          fail($sformatf("restart sweep: the stalled reads ended at step %0d", n));
          break;
        end
      end
      if (n < 63) begin
        send(ev(T_ACK, make_flow(0, n, 16'h2400 + n)));
      end
    end
    if (u_mem.rd_outstanding < 4) begin
      fail("restart sweep: the stalled reads ended before the sweep");
    end
    wait_quiet(20000, "restart sweep");
  endtask

  // The restart at the last entry. In the sweep above, the flow's second
  // event finds no pending-table credit once entry 63 is allocated with the
  // other 63 valid, so entry 63 never restarts there. Here bank 0 stalls on
  // four misses again and 62 of its flows fill entries 0 to 61; every other
  // engine holds a flow of banks 1 to 3. A flow G allocates entry 62 and
  // waits for an engine, then an event of a held flow F allocates entry 63,
  // blocked on F's lock, which fills the table. A holder's return lets G
  // issue, which gives one credit back. F's engine then returns at a set
  // cycle and F's next event is sent D cycles from it, D from -6 to 6: entry
  // 63 is issued once F's lock is released, and at one D the event is matched
  // in the cycle of that issue. Each trial takes a new F and a new holder.
  task automatic restart_last();
    logic [23:0] stall [4];
    logic [23:0] fill [62];
    logic [23:0] holder [24];
    logic [23:0] last [13];
    logic [23:0] late;
    longint start;
    longint at;
    int next_holder;
    int engine;
    int previous;
    int reads_before;
    late = make_flow(1, 63, 16'h2680);
    for (int i = 0; i < 24; i++) begin
      holder[i] = make_flow(1 + i % 3, 40 + i, 16'h2600 + i);
    end
    for (int t = 0; t < 13; t++) begin
      last[t] = make_flow(2, 20 + t, 16'h2640 + t);
    end
    for (int i = 0; i < 62; i++) begin
      fill[i] = make_flow(0, i, 16'h2700 + i);
    end
    foreach (holder[i]) begin
      send(ev(T_ACK, holder[i]));
    end
    foreach (last[t]) begin
      send(ev(T_ACK, last[t]));
    end
    send(ev(T_ACK, late));
    wait_quiet(5000, "restart at the last entry, warm-up");
    u_eng.configure(4, 4);
    u_mem.configure(20000, 20000, 10, 20, 100, 0, 0);
    reads_before = u_mem.ar_count;
    for (int i = 0; i < 4; i++) begin
      stall[i] = make_flow(0, 60 + i, 16'h2780 + i);
      send(ev(T_ACK, stall[i]));
    end
    while (u_mem.ar_count < reads_before + 4) begin
      @(negedge clk);
    end
    u_mem.configure(10, 20, 10, 20, 100, 0, 0);
    for (int i = 0; i < 11; i++) begin
      u_eng.hold(holder[i]);
      send(ev(T_ACK, holder[i]));
    end
    next_holder = 11;
    u_eng.hold(last[0]);
    send(ev(T_ACK, last[0]));
    // the four stalled flows hold their engines from the issue on, but the
    // engine model sees them only at their dispatch
    while (u_eng.busy_count() < ENGINES - 4) begin
      @(negedge clk);
    end
    foreach (fill[i]) begin
      send(ev(T_ACK, fill[i]));
    end
    idle(20);
    for (int t = 0; t < 13; t++) begin
      previous = u_ref.dispatches_of(late);
      send(ev(T_RTT, late));
      idle(10);
      send(ev(T_ACK, last[t]));
      idle(10);
      u_eng.release_flow(holder[next_holder - 11]);
      wait_dispatch(late, previous, 2000, "restart at the last entry, the flow of entry 62");
      while (u_ref.engine_of(late) >= 0) begin
        @(negedge clk);
      end
      engine = u_eng.engine_of(last[t]);
      u_eng.unhold(last[t]);
      at = cyc + 12;
      u_eng.return_at(engine, at);
      while (cyc < at + t - 6) begin
        @(negedge clk);
      end
      send(ev(T_NACK, last[t]));
      start = cyc;
      while (u_ref.waiting_of(last[t]) != 0 || u_ref.engine_of(last[t]) >= 0) begin
        @(negedge clk);
        if (cyc - start > 3000) begin
          fail($sformatf("restart at the last entry: flow %h still waiting, event sent %0d cycles from its return", last[t], t - 6));
          break;
        end
      end
      if (u_mem.rd_outstanding < 4) begin
        fail($sformatf("restart at the last entry: the stalled reads ended at trial %0d", t));
      end
      if (t < 12) begin
        u_eng.hold(holder[next_holder]);
        send(ev(T_ACK, holder[next_holder]));
        next_holder++;
        u_eng.hold(last[t + 1]);
        send(ev(T_ACK, last[t + 1]));
        while (u_eng.busy_count() < ENGINES - 4) begin
          @(negedge clk);
        end
      end
    end
    u_eng.release_all();
    wait_quiet(40000, "restart at the last entry");
  endtask

  task automatic test_merge();
    logic [23:0] flow;
    logic [23:0] sweep [21];
    int previous;
    u_mem.configure(10, 20, 10, 20, 100, 0, 0);
    u_eng.configure(2, 12);
    start_run(40'h00_1000_0000);

    // bursts of one flow, back to back and with short gaps
    for (int r = 0; r < 80; r++) begin
      flow = make_flow(r % 4, r % 64, 16'h2000 + r % 24);
      for (int j = 0; j < 1 + int'($urandom % 6); j++) begin
        send(ev(random_kind(), flow));
        if ($urandom % 4 == 0) begin
          idle(int'($urandom % 4));
        end
      end
      if ($urandom % 2 == 1) begin
        send(ev(random_kind(), make_flow((r + 1) % 4, (r * 7) % 64, 16'h2000 + (r + 3) % 24)));
      end
    end
    wait_quiet(20000, "merge bursts");

    // two events of an idle, cached flow at gaps 0 to 5
    for (int gap = 0; gap < 6; gap++) begin
      for (int rep = 0; rep < 4; rep++) begin
        flow = make_flow(rep, gap, 16'h2000 + rep);
        send(ev(T_ACK, flow));
        idle(gap);
        send(ev(T_RTT, flow));
        idle(20);
      end
    end
    wait_quiet(5000, "merge gaps");

    // events for a running flow go into one dispatch
    flow = make_flow(1, 10, 16'h2100);
    u_eng.hold(flow);
    send(ev(T_ACK, flow));
    wait_running(flow, 2000, "merge running");
    previous = u_ref.dispatches_of(flow);
    for (int i = 0; i < 20; i++) begin
      send(ev(random_kind(), flow));
      if (i % 5 == 2) begin
        send(ev(T_ACK, make_flow(2, i, 16'h2000)));
      end
    end
    idle(20);
    u_eng.release_flow(flow);
    wait_dispatch(flow, previous, 500, "merge running");
    if (u_ref.waiting_of(flow) != 0) begin
      fail($sformatf("merge: %0d events for a running flow were left out of its next dispatch", u_ref.waiting_of(flow)));
    end
    wait_quiet(5000, "merge running");

    // 300 events for a running flow saturate the counts
    flow = make_flow(3, 11, 16'h2101);
    u_eng.hold(flow);
    send(ev(T_ACK, flow));
    wait_running(flow, 2000, "merge saturation");
    previous = u_ref.dispatches_of(flow);
    for (int i = 0; i < 300; i++) begin
      send(ev((i % 5 == 0) ? T_RTT : (i % 7 == 0) ? T_ECN : T_ACK, flow));
    end
    u_eng.release_flow(flow);
    wait_dispatch(flow, previous, 500, "merge saturation");
    if (u_ref.waiting_of(flow) != 0) begin
      fail($sformatf("merge: %0d events for a running flow were left out of its saturated dispatch",
                     u_ref.waiting_of(flow)));
    end
    wait_quiet(5000, "merge saturation");

    // two running flows, their events alternating, so that every merge
    // reads the stored payload rather than the one just written
    flow = make_flow(1, 12, 16'h2102);
    sweep[0] = make_flow(2, 13, 16'h2103);
    u_eng.hold(flow);
    u_eng.hold(sweep[0]);
    send(ev(T_ACK, flow));
    send(ev(T_ACK, sweep[0]));
    wait_running(flow, 2000, "merge saturation, alternating");
    wait_running(sweep[0], 2000, "merge saturation, alternating");
    for (int i = 0; i < 300; i++) begin
      send(ev((i % 5 == 0) ? T_RTT : (i % 7 == 0) ? T_ECN : T_ACK, flow));
      send(ev((i % 3 == 0) ? T_CNP : T_ACK, sweep[0]));
    end
    u_eng.release_flow(flow);
    u_eng.release_flow(sweep[0]);
    wait_quiet(5000, "merge saturation, alternating");

    // a return of the flow from 10 cycles before to 10 cycles after a new event of it
    for (int i = 0; i < 21; i++) begin
      sweep[i] = make_flow(i % 4, 20 + i, 16'h2200 + i);
      send(ev(T_ACK, sweep[i]));
    end
    wait_quiet(5000, "release sweep warm-up");
    for (int d = -10; d <= 10; d++) begin
      longint event_at;
      int engine;
      flow = sweep[d + 10];
      u_eng.hold(flow);
      send(ev(T_ACK, flow));
      wait_running(flow, 500, "release sweep");
      idle(6);
      engine = u_ref.engine_of(flow);
      previous = u_ref.dispatches_of(flow);
      u_eng.unhold(flow);
      event_at = cyc + 12;
      u_eng.return_at(engine, event_at + d);
      while (cyc < event_at) begin
        @(negedge clk);
      end
      send(ev(T_NACK, flow));
      wait_dispatch(flow, previous, 300, $sformatf("release %0d cycles after the event", d));
      wait_quiet(3000, "release sweep");
    end
    restart_sweep();
    restart_last();
    $display("merge: bursts, gaps 0-5, 20 and 300 events into running flows, return -10..+10 cycles around an event, an event in the issue cycle at every entry");
    flush_and_check("merge");
  endtask

  // --------------------------------------------------------------------------
  // miss: eight misses in one bank with slow reads, set thrashing, write order
  // --------------------------------------------------------------------------

  task automatic test_miss();
    logic [23:0] thrash [$];
    logic [23:0] flow;
    u_mem.configure(200, 220, 50, 400, 70, 10, 1);
    u_eng.configure(2, 8);
    start_run(40'h00_2000_0000);

    // eight flows of bank 0 miss at once, with 200-cycle reads
    for (int i = 0; i < 8; i++) begin
      send(ev(T_ACK, make_flow(0, 8 * i, 16'h3000 + i)));
    end
    for (int i = 0; i < 12; i++) begin
      send(ev(random_kind(), make_flow(1 + i % 3, i, 16'h3000 + i)));
    end
    for (int i = 0; i < 8; i++) begin
      send(ev(T_RTT, make_flow(0, 8 * i, 16'h3000 + i)));
    end
    wait_quiet(20000, "eight misses");

    // thrashing sets; long write latency keeps write-backs of one record outstanding together
    u_mem.configure(20, 60, 100, 400, 80, 10, 1);
    for (int i = 0; i < 7; i++) thrash.push_back(make_flow(1, 7, 16'h3100 + i));
    for (int i = 0; i < 6; i++) thrash.push_back(make_flow(2, 9, 16'h3200 + i));
    for (int i = 0; i < 5; i++) thrash.push_back(make_flow(3, 11, 16'h3300 + i));
    for (int i = 0; i < 5; i++) thrash.push_back(make_flow(0, 12, 16'h3400 + i));
    for (int round = 0; round < 40; round++) begin
      thrash.shuffle();
      foreach (thrash[i]) begin
        send(ev(random_kind(), thrash[i]));
        if ($urandom % 3 == 0) begin
          idle(int'($urandom % 4));
        end
      end
      idle(int'($urandom % 40));
    end
    wait_quiet(40000, "set thrash");
    if (u_mem.rewrites == 0) begin
      fail("miss: no record was written back twice, so the order of its write-backs was not tested");
    end
    if (u_mem.reordered_b == 0) begin
      fail("miss: the memory reordered no write responses");
    end
    $display("miss: 8 misses in one bank at 200-cycle reads; 4 thrashed sets, %0d events", 40 * thrash.size());
    flush_and_check("miss");
  endtask

  // --------------------------------------------------------------------------
  // pinned: all ways of a set pinned; evictions around updates and hits
  // --------------------------------------------------------------------------

  task automatic hold_and_run(input logic [23:0] flow, input string what);
    u_eng.hold(flow);
    send(ev(T_ACK, flow));
    wait_running(flow, 2000, what);
  endtask

  task automatic test_pinned();
    logic [23:0] pinned [4];
    logic [23:0] extra [6];
    logic [23:0] other [24];
    u_mem.configure(10, 20, 10, 30, 100, 0, 0);
    u_eng.configure(3, 6);
    start_run(40'h00_3000_0000);

    // four engines hold the four ways of bank 0 set 3; six more flows of the set wait
    for (int i = 0; i < 4; i++) begin
      pinned[i] = make_flow(0, 3, 16'h4000 + i);
      send(ev(T_ACK, pinned[i]));
    end
    wait_quiet(5000, "pinned warm-up");
    for (int i = 0; i < 4; i++) begin
      hold_and_run(pinned[i], "pinned hold");
    end
    for (int i = 0; i < 6; i++) begin
      extra[i] = make_flow(0, 3, 16'h4010 + i);
      send(ev(T_ACK, extra[i]));
    end
    for (int i = 0; i < 24; i++) begin
      other[i] = make_flow(1 + i % 3, 30 + i, 16'h4020 + i);
      send(ev(random_kind(), other[i]));
    end
    for (int i = 0; i < 24; i++) begin
      wait_dispatch(other[i], 0, 3000, "other banks while one set is pinned");
    end
    idle(200);
    for (int i = 0; i < 6; i++) begin
      if (u_ref.dispatches_of(extra[i]) != 0) begin
        fail($sformatf("pinned: flow %h of a set with every way pinned was dispatched", extra[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      u_eng.release_flow(pinned[i]);
    end
    wait_quiet(10000, "pinned release");

    // an update, then a miss to its set: the other three ways are pinned
    for (int d = -6; d <= 10; d++) begin
      logic [23:0] way [4];
      logic [23:0] newcomer;
      longint event_at;
      int engine;
      int bank;
      int set;
      bank = (d + 6) % 4;
      set = 8 + d + 6;
      for (int k = 0; k < 4; k++) begin
        way[k] = make_flow(bank, set, 16'h4100 + 4 * (d + 6) + k);
        send(ev(T_ACK, way[k]));
      end
      newcomer = make_flow(bank, set, 16'h4180 + d + 6);
      wait_quiet(5000, "update race warm-up");
      for (int k = 0; k < 4; k++) begin
        hold_and_run(way[k], "update race hold");
      end
      idle(4);
      engine = u_ref.engine_of(way[0]);
      u_eng.unhold(way[0]);
      event_at = cyc + 12;
      u_eng.return_at(engine, event_at + d);
      while (cyc < event_at) begin
        @(negedge clk);
      end
      send(ev(T_ACK, newcomer));
      wait_dispatch(newcomer, 0, 3000, $sformatf("miss %0d cycles after an update", d));
      for (int k = 1; k < 4; k++) begin
        u_eng.release_flow(way[k]);
      end
      wait_quiet(5000, "update race");
      // the updated record went to memory and comes back
      send(ev(T_ACK, way[0]));
      wait_quiet(5000, "update race re-read");
    end

    // a hit, then a miss to its set: the hit's way must stay
    for (int gap = 0; gap < 4; gap++) begin
      logic [23:0] way [4];
      logic [23:0] newcomer;
      int set;
      set = 40 + gap;
      for (int k = 0; k < 4; k++) begin
        way[k] = make_flow(gap, set, 16'h4200 + 4 * gap + k);
        send(ev(T_ACK, way[k]));
      end
      newcomer = make_flow(gap, set, 16'h4280 + gap);
      wait_quiet(5000, "hit race warm-up");
      for (int k = 1; k < 4; k++) begin
        hold_and_run(way[k], "hit race hold");
      end
      u_eng.configure(40, 40);
      send(ev(T_ACK, way[0]));
      idle(gap);
      send(ev(T_ACK, newcomer));
      idle(20);
      if (u_ref.dispatches_of(newcomer) != 0) begin
        fail($sformatf("pinned: flow %h was filled while every way of its set was pinned", newcomer));
      end
      u_eng.configure(3, 6);
      for (int k = 1; k < 4; k++) begin
        u_eng.release_flow(way[k]);
      end
      wait_quiet(5000, "hit race");
    end
    $display("pinned: set with all ways pinned and 6 waiting misses; update then miss at -6..+10 cycles; hit then miss at 0..3 cycles");
    test_lines(40'h00_3000_0000);
    flush_and_check("pinned");
  endtask

  // --------------------------------------------------------------------------
  // Line state of every set: hits, victim choice, filling ways, pins
  // --------------------------------------------------------------------------
  // Slot s is set s of bank s % 4, so the 64 slots cover every set index and
  // every bank. The bench keeps its own view of each slot from the AXI
  // traffic alone: the flows cached, most recently used first. Every line is
  // dirty once its engine has returned, so each eviction shows as the
  // write-back of its victim, and each miss as one read. The rules checked
  // are the specification's: a cached flow hits; a miss evicts no valid line
  // while its set has a free way; a miss in a full set chooses by a three-bit
  // pseudo-LRU tree, which never evicts either of the two most recently used
  // lines; a filling way is no victim; a pinned way is no victim.

  localparam int LINE_SLOTS = 64;

  // loop bound of the slot loops, a variable so that the simulator keeps
  // them as loops
  int line_slots = LINE_SLOTS;

  bit          axi_log = 0;
  logic [39:0] ar_log [$];
  logic [39:0] aw_log [$];

  always @(posedge aclk) begin
    if (axi_log && rst_n) begin
      if (ar_note) begin
        ar_log.push_back(ar_note_addr);
      end
      if (aw_note) begin
        aw_log.push_back(aw_note_addr);
      end
    end
  end

  logic [39:0] lines_base;
  logic [23:0] slot_lines [LINE_SLOTS][$];
  logic [23:0] slot_access [LINE_SLOTS][$];
  logic [23:0] slot_writes [LINE_SLOTS][$];
  int          slot_next [LINE_SLOTS];

  function automatic logic [23:0] slot_flow(input int slot, input int tag);
    return make_flow(slot % 4, slot, 16'hC000 + 32 * slot + tag);
  endfunction

  function automatic logic [23:0] addr_flow(input logic [39:0] addr);
    logic [39:0] offset;
    offset = addr - lines_base;
    return offset[28:5];
  endfunction

  function automatic int slot_find(input int slot, input logic [23:0] flow);
    foreach (slot_lines[slot][i]) begin
      if (slot_lines[slot][i] == flow) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit in_access(input int slot, input logic [23:0] flow);
    foreach (slot_access[slot][i]) begin
      if (slot_access[slot][i] == flow) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // all work done and AXI idle for 40 cycles
  task automatic lines_settle(input string what);
    longint start;
    int stable;
    start = cyc;
    stable = 0;
    while (stable < 40) begin
      @(negedge clk);
      if (u_ref.quiet() && u_mem.rd_outstanding == 0 && u_mem.wr_outstanding == 0) begin
        stable++;
      end else begin
        stable = 0;
      end
      if (cyc - start > 20000) begin
        fail($sformatf("%s: work still open after 20000 cycles", what));
        u_ref.show_waiting();
        return;
      end
    end
  endtask

  task automatic lines_start();
    ar_log.delete();
    aw_log.delete();
    axi_log = 1;
  endtask

  // Compare the round's reads and write-backs with slot_access. Rule
  // LINES_SETTLED: the first access of a slot in a round meets a settled set,
  // so its victim is neither of the two most recently used lines; later
  // accesses of the round overlap it, and their victims are any line not
  // accessed in the round. LINES_AFTER_HIT: every access of the round starts
  // after the earlier ones have been looked up, so the rule of the two most
  // recently used lines holds for each. LINES_HELD: every line was just held,
  // and the victim is any of them.
  localparam int LINES_SETTLED = 0;
  localparam int LINES_AFTER_HIT = 1;
  localparam int LINES_HELD = 2;

  task automatic lines_check(input string what, input int rule);
    int reads [logic [23:0]];
    logic [23:0] flow;
    axi_log = 0;
    for (int s = 0; s < line_slots; s++) begin
      slot_writes[s].delete();
    end
    foreach (ar_log[i]) begin
      flow = addr_flow(ar_log[i]);
      if (reads.exists(flow)) begin
        reads[flow]++;
      end else begin
        reads[flow] = 1;
      end
    end
    foreach (aw_log[i]) begin
      int s;
      flow = addr_flow(aw_log[i]);
      s = set_of(flow);
      if (bank_of(flow) != s % 4 || slot_find(s, flow) < 0) begin
        fail($sformatf("%s: write-back of %h, which is not a line the bench knows in set %0d of bank %0d",
                       what, aw_log[i], s, bank_of(flow)));
      end else begin
        slot_writes[s].push_back(flow);
      end
    end
    for (int s = 0; s < line_slots; s++) begin
      foreach (slot_access[s][p]) begin
        int at;
        flow = slot_access[s][p];
        at = slot_find(s, flow);
        if (at >= 0) begin
          if (reads.exists(flow)) begin
            fail($sformatf("%s: flow %h, cached in set %0d of bank %0d, was read again", what, flow, s, s % 4));
          end
          slot_lines[s].delete(at);
        end else begin
          if (!reads.exists(flow)) begin
            fail($sformatf("%s: miss of flow %h in set %0d of bank %0d without a read", what, flow, s, s % 4));
          end else begin
            reads[flow]--;
            if (reads[flow] == 0) begin
              reads.delete(flow);
            end
          end
          if (slot_lines[s].size() >= 4) begin
            if (slot_writes[s].size() == 0) begin
              fail($sformatf("%s: miss of flow %h in the full set %0d of bank %0d wrote no victim back",
                             what, flow, s, s % 4));
              void'(slot_lines[s].pop_back());
            end else begin
              logic [23:0] victim;
              int vat;
              victim = slot_writes[s].pop_front();
              vat = slot_find(s, victim);
              if (rule == LINES_HELD) begin
                if (victim == flow) begin
                  fail($sformatf("%s: miss of flow %h in set %0d of bank %0d evicted itself", what, flow, s, s % 4));
                end
              end else if ((p == 0 || rule == LINES_AFTER_HIT) && vat < 2) begin
                fail($sformatf("%s: miss of flow %h in set %0d of bank %0d evicted %h, one of the two most recently used lines",
                               what, flow, s, s % 4, victim));
              end else if (p > 0 && in_access(s, victim)) begin
                fail($sformatf("%s: miss of flow %h in set %0d of bank %0d evicted %h, a line filling or used in the same round",
                               what, flow, s, s % 4, victim));
              end
              slot_lines[s].delete(vat);
            end
          end
        end
        slot_lines[s].push_front(flow);
      end
      if (slot_writes[s].size() != 0) begin
        fail($sformatf("%s: %0d write-backs from set %0d of bank %0d beyond its evictions (the set had a free way or a hit)",
                       what, slot_writes[s].size(), s, s % 4));
      end
      slot_access[s].delete();
    end
    foreach (reads[f]) begin
      fail($sformatf("%s: %0d reads of flow %h that no miss explains", what, reads[f], f));
    end
  endtask

  // each slot's accesses of the round, back to back within a slot, for the
  // slots lo to hi - 1; with hold, every flow of the round stays pinned
  // until all of them have been dispatched
  task automatic lines_round(input string what, input int lo, input int hi, input bit hold);
    lines_start();
    for (int s = lo; s < hi; s++) begin
      foreach (slot_access[s][p]) begin
        if (hold) begin
          u_eng.hold(slot_access[s][p]);
        end
        send(ev(random_kind(), slot_access[s][p]));
      end
    end
    if (hold) begin
      for (int s = lo; s < hi; s++) begin
        foreach (slot_access[s][p]) begin
          wait_running(slot_access[s][p], 3000, what);
        end
      end
      for (int s = lo; s < hi; s++) begin
        foreach (slot_access[s][p]) begin
          u_eng.release_flow(slot_access[s][p]);
        end
      end
    end
    lines_settle(what);
    lines_check(what, LINES_SETTLED);
  endtask

  // a flow of the slot that is neither cached nor accessed in this round
  function automatic logic [23:0] slot_new(input int slot);
    logic [23:0] flow;
    for (int n = 0; n < 32; n++) begin
      flow = slot_flow(slot, slot_next[slot]);
      slot_next[slot] = (slot_next[slot] + 1) % 32;
      if (slot_find(slot, flow) < 0 && !in_access(slot, flow)) begin
        return flow;
      end
    end
    return flow;
  endfunction

  task automatic lines_flush();
    cfg_write(R_CTRL, 32'h1);
    lines_settle("lines flush");
    for (int s = 0; s < line_slots; s++) begin
      slot_lines[s].delete();
    end
  endtask

  task automatic lines_beside_held_and_pins();
    int pair_first [6];
    int pair_held [6];
    logic [23:0] extra [LINE_SLOTS];
    // a miss while two other lines were just used, the later one still held:
    // eight sets (two of each bank) at a time hit one line, hold a second,
    // and miss a new flow, for six choices of the two lines
    pair_first = '{1, 2, 1, 3, 2, 3};
    pair_held = '{2, 1, 3, 1, 3, 2};
    for (int c = 0; c < 6; c++) begin
      for (int g = 0; g < line_slots; g += 8) begin
        logic [23:0] held [LINE_SLOTS];
        int count_before [LINE_SLOTS];
        lines_start();
        for (int s = g; s < g + 8; s++) begin
          held[s] = slot_lines[s][pair_held[c]];
          slot_access[s].push_back(slot_lines[s][pair_first[c]]);
          slot_access[s].push_back(held[s]);
          count_before[s] = u_ref.dispatches_of(slot_access[s][0]);
          send(ev(random_kind(), slot_access[s][0]));
        end
        for (int s = g; s < g + 8; s++) begin
          wait_dispatch(slot_access[s][0], count_before[s], 2000, "lines miss beside a held line");
        end
        for (int s = g; s < g + 8; s++) begin
          u_eng.hold(held[s]);
          send(ev(random_kind(), held[s]));
        end
        for (int s = g; s < g + 8; s++) begin
          wait_running(held[s], 2000, "lines miss beside a held line");
        end
        for (int s = g; s < g + 8; s++) begin
          extra[s] = slot_new(s);
          slot_access[s].push_back(extra[s]);
          send(ev(random_kind(), extra[s]));
        end
        for (int s = g; s < g + 8; s++) begin
          wait_dispatch(extra[s], 0, 3000, "lines miss beside a held line");
        end
        for (int s = g; s < g + 8; s++) begin
          u_eng.release_flow(held[s]);
        end
        lines_settle("lines miss beside a held line");
        lines_check($sformatf("miss beside a held line, choice %0d", c), LINES_AFTER_HIT);
      end
    end

    // pins: three sets of different banks at a time have all four lines held
    // (12 engines), and a fifth flow of each set must wait until they return
    for (int g = 0; g < line_slots; g += 3) begin
      int last;
      last = (g + 3 < LINE_SLOTS) ? g + 3 : LINE_SLOTS;
      lines_start();
      for (int s = g; s < last; s++) begin
        for (int i = 3; i >= 0; i--) begin
          logic [23:0] line;
          line = slot_lines[s][i];
          slot_access[s].push_back(line);
          u_eng.hold(line);
          send(ev(random_kind(), line));
        end
      end
      for (int s = g; s < last; s++) begin
        foreach (slot_access[s][p]) begin
          wait_running(slot_access[s][p], 2000, "lines pins hold");
        end
      end
      for (int s = g; s < last; s++) begin
        extra[s] = slot_new(s);
        slot_access[s].push_back(extra[s]);
        send(ev(random_kind(), extra[s]));
      end
      idle(100);
      for (int s = g; s < last; s++) begin
        if (u_ref.dispatches_of(extra[s]) != 0) begin
          fail($sformatf("lines pins: flow %h dispatched while every way of set %0d of bank %0d was held",
                         extra[s], s, s % 4));
        end
        foreach (ar_log[i]) begin
          if (addr_flow(ar_log[i]) == extra[s]) begin
            fail($sformatf("lines pins: flow %h read while every way of set %0d of bank %0d was held",
                           extra[s], s, s % 4));
          end
        end
      end
      if (aw_log.size() != 0) begin
        fail($sformatf("lines pins: %0d write-backs while every line of the sets was held", aw_log.size()));
      end
      for (int s = g; s < last; s++) begin
        for (int i = 0; i < 4; i++) begin
          u_eng.release_flow(slot_access[s][i]);
        end
      end
      lines_settle("lines pins release");
      lines_check("lines pins", LINES_HELD);
    end
  endtask

  // The plain rounds of the line checks, phase by phase; fills slot_access
  // for the step and returns 0 past the phase's last step.
  //   0 victim order: ten accesses to six flows of each set, two sets of
  //     each bank at a time, so that the two-record victim buffer never makes
  //     a miss wait; the order fills three ways, hits, fills the fourth, and
  //     then evicts, with a hit before two misses twice
  //   1 a hit on an older line, then two misses, each a round of its own, in
  //     every set at once: the second miss must still keep the line that was
  //     hit
  //   2 three misses at once into a full set, one set of each bank at a time,
  //     all held until dispatched: the later two must find the earlier
  //     victims filling
  //   3 after a flush, four misses at once into an empty set fill its four
  //     ways, one set of each bank at a time
  //   4 after a flush, three accesses fill three ways of every set, and then
  //     two misses at once take the free way and then a valid one
  function automatic bit lines_plan(input int phase, input int step, output int lo, output int hi, output bit hold,
                                    output string name);
    int order [10];
    int count;
    order = '{0, 1, 2, 1, 3, 4, 2, 5, 0, 3};
    lo = 0;
    hi = line_slots;
    hold = 0;
    count = 0;
    name = "";
    case (phase)
      0: begin
        if (step >= 80) return 0;
        lo = 8 * (step / 10);
        hi = lo + 8;
        for (int s = lo; s < hi; s++) begin
          slot_access[s].push_back(slot_flow(s, order[step % 10]));
        end
        name = $sformatf("victim order, access %0d", step % 10);
      end
      1: begin
        if (step >= 9) return 0;
        for (int s = 0; s < line_slots; s++) begin
          if (step % 3 == 0) begin
            slot_access[s].push_back(slot_lines[s][1 + step / 3]);
          end else begin
            slot_access[s].push_back(slot_new(s));
          end
        end
        name = (step % 3 == 0) ? $sformatf("hit on the line used %0d before", 1 + step / 3)
                               : $sformatf("miss %0d after a hit on an older line", step % 3);
      end
      2, 3: begin
        if (step >= ((phase == 2) ? 32 : 16)) return 0;
        lo = 4 * (step % 16);
        hi = lo + 4;
        hold = 1;
        count = phase + 1;
        name = (phase == 2) ? $sformatf("three misses in a set, round %0d", step / 16) : "four misses into an empty set";
      end
      default: begin
        if (step >= 11) return 0;
        if (step < 3) begin
          count = 1;
          name = $sformatf("empty set, access %0d", step);
        end else begin
          lo = 8 * (step - 3);
          hi = lo + 8;
          hold = 1;
          count = 2;
          name = "two misses into a set with one free way";
        end
      end
    endcase
    for (int s = lo; s < hi; s++) begin
      for (int k = 0; k < count; k++) begin
        slot_access[s].push_back(slot_new(s));
      end
    end
    return 1;
  endfunction

  task automatic test_lines(input logic [39:0] base);
    int lo;
    int hi;
    bit hold;
    string name;
    lines_base = base;
    for (int s = 0; s < line_slots; s++) begin
      slot_access[s].delete();
      slot_next[s] = 6;
    end
    for (int phase = 0; phase < 5; phase++) begin
      int step;
      if (phase == 3) begin
        lines_beside_held_and_pins();
      end
      if (phase == 0 || phase >= 3) begin
        lines_flush();
      end
      step = 0;
      while (lines_plan(phase, step, lo, hi, hold, name)) begin
        lines_round(name, lo, hi, hold);
        step++;
      end
    end
    $display("lines: every set of the cache: victim order, hits between misses, misses at once, a miss beside a held line, all ways held, every way filling");
  endtask

  // --------------------------------------------------------------------------
  // table_full: every engine held, the pending table fills
  // --------------------------------------------------------------------------

  // The wait of a ready entry under the two-level round robin. Engines that
  // return after 20 cycles keep the pending table full, and idle, cached
  // flows of all banks get one event each, 3000 in all. Between the event's
  // acceptance and its dispatch, at most 80 dispatches of its bank may come
  // first: the round robin issues each other entry at most once before a
  // ready entry (at most 63 issues), and the margin of 17 covers the wait in
  // the ingress for a credit and the bank's work already past the issue,
  // which its issue and miss credits and its dispatch FIFO bound. A group
  // whose pointer does not move as the specification says lets an entry wait
  // far longer.
  localparam int RR_WAIT_LIMIT = 80;
  longint bank_disp [4] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n && disp_valid === 1'b1) begin
      bank_disp[bank_of(disp_data[123:100])]++;
    end
  end

  task automatic round_robin_wait();
    logic [23:0] pool [128];
    longint start [logic [23:0]];
    int earlier [logic [23:0]];
    int most;
    int over;
    bit done;
    logic [23:0] flow;
    u_eng.configure(20, 20);
    for (int i = 0; i < 128; i++) begin
      pool[i] = make_flow(i % 4, (i / 4) % 64, 16'h2800 + i);
      send(ev(T_ACK, pool[i]));
    end
    wait_quiet(5000, "round robin warm-up");
    most = 0;
    over = 0;
    done = 0;
    fork
      begin
        logic [23:0] gone [$];
        while (!done || start.size() > 0) begin
          @(negedge clk);
          gone.delete();
          foreach (start[f]) begin
            if (u_ref.dispatches_of(f) > earlier[f]) begin
              int passed;
              passed = int'(bank_disp[bank_of(f)] - start[f]) - 1;
              if (passed > most) begin
                most = passed;
              end
              if (passed > RR_WAIT_LIMIT) begin
                over++;
                if (over <= 3) begin
                  fail($sformatf("round robin: flow %h dispatched after %0d dispatches of its bank, more than %0d",
                                 f, passed, RR_WAIT_LIMIT));
                end
              end
              gone.push_back(f);
            end
          end
          foreach (gone[i]) begin
            start.delete(gone[i]);
            earlier.delete(gone[i]);
          end
        end
      end
    join_none
    for (int n = 0; n < 3000; n++) begin
      do begin
        flow = pool[$urandom % 128];
      end while (start.exists(flow) || u_ref.engine_of(flow) >= 0 || u_ref.waiting_of(flow) != 0);
      start[flow] = bank_disp[bank_of(flow)];
      earlier[flow] = u_ref.dispatches_of(flow);
      send(ev(T_ACK, flow));
    end
    done = 1;
    wait_quiet(20000, "round robin");
    if (over > 0) begin
      fail($sformatf("round robin: %0d of 3000 events waited for more than %0d dispatches of their bank", over, RR_WAIT_LIMIT));
    end
    $display("round robin: 3000 events with the table full, at most %0d dispatches of the bank before one (limit %0d)",
             most, RR_WAIT_LIMIT);
  endtask

  task automatic test_table_full();
    logic [23:0] held [16];
    bit flood_done;
    int entries;
    u_mem.configure(10, 20, 10, 20, 100, 0, 0);
    u_eng.configure(4, 4);
    start_run(40'h00_5000_0000);
    for (int i = 0; i < 16; i++) begin
      held[i] = make_flow(i % 4, 40 + i, 16'h5000 + i);
      send(ev(T_ACK, held[i]));
    end
    wait_quiet(5000, "table warm-up");

    u_eng.hold_all = 1;
    for (int i = 0; i < 16; i++) begin
      send(ev(T_ACK, held[i]));
    end
    while (u_eng.busy_count() < 16) begin
      @(negedge clk);
    end
    cfg_read(R_STATUS, CHECK_EXACT, 32'hFFFF_0000);
    idle(100);

    // merges into one blocked entry
    for (int i = 0; i < 300; i++) begin
      send(ev((i % 4 == 0) ? T_RTT : T_ACK, held[0]));
    end

    // new flows until the table is full
    flood_done = 0;
    fork
      begin
        for (int i = 0; i < 100; i++) begin
          send(ev(T_ACK, make_flow(i % 4, i % 64, 16'h5100 + i)));
        end
        flood_done = 1;
      end
    join_none
    idle(600);
    entries = u_ref.waiting_flows();
    $display("table_full: %0d flows waiting with every engine held", entries);
    if (entries < PEND_ENTRIES) begin
      fail($sformatf("table_full: only %0d of %0d pending entries filled before evt_ready fell", entries, PEND_ENTRIES));
    end
    if (evt_ready !== 1'b0) begin
      fail("table_full: evt_ready high with the pending table full");
    end
    if (flood_done) begin
      fail("table_full: all 100 new flows accepted with 64 pending entries");
    end
    u_eng.release_all();
    while (!flood_done) begin
      @(negedge clk);
    end
    wait_quiet(20000, "table drain");

    // forty events merged into each of 16 blocked entries, then every engine
    // returns: the entries issue to all banks at once and queue for dispatch
    u_eng.hold_all = 1;
    for (int i = 0; i < 16; i++) begin
      send(ev(T_ACK, held[i]));
    end
    while (u_eng.busy_count() < 16) begin
      @(negedge clk);
    end
    for (int r = 0; r < 40; r++) begin
      for (int i = 0; i < 16; i++) begin
        send(ev((r % 8 == 3) ? T_RTT : T_ACK, held[i]));
      end
    end
    u_eng.release_all();
    wait_quiet(20000, "table drain of merged entries");
    round_robin_wait();
    $display("table_full: 16 engines held, 300 merges into one entry, 100 new flows against 64 entries");
    flush_and_check("table_full");
  endtask

  // --------------------------------------------------------------------------
  // Rate output: rate updates beside a stream of configuration responses
  // --------------------------------------------------------------------------
  // enid-ccsc Interface, section 6 (Rate Output): when a rate update and a
  // configuration response both wait, the output alternates between them.
  // By section 5.3 (Record Return, Timing), a return sampled at its edge E14
  // by an idle return buffer is accepted in the cycle that ends at E15, so
  // its rate update waits from E15 and can be loaded at E16. Each word loaded
  // from E16 until the update itself is loaded is a word that the update
  // waited behind, and by the alternation at most one of them is a response.
  // The bench sees a word one edge after it is loaded, from E17 for a word
  // loaded at E16. Configuration reads sent back to back keep a response
  // waiting in about half the cycles, and the returns, 7 cycles apart, meet
  // the stream at every phase of it.
  localparam int ALT_RETURNS = 8;
  localparam int ALT_SPACING = 7;
  localparam int ALT_READS = 120;

  // While alt_watch is set, every return sampled is taken as accepted at
  // once, and its rate update as waiting from the edge at which the bench can
  // first see it loaded (alt_from), with the responses seen from then on
  // counted against it (alt_ahead). A rate update counts as having met a
  // waiting response when a response was loaded ahead of it or right behind
  // it (alt_met).
  bit     alt_watch = 0;
  longint alt_from [$];
  int     alt_ahead [$];
  int     alt_seen = 0;
  int     alt_most = 0;
  int     alt_met = 0;
  bit     alt_behind = 0;

  always @(posedge clk) begin
    if (rst_n && alt_watch) begin
      if (rate_valid === 1'b1 && rate_data[63] == 1'b1) begin
        foreach (alt_from[i]) begin
          if (cyc >= alt_from[i]) begin
            alt_ahead[i]++;
          end
        end
        if (alt_behind) begin
          alt_met++;
        end
      end
      alt_behind = 0;
      if (rate_valid === 1'b1 && rate_data[63:62] == K_RATE) begin
        if (alt_from.size() == 0) begin
          fail($sformatf("rate output: rate update %h with no watched return waiting", rate_data));
        end else begin
          alt_seen++;
          if (alt_ahead[0] > alt_most) begin
            alt_most = alt_ahead[0];
          end
          if (alt_ahead[0] > 1) begin
            fail($sformatf("rate output: rate update %h waited behind %0d configuration responses, more than one",
                           rate_data, alt_ahead[0]));
          end
          if (alt_ahead[0] > 0) begin
            alt_met++;
          end else begin
            alt_behind = 1;
          end
          void'(alt_from.pop_front());
          void'(alt_ahead.pop_front());
        end
      end
      if (ret_valid === 1'b1) begin
        alt_from.push_back(cyc + 3);
        alt_ahead.push_back(0);
      end
    end
  end

  task automatic rate_beside_responses();
    logic [23:0] flow [ALT_RETURNS];
    longint start;
    wait_quiet(5000, "rate output, before the held flows");
    for (int i = 0; i < ALT_RETURNS; i++) begin
      flow[i] = make_flow(i % 4, 40 + i, 16'h7A00 + i);
      u_eng.hold(flow[i]);
      send(ev(T_ACK, flow[i]));
    end
    for (int i = 0; i < ALT_RETURNS; i++) begin
      wait_running(flow[i], 2000, "rate output, held flows");
    end
    // the fills and write-backs of the new flows end before the stream
    idle(300);
    if (u_mem.rd_outstanding != 0 || u_mem.wr_outstanding != 0) begin
      fail($sformatf("rate output: %0d AXI reads and %0d writes outstanding before the stream",
                     u_mem.rd_outstanding, u_mem.wr_outstanding));
    end
    alt_watch = 1;
    start = cyc;
    for (int i = 0; i < ALT_RETURNS; i++) begin
      u_eng.return_at(u_ref.engine_of(flow[i]), start + 12 + i * ALT_SPACING);
      u_eng.unhold(flow[i]);
    end
    for (int i = 0; i < ALT_READS; i++) begin
      cfg_read(R_ID, CHECK_EXACT, ID_VALUE);
    end
    wait_quiet(5000, "rate output, stream of configuration reads");
    alt_watch = 0;
    if (alt_seen != ALT_RETURNS || alt_from.size() != 0) begin
      fail($sformatf("rate output: %0d of %0d rate updates seen, %0d returns left waiting",
                     alt_seen, ALT_RETURNS, alt_from.size()));
    end
    if (alt_met == 0) begin
      fail("rate output: no rate update met a waiting configuration response, so the alternation was not exercised");
    end
    $display("rate output: %0d returns in a stream of %0d configuration reads, %0d of their rate updates beside a waiting response, at most %0d responses ahead of one (limit 1)",
             alt_seen, ALT_READS, alt_met, alt_most);
  endtask

  // --------------------------------------------------------------------------
  // config: registers, unmapped addresses, reserved types, base change, flush
  // --------------------------------------------------------------------------

  task automatic test_config();
    logic [23:0] ctx [64];
    logic [7:0] unmapped [8];
    logic [7:0] read_only [6];
    logic [3:0] reserved [8];
    unmapped = '{8'h05, 8'h06, 8'h07, 8'h13, 8'h20, 8'h7F, 8'h80, 8'hFF};
    read_only = '{R_ID, R_STATUS, R_EVENTS, R_RET_DROPS, R_AXI_WR_ERR, R_BAD_EVENT};
    reserved = '{4'd6, 4'd7, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    u_mem.configure(10, 30, 10, 60, 90, 5, 1);
    u_eng.configure(2, 8);
    start_run(40'h00_8000_0000);

    cfg_read(R_ID, CHECK_EXACT, ID_VALUE);
    cfg_read(R_CTRL, CHECK_EXACT, 32'h0);
    cfg_read(R_STATUS, CHECK_EXACT, 32'h0);
    cfg_read(R_BASE_LO, CHECK_EXACT, 32'h8000_0000);
    cfg_read(R_BASE_HI, CHECK_EXACT, 32'h0);
    foreach (unmapped[i]) begin
      cfg_read(unmapped[i], CHECK_EXACT, 32'h0);
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i]) begin
      cfg_write(read_only[i], 32'h5A5A_5A5A);
    end
    cfg_write(R_CTRL, 32'hFFFF_FFFE);
    cfg_read(R_ID, CHECK_EXACT, ID_VALUE);
    foreach (reserved[i]) begin
      send(ev(reserved[i], make_flow(i % 4, i, 16'h6F00 + i)));
    end
    cfg_write(R_BASE_LO, 32'h1234_567F);
    cfg_write(R_BASE_HI, 32'hABCD_EF12);
    cfg_read(R_BASE_LO, CHECK_EXACT, 32'h1234_5660);
    cfg_read(R_BASE_HI, CHECK_EXACT, 32'h0000_0012);
    cfg_write(R_BASE_LO, 32'hA5A5_A5BF);
    cfg_write(R_BASE_HI, 32'hFFFF_FF5A);
    cfg_read(R_BASE_LO, CHECK_EXACT, 32'hA5A5_A5A0);
    cfg_read(R_BASE_HI, CHECK_EXACT, 32'h0000_005A);
    cfg_write(R_BASE_LO, 32'h5A5A_5A5F);
    cfg_write(R_BASE_HI, 32'h0000_00A5);
    cfg_read(R_BASE_LO, CHECK_EXACT, 32'h5A5A_5A40);
    cfg_read(R_BASE_HI, CHECK_EXACT, 32'h0000_00A5);
    wait_quiet(5000, "config registers");
    check_counters("config registers");

    // dirty records in the table at 0x00_8000_0000
    set_base(40'h00_8000_0000);
    for (int i = 0; i < 64; i++) begin
      ctx[i] = make_flow(i % 4, i, 16'h6000 + i);
      send(ev(random_kind(), ctx[i]));
    end
    for (int i = 0; i < 64; i++) begin
      send(ev(random_kind(), ctx[i]));
    end

    // base change right behind them: the same flows now live in another table
    cfg_write(R_BASE_LO, 32'h9000_0000);
    for (int i = 0; i < 64; i++) begin
      send(ev(random_kind(), ctx[i]));
      if (i % 8 == 3) begin
        cfg_read(R_EVENTS, CHECK_ANY, 32'h0);
      end
    end
    cfg_write(R_BASE_HI, 32'h0000_0003);
    for (int i = 0; i < 32; i++) begin
      send(ev(random_kind(), ctx[i]));
    end

    // flush in traffic: the lines after it miss again
    for (int i = 32; i < 64; i++) begin
      send(ev(random_kind(), ctx[i]));
    end
    cfg_write(R_CTRL, 32'h1);
    for (int i = 32; i < 64; i++) begin
      send(ev(random_kind(), ctx[i]));
    end

    // config reads crowd the response queue while rate updates flow
    for (int i = 0; i < 40; i++) begin
      cfg_read((i % 3 == 0) ? R_ID : R_DISPATCHES, (i % 3 == 0) ? CHECK_EXACT : CHECK_ANY, ID_VALUE);
      if (i % 2 == 0) begin
        send(ev(T_ACK, ctx[i]));
      end
    end
    wait_quiet(20000, "config traffic");
    rate_beside_responses();
    $display("config: registers, %0d unmapped and %0d read-only accesses, %0d reserved types, base changes and a flush in traffic",
             2 * 8, 6, 8);
    flush_and_check("config");
  endtask

  // --------------------------------------------------------------------------
  // axi_error: SLVERR and DECERR on reads and writes
  // --------------------------------------------------------------------------

  task automatic test_axi_error();
    logic [23:0] pool [$];
    u_mem.configure(10, 40, 10, 80, 80, 10, 1);
    u_mem.set_errors(12, 12);
    u_eng.configure(2, 10);
    start_run(40'h00_6000_0000);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < 6; t++) begin
          pool.push_back(make_flow(b, 16 + s, 16'h7100 + 8 * s + t));
        end
      end
    end
    for (int i = 0; i < 1600; i++) begin
      send(ev(random_kind(), pool[$urandom % pool.size()]));
      if ($urandom % 3 == 0) begin
        idle(int'($urandom % 3));
      end
    end
    wait_quiet(40000, "axi errors");

    // 300 reads in a row answered with an error
    u_mem.set_errors(100, 0);
    for (int i = 0; i < 300; i++) begin
      send(ev(T_ACK, make_flow(i % 4, (i / 4) % 64, 16'h7200 + i)));
    end
    wait_quiet(40000, "axi read errors");
    u_mem.set_errors(12, 12);
    if (u_ref.seen_invalid == 0 || u_mem.wr_err_count == 0) begin
      fail("axi_error: the run had no record-invalid dispatch or no write error");
    end
    $display("axi_error: 12%% of read and write bursts answered SLVERR or DECERR, %0d events", 1600);
    flush_and_check("axi_error");
  endtask

  // --------------------------------------------------------------------------
  // ret_error: returns from engines that hold no record
  // --------------------------------------------------------------------------

  task automatic test_ret_error();
    logic [23:0] missing [4];
    int drops;
    u_mem.configure(150, 170, 20, 40, 100, 0, 0);
    u_eng.configure(4, 4);
    start_run(40'h00_7000_0000);

    // an idle engine returns
    u_eng.send_extra(3, {8{32'h0BAD_0003}}, cyc);
    idle(100);

    // engines locked by flows waiting for slow fills return early
    for (int i = 0; i < 4; i++) begin
      missing[i] = make_flow(i, 5 + i, 16'h8000 + i);
      send(ev(T_ACK, missing[i]));
    end
    idle(30);
    for (int e = 0; e < ENGINES; e++) begin
      u_eng.send_extra(e, {8{32'h0BAD_0000 + e}}, cyc);
    end
    wait_quiet(10000, "early returns");
    for (int i = 0; i < 4; i++) begin
      if (u_ref.dispatches_of(missing[i]) != 1) begin
        fail($sformatf("ret_error: flow %h dispatched %0d times", missing[i], u_ref.dispatches_of(missing[i])));
      end
    end

    // a second return for one dispatch
    for (int i = 0; i < 6; i++) begin
      u_eng.duplicate_next = 1;
      send(ev(T_RTT, missing[i % 4]));
      wait_quiet(3000, "duplicate return");
    end
    drops = 1 + ENGINES + 6;
    if (u_ref.cnt_ret_drops != drops) begin
      fail($sformatf("ret_error: %0d returns dropped at the port, %0d sent without a record", u_ref.cnt_ret_drops, drops));
    end
    $display("ret_error: %0d returns without a dispatched record: idle engine, 16 locked engines before their fill, 6 duplicates", drops);
    flush_and_check("ret_error");
  endtask

  // --------------------------------------------------------------------------
  // reset: reset in traffic with AXI reads and writes outstanding
  // --------------------------------------------------------------------------

  bit stop_traffic = 0;
  logic [23:0] traffic_pool [$];

  task automatic traffic();
    while (!stop_traffic) begin
      send(ev(random_kind(), traffic_pool[$urandom % traffic_pool.size()]));
      if ($urandom % 4 == 0) begin
        idle(int'($urandom % 3));
      end
    end
  endtask

  task automatic reset_in_traffic(input int length, input real phase);
    longint start;
    stop_traffic = 0;
    fork
      traffic();
    join_none
    start = cyc;
    while (!(u_mem.rd_outstanding >= 4 && u_mem.wr_outstanding >= 2 && ret_valid === 1'b1)) begin
      @(negedge clk);
      if (cyc - start > 30000) begin
        fail("reset: traffic never had 4 reads and 2 writes outstanding during a return");
        break;
      end
    end
    $display("reset: at cycle %0d with %0d reads and %0d writes outstanding", cyc, u_mem.rd_outstanding,
             u_mem.wr_outstanding);
    stop_traffic = 1;
    abort_send = 1;
    evt_valid = 1'b0;
    #(phase);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    #(phase);
    // an access in the first cycle after reset ends
    rst_n = 1'b1;
    abort_send = 0;
    cfg_read(R_ID, CHECK_EXACT, ID_VALUE);
    set_base(40'h00_0A00_0000);
    for (int i = 0; i < 4; i++) begin
      cfg_read(R_EVENTS + i, CHECK_EXACT, 32'h0);
    end
  endtask

  // A reset of exactly the interface's minimum low time, six aclk cycles
  // (+reset_low_ns replaces it), with a read and a write waiting at the port:
  // the memory model stops taking requests until an AR, an AW and a W valid
  // all wait, and rst_n falls DELAY ns after a falling edge of clk at which the
  // fall comes within 0.2 ns of ACLK_PHASE ns after a rising edge of aclk. The
  // model takes requests again from its reset on, so a request still valid
  // after the rise would be taken, and its data would reach a new miss with
  // the same ID.
  real reset_low_ns = 0.0;
  realtime last_clk_rise = 0.0;
  realtime last_aclk_rise = 0.0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(posedge aclk) begin
    last_aclk_rise = $realtime;
  end

  function automatic real aclk_phase_after(input real delay);
    real phase;
    phase = $realtime + delay - last_aclk_rise;
    while (phase >= aperiod_ns) begin
      phase = phase - aperiod_ns;
    end
    return phase;
  endfunction

  task automatic reset_at_port(input real delay, input real aclk_phase);
    longint start;
    real phase;
    stop_traffic = 0;
    fork
      traffic();
    join_none
    start = cyc;
    while (!(u_mem.rd_outstanding >= 2 && u_mem.wr_outstanding >= 1)) begin
      @(negedge clk);
      if (cyc - start > 30000) begin
        fail("reset at the port: traffic never had 2 reads and 1 write outstanding");
        break;
      end
    end
    u_mem.stall = 1;
    start = cyc;
    phase = aclk_phase_after(delay);
    while (!(m_axi_arvalid === 1'b1 && m_axi_awvalid === 1'b1 && m_axi_wvalid === 1'b1 &&
             phase > aclk_phase - 0.2 && phase < aclk_phase + 0.2)) begin
      @(negedge clk);
      phase = aclk_phase_after(delay);
      if (cyc - start > 30000) begin
        fail("reset at the port: no AR, AW and W valid waiting together");
        break;
      end
    end
    stop_traffic = 1;
    abort_send = 1;
    evt_valid = 1'b0;
    #(delay);
    rst_n = 1'b0;
    u_mem.stall = 0;
    $display("reset: rst_n falls for %0.3f ns, %0.3f ns after a rising edge of clk and %0.3f ns after one of aclk, with AR %h (ID %h) waiting at the port",
             reset_low_ns, $realtime - last_clk_rise, $realtime - last_aclk_rise, m_axi_araddr, m_axi_arid);
    #(reset_low_ns);
    // an access in the first cycle after reset ends
    rst_n = 1'b1;
    abort_send = 0;
    cfg_read(R_ID, CHECK_EXACT, ID_VALUE);
    set_base(40'h00_0A00_0000);
    for (int i = 0; i < 4; i++) begin
      cfg_read(R_EVENTS + i, CHECK_EXACT, 32'h0);
    end
  endtask

  task automatic test_reset();
    reset_low_ns = 6.0 * aperiod_ns;
    void'($value$plusargs("reset_low_ns=%f", reset_low_ns));
    u_mem.configure(100, 200, 100, 300, 80, 10, 1);
    u_eng.configure(2, 6);
    start_run(40'h00_0A00_0000);
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 6; t++) begin
        traffic_pool.push_back(make_flow(b, 3, 16'h9000 + t));
        traffic_pool.push_back(make_flow(b, 4 + t, 16'h9100 + t));
      end
    end
    reset_in_traffic(12, 0.293);
    stop_traffic = 0;
    fork
      traffic();
    join_none
    idle(3000);
    stop_traffic = 1;
    wait_quiet(30000, "after the first reset");
    reset_at_port(0.250, 0.25);
    reset_at_port(0.400, 0.85);
    reset_at_port(1.000, 1.45);
    for (int i = 0; i < 200; i++) begin
      send(ev(random_kind(), traffic_pool[$urandom % traffic_pool.size()]));
    end
    wait_quiet(30000, "after the resets at the port");
    if (u_mem.quiet_fails != 0) begin
      fail($sformatf("reset: %0d aclk edges with an AR, AW or W valid in the first 10 ns after the rise of rst_n",
                     u_mem.quiet_fails));
    end
    $display("reset: a reset of 12 cycles in traffic and three of %0.3f ns with a read and a write waiting at the port, each followed by an access in its first cycle",
             reset_low_ns);
    flush_and_check("reset");
  endtask

  // --------------------------------------------------------------------------
  // cold: after a reset every line is invalid, whatever the macros hold
  // --------------------------------------------------------------------------

  task automatic test_cold();
    logic [23:0] flows [$];
    int reads_before;
    u_mem.configure(10, 20, 10, 20, 100, 0, 0);
    u_eng.configure(3, 5);
    start_run(40'h00_0B00_0000);
    for (int i = 0; i < 64; i++) begin
      flows.push_back(make_flow(i % 4, (5 * i) % 64, 16'hA000 + i));
    end
    foreach (flows[i]) begin
      send(ev(T_ACK, flows[i]));
    end
    foreach (flows[i]) begin
      send(ev(T_RTT, flows[i]));
    end
    wait_quiet(5000, "cold fill");
    cfg_write(R_CTRL, 32'h1);
    for (int i = 0; i < 32; i++) begin
      send(ev(T_ECN, flows[i]));
    end
    wait_quiet(5000, "cold refill");

    // the tag macros still hold these flows' tags; their newest records are lost
    apply_reset(10);
    for (int i = 0; i < 11; i++) begin
      cfg_read(R_EVENTS + i, CHECK_EXACT, 32'h0);
    end
    cfg_read(R_STATUS, CHECK_EXACT, 32'h0);
    set_base(40'h00_0B00_0000);
    wait_quiet(5000, "cold reset");
    for (int i = 0; i < 64; i++) begin
      flows.push_back(make_flow(i % 4, i, 16'h0000));
    end
    reads_before = u_mem.ar_count;
    foreach (flows[i]) begin
      send(ev(random_kind(), flows[i]));
    end
    wait_quiet(10000, "cold access");
    if (u_mem.ar_count - reads_before != flows.size()) begin
      fail($sformatf("cold: %0d AXI reads for the first accesses of %0d flows after reset",
                     u_mem.ar_count - reads_before, flows.size()));
    end
    $display("cold: %0d flows cached before a reset, then every first access read from memory", flows.size());
    flush_and_check("cold");
  endtask

  // --------------------------------------------------------------------------
  // random: everything mixed
  // --------------------------------------------------------------------------

  task automatic test_random();
    logic [23:0] hot [$];
    logic [23:0] warm [$];
    logic [23:0] cold [$];
    logic [23:0] flow;
    int events;
    u_mem.configure(4 + int'($urandom % 20), 30 + int'($urandom % 120), 4 + int'($urandom % 20),
                    40 + int'($urandom % 200), 60 + int'($urandom % 41), int'($urandom % 20), $urandom % 2);
    u_mem.set_errors(int'($urandom % 3), int'($urandom % 3));
    u_eng.configure(1, 2 + int'($urandom % 15));
    start_run({8'hA5, 32'h5A5A_5A40});
    for (int i = 0; i < 32; i++) hot.push_back(make_flow(i % 4, int'($urandom % 64), int'($urandom % 65536)));
    for (int i = 0; i < 200; i++) warm.push_back(make_flow(i % 4, int'($urandom % 64), int'($urandom % 65536)));
    for (int i = 0; i < 400; i++) cold.push_back(flow_unhash($urandom));
    events = 6000;
    for (int i = 0; i < events; i++) begin
      int draw;
      draw = int'($urandom % 1000);
      if (i == events / 2) begin
        cfg_write(R_BASE_LO, 32'hC3C3_C3C0);
      end
      if (draw < 20) begin
        send(ev(4'd6 + 4'($urandom % 2) + 4'(8 * ($urandom % 2)), cold[$urandom % cold.size()]));
      end else if (draw < 50) begin
        cfg_read(8'($urandom % 24), CHECK_ANY, 32'h0);
      end else if (draw < 60) begin
        cfg_write(8'h04 + 8'($urandom % 3), $urandom);
      end else if (draw < 61) begin
        cfg_write(R_CTRL, 32'h1);
      end else begin
        if (draw < 520) begin
          flow = hot[$urandom % hot.size()];
        end else if (draw < 870) begin
          flow = warm[$urandom % warm.size()];
        end else begin
          flow = cold[$urandom % cold.size()];
        end
        if (draw % 97 == 0 && u_eng.busy_count() < 8) begin
          u_eng.hold(flow);
          fork
            begin
              logic [23:0] released;
              released = flow;
              idle(100 + int'($urandom % 300));
              u_eng.release_flow(released);
            end
          join_none
        end
        send(ev(random_kind(), flow));
      end
      if ($urandom % 10 < 3) begin
        idle(1 + int'($urandom % 5));
      end
    end
    idle(500);
    u_eng.release_all();
    wait_quiet(40000, "random");
    $display("random: seed %0d, %0d stimulus items", seed, events);
    flush_and_check("random");
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    u_ref.final_rev = `CCSC_REV_FINAL;
    $display("test %s, seed %0d, clk period %0.3f ns, aclk period %0.3f ns, revision %s", test, seed, period_ns,
             aperiod_ns, `CCSC_REV_FINAL ? "final" : "base");
    case (test)
      "workload":   test_workload();
      "merge":      test_merge();
      "miss":       test_miss();
      "pinned":     test_pinned();
      "table_full": test_table_full();
      "config":     test_config();
      "axi_error":  test_axi_error();
      "ret_error":  test_ret_error();
      "reset":      test_reset();
      "cold":       test_cold();
      "random":     test_random();
      default:      fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
