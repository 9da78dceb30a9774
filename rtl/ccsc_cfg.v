// ============================================================================
// ccsc_cfg.v
// Configuration registers, status counters and read responses
// ============================================================================

module ccsc_cfg (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_tag,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,

  output wire         flush_start,
  input  wire         drain_busy,
  input  wire         apply,
  output wire [39:5]  ctx_base,

  input  wire [15:0]  engine_dispatched,

  input  wire         stat_event,
  input  wire         stat_merge,
  input  wire         stat_dispatch,
  input  wire         stat_return,
  input  wire         stat_ret_drop,
  input  wire         stat_miss,
  input  wire         stat_writeback,
  input  wire         stat_rd_err,
  input  wire         stat_wr_err,
  input  wire         stat_bad_event,

  output wire         resp_push,
  output wire         resp_err,
  output wire [7:0]   resp_tag,
  output wire [7:0]   resp_addr,
  output wire [31:0]  resp_data
);

  localparam [31:0] ID_VALUE = 32'hCC5C_0100;

  wire [7:0]  tag;
  wire [7:0]  addr;
  wire [31:0] wdata;
  wire        addr_ctrl;
  wire        addr_base_lo;
  wire        addr_base_hi;
  wire        addr_read_only;
  wire        mapped;
  wire        write_err;
  wire        base_write;
  wire        base_gclk;
  wire        stage_gclk;
  wire        stage_enable;
  wire        base_enable;

  reg  [31:0] read_value;
  reg         stage_base;
  reg  [39:5] stage_value;
  reg  [39:5] base_value;

  // incoming event counts
  reg         event_q;
  reg         merge_q;
  reg         dispatch_q;
  reg         return_q;
  reg         ret_drop_q;
  reg         miss_q;
  reg         writeback_q;
  reg         rd_err_q;
  reg         wr_err_q;
  reg         bad_event_q;
  reg         cfg_err_q;

  wire [31:0] cnt_events;
  wire [31:0] cnt_merges;
  wire [31:0] cnt_dispatches;
  wire [31:0] cnt_returns;
  wire [31:0] cnt_ret_drops;
  wire [31:0] cnt_misses;
  wire [31:0] cnt_writebacks;
  wire [31:0] cnt_axi_rd_err;
  wire [31:0] cnt_axi_wr_err;
  wire [31:0] cnt_cfg_err;
  wire [31:0] cnt_bad_event;

  // address decode
  assign tag = cfg_tag;
  assign addr = cfg_addr;
  assign wdata = cfg_wdata;
  assign addr_ctrl = (addr == 8'h01);
  assign addr_base_lo = (addr == 8'h02);
  assign addr_base_hi = (addr == 8'h03);
  assign addr_read_only = (addr == 8'h00) | (addr == 8'h04) | ((addr >= 8'h08) & (addr <= 8'h12));
  assign mapped = addr_ctrl | addr_base_lo | addr_base_hi | addr_read_only;
  assign write_err = ~mapped | addr_read_only;

  // drain-and-flush writes
  assign base_write = addr_base_lo | addr_base_hi;
  assign flush_start = cfg_valid & cfg_write & (base_write | (addr_ctrl & wdata[0]));

  // The written base waits in a staging register until the drain has ended.
  // Both groups are written at most once a drain, so they sit behind clock gates.
  assign stage_enable = flush_start & base_write;
  assign base_enable = (apply & stage_base) | ~rst_n;

  ccsc_icg u_stage_icg (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  ccsc_icg u_base_icg (
    .clk     (clk),
    .enable  (base_enable),
    .scan_en (scan_en),
    .gclk    (base_gclk)
  );

  always @(posedge stage_gclk) begin
    if (addr_base_hi) begin
      stage_value <= {wdata[7:0], base_value[31:5]};
    end else begin
      stage_value <= {base_value[39:32], wdata[31:5]};
    end
  end

  always @(posedge base_gclk) begin
    if (!rst_n) begin
      base_value <= 35'd0;
    end else begin
      base_value <= stage_value;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_base <= 1'b0;
    end else if (flush_start) begin
      stage_base <= base_write;
    end
  end

  assign ctx_base = base_value;

  // read data
  always @(*) begin
    case (addr)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {31'd0, drain_busy};
      8'h02: read_value = {base_value[31:5], 5'd0};
      8'h03: read_value = {24'd0, base_value[39:32]};
      8'h04: read_value = {engine_dispatched, 15'd0, drain_busy};
      8'h08: read_value = cnt_events;
      8'h09: read_value = cnt_merges;
      8'h0A: read_value = cnt_dispatches;
      8'h0B: read_value = cnt_returns;
      8'h0C: read_value = cnt_ret_drops;
      8'h0D: read_value = cnt_misses;
      8'h0E: read_value = cnt_writebacks;
      8'h0F: read_value = cnt_axi_rd_err;
      8'h10: read_value = cnt_axi_wr_err;
      8'h11: read_value = cnt_cfg_err;
      8'h12: read_value = cnt_bad_event;
      default: read_value = 32'd0;
    endcase
  end

  // read response, written into the response FIFO at the next edge
  assign resp_push = cfg_valid & ~cfg_write;
  assign resp_err = ~mapped;
  assign resp_tag = tag;
  assign resp_addr = addr;
  assign resp_data = read_value;

  // counters
  always @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      merge_q <= 1'b0;
      dispatch_q <= 1'b0;
      return_q <= 1'b0;
      ret_drop_q <= 1'b0;
      miss_q <= 1'b0;
      writeback_q <= 1'b0;
      rd_err_q <= 1'b0;
      wr_err_q <= 1'b0;
      bad_event_q <= 1'b0;
      cfg_err_q <= 1'b0;
    end else begin
      event_q <= stat_event;
      merge_q <= stat_merge;
      dispatch_q <= stat_dispatch;
      return_q <= stat_return;
      ret_drop_q <= stat_ret_drop;
      miss_q <= stat_miss;
      writeback_q <= stat_writeback;
      rd_err_q <= stat_rd_err;
      wr_err_q <= stat_wr_err;
      bad_event_q <= stat_bad_event;
      cfg_err_q <= cfg_valid & (cfg_write ? write_err : ~mapped);
    end
  end

  ccsc_counter32 u_cnt_events (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (event_q),
    .value (cnt_events)
  );

  ccsc_counter32 u_cnt_merges (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (merge_q),
    .value (cnt_merges)
  );

  ccsc_counter32 u_cnt_dispatches (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (dispatch_q),
    .value (cnt_dispatches)
  );

  ccsc_counter32 u_cnt_returns (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (return_q),
    .value (cnt_returns)
  );

  ccsc_counter32 u_cnt_ret_drops (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (ret_drop_q),
    .value (cnt_ret_drops)
  );

  ccsc_counter32 u_cnt_misses (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (miss_q),
    .value (cnt_misses)
  );

  ccsc_counter32 u_cnt_writebacks (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (writeback_q),
    .value (cnt_writebacks)
  );

  ccsc_counter32 u_cnt_axi_rd_err (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (rd_err_q),
    .value (cnt_axi_rd_err)
  );

  ccsc_counter32 u_cnt_axi_wr_err (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (wr_err_q),
    .value (cnt_axi_wr_err)
  );

  ccsc_counter32 u_cnt_cfg_err (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (cfg_err_q),
    .value (cnt_cfg_err)
  );

  ccsc_counter32 u_cnt_bad_event (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (bad_event_q),
    .value (cnt_bad_event)
  );

endmodule
