// ============================================================================
// ccsc_top.v
// Flow-state cache and event scheduler, die level
// ============================================================================

module ccsc_top (
  input  wire         clk,
  input  wire         aclk,
  input  wire         rst_n,

  input  wire         evt_valid,
  output wire         evt_ready,
  input  wire [127:0] evt_data,

  input  wire         ret_valid,
  input  wire [3:0]   ret_engine,
  input  wire [255:0] ret_data,
  output wire         ret_credit,

  output wire         disp_valid,
  output wire [3:0]   disp_engine,
  output wire [383:0] disp_data,

  output wire         rate_valid,
  output wire [63:0]  rate_data,

  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [3:0]   m_axi_awid,
  output wire [39:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire [2:0]   m_axi_awsize,
  output wire [1:0]   m_axi_awburst,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  output wire [127:0] m_axi_wdata,
  output wire [15:0]  m_axi_wstrb,
  output wire         m_axi_wlast,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,
  // BID[1:0] is always zero: one write ID per bank
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [1:0]   m_axi_bresp,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [3:0]   m_axi_arid,
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [3:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,

  input  wire         scan_en,
  // scan_in[9:0] pass through the partitions; scan_in[12:10] (clk) and
  // scan_in[13] (aclk) are stitched into the top's own chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [13:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [13:0]  scan_out
);

  // resets
  wire         rst_clk_n;
  wire         clk_xing_rst_n;
  wire         clk_ptr_rst_n;
  wire         aclk_xing_rst_n;
  wire         aclk_ptr_rst_n;

  // ingress and scheduler
  wire         ev_valid;
  wire [51:0]  ev_head;
  wire [31:0]  ev_low;
  wire [1:0]   ev_credit;
  wire         cfg_valid;
  wire         cfg_write;
  wire         sched_iss_valid;
  wire [1:0]   sched_iss_bank;
  wire [3:0]   sched_iss_engine;
  wire [23:0]  sched_iss_flow;
  wire [127:0] sched_iss_payload;
  wire [3:0]   iss_credit;
  wire         rel_valid;
  wire [3:0]   rel_engine;
  wire         stat_merge;
  wire         sched_idle;
  wire         stat_bad_event;

  // configuration
  wire         flush_start;
  wire         drain_busy;
  wire         flush_req;
  wire         apply;
  wire [39:5]  ctx_base;
  wire         resp_push;
  wire         resp_err;
  wire [7:0]   resp_tag;
  wire [7:0]   resp_addr;
  wire [31:0]  resp_data;
  wire         resp_free;

  // returns
  wire [3:0]   upd_push;
  wire [3:0]   upd_engine;
  wire [23:0]  upd_flow;
  wire [255:0] upd_data;
  wire [3:0]   upd_free;
  wire         rate_push;
  wire         rate_free;
  wire [15:0]  engine_dispatched;
  wire         ret_empty;
  wire         stat_return;
  wire         stat_ret_drop;

  // banks
  wire [3:0]   iss_to_bank;
  wire [3:0]   bank_in_valid;
  wire [3:0]   bank_in_ready;
  wire [3:0]   bank_in_update;
  wire [15:0]  bank_in_engine;
  wire [95:0]  bank_in_flow;
  wire [1023:0] bank_in_data;
  wire [3:0]   inq_empty;
  wire [3:0]   bank_out_valid;
  wire [15:0]  bank_out_engine;
  wire [1535:0] bank_out_data;
  wire [3:0]   disp_pop;
  wire [3:0]   miss_credit;
  wire [3:0]   mr_valid;
  wire [3:0]   mr_ready;
  wire [7:0]   mr_slot;
  wire [95:0]  mr_flow;
  wire [3:0]   fill_valid;
  wire [3:0]   fill_ready;
  wire [1:0]   fill_slot;
  wire         fill_last;
  wire         fill_err;
  wire [127:0] fill_data;
  wire [3:0]   wb_valid;
  wire [3:0]   wb_ready;
  wire [3:0]   wb_last;
  wire [95:0]  wb_flow;
  wire [511:0] wb_data;
  wire [3:0]   wb_done;
  wire [3:0]   bank_flush_busy;
  wire [3:0]   bank_idle;

  // dispatch
  wire [1:0]   disp_bank;

  // fill and write-back stages
  wire         fill_pop;
  wire [3:0]   fill_id;
  wire         fill_head_last;
  wire         fill_head_err;
  wire [127:0] fill_head_data;
  wire         fill_stage_gclk;
  reg  [3:0]   fill_stage_valid;
  reg  [1:0]   fill_stage_slot;
  reg          fill_stage_last;
  reg          fill_stage_err;
  reg  [127:0] fill_stage_data;
  wire [3:0]   wb_take;
  wire         wb_take_any;
  wire         wb_stage_gclk;
  reg          wb_stage_valid;
  reg  [1:0]   wb_stage_bank;
  reg          wb_stage_last;
  reg  [23:0]  wb_stage_flow;
  reg  [127:0] wb_stage_data;

  // AXI
  wire         axi_mgr_idle;
  wire [3:2]   axi_awid;
  wire [39:5]  axi_awaddr;
  wire [39:5]  axi_araddr;
  wire         axi_idle;
  wire         stat_miss;
  wire         stat_writeback;
  wire         stat_rd_err;
  wire         stat_wr_err;

  // ==========================================================================
  // resets
  // ==========================================================================

  ccsc_reset_ctrl u_reset (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .rst_clk_n       (rst_clk_n),
    .clk_xing_rst_n  (clk_xing_rst_n),
    .clk_ptr_rst_n   (clk_ptr_rst_n),
    .aclk_xing_rst_n (aclk_xing_rst_n),
    .aclk_ptr_rst_n  (aclk_ptr_rst_n)
  );

  // ==========================================================================
  // ingress and configuration
  // ==========================================================================

  ccsc_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ev_valid       (ev_valid),
    .ev_head        (ev_head),
    .ev_low         (ev_low),
    .ev_credit      (ev_credit),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .resp_free      (resp_free),
    .drain_busy     (drain_busy),
    .stat_bad_event (stat_bad_event)
  );

  ccsc_cfg u_cfg (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_tag           (ev_head[47:40]),
    .cfg_addr          (ev_head[39:32]),
    .cfg_wdata         (ev_low),
    .flush_start       (flush_start),
    .drain_busy        (drain_busy),
    .apply             (apply),
    .ctx_base          (ctx_base),
    .engine_dispatched (engine_dispatched),
    .stat_event        (ev_valid),
    .stat_merge        (stat_merge),
    .stat_dispatch     (disp_valid),
    .stat_return       (stat_return),
    .stat_ret_drop     (stat_ret_drop),
    .stat_miss         (stat_miss),
    .stat_writeback    (stat_writeback),
    .stat_rd_err       (stat_rd_err),
    .stat_wr_err       (stat_wr_err),
    .stat_bad_event    (stat_bad_event),
    .resp_push         (resp_push),
    .resp_err          (resp_err),
    .resp_tag          (resp_tag),
    .resp_addr         (resp_addr),
    .resp_data         (resp_data)
  );

  ccsc_flush_ctrl u_flush (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .start           (flush_start),
    .busy            (drain_busy),
    .flush_req       (flush_req),
    .apply           (apply),
    .sched_idle      (sched_idle),
    .bank_idle       (bank_idle),
    .bank_flush_busy (bank_flush_busy),
    .inq_empty       (inq_empty),
    .bank_out_valid  (bank_out_valid),
    .ret_empty       (ret_empty),
    .axi_idle        (axi_idle)
  );

  // ==========================================================================
  // scheduler
  // ==========================================================================

  ccsc_sched u_sched (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .ev_valid    (ev_valid),
    .ev_head     (ev_head),
    .ev_rtt      (ev_low[15:0]),
    .ev_credit   (ev_credit),
    .iss_valid   (sched_iss_valid),
    .iss_bank    (sched_iss_bank),
    .iss_engine  (sched_iss_engine),
    .iss_flow    (sched_iss_flow),
    .iss_payload (sched_iss_payload),
    .iss_credit  (iss_credit),
    .miss_credit (miss_credit),
    .rel_valid   (rel_valid),
    .rel_engine  (rel_engine),
    .stat_merge  (stat_merge),
    .idle        (sched_idle),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  // ==========================================================================
  // returns
  // ==========================================================================

  ccsc_ret u_ret (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .ret_valid         (ret_valid),
    .ret_engine        (ret_engine),
    .ret_data          (ret_data),
    .ret_credit        (ret_credit),
    .disp_valid        (disp_valid),
    .disp_engine       (disp_engine),
    .disp_flow         (disp_data[123:100]),
    .disp_bank         (disp_bank),
    .upd_push          (upd_push),
    .upd_engine        (upd_engine),
    .upd_flow          (upd_flow),
    .upd_data          (upd_data),
    .upd_free          (upd_free),
    .rate_push         (rate_push),
    .rate_free         (rate_free),
    .rel_valid         (rel_valid),
    .rel_engine        (rel_engine),
    .engine_dispatched (engine_dispatched),
    .ret_empty         (ret_empty),
    .stat_return       (stat_return),
    .stat_drop         (stat_ret_drop)
  );

  // ==========================================================================
  // bank input queues
  // ==========================================================================

  assign iss_to_bank[0] = sched_iss_valid & (sched_iss_bank == 2'd0);
  assign iss_to_bank[1] = sched_iss_valid & (sched_iss_bank == 2'd1);
  assign iss_to_bank[2] = sched_iss_valid & (sched_iss_bank == 2'd2);
  assign iss_to_bank[3] = sched_iss_valid & (sched_iss_bank == 2'd3);

  ccsc_inq u_inq0 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_to_bank[0]),
    .iss_engine  (sched_iss_engine),
    .iss_flow    (sched_iss_flow),
    .iss_payload (sched_iss_payload),
    .upd_push    (upd_push[0]),
    .upd_engine  (upd_engine),
    .upd_flow    (upd_flow),
    .upd_data    (upd_data),
    .in_ready    (bank_in_ready[0]),
    .in_valid    (bank_in_valid[0]),
    .in_update   (bank_in_update[0]),
    .in_engine   (bank_in_engine[3:0]),
    .in_flow     (bank_in_flow[23:0]),
    .in_data     (bank_in_data[255:0]),
    .iss_credit  (iss_credit[0]),
    .upd_free    (upd_free[0]),
    .empty       (inq_empty[0])
  );

  ccsc_inq u_inq1 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_to_bank[1]),
    .iss_engine  (sched_iss_engine),
    .iss_flow    (sched_iss_flow),
    .iss_payload (sched_iss_payload),
    .upd_push    (upd_push[1]),
    .upd_engine  (upd_engine),
    .upd_flow    (upd_flow),
    .upd_data    (upd_data),
    .in_ready    (bank_in_ready[1]),
    .in_valid    (bank_in_valid[1]),
    .in_update   (bank_in_update[1]),
    .in_engine   (bank_in_engine[7:4]),
    .in_flow     (bank_in_flow[47:24]),
    .in_data     (bank_in_data[511:256]),
    .iss_credit  (iss_credit[1]),
    .upd_free    (upd_free[1]),
    .empty       (inq_empty[1])
  );

  ccsc_inq u_inq2 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_to_bank[2]),
    .iss_engine  (sched_iss_engine),
    .iss_flow    (sched_iss_flow),
    .iss_payload (sched_iss_payload),
    .upd_push    (upd_push[2]),
    .upd_engine  (upd_engine),
    .upd_flow    (upd_flow),
    .upd_data    (upd_data),
    .in_ready    (bank_in_ready[2]),
    .in_valid    (bank_in_valid[2]),
    .in_update   (bank_in_update[2]),
    .in_engine   (bank_in_engine[11:8]),
    .in_flow     (bank_in_flow[71:48]),
    .in_data     (bank_in_data[767:512]),
    .iss_credit  (iss_credit[2]),
    .upd_free    (upd_free[2]),
    .empty       (inq_empty[2])
  );

  ccsc_inq u_inq3 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_to_bank[3]),
    .iss_engine  (sched_iss_engine),
    .iss_flow    (sched_iss_flow),
    .iss_payload (sched_iss_payload),
    .upd_push    (upd_push[3]),
    .upd_engine  (upd_engine),
    .upd_flow    (upd_flow),
    .upd_data    (upd_data),
    .in_ready    (bank_in_ready[3]),
    .in_valid    (bank_in_valid[3]),
    .in_update   (bank_in_update[3]),
    .in_engine   (bank_in_engine[15:12]),
    .in_flow     (bank_in_flow[95:72]),
    .in_data     (bank_in_data[1023:768]),
    .iss_credit  (iss_credit[3]),
    .upd_free    (upd_free[3]),
    .empty       (inq_empty[3])
  );

  // ==========================================================================
  // banks
  // ==========================================================================

  ccsc_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .bank_id     (2'd0),
    .in_valid    (bank_in_valid[0]),
    .in_ready    (bank_in_ready[0]),
    .in_update   (bank_in_update[0]),
    .in_engine   (bank_in_engine[3:0]),
    .in_flow     (bank_in_flow[23:0]),
    .in_data     (bank_in_data[255:0]),
    .out_valid   (bank_out_valid[0]),
    .out_engine  (bank_out_engine[3:0]),
    .out_data    (bank_out_data[383:0]),
    .disp_pop    (disp_pop[0]),
    .miss_credit (miss_credit[0]),
    .mr_valid    (mr_valid[0]),
    .mr_ready    (mr_ready[0]),
    .mr_slot     (mr_slot[1:0]),
    .mr_flow     (mr_flow[23:0]),
    .fill_valid  (fill_valid[0]),
    .fill_ready  (fill_ready[0]),
    .fill_slot   (fill_slot),
    .fill_last   (fill_last),
    .fill_err    (fill_err),
    .fill_data   (fill_data),
    .wb_valid    (wb_valid[0]),
    .wb_ready    (wb_ready[0]),
    .wb_last     (wb_last[0]),
    .wb_flow     (wb_flow[23:0]),
    .wb_data     (wb_data[127:0]),
    .wb_done     (wb_done[0]),
    .flush_req   (flush_req),
    .flush_busy  (bank_flush_busy[0]),
    .idle        (bank_idle[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  ccsc_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .bank_id     (2'd1),
    .in_valid    (bank_in_valid[1]),
    .in_ready    (bank_in_ready[1]),
    .in_update   (bank_in_update[1]),
    .in_engine   (bank_in_engine[7:4]),
    .in_flow     (bank_in_flow[47:24]),
    .in_data     (bank_in_data[511:256]),
    .out_valid   (bank_out_valid[1]),
    .out_engine  (bank_out_engine[7:4]),
    .out_data    (bank_out_data[767:384]),
    .disp_pop    (disp_pop[1]),
    .miss_credit (miss_credit[1]),
    .mr_valid    (mr_valid[1]),
    .mr_ready    (mr_ready[1]),
    .mr_slot     (mr_slot[3:2]),
    .mr_flow     (mr_flow[47:24]),
    .fill_valid  (fill_valid[1]),
    .fill_ready  (fill_ready[1]),
    .fill_slot   (fill_slot),
    .fill_last   (fill_last),
    .fill_err    (fill_err),
    .fill_data   (fill_data),
    .wb_valid    (wb_valid[1]),
    .wb_ready    (wb_ready[1]),
    .wb_last     (wb_last[1]),
    .wb_flow     (wb_flow[47:24]),
    .wb_data     (wb_data[255:128]),
    .wb_done     (wb_done[1]),
    .flush_req   (flush_req),
    .flush_busy  (bank_flush_busy[1]),
    .idle        (bank_idle[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  ccsc_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .bank_id     (2'd2),
    .in_valid    (bank_in_valid[2]),
    .in_ready    (bank_in_ready[2]),
    .in_update   (bank_in_update[2]),
    .in_engine   (bank_in_engine[11:8]),
    .in_flow     (bank_in_flow[71:48]),
    .in_data     (bank_in_data[767:512]),
    .out_valid   (bank_out_valid[2]),
    .out_engine  (bank_out_engine[11:8]),
    .out_data    (bank_out_data[1151:768]),
    .disp_pop    (disp_pop[2]),
    .miss_credit (miss_credit[2]),
    .mr_valid    (mr_valid[2]),
    .mr_ready    (mr_ready[2]),
    .mr_slot     (mr_slot[5:4]),
    .mr_flow     (mr_flow[71:48]),
    .fill_valid  (fill_valid[2]),
    .fill_ready  (fill_ready[2]),
    .fill_slot   (fill_slot),
    .fill_last   (fill_last),
    .fill_err    (fill_err),
    .fill_data   (fill_data),
    .wb_valid    (wb_valid[2]),
    .wb_ready    (wb_ready[2]),
    .wb_last     (wb_last[2]),
    .wb_flow     (wb_flow[71:48]),
    .wb_data     (wb_data[383:256]),
    .wb_done     (wb_done[2]),
    .flush_req   (flush_req),
    .flush_busy  (bank_flush_busy[2]),
    .idle        (bank_idle[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  ccsc_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .bank_id     (2'd3),
    .in_valid    (bank_in_valid[3]),
    .in_ready    (bank_in_ready[3]),
    .in_update   (bank_in_update[3]),
    .in_engine   (bank_in_engine[15:12]),
    .in_flow     (bank_in_flow[95:72]),
    .in_data     (bank_in_data[1023:768]),
    .out_valid   (bank_out_valid[3]),
    .out_engine  (bank_out_engine[15:12]),
    .out_data    (bank_out_data[1535:1152]),
    .disp_pop    (disp_pop[3]),
    .miss_credit (miss_credit[3]),
    .mr_valid    (mr_valid[3]),
    .mr_ready    (mr_ready[3]),
    .mr_slot     (mr_slot[7:6]),
    .mr_flow     (mr_flow[95:72]),
    .fill_valid  (fill_valid[3]),
    .fill_ready  (fill_ready[3]),
    .fill_slot   (fill_slot),
    .fill_last   (fill_last),
    .fill_err    (fill_err),
    .fill_data   (fill_data),
    .wb_valid    (wb_valid[3]),
    .wb_ready    (wb_ready[3]),
    .wb_last     (wb_last[3]),
    .wb_flow     (wb_flow[95:72]),
    .wb_data     (wb_data[511:384]),
    .wb_done     (wb_done[3]),
    .flush_req   (flush_req),
    .flush_busy  (bank_flush_busy[3]),
    .idle        (bank_idle[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  // ==========================================================================
  // dispatch
  // ==========================================================================

  ccsc_disp_mux u_disp (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .out_valid   (bank_out_valid),
    .out_engine0 (bank_out_engine[3:0]),
    .out_engine1 (bank_out_engine[7:4]),
    .out_engine2 (bank_out_engine[11:8]),
    .out_engine3 (bank_out_engine[15:12]),
    .out_data0   (bank_out_data[383:0]),
    .out_data1   (bank_out_data[767:384]),
    .out_data2   (bank_out_data[1151:768]),
    .out_data3   (bank_out_data[1535:1152]),
    .disp_pop    (disp_pop),
    .disp_valid  (disp_valid),
    .disp_engine (disp_engine),
    .disp_data   (disp_data),
    .disp_bank   (disp_bank)
  );

  // ==========================================================================
  // rate output
  // ==========================================================================

  ccsc_rate u_rate (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .upd_push   (rate_push),
    .upd_flow   (upd_flow),
    .upd_rate   (upd_data[255:224]),
    .rate_free  (rate_free),
    .resp_push  (resp_push),
    .resp_err   (resp_err),
    .resp_tag   (resp_tag),
    .resp_addr  (resp_addr),
    .resp_data  (resp_data),
    .resp_free  (resp_free),
    .rate_valid (rate_valid),
    .rate_data  (rate_data)
  );

  // ==========================================================================
  // fill stage
  // ==========================================================================
  // The R FIFO head popped at an edge is sent to its bank in the next cycle
  // from this register, placed in the crossbar band, so the FIFO read mux in
  // the south-west and the wire to the far bank take a cycle each. The pop
  // never waits for the stage (see the AXI4 manager).

  always @(posedge clk) begin
    if (!clk_xing_rst_n) begin
      fill_stage_valid <= 4'd0;
    end else begin
      fill_stage_valid[0] <= fill_pop & (fill_id[3:2] == 2'd0);
      fill_stage_valid[1] <= fill_pop & (fill_id[3:2] == 2'd1);
      fill_stage_valid[2] <= fill_pop & (fill_id[3:2] == 2'd2);
      fill_stage_valid[3] <= fill_pop & (fill_id[3:2] == 2'd3);
    end
  end

  ccsc_icg u_fill_stage_icg (
    .clk     (clk),
    .enable  (fill_pop),
    .scan_en (scan_en),
    .gclk    (fill_stage_gclk)
  );

  always @(posedge fill_stage_gclk) begin
    fill_stage_slot <= fill_id[1:0];
    fill_stage_last <= fill_head_last;
    fill_stage_err <= fill_head_err;
    fill_stage_data <= fill_head_data;
  end

  assign fill_valid = fill_stage_valid;
  assign fill_slot = fill_stage_slot;
  assign fill_last = fill_stage_last;
  assign fill_err = fill_stage_err;
  assign fill_data = fill_stage_data;

  // ==========================================================================
  // write-back stage
  // ==========================================================================
  // The four banks' beat buses meet in the crossbar band. The beat taken at an
  // edge (wb_ready selects the bank) is registered there after the 4:1
  // AND-OR, and the AXI4 manager writes it into its FIFOs at the next edge. A
  // register before the mux would leave the whole wire from the east banks to
  // the south-west after it, and would be needed four times.

  assign wb_take = wb_valid & wb_ready;
  assign wb_take_any = |wb_take;

  always @(posedge clk) begin
    if (!clk_xing_rst_n) begin
      wb_stage_valid <= 1'b0;
    end else begin
      wb_stage_valid <= wb_take_any;
    end
  end

  ccsc_icg u_wb_stage_icg (
    .clk     (clk),
    .enable  (wb_take_any),
    .scan_en (scan_en),
    .gclk    (wb_stage_gclk)
  );

  always @(posedge wb_stage_gclk) begin
    wb_stage_bank <= {wb_ready[3] | wb_ready[2], wb_ready[3] | wb_ready[1]};
    wb_stage_last <= |(wb_ready & wb_last);
    wb_stage_flow <= ({24{wb_ready[0]}} & wb_flow[23:0]) | ({24{wb_ready[1]}} & wb_flow[47:24]) | ({24{wb_ready[2]}} & wb_flow[71:48]) | ({24{wb_ready[3]}} & wb_flow[95:72]);
    wb_stage_data <= ({128{wb_ready[0]}} & wb_data[127:0]) | ({128{wb_ready[1]}} & wb_data[255:128]) | ({128{wb_ready[2]}} & wb_data[383:256]) | ({128{wb_ready[3]}} & wb_data[511:384]);
  end

  // a beat in the fill stage keeps the crossing busy; the manager counts the
  // write-back stage
  assign axi_idle = axi_mgr_idle & ~(|fill_stage_valid);

  // ==========================================================================
  // AXI4 manager
  // ==========================================================================

  ccsc_axi_mgr u_axi (
    .clk            (clk),
    .clk_rst_n      (clk_xing_rst_n),
    .clk_ptr_rst_n  (clk_ptr_rst_n),
    .aclk           (aclk),
    .aclk_rst_n     (aclk_xing_rst_n),
    .aclk_ptr_rst_n (aclk_ptr_rst_n),
    .scan_en        (scan_en),
    .ctx_base       (ctx_base),
    .mr_valid       (mr_valid),
    .mr_ready       (mr_ready),
    .mr_slot        (mr_slot),
    .mr_flow        (mr_flow),
    .fill_ready     (fill_ready),
    .fill_pop       (fill_pop),
    .fill_id        (fill_id),
    .fill_last      (fill_head_last),
    .fill_err       (fill_head_err),
    .fill_data      (fill_head_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_last        (wb_last),
    .wb_done        (wb_done),
    .wr_valid       (wb_stage_valid),
    .wr_bank        (wb_stage_bank),
    .wr_last        (wb_stage_last),
    .wr_flow        (wb_stage_flow),
    .wr_data        (wb_stage_data),
    .axi_idle       (axi_mgr_idle),
    .stat_miss      (stat_miss),
    .stat_writeback (stat_writeback),
    .stat_rd_err    (stat_rd_err),
    .stat_wr_err    (stat_wr_err),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (axi_araddr),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (axi_awid),
    .m_axi_awaddr   (axi_awaddr),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid[3:2]),
    .m_axi_bresp    (m_axi_bresp)
  );

  // records are 32-byte aligned; one write ID per bank
  assign m_axi_araddr = {axi_araddr, 5'd0};
  assign m_axi_awaddr = {axi_awaddr, 5'd0};
  assign m_axi_awid = {axi_awid, 2'b00};

  // two-beat INCR bursts of 16 bytes a beat
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wstrb = 16'hFFFF;

  // top-level chain bits are stitched after synthesis
  assign scan_out[13:10] = 4'b0000;

  // ==========================================================================
  // checks
  // ==========================================================================

  // Checks only: the reset as seen in the last three cycles, and a flag set
  // once it has been low in four cycles in a row and never cleared. Both
  // start cleared, so the checks wait until the first reset has reached the
  // unit and outlasted the start-up values of the reset flops ahead of it.
  reg  [2:0] chk_rst_low = 3'd0;
  reg        chk_rst_seen = 1'b0;

  always @(posedge clk) begin
    chk_rst_low <= {chk_rst_low[1:0], ~rst_clk_n};
    chk_rst_seen <= chk_rst_seen | (&chk_rst_low & ~rst_clk_n);
  end

  // a fill beat meets fill_ready high at its bank; one grant at a time
  always @(posedge clk) begin
    if (chk_rst_seen && rst_clk_n) begin
      assert ((fill_stage_valid & ~fill_ready) == 4'd0);
    end
    if (chk_rst_seen && clk_xing_rst_n) begin
      assert ((fill_stage_valid & (fill_stage_valid - 4'd1)) == 4'd0);
      assert ((wb_take & (wb_take - 4'd1)) == 4'd0);
    end
  end

endmodule
