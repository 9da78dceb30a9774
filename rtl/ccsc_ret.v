// ============================================================================
// ccsc_ret.v
// Return buffer, engine table and return credits
// ============================================================================
// The ret_ port is written straight into a buffer slot (E14), and the oldest
// slot is processed in the next cycle. An accepted return is written into the
// bank's input queue and the rate FIFO at E15, where the lock release is
// registered as well. The engine is kept one-hot in the buffer, so the engine
// table is read through AND-OR terms rather than a binary mux tree.

module ccsc_ret (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         ret_valid,
  input  wire [3:0]   ret_engine,
  input  wire [255:0] ret_data,
  output reg          ret_credit,

  input  wire         disp_valid,
  input  wire [3:0]   disp_engine,
  input  wire [23:0]  disp_flow,
  input  wire [1:0]   disp_bank,

  output wire [3:0]   upd_push,
  output wire [3:0]   upd_engine,
  output wire [23:0]  upd_flow,
  output wire [255:0] upd_data,
  input  wire [3:0]   upd_free,

  output wire         rate_push,
  input  wire         rate_free,

  output reg          rel_valid,
  output reg  [3:0]   rel_engine,

  output wire [15:0]  engine_dispatched,
  output wire         ret_empty,
  output reg          stat_return,
  output reg          stat_drop
);

  localparam [2:0] RET_DEPTH = 3'd4;
  localparam [1:0] UPD_SLOTS = 2'd2;
  localparam [1:0] RATE_DEPTH = 2'd2;

  // buffer
  wire [271:0] slot [0:3];
  reg  [3:0]   wr_sel;
  reg  [3:0]   rd_sel;
  reg  [2:0]   count;

  // engine table
  reg  [15:0]  dispatched;
  wire [25:0]  table_entry [0:15];

  // credits
  reg  [2:0]   credit_owed;
  reg  [1:0]   upd_credit [0:3];
  reg  [1:0]   rate_credit;

  wire         buf_full;
  wire         head_valid;
  wire [271:0] head;
  wire [15:0]  head_sel;
  wire [3:0]   head_engine;
  wire [15:0]  ret_sel;
  wire         head_dispatched;
  wire [25:0]  head_entry;
  wire [1:0]   head_bank;
  wire [3:0]   head_bank_sel;
  wire [3:0]   upd_ok;
  wire         slot_ok;
  wire         rate_ok;
  wire         accept;
  wire         drop;
  wire         done;
  wire         push;
  wire         overflow;
  wire [15:0]  table_write;

  genvar       gen_idx;
  integer      idx;

  // ==========================================================================
  // return buffer
  // ==========================================================================

  // A return sent without a credit finds the buffer full and is dropped
  // without giving a credit back.
  assign buf_full = (count == RET_DEPTH);
  assign push = ret_valid & ~buf_full;
  assign overflow = ret_valid & buf_full;

  generate
    for (gen_idx = 0; gen_idx < 16; gen_idx = gen_idx + 1) begin : g_decode
      localparam [3:0] ENGINE = gen_idx;

      assign ret_sel[gen_idx] = (ret_engine == ENGINE);
    end
  endgenerate

  generate
    for (gen_idx = 0; gen_idx < 4; gen_idx = gen_idx + 1) begin : g_slot
      reg  [271:0] entry;
      wire         slot_gclk;

      ccsc_icg u_icg (
        .clk     (clk),
        .enable  (push & wr_sel[gen_idx]),
        .scan_en (scan_en),
        .gclk    (slot_gclk)
      );

      always @(posedge slot_gclk) begin
        entry <= {ret_sel, ret_data};
      end

      assign slot[gen_idx] = entry;
    end
  endgenerate

  assign head_valid = (count != 3'd0);
  assign head = ({272{rd_sel[0]}} & slot[0]) | ({272{rd_sel[1]}} & slot[1]) | ({272{rd_sel[2]}} & slot[2]) | ({272{rd_sel[3]}} & slot[3]);
  assign head_sel = head[271:256];
  assign head_engine[0] = head_sel[1] | head_sel[3] | head_sel[5] | head_sel[7] | head_sel[9] | head_sel[11] | head_sel[13] | head_sel[15];
  assign head_engine[1] = head_sel[2] | head_sel[3] | head_sel[6] | head_sel[7] | head_sel[10] | head_sel[11] | head_sel[14] | head_sel[15];
  assign head_engine[2] = |head_sel[7:4] | (|head_sel[15:12]);
  assign head_engine[3] = |head_sel[15:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_sel <= 4'b0001;
      rd_sel <= 4'b0001;
      count <= 3'd0;
    end else begin
      if (push) begin
        wr_sel <= {wr_sel[2:0], wr_sel[3]};
      end
      if (done) begin
        rd_sel <= {rd_sel[2:0], rd_sel[3]};
      end
      count <= count + {2'd0, push} - {2'd0, done};
    end
  end

  // ==========================================================================
  // engine table: set at dispatch, cleared by the accepted return
  // ==========================================================================

  generate
    for (gen_idx = 0; gen_idx < 16; gen_idx = gen_idx + 1) begin : g_engine
      localparam [3:0] ENGINE = gen_idx;

      reg  [25:0] entry;
      wire        entry_gclk;

      assign table_write[gen_idx] = disp_valid & (disp_engine == ENGINE);

      ccsc_icg u_icg (
        .clk     (clk),
        .enable  (table_write[gen_idx]),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk) begin
        entry <= {disp_bank, disp_flow};
      end

      assign table_entry[gen_idx] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      dispatched <= 16'd0;
    end else begin
      for (idx = 0; idx < 16; idx = idx + 1) begin
        if (table_write[idx]) begin
          dispatched[idx] <= 1'b1;
        end else if (accept && head_sel[idx]) begin
          dispatched[idx] <= 1'b0;
        end
      end
    end
  end

  assign engine_dispatched = dispatched;

  // ==========================================================================
  // head processing (E14 to E15)
  // ==========================================================================

  assign head_dispatched = |(dispatched & head_sel);
  assign head_entry = ({26{head_sel[0]}} & table_entry[0]) | ({26{head_sel[1]}} & table_entry[1]) | ({26{head_sel[2]}} & table_entry[2]) | ({26{head_sel[3]}} & table_entry[3]) | ({26{head_sel[4]}} & table_entry[4]) | ({26{head_sel[5]}} & table_entry[5]) | ({26{head_sel[6]}} & table_entry[6]) | ({26{head_sel[7]}} & table_entry[7]) | ({26{head_sel[8]}} & table_entry[8]) | ({26{head_sel[9]}} & table_entry[9]) | ({26{head_sel[10]}} & table_entry[10]) | ({26{head_sel[11]}} & table_entry[11]) | ({26{head_sel[12]}} & table_entry[12]) | ({26{head_sel[13]}} & table_entry[13]) | ({26{head_sel[14]}} & table_entry[14]) | ({26{head_sel[15]}} & table_entry[15]);
  assign head_bank = head_entry[25:24];
  assign head_bank_sel[0] = (head_bank == 2'd0);
  assign head_bank_sel[1] = (head_bank == 2'd1);
  assign head_bank_sel[2] = (head_bank == 2'd2);
  assign head_bank_sel[3] = (head_bank == 2'd3);

  assign upd_ok[0] = (upd_credit[0] != 2'd0);
  assign upd_ok[1] = (upd_credit[1] != 2'd0);
  assign upd_ok[2] = (upd_credit[2] != 2'd0);
  assign upd_ok[3] = (upd_credit[3] != 2'd0);
  assign slot_ok = |(upd_ok & head_bank_sel);
  assign rate_ok = (rate_credit != 2'd0);

  assign accept = head_valid & head_dispatched & slot_ok & rate_ok;
  assign drop = head_valid & ~head_dispatched;
  assign done = accept | drop;

  // update into the bank's input queue, rate into the rate FIFO
  assign upd_push = {4{accept}} & head_bank_sel;
  assign upd_engine = head_engine;
  assign upd_flow = head_entry[23:0];
  assign upd_data = head[255:0];
  assign rate_push = accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      stat_return <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      rel_valid <= accept;
      stat_return <= accept;
      stat_drop <= drop | overflow;
    end
  end

  always @(posedge clk) begin
    rel_engine <= head_engine;
  end

  // ==========================================================================
  // credits: return slots to the engines, update slots per bank, rate FIFO
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= RET_DEPTH;
      ret_credit <= 1'b0;
      rate_credit <= RATE_DEPTH;
      for (idx = 0; idx < 4; idx = idx + 1) begin
        upd_credit[idx] <= UPD_SLOTS;
      end
    end else begin
      ret_credit <= (credit_owed != 3'd0);
      credit_owed <= credit_owed - {2'd0, credit_owed != 3'd0} + {2'd0, done};
      rate_credit <= rate_credit - {1'b0, accept} + {1'b0, rate_free};
      for (idx = 0; idx < 4; idx = idx + 1) begin
        upd_credit[idx] <= upd_credit[idx] - {1'b0, upd_push[idx]} + {1'b0, upd_free[idx]};
      end
    end
  end

  assign ret_empty = ~head_valid & ~rel_valid;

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

  // no dispatch to an engine that holds a dispatched record
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!(disp_valid & dispatched[disp_engine]));
    end
  end

endmodule
