// ============================================================================
// ccsc_bank_lines.v
// Line state flops: valid, dirty, pin, filling, LRU
// ============================================================================
// Every change comes from the held index of the look-up stage after the tag
// compare, or from the flush walk. The look-up read returns the state as it
// stands after the current edge, so the change being written is bypassed.

module ccsc_bank_lines (
  input  wire       clk,
  input  wire       rst_n,

  // look-up read
  input  wire [5:0] rd_set,
  output wire [3:0] rd_valid,
  output wire [3:0] rd_dirty,
  output wire [3:0] rd_pinned,
  output wire [3:0] rd_filling,
  output wire [2:0] rd_lru,

  // flush walk read, one-hot set select
  input  wire [63:0] walk_sel,
  output wire [3:0]  walk_dirty,

  // change from the held index
  input  wire       upd_valid,
  input  wire [5:0] upd_set,
  input  wire [3:0] upd_valid_set,
  input  wire [3:0] upd_valid_clr,
  input  wire [3:0] upd_dirty_set,
  input  wire [3:0] upd_dirty_clr,
  input  wire [3:0] upd_pin_set,
  input  wire [3:0] upd_pin_clr,
  input  wire [3:0] upd_filling_set,
  input  wire [3:0] upd_filling_clr,
  input  wire       upd_lru_touch,
  input  wire [1:0] upd_lru_way,

  // flush clear of the walked set
  input  wire       clear_valid
);

  // LRU tree: bit 0 picks the pair (1 = ways 2,3), bit 1 the way in pair 0,1,
  // bit 2 the way in pair 2,3; a touch points every bit away from the way.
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

  reg [255:0] line_valid;
  reg [255:0] line_dirty;
  reg [255:0] line_pinned;
  reg [255:0] line_filling;
  reg [191:0] set_lru;

  // per set update
  genvar set_idx;
  generate
    for (set_idx = 0; set_idx < 64; set_idx = set_idx + 1) begin : g_set
      wire upd_here;
      wire clear_here;

      assign upd_here = upd_valid & (upd_set == set_idx);
      assign clear_here = clear_valid & walk_sel[set_idx];

      always @(posedge clk) begin
        if (!rst_n) begin
          line_valid[4*set_idx +: 4] <= 4'h0;
          line_dirty[4*set_idx +: 4] <= 4'h0;
          line_pinned[4*set_idx +: 4] <= 4'h0;
          line_filling[4*set_idx +: 4] <= 4'h0;
          set_lru[3*set_idx +: 3] <= 3'h0;
        end else if (clear_here) begin
          line_valid[4*set_idx +: 4] <= 4'h0;
          line_dirty[4*set_idx +: 4] <= 4'h0;
        end else if (upd_here) begin
          line_valid[4*set_idx +: 4] <= (line_valid[4*set_idx +: 4] & ~upd_valid_clr) | upd_valid_set;
          line_dirty[4*set_idx +: 4] <= (line_dirty[4*set_idx +: 4] & ~upd_dirty_clr) | upd_dirty_set;
          line_pinned[4*set_idx +: 4] <= (line_pinned[4*set_idx +: 4] & ~upd_pin_clr) | upd_pin_set;
          line_filling[4*set_idx +: 4] <= (line_filling[4*set_idx +: 4] & ~upd_filling_clr) | upd_filling_set;
          if (upd_lru_touch) begin
            set_lru[3*set_idx +: 3] <= lru_after_touch(set_lru[3*set_idx +: 3], upd_lru_way);
          end
        end
      end
    end
  endgenerate

  // look-up read with the current change bypassed
  wire [3:0] stored_valid;
  wire [3:0] stored_dirty;
  wire [3:0] stored_pinned;
  wire [3:0] stored_filling;
  wire [2:0] stored_lru;
  wire       rd_bypass;

  assign stored_valid = line_valid[4*rd_set +: 4];
  assign stored_dirty = line_dirty[4*rd_set +: 4];
  assign stored_pinned = line_pinned[4*rd_set +: 4];
  assign stored_filling = line_filling[4*rd_set +: 4];
  assign stored_lru = set_lru[3*rd_set +: 3];
  assign rd_bypass = upd_valid & (upd_set == rd_set);

  assign rd_valid = rd_bypass ? ((stored_valid & ~upd_valid_clr) | upd_valid_set) : stored_valid;
  assign rd_dirty = rd_bypass ? ((stored_dirty & ~upd_dirty_clr) | upd_dirty_set) : stored_dirty;
  assign rd_pinned = rd_bypass ? ((stored_pinned & ~upd_pin_clr) | upd_pin_set) : stored_pinned;
  assign rd_filling = rd_bypass ? ((stored_filling & ~upd_filling_clr) | upd_filling_set) : stored_filling;
  assign rd_lru = (rd_bypass & upd_lru_touch) ? lru_after_touch(stored_lru, upd_lru_way) : stored_lru;

  // flush walk read
  reg [3:0] walk_or;
  integer   walk_idx;

  always @(*) begin
    walk_or = 4'h0;
    for (walk_idx = 0; walk_idx < 64; walk_idx = walk_idx + 1) begin
      walk_or = walk_or | ({4{walk_sel[walk_idx]}} & line_valid[4*walk_idx +: 4] & line_dirty[4*walk_idx +: 4]);
    end
  end

  assign walk_dirty = walk_or;

endmodule
