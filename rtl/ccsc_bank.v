// ============================================================================
// ccsc_bank.v
// Bank partition: tag look-up, record store, misses
// ============================================================================

module ccsc_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   bank_id,

  // operations from the input queue
  input  wire         in_valid,
  output reg          in_ready,
  input  wire         in_update,
  input  wire [3:0]   in_engine,
  input  wire [23:0]  in_flow,
  input  wire [255:0] in_data,

  // dispatch FIFO head
  output wire         out_valid,
  output wire [3:0]   out_engine,
  output wire [383:0] out_data,
  input  wire         disp_pop,
  output reg          miss_credit,

  // miss read requests and fills
  output wire         mr_valid,
  input  wire         mr_ready,
  output wire [1:0]   mr_slot,
  output wire [23:0]  mr_flow,
  input  wire         fill_valid,
  output reg          fill_ready,
  input  wire [1:0]   fill_slot,
  input  wire         fill_last,
  input  wire         fill_err,
  input  wire [127:0] fill_data,

  // write-back
  output wire         wb_valid,
  input  wire         wb_ready,
  output wire         wb_last,
  output wire [23:0]  wb_flow,
  output wire [127:0] wb_data,
  input  wire         wb_done,

  // flush and status
  input  wire         flush_req,
  output reg          flush_busy,
  output reg          idle,

  // scan
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // dispatch FIFO entries and its head
  localparam [2:0] DISP_SLOTS = 3'd5;

  localparam [1:0] FLUSH_IDLE  = 2'd0;
  localparam [1:0] FLUSH_SCAN  = 2'd1;
  localparam [1:0] FLUSH_OP    = 2'd2;
  localparam [1:0] FLUSH_DRAIN = 2'd3;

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

  function [3:0] way_bit;
    input [1:0] way;
    begin
      way_bit = 4'b0001 << way;
    end
  endfunction

  function [3:0] apply_change;
    input [3:0] state;
    input [3:0] set_bits;
    input [3:0] clr_bits;
    begin
      apply_change = (state & ~clr_bits) | set_bits;
    end
  endfunction

  function [2:0] lru_after_touch;
    input [2:0] lru;
    input [1:0] way;
    begin
      lru_after_touch = lru;
      lru_after_touch[0] = ~way[1];
      if (way[1]) begin
        lru_after_touch[2] = ~way[0];
      end else begin
        lru_after_touch[1] = ~way[0];
      end
    end
  endfunction

  assign scan_out = 2'b00;

  wire unused_scan;

  assign unused_scan = &scan_in;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================
  // rst_n arrives late in the cycle from the top and fans out to every
  // control flop, so it is registered once here; the bank leaves reset one
  // cycle after its port.

  reg rst_reg_n;

  always @(posedge clk) begin
    rst_reg_n <= rst_n;
  end

  // The input register also carries the internal operations (fill, replay,
  // flush), loaded at launch in a cycle with in_ready low, so the set and
  // tag of every look-up come from one hash of in_reg_flow.

  wire        int_fill_next;
  wire        int_flush_next;

  reg         in_reg_valid;
  reg         in_reg_update;
  reg [3:0]   in_reg_engine;
  reg [23:0]  in_reg_flow;
  reg [255:0] in_reg_data;

  reg         fill_q_valid;
  reg [1:0]   fill_q_slot;
  reg         fill_q_last;
  reg         fill_q_err;
  reg [127:0] fill_q_data;

  reg         disp_pop_q;
  reg         wb_done_q;
  reg         flush_req_q;
  reg  [1:0]  bank_id_q;

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      in_reg_valid <= 1'b0;
      fill_q_valid <= 1'b0;
      disp_pop_q <= 1'b0;
      wb_done_q <= 1'b0;
      flush_req_q <= 1'b0;
    end else begin
      in_reg_valid <= in_valid;
      fill_q_valid <= fill_valid;
      disp_pop_q <= disp_pop;
      wb_done_q <= wb_done;
      flush_req_q <= flush_req;
    end
  end

  // the bank number is a tie at the top, registered to keep port timing local
  always @(posedge clk) begin
    bank_id_q <= bank_id;
  end

  wire [23:0]  launch_flow;
  wire [3:0]   launch_engine;
  wire [127:0] launch_payload;
  wire [255:0] launch_record;
  wire [1:0]   launch_way;
  wire         launch_err;
  wire [23:0]  flush_flow;
  wire [255:0] launch_data;

  assign launch_data = int_fill_next ? launch_record : {128'h0, launch_payload};

  always @(posedge clk) begin
    in_reg_update <= in_update;
    in_reg_engine <= in_ready ? in_engine : launch_engine;
    in_reg_flow <= in_ready ? in_flow : (int_flush_next ? flush_flow : launch_flow);
    in_reg_data <= in_ready ? in_data : launch_data;
    fill_q_slot <= fill_slot;
    fill_q_last <= fill_last;
    fill_q_err <= fill_err;
    fill_q_data <= fill_data;
  end

  // ==========================================================================
  // Internal operation register (fill, replay, flush)
  // ==========================================================================
  // Loaded only in a cycle with in_ready low, so it never meets an input op.

  reg        int_valid;
  reg        int_fill;
  reg        int_replay;
  reg        int_flush;
  reg [1:0]  int_idx;
  reg [1:0]  int_way;
  reg        int_err;

  // ==========================================================================
  // Stage 0: input register, hash, tag macro address, line state read
  // ==========================================================================

  wire        s0_valid;
  wire        s0_issue;
  wire        s0_update;
  wire        s0_replay;
  wire        s0_fill;
  wire        s0_flush;
  wire [23:0] s0_key;
  wire [5:0]  s0_set;

  assign s0_valid = in_reg_valid | int_valid;
  assign s0_issue = in_reg_valid & ~in_reg_update;
  assign s0_update = in_reg_valid & in_reg_update;
  assign s0_replay = int_valid & int_replay;
  assign s0_fill = int_valid & int_fill;
  assign s0_flush = int_valid & int_flush;

  ccsc_flow_hash u_hash (
    .flow (in_reg_flow),
    .key  (s0_key)
  );

  assign s0_set = s0_key[7:2];

  // key bits 1:0 are the bank number itself
  wire unused_key_bank;

  assign unused_key_bank = &s0_key[1:0];

  // tag macros, one per way; written only by fills
  wire [27:0]  tag_wr_word;
  wire [111:0] tag_rd;

  assign tag_wr_word = {s0_key[23:8], int_err, 11'h000};

  genvar way_idx;
  generate
    for (way_idx = 0; way_idx < 4; way_idx = way_idx + 1) begin : g_tag
      ccsc_sram_64x28 u_tag (
        .clk     (clk),
        .ce      (s0_valid),
        .we      (s0_fill & (int_way == way_idx)),
        .addr    (s0_set),
        .wr_data (tag_wr_word),
        .rd_data (tag_rd[28*way_idx +: 28])
      );
    end
  endgenerate

  // line state, read for the stage 0 set
  wire [3:0] s0_line_valid;
  wire [3:0] s0_line_dirty;
  wire [3:0] s0_line_pinned;
  wire [3:0] s0_line_filling;
  wire [2:0] s0_line_lru;
  wire [3:0] walk_dirty;

  reg        s2_valid;
  reg [5:0]  s2_set;
  reg [3:0]  s2_valid_set;
  reg [3:0]  s2_valid_clr;
  reg [3:0]  s2_dirty_set;
  reg [3:0]  s2_dirty_clr;
  reg [3:0]  s2_pin_set;
  reg [3:0]  s2_pin_clr;
  reg [3:0]  s2_filling_set;
  reg [3:0]  s2_filling_clr;
  reg        s2_lru_touch;
  reg [1:0]  s2_lru_way;

  reg [1:0]  flush_state;
  reg [5:0]  flush_set;
  reg [63:0] flush_sel;
  wire       flush_clear;

  ccsc_bank_lines u_lines (
    .clk             (clk),
    .rst_n           (rst_reg_n),
    .rd_set          (s0_set),
    .rd_valid        (s0_line_valid),
    .rd_dirty        (s0_line_dirty),
    .rd_pinned       (s0_line_pinned),
    .rd_filling      (s0_line_filling),
    .rd_lru          (s0_line_lru),
    .walk_sel        (flush_sel),
    .walk_dirty      (walk_dirty),
    .upd_valid       (s2_valid),
    .upd_set         (s2_set),
    .upd_valid_set   (s2_valid_set),
    .upd_valid_clr   (s2_valid_clr),
    .upd_dirty_set   (s2_dirty_set),
    .upd_dirty_clr   (s2_dirty_clr),
    .upd_pin_set     (s2_pin_set),
    .upd_pin_clr     (s2_pin_clr),
    .upd_filling_set (s2_filling_set),
    .upd_filling_clr (s2_filling_clr),
    .upd_lru_touch   (s2_lru_touch),
    .upd_lru_way     (s2_lru_way),
    .clear_valid     (flush_clear)
  );

  // ==========================================================================
  // Stage 1: tag compare, hit, victim, data macro address
  // ==========================================================================

  reg         s1_valid;
  reg         s1_issue;
  reg         s1_update;
  reg         s1_replay;
  reg         s1_fill;
  reg         s1_flush;
  reg [1:0]   s1_idx;
  reg [3:0]   s1_engine;
  reg [23:0]  s1_flow;
  reg [5:0]   s1_set;
  reg [15:0]  s1_tag;
  reg [1:0]   s1_way_given;
  reg [255:0] s1_data;
  reg [3:0]   s1_line_valid;
  reg [3:0]   s1_line_dirty;
  reg [3:0]   s1_line_pinned;
  reg [3:0]   s1_line_filling;
  reg [2:0]   s1_line_lru;
  reg         s1_same_set;

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      s1_valid <= 1'b0;
      s1_issue <= 1'b0;
      s1_update <= 1'b0;
      s1_replay <= 1'b0;
      s1_fill <= 1'b0;
      s1_flush <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_issue <= s0_issue;
      s1_update <= s0_update;
      s1_replay <= s0_replay;
      s1_fill <= s0_fill;
      s1_flush <= s0_flush;
    end
  end

  always @(posedge clk) begin
    s1_idx <= int_idx;
    s1_engine <= in_reg_engine;
    s1_flow <= in_reg_flow;
    s1_set <= s0_set;
    s1_tag <= s0_key[23:8];
    s1_way_given <= int_way;
    s1_data <= in_reg_data;
    s1_line_valid <= s0_line_valid;
    s1_line_dirty <= s0_line_dirty;
    s1_line_pinned <= s0_line_pinned;
    s1_line_filling <= s0_line_filling;
    s1_line_lru <= s0_line_lru;
    s1_same_set <= s1_valid & (s1_set == s0_set);
  end

  // line state after the change of the operation one ahead
  wire       s1_bypass;
  wire [3:0] cur_valid;
  wire [3:0] cur_dirty;
  wire [3:0] cur_pinned;
  wire [3:0] cur_filling;
  wire [2:0] cur_lru;

  assign s1_bypass = s1_same_set & s2_valid;
  assign cur_valid = s1_bypass ? apply_change(s1_line_valid, s2_valid_set, s2_valid_clr) : s1_line_valid;
  assign cur_dirty = s1_bypass ? apply_change(s1_line_dirty, s2_dirty_set, s2_dirty_clr) : s1_line_dirty;
  assign cur_pinned = s1_bypass ? apply_change(s1_line_pinned, s2_pin_set, s2_pin_clr) : s1_line_pinned;
  assign cur_filling = s1_bypass ? apply_change(s1_line_filling, s2_filling_set, s2_filling_clr) : s1_line_filling;
  assign cur_lru = (s1_bypass & s2_lru_touch) ? lru_after_touch(s1_line_lru, s2_lru_way) : s1_line_lru;

  // tag compare
  wire       s1_lookup;
  wire [3:0] hit_mask;
  wire [3:0] tag_match;
  wire [3:0] hit_vec;
  wire       hit;
  wire [1:0] hit_way;
  wire [3:0] error_vec;

  assign s1_lookup = s1_issue | s1_update | s1_replay;
  assign hit_mask = cur_valid & ~cur_filling & {4{s1_lookup}};

  generate
    for (way_idx = 0; way_idx < 4; way_idx = way_idx + 1) begin : g_compare
      assign tag_match[way_idx] = (tag_rd[28*way_idx+12 +: 16] == s1_tag);
      assign error_vec[way_idx] = tag_rd[28*way_idx+11];
    end
  endgenerate

  assign hit_vec = tag_match & hit_mask;
  assign hit = |hit_vec;
  assign hit_way = {hit_vec[3] | hit_vec[2], hit_vec[3] | hit_vec[1]};

  // victim: not pinned, not filling; invalid first, then pseudo-LRU
  wire [3:0] candidate;
  wire [3:0] candidate_free;
  wire [1:0] lru_way;
  wire [1:0] victim_way;
  wire       victim_found;
  wire       victim_dirty;
  wire       victim_room;
  wire       victim_ok;
  wire       s1_take;
  wire [1:0] alt_way;
  wire [1:0] data_way;
  wire [7:0] data_addr;
  wire       data_we;
  reg        s2_vb_alloc;
  wire [1:0] vb_count;

  assign candidate = ~cur_pinned & ~cur_filling;
  assign candidate_free = candidate & ~cur_valid;
  assign lru_way = cur_lru[0] ? {1'b1, cur_lru[2]} : {1'b0, cur_lru[1]};
  assign victim_way = (|candidate_free) ? first_of(candidate_free) : (candidate[lru_way] ? lru_way : first_of(candidate));
  assign victim_found = |candidate;
  assign victim_dirty = cur_valid[victim_way] & cur_dirty[victim_way];
  assign victim_room = (vb_count == 2'd0) | ((vb_count == 2'd1) & ~s2_vb_alloc);
  assign victim_ok = victim_found & (~victim_dirty | victim_room);
  assign s1_take = (s1_issue | s1_replay) & ~hit & victim_ok;

  // data macro address; the tag compare to this address is the tight path
  assign alt_way = (s1_fill | s1_flush) ? s1_way_given : victim_way;
  assign data_way = hit ? hit_way : alt_way;
  assign data_addr = {s1_set, data_way};
  assign data_we = s1_fill | (s1_update & hit);

  wire [127:0] data_rd_low;
  wire [127:0] data_rd_high;

  ccsc_sram_256x128 u_data_low (
    .clk     (clk),
    .ce      (s1_valid),
    .we      (data_we),
    .addr    (data_addr),
    .wr_data (s1_data[127:0]),
    .rd_data (data_rd_low)
  );

  ccsc_sram_256x128 u_data_high (
    .clk     (clk),
    .ce      (s1_valid),
    .we      (data_we),
    .addr    (data_addr),
    .wr_data (s1_data[255:128]),
    .rd_data (data_rd_high)
  );

  // line state change, applied from the held index after stage 2
  wire [3:0] given_bit;
  wire [3:0] victim_bit;
  wire       flush_dirty_line;

  assign given_bit = way_bit(s1_way_given);
  assign victim_bit = way_bit(victim_way);
  assign flush_dirty_line = cur_valid[s1_way_given] & cur_dirty[s1_way_given];

  // Checks only: the reset as seen in the last three cycles, and a flag set
  // once it has been low in four cycles in a row and never cleared. Both
  // start cleared, so the checks wait until the first reset has reached the
  // unit and outlasted the start-up values of the reset flops ahead of it.
  reg  [2:0] chk_rst_low = 3'd0;
  reg        chk_rst_seen = 1'b0;

  always @(posedge clk) begin
    chk_rst_low <= {chk_rst_low[1:0], ~rst_reg_n};
    chk_rst_seen <= chk_rst_seen | (&chk_rst_low & ~rst_reg_n);
  end

  // line state invariants
  always @(posedge clk) begin
    if (chk_rst_seen && rst_reg_n) begin
      assert (!(s1_fill & cur_pinned[s1_way_given]));
      assert (!(s1_take & cur_pinned[victim_way]));
      assert ((hit_vec & cur_filling) == 4'h0);
      assert (!(s1_update & ~hit));
    end
  end

  // ==========================================================================
  // Stage 2: data macros read, line state change, miss outcome
  // ==========================================================================

  reg         s2_issue;
  reg         s2_replay;
  reg         s2_flush;
  reg [1:0]   s2_idx;
  reg [3:0]   s2_engine;
  reg [23:0]  s2_flow;
  reg [127:0] s2_payload;
  reg         s2_hit;
  reg         s2_take;
  reg [1:0]   s2_victim_way;
  reg [15:0]  s2_victim_tag;
  reg         s2_mark;

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      s2_valid <= 1'b0;
      s2_issue <= 1'b0;
      s2_replay <= 1'b0;
      s2_flush <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_issue <= s1_issue;
      s2_replay <= s1_replay;
      s2_flush <= s1_flush;
    end
  end

  always @(posedge clk) begin
    s2_idx <= s1_idx;
    s2_engine <= s1_engine;
    s2_flow <= s1_flow;
    s2_set <= s1_set;
    s2_payload <= s1_data[127:0];
    s2_hit <= hit;
    s2_take <= s1_take;
    s2_victim_way <= victim_way;
    s2_victim_tag <= tag_rd[28*alt_way+12 +: 16];
    s2_mark <= |(hit_vec & error_vec & ~cur_dirty);
    s2_vb_alloc <= (s1_take & victim_dirty) | (s1_flush & flush_dirty_line);
    s2_valid_set <= s1_fill ? given_bit : 4'h0;
    s2_valid_clr <= s1_take ? victim_bit : (s1_flush ? given_bit : 4'h0);
    s2_dirty_set <= s1_update ? hit_vec : 4'h0;
    s2_dirty_clr <= s1_take ? victim_bit : ((s1_fill | s1_flush) ? given_bit : 4'h0);
    s2_pin_set <= (s1_issue | s1_replay) ? hit_vec : (s1_fill ? given_bit : 4'h0);
    s2_pin_clr <= s1_update ? hit_vec : 4'h0;
    s2_filling_set <= s1_take ? victim_bit : 4'h0;
    s2_filling_clr <= s1_fill ? given_bit : 4'h0;
    s2_lru_touch <= ((s1_issue | s1_replay) & hit) | s1_fill;
    s2_lru_way <= s1_fill ? s1_way_given : hit_way;
  end

  // victim buffer
  wire [23:0]  victim_flow;
  wire         vb_hit;
  wire [255:0] vb_record;
  wire         vb_freed;
  wire         vb_alloc;

  ccsc_flow_unhash u_unhash (
    .key  ({s2_victim_tag, s2_set, bank_id_q}),
    .flow (victim_flow)
  );

  assign vb_alloc = s2_valid & s2_vb_alloc;

  ccsc_bank_victim u_victim (
    .clk           (clk),
    .rst_n         (rst_reg_n),
    .scan_en       (scan_en),
    .alloc         (vb_alloc),
    .alloc_flow    (victim_flow),
    .alloc_record  ({data_rd_high, data_rd_low}),
    .search_flow   (s2_flow),
    .search_hit    (vb_hit),
    .search_record (vb_record),
    .count         (vb_count),
    .freed         (vb_freed),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_last       (wb_last),
    .wb_flow       (wb_flow),
    .wb_data       (wb_data),
    .wb_done       (wb_done_q)
  );

  // miss buffer
  wire       s2_lookup_miss;
  wire       miss_arm;
  wire       fill_pending;
  wire [1:0] fill_pick;
  wire       replay_pending;
  wire [1:0] replay_pick;
  wire       launch_fill;
  wire       launch_replay;
  wire [1:0] launch_idx;
  wire       miss_want_next;
  wire       miss_empty;

  assign s2_lookup_miss = s2_valid & (s2_issue | s2_replay) & ~s2_hit;
  assign miss_arm = (s2_valid & ((|s2_pin_clr) | (|s2_filling_clr))) | vb_freed;

  ccsc_bank_miss u_miss (
    .clk            (clk),
    .rst_n          (rst_reg_n),
    .scan_en        (scan_en),
    .fill_pending   (fill_pending),
    .fill_pick      (fill_pick),
    .replay_pending (replay_pending),
    .replay_pick    (replay_pick),
    .launch_fill    (launch_fill),
    .launch_replay  (launch_replay),
    .launch_idx     (launch_idx),
    .launch_flow    (launch_flow),
    .launch_engine  (launch_engine),
    .launch_payload (launch_payload),
    .launch_record  (launch_record),
    .launch_way     (launch_way),
    .launch_err     (launch_err),
    .done_valid     (s2_valid & s2_replay),
    .done_idx       (s2_idx),
    .alloc_valid    (s2_valid & s2_issue & ~s2_hit),
    .alloc_flow     (s2_flow),
    .alloc_engine   (s2_engine),
    .alloc_payload  (s2_payload),
    .outcome_hit    (s2_hit),
    .outcome_take   (s2_take),
    .outcome_way    (s2_victim_way),
    .outcome_copy   (vb_hit),
    .copy_record    (vb_record),
    .arm            (miss_arm),
    .fill_valid     (fill_q_valid),
    .fill_slot      (fill_q_slot),
    .fill_last      (fill_q_last),
    .fill_err       (fill_q_err),
    .fill_data      (fill_q_data),
    .mr_valid       (mr_valid),
    .mr_ready       (mr_ready),
    .mr_slot        (mr_slot),
    .mr_flow        (mr_flow),
    .want_next      (miss_want_next),
    .empty          (miss_empty)
  );

  // dispatch through the RTT unit; a line whose fill failed and that the
  // engine has not rewritten goes out marked as record invalid
  wire         rtt_in_valid;
  wire [127:0] rtt_in_payload;
  wire         rtt_busy;
  wire         result_valid;
  wire [3:0]   result_engine;
  wire [383:0] result_data;
  wire         disp_empty;

  assign rtt_in_valid = s2_valid & (s2_issue | s2_replay) & s2_hit;
  assign rtt_in_payload = s2_mark ? {4'hf, s2_payload[123:0]} : s2_payload;

  ccsc_bank_rtt u_rtt (
    .clk        (clk),
    .rst_n      (rst_reg_n),
    .in_valid   (rtt_in_valid),
    .in_engine  (s2_engine),
    .in_record  ({data_rd_high, data_rd_low}),
    .in_payload (rtt_in_payload),
    .out_valid  (result_valid),
    .out_engine (result_engine),
    .out_data   (result_data),
    .busy       (rtt_busy)
  );

  ccsc_bank_disp u_disp (
    .clk        (clk),
    .rst_n      (rst_reg_n),
    .scan_en    (scan_en),
    .in_valid   (result_valid),
    .in_engine  (result_engine),
    .in_data    (result_data),
    .pop        (disp_pop),
    .out_valid  (out_valid),
    .out_engine (out_engine),
    .out_data   (out_data),
    .empty      (disp_empty)
  );

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      miss_credit <= 1'b0;
    end else begin
      miss_credit <= rtt_in_valid;
    end
  end

  // ==========================================================================
  // Flush walk
  // ==========================================================================
  // Clean sets are cleared in one cycle; each dirty line goes through the
  // pipeline to read its record into the victim buffer, one at a time.

  wire       pipe_empty;
  wire       flush_launch;
  reg  [1:0] flush_state_next;
  wire       flush_active_next;

  assign pipe_empty = ~in_reg_valid & ~int_valid & ~s1_valid & ~s2_valid;
  assign flush_clear = (flush_state == FLUSH_SCAN) & pipe_empty & (walk_dirty == 4'h0);
  assign flush_launch = (flush_state == FLUSH_SCAN) & pipe_empty & (walk_dirty != 4'h0) & (vb_count != 2'd2) & ~in_ready;

  always @(*) begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_req_q) begin
          flush_state_next = FLUSH_SCAN;
        end
      end
      FLUSH_SCAN: begin
        if (flush_clear & flush_sel[63]) begin
          flush_state_next = FLUSH_DRAIN;
        end else if (flush_launch) begin
          flush_state_next = FLUSH_OP;
        end
      end
      FLUSH_OP: begin
        if (s2_valid & s2_flush) begin
          flush_state_next = FLUSH_SCAN;
        end
      end
      default: begin
        if (vb_count == 2'd0) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      flush_state <= FLUSH_IDLE;
      flush_set <= 6'd0;
      flush_sel <= 64'h1;
      flush_busy <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      flush_busy <= flush_req | flush_active_next;
      if (flush_state == FLUSH_IDLE) begin
        flush_set <= 6'd0;
        flush_sel <= 64'h1;
      end else if (flush_clear) begin
        flush_set <= flush_set + 6'd1;
        flush_sel <= {flush_sel[62:0], flush_sel[63]};
      end
    end
  end

  // ==========================================================================
  // Launch of internal operations, dispatch slots, input ready
  // ==========================================================================
  // An issue takes a dispatch slot one cycle after it is accepted (from the
  // input register) and a replay at launch, so in_ready keeps one slot spare
  // while it is high. A miss gives its slot back at the miss outcome, a
  // dispatch when the top removes it from the head (counted from the
  // registered pop). flush_req goes into in_ready and flush_busy through one
  // gate; mr_ready and wb_ready stay in the miss and victim units.

  reg  [2:0] credit_cnt;
  wire [2:0] credit_free;
  wire       launch_ok;
  wire [3:0] credit_next;
  wire       in_ready_next;

  assign credit_free = credit_cnt - {2'b00, s0_issue};
  assign launch_ok = ~in_ready & (flush_state == FLUSH_IDLE) & ~flush_req_q;
  assign launch_fill = launch_ok & fill_pending;
  assign launch_replay = launch_ok & ~fill_pending & replay_pending & (credit_free != 3'd0);
  assign launch_idx = fill_pending ? fill_pick : replay_pick;

  assign credit_next = {1'b0, credit_cnt} - {3'b000, s0_issue} - {3'b000, launch_replay} + {3'b000, disp_pop_q} + {3'b000, s2_lookup_miss};
  assign flush_active_next = flush_req_q | (flush_state_next != FLUSH_IDLE);
  assign in_ready_next = ~flush_req & ~flush_active_next & ~miss_want_next & (credit_next > {3'b000, in_ready});

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      credit_cnt <= DISP_SLOTS;
      in_ready <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      credit_cnt <= credit_next[2:0];
      in_ready <= in_ready_next;
      fill_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      int_valid <= 1'b0;
      int_fill <= 1'b0;
      int_replay <= 1'b0;
      int_flush <= 1'b0;
    end else begin
      int_valid <= launch_fill | launch_replay | flush_launch;
      int_fill <= launch_fill;
      int_replay <= launch_replay;
      int_flush <= flush_launch;
    end
  end

  assign int_fill_next = launch_fill;
  assign int_flush_next = flush_launch;

  // a flush look-up carries a flow of the walked set, so it takes the same hash
  ccsc_flow_unhash u_flush_unhash (
    .key  ({16'h0000, flush_set, bank_id_q}),
    .flow (flush_flow)
  );

  always @(posedge clk) begin
    int_idx <= launch_idx;
    int_way <= (flush_state == FLUSH_IDLE) ? launch_way : first_of(walk_dirty);
    int_err <= launch_err;
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_reg_n) begin
      idle <= 1'b0;
    end else begin
      idle <= pipe_empty & ~rtt_busy & disp_empty & miss_empty & (vb_count == 2'd0) & ~fill_q_valid & (flush_state == FLUSH_IDLE);
    end
  end

endmodule
