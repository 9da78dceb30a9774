// ============================================================================
// ccsc_axi_mgr.v
// AXI4 manager: miss reads, write-backs, clock crossing
// ============================================================================
// Requests cross to aclk in FIFOs (AR, AW, W) and read beats and write
// responses come back the same way (R, B). FIFO storage is written in the
// writer's clock, through a clock gate per entry, and read through the
// reader's pointer once the Gray pointer has crossed. A free entry is seen by
// the writer about six aclk cycles after it was written (two synchronisers and
// the registered ready), so four-entry R and W FIFOs carry about two thirds of
// a beat per aclk cycle; AR, AW and B carry one entry per two-beat burst and
// match that with two entries. mr_ready and wb_ready
// are registered grants to one bank at a time, given only with room in the
// FIFO. A miss request goes from the bank's port straight into FIFO storage.
// Fill and write-back beats pass a register stage in the top's crossbar band:
// the head of the R FIFO is popped into the fill stage, and a write-back beat
// taken from a bank enters the AW and W FIFOs from the write-back stage one
// cycle later.

module ccsc_axi_mgr (
  input  wire         clk,
  input  wire         clk_rst_n,
  input  wire         clk_ptr_rst_n,
  input  wire         aclk,
  input  wire         aclk_rst_n,
  input  wire         aclk_ptr_rst_n,
  input  wire         scan_en,

  input  wire [39:5]  ctx_base,

  // miss read requests, per bank
  input  wire [3:0]   mr_valid,
  output reg  [3:0]   mr_ready,
  input  wire [7:0]   mr_slot,
  input  wire [95:0]  mr_flow,

  // R FIFO head, popped into the fill stage
  input  wire [3:0]   fill_ready,
  output wire         fill_pop,
  output wire [3:0]   fill_id,
  output wire         fill_last,
  output wire         fill_err,
  output wire [127:0] fill_data,

  // write-back handshake, per bank
  input  wire [3:0]   wb_valid,
  output reg  [3:0]   wb_ready,
  input  wire [3:0]   wb_last,
  output reg  [3:0]   wb_done,

  // write-back stage
  input  wire         wr_valid,
  input  wire [1:0]   wr_bank,
  input  wire         wr_last,
  input  wire [23:0]  wr_flow,
  input  wire [127:0] wr_data,

  output wire         axi_idle,
  output reg          stat_miss,
  output reg          stat_writeback,
  output reg          stat_rd_err,
  output reg          stat_wr_err,

  // AXI4
  output reg          m_axi_arvalid,
  input  wire         m_axi_arready,
  output reg  [3:0]   m_axi_arid,
  output reg  [39:5]  m_axi_araddr,
  input  wire         m_axi_rvalid,
  output reg          m_axi_rready,
  input  wire [3:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  output reg          m_axi_awvalid,
  input  wire         m_axi_awready,
  output reg  [3:2]   m_axi_awid,
  output reg  [39:5]  m_axi_awaddr,
  output reg          m_axi_wvalid,
  input  wire         m_axi_wready,
  output reg  [127:0] m_axi_wdata,
  output reg          m_axi_wlast,
  input  wire         m_axi_bvalid,
  output reg          m_axi_bready,
  input  wire [3:2]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp
);

  genvar       gen_idx;

  // ==========================================================================
  // clk domain: miss read requests into the AR FIFO
  // ==========================================================================

  wire [38:0]  ar_mem [0:1];

  wire [3:0]   mr_take;
  wire         ar_push;
  wire         ar_wr_addr;
  wire [1:0]   ar_level;
  wire [1:0]   ar_bank;
  wire [1:0]   ar_slot;
  wire [23:0]  ar_flow;
  wire [3:0]   mr_req;
  wire [3:0]   mr_grant;
  wire         ar_room;

  assign mr_take = mr_valid & mr_ready;
  assign ar_push = |mr_take;

  // ARID = {bank, miss slot}; address = context base + flow * 32
  assign ar_bank = {mr_ready[3] | mr_ready[2], mr_ready[3] | mr_ready[1]};
  assign ar_slot = ({2{mr_ready[0]}} & mr_slot[1:0]) | ({2{mr_ready[1]}} & mr_slot[3:2]) | ({2{mr_ready[2]}} & mr_slot[5:4]) | ({2{mr_ready[3]}} & mr_slot[7:6]);
  assign ar_flow = ({24{mr_ready[0]}} & mr_flow[23:0]) | ({24{mr_ready[1]}} & mr_flow[47:24]) | ({24{mr_ready[2]}} & mr_flow[71:48]) | ({24{mr_ready[3]}} & mr_flow[95:72]);

  generate
    for (gen_idx = 0; gen_idx < 2; gen_idx = gen_idx + 1) begin : g_ar
      localparam [0:0] ENTRY = gen_idx;

      reg  [38:0] entry;
      wire        entry_gclk;

      ccsc_icg u_icg (
        .clk     (clk),
        .enable  (ar_push & (ar_wr_addr == ENTRY)),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk) begin
        entry <= {ar_bank, ar_slot, ctx_base + {11'd0, ar_flow}};
      end

      assign ar_mem[gen_idx] = entry;
    end
  endgenerate

  // next grant: a bank taken at this edge waits a cycle, its mr_valid is stale
  assign mr_req = mr_valid & ~mr_take;
  assign ar_room = ({1'b0, ar_level} + {2'd0, ar_push}) <= 3'd1;

  ccsc_rr4 u_ar_arb (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .req     (mr_req),
    .advance (ar_room & (|mr_req)),
    .grant   (mr_grant)
  );

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      mr_ready <= 4'd0;
      stat_miss <= 1'b0;
    end else begin
      mr_ready <= {4{ar_room}} & mr_grant;
      stat_miss <= ar_push;
    end
  end

  // ==========================================================================
  // clk domain: write-back beats into the AW and W FIFOs
  // ==========================================================================
  // A record's two beats go into the W FIFO back to back behind its AW entry,
  // since AXI4 write data follows the order of the addresses: once the first
  // beat is taken, wb_ready stays with that bank until its last beat. A beat
  // taken at an edge is in the write-back stage for one cycle and is written
  // into the FIFOs at the next edge, so a grant counts the FIFO level, the
  // stage and the beat taken in this cycle.

  wire [36:0]  aw_mem [0:1];
  wire [128:0] w_mem [0:3];
  reg          wr_locked;
  reg  [1:0]   wr_lock_bank;

  wire [3:0]   wb_take;
  wire         take_any;
  wire         take_last;
  wire         take_first;
  wire         w_push;
  wire         aw_push;
  wire         aw_wr_addr;
  wire [1:0]   aw_level;
  wire [1:0]   w_wr_addr;
  wire [2:0]   w_level;
  wire [1:0]   wb_bank;
  wire         locked_next;
  wire [1:0]   lock_bank_next;
  wire [3:0]   lock_sel;
  wire [3:0]   wb_req;
  wire [3:0]   wb_grant;
  wire         aw_room;
  wire         w_room;
  wire         wb_start;

  assign wb_take = wb_valid & wb_ready;
  assign take_any = |wb_take;
  assign take_last = |(wb_take & wb_last);
  assign take_first = take_any & ~take_last;
  assign w_push = wr_valid;
  assign aw_push = wr_valid & ~wr_last;

  assign wb_bank = {wb_ready[3] | wb_ready[2], wb_ready[3] | wb_ready[1]};

  generate
    for (gen_idx = 0; gen_idx < 2; gen_idx = gen_idx + 1) begin : g_aw
      localparam [0:0] ENTRY = gen_idx;

      reg  [36:0]  aw_entry;
      wire         aw_gclk;

      ccsc_icg u_aw_icg (
        .clk     (clk),
        .enable  (aw_push & (aw_wr_addr == ENTRY)),
        .scan_en (scan_en),
        .gclk    (aw_gclk)
      );

      always @(posedge aw_gclk) begin
        aw_entry <= {wr_bank, ctx_base + {11'd0, wr_flow}};
      end

      assign aw_mem[gen_idx] = aw_entry;
    end

    for (gen_idx = 0; gen_idx < 4; gen_idx = gen_idx + 1) begin : g_w
      localparam [1:0] ENTRY = gen_idx;

      reg  [128:0] w_entry;
      wire         w_gclk;

      ccsc_icg u_w_icg (
        .clk     (clk),
        .enable  (w_push & (w_wr_addr == ENTRY)),
        .scan_en (scan_en),
        .gclk    (w_gclk)
      );

      always @(posedge w_gclk) begin
        w_entry <= {wr_last, wr_data};
      end

      assign w_mem[gen_idx] = w_entry;
    end
  endgenerate

  // next grant
  assign locked_next = wr_locked ? ~take_last : take_first;
  assign lock_bank_next = take_first ? wb_bank : wr_lock_bank;
  assign lock_sel[0] = (lock_bank_next == 2'd0);
  assign lock_sel[1] = (lock_bank_next == 2'd1);
  assign lock_sel[2] = (lock_bank_next == 2'd2);
  assign lock_sel[3] = (lock_bank_next == 2'd3);
  assign aw_room = ({1'b0, aw_level} + {2'd0, aw_push} + {2'd0, take_first}) <= 3'd1;
  assign w_room = ({1'b0, w_level} + {3'd0, w_push} + {3'd0, take_any}) <= 4'd3;
  assign wb_req = wb_valid & ~wb_take;
  assign wb_start = ~locked_next & aw_room & w_room;

  ccsc_rr4 u_aw_arb (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .req     (wb_req),
    .advance (wb_start & (|wb_req)),
    .grant   (wb_grant)
  );

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      wb_ready <= 4'd0;
      wr_locked <= 1'b0;
      wr_lock_bank <= 2'd0;
      stat_writeback <= 1'b0;
    end else begin
      if (locked_next) begin
        wb_ready <= {4{w_room}} & lock_sel;
      end else begin
        wb_ready <= {4{wb_start}} & wb_grant;
      end
      wr_locked <= locked_next;
      wr_lock_bank <= lock_bank_next;
      stat_writeback <= aw_push;
    end
  end

  // ==========================================================================
  // request FIFO pointers, clk to aclk
  // ==========================================================================

  wire         ar_empty;
  wire         aw_empty;
  wire         w_empty;
  wire         ar_rd_addr;
  wire         aw_rd_addr;
  wire [1:0]   w_rd_addr;
  wire         ar_pop;
  wire         aw_pop;
  wire         w_pop;
  wire [38:0]  ar_rdata;
  wire [36:0]  aw_rdata;
  wire [128:0] w_rdata;

  ccsc_afifo2_ctrl u_ar_fifo (
    .wr_clk   (clk),
    .wr_rst_n (clk_ptr_rst_n),
    .wr_en    (ar_push),
    .wr_addr  (ar_wr_addr),
    .wr_level (ar_level),
    .rd_clk   (aclk),
    .rd_rst_n (aclk_ptr_rst_n),
    .rd_en    (ar_pop),
    .rd_empty (ar_empty),
    .rd_addr  (ar_rd_addr)
  );

  ccsc_afifo2_ctrl u_aw_fifo (
    .wr_clk   (clk),
    .wr_rst_n (clk_ptr_rst_n),
    .wr_en    (aw_push),
    .wr_addr  (aw_wr_addr),
    .wr_level (aw_level),
    .rd_clk   (aclk),
    .rd_rst_n (aclk_ptr_rst_n),
    .rd_en    (aw_pop),
    .rd_empty (aw_empty),
    .rd_addr  (aw_rd_addr)
  );

  ccsc_afifo_ctrl u_w_fifo (
    .wr_clk   (clk),
    .wr_rst_n (clk_ptr_rst_n),
    .wr_en    (w_push),
    .wr_addr  (w_wr_addr),
    .wr_level (w_level),
    .rd_clk   (aclk),
    .rd_rst_n (aclk_ptr_rst_n),
    .rd_en    (w_pop),
    .rd_empty (w_empty),
    .rd_addr  (w_rd_addr)
  );

  assign ar_rdata = ar_rd_addr ? ar_mem[1] : ar_mem[0];
  assign aw_rdata = aw_rd_addr ? aw_mem[1] : aw_mem[0];
  assign w_rdata = w_mem[w_rd_addr];

  // ==========================================================================
  // aclk domain: AR, AW and W output registers
  // ==========================================================================
  // The ready inputs reach only the pop terms, which enable the clock gates of
  // the output registers.

  wire         ar_out_gclk;
  wire         aw_out_gclk;
  wire         w_out_gclk;

  assign ar_pop = aclk_rst_n & ~ar_empty & (~m_axi_arvalid | m_axi_arready);
  assign aw_pop = aclk_rst_n & ~aw_empty & (~m_axi_awvalid | m_axi_awready);
  assign w_pop = aclk_rst_n & ~w_empty & (~m_axi_wvalid | m_axi_wready);

  always @(posedge aclk) begin
    if (!aclk_rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else begin
      m_axi_arvalid <= ar_pop | (m_axi_arvalid & ~m_axi_arready);
      m_axi_awvalid <= aw_pop | (m_axi_awvalid & ~m_axi_awready);
      m_axi_wvalid <= w_pop | (m_axi_wvalid & ~m_axi_wready);
    end
  end

  ccsc_icg u_ar_out_icg (
    .clk     (aclk),
    .enable  (ar_pop),
    .scan_en (scan_en),
    .gclk    (ar_out_gclk)
  );

  ccsc_icg u_aw_out_icg (
    .clk     (aclk),
    .enable  (aw_pop),
    .scan_en (scan_en),
    .gclk    (aw_out_gclk)
  );

  ccsc_icg u_w_out_icg (
    .clk     (aclk),
    .enable  (w_pop),
    .scan_en (scan_en),
    .gclk    (w_out_gclk)
  );

  always @(posedge ar_out_gclk) begin
    m_axi_arid <= ar_rdata[38:35];
    m_axi_araddr <= ar_rdata[34:0];
  end

  always @(posedge aw_out_gclk) begin
    m_axi_awid <= aw_rdata[36:35];
    m_axi_awaddr <= aw_rdata[34:0];
  end

  always @(posedge w_out_gclk) begin
    m_axi_wlast <= w_rdata[128];
    m_axi_wdata <= w_rdata[127:0];
  end

  // ==========================================================================
  // aclk domain: R and B beats into their FIFOs
  // ==========================================================================
  // Beats are written from the pins. rready and bready are registered, so each
  // promises room for one beat more than the FIFO holds after this edge.

  wire [133:0] r_mem [0:3];
  reg  [2:0]   b_mem [0:1];

  wire         r_push;
  wire         b_push;
  wire [1:0]   r_wr_addr;
  wire         b_wr_addr;
  wire [2:0]   r_level;
  wire [1:0]   b_level;
  wire         r_err;

  assign r_push = m_axi_rvalid & m_axi_rready;
  assign b_push = m_axi_bvalid & m_axi_bready;
  assign r_err = (m_axi_rresp != 2'b00);

  generate
    for (gen_idx = 0; gen_idx < 4; gen_idx = gen_idx + 1) begin : g_r
      localparam [1:0] ENTRY = gen_idx;

      reg  [133:0] entry;
      wire         r_gclk;

      ccsc_icg u_icg (
        .clk     (aclk),
        .enable  (r_push & (r_wr_addr == ENTRY)),
        .scan_en (scan_en),
        .gclk    (r_gclk)
      );

      always @(posedge r_gclk) begin
        entry <= {m_axi_rid, r_err, m_axi_rlast, m_axi_rdata};
      end

      assign r_mem[gen_idx] = entry;
    end
  endgenerate

  always @(posedge aclk) begin
    if (b_push) begin
      b_mem[b_wr_addr] <= {m_axi_bid, m_axi_bresp != 2'b00};
    end
  end

  always @(posedge aclk) begin
    if (!aclk_rst_n) begin
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_rready <= ({1'b0, r_level} + {3'd0, r_push}) <= 4'd3;
      m_axi_bready <= ({1'b0, b_level} + {2'd0, b_push}) <= 3'd1;
    end
  end

  // ==========================================================================
  // response FIFO pointers, aclk to clk
  // ==========================================================================

  wire         r_empty;
  wire         b_empty;
  wire [1:0]   r_rd_addr;
  wire         b_rd_addr;
  wire         r_pop;
  wire         b_pop;
  wire [133:0] r_rdata;
  wire [2:0]   b_rdata;

  ccsc_afifo_ctrl u_r_fifo (
    .wr_clk   (aclk),
    .wr_rst_n (aclk_ptr_rst_n),
    .wr_en    (r_push),
    .wr_addr  (r_wr_addr),
    .wr_level (r_level),
    .rd_clk   (clk),
    .rd_rst_n (clk_ptr_rst_n),
    .rd_en    (r_pop),
    .rd_empty (r_empty),
    .rd_addr  (r_rd_addr)
  );

  ccsc_afifo2_ctrl u_b_fifo (
    .wr_clk   (aclk),
    .wr_rst_n (aclk_ptr_rst_n),
    .wr_en    (b_push),
    .wr_addr  (b_wr_addr),
    .wr_level (b_level),
    .rd_clk   (clk),
    .rd_rst_n (clk_ptr_rst_n),
    .rd_en    (b_pop),
    .rd_empty (b_empty),
    .rd_addr  (b_rd_addr)
  );

  assign r_rdata = r_mem[r_rd_addr];
  assign b_rdata = b_rd_addr ? b_mem[1] : b_mem[0];

  // ==========================================================================
  // clk domain: write responses to the banks
  // ==========================================================================

  assign b_pop = clk_rst_n & ~b_empty;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      wb_done <= 4'd0;
      stat_wr_err <= 1'b0;
    end else begin
      wb_done[0] <= b_pop & (b_rdata[2:1] == 2'd0);
      wb_done[1] <= b_pop & (b_rdata[2:1] == 2'd1);
      wb_done[2] <= b_pop & (b_rdata[2:1] == 2'd2);
      wb_done[3] <= b_pop & (b_rdata[2:1] == 2'd3);
      stat_wr_err <= b_pop & b_rdata[0];
    end
  end

  // ==========================================================================
  // clk domain: fill beats to the banks, from the head of the R FIFO
  // ==========================================================================
  // The pop depends on registered state only, not on the head's bank. A bank
  // keeps fill_ready high from the end of its reset on, and its reset starts
  // one edge before this side's, so a beat popped while every fill_ready was
  // high a cycle earlier still meets fill_ready high when the stage sends it.

  reg  [15:0]  rd_err_seen;
  reg          fill_open;

  wire         fill_sent;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      fill_open <= 1'b0;
    end else begin
      fill_open <= &fill_ready;
    end
  end

  assign r_pop = clk_rst_n & ~r_empty & fill_open;
  assign fill_sent = r_pop;
  assign fill_pop = r_pop;

  assign fill_id = r_rdata[133:130];
  assign fill_err = r_rdata[129];
  assign fill_last = r_rdata[128];
  assign fill_data = r_rdata[127:0];

  // A burst counts once as a read error, whichever of its beats failed. Beats
  // of different IDs may interleave, so the first beat's error is kept per ID.
  always @(posedge clk) begin
    if (!clk_rst_n) begin
      rd_err_seen <= 16'd0;
      stat_rd_err <= 1'b0;
    end else begin
      stat_rd_err <= fill_sent & fill_last & (fill_err | rd_err_seen[fill_id]);
      if (fill_sent) begin
        rd_err_seen[fill_id] <= fill_err & ~fill_last;
      end
    end
  end

  // ==========================================================================
  // idle: no write-back record open or staged, and every crossing empty
  // ==========================================================================

  assign axi_idle = ~wr_locked & ~wr_valid & (ar_level == 2'd0) & (aw_level == 2'd0) & (w_level == 3'd0) & r_empty & b_empty;

  // ==========================================================================
  // checks
  // ==========================================================================

  reg          aclk_rst_q_n;

  // reset state as the AXI output registers saw it
  always @(posedge aclk) begin
    aclk_rst_q_n <= aclk_rst_n;
  end

  // Checks only: for each clock, its reset as seen in the last three cycles,
  // and a flag set once it has been low in four cycles in a row and never
  // cleared. They start cleared, so the checks wait until the first reset has
  // reached the unit and outlasted the start-up values of the reset flops
  // ahead of it.
  reg  [2:0] chk_aclk_rst_low = 3'd0;
  reg        chk_aclk_rst_seen = 1'b0;
  reg  [2:0] chk_rst_low = 3'd0;
  reg        chk_rst_seen = 1'b0;

  always @(posedge aclk) begin
    chk_aclk_rst_low <= {chk_aclk_rst_low[1:0], ~aclk_rst_q_n};
    chk_aclk_rst_seen <= chk_aclk_rst_seen | (&chk_aclk_rst_low & ~aclk_rst_q_n);
  end

  always @(posedge clk) begin
    chk_rst_low <= {chk_rst_low[1:0], ~clk_rst_n};
    chk_rst_seen <= chk_rst_seen | (&chk_rst_low & ~clk_rst_n);
  end

  // no AR or AW while either domain is in reset
  always @(posedge aclk) begin
    if (chk_aclk_rst_seen && !aclk_rst_q_n) begin
      assert (!m_axi_arvalid);
      assert (!m_axi_awvalid);
    end
  end

  // pushes only with room, one grant at a time
  always @(posedge clk) begin
    if (chk_rst_seen && clk_rst_n) begin
      assert (!(ar_push & (ar_level == 2'd2)));
      assert (!(aw_push & (aw_level == 2'd2)));
      assert (!(w_push & (w_level == 3'd4)));
      assert (!(take_any & ~wr_locked & take_last));
      assert (!(take_any & wr_locked & (wb_bank != wr_lock_bank)));
      assert ((mr_ready & (mr_ready - 4'd1)) == 4'd0);
      assert ((wb_ready & (wb_ready - 4'd1)) == 4'd0);
    end
  end

endmodule
