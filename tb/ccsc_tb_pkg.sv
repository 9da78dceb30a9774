// ============================================================================
// ccsc_tb_pkg.sv
// Testbench encodings, merge rules and record functions
// ============================================================================

`timescale 1ns/1ps

package ccsc_tb_pkg;

  // sizes
  localparam int ENGINES      = 16;
  localparam int RET_DEPTH    = 4;
  localparam int PEND_ENTRIES = 64;
  localparam int BANKS        = 4;
  localparam int SETS         = 64;
  localparam int WAYS         = 4;

  // event types
  localparam logic [3:0] T_ACK     = 4'd0;
  localparam logic [3:0] T_NACK    = 4'd1;
  localparam logic [3:0] T_CNP     = 4'd2;
  localparam logic [3:0] T_ECN     = 4'd3;
  localparam logic [3:0] T_RTT     = 4'd4;
  localparam logic [3:0] T_TIMER   = 4'd5;
  localparam logic [3:0] T_CFG_WR  = 4'd8;
  localparam logic [3:0] T_CFG_RD  = 4'd9;
  localparam logic [3:0] T_INVALID = 4'hF;

  // register word addresses
  localparam logic [7:0] R_ID          = 8'h00;
  localparam logic [7:0] R_CTRL        = 8'h01;
  localparam logic [7:0] R_BASE_LO     = 8'h02;
  localparam logic [7:0] R_BASE_HI     = 8'h03;
  localparam logic [7:0] R_STATUS      = 8'h04;
  localparam logic [7:0] R_EVENTS      = 8'h08;
  localparam logic [7:0] R_MERGES      = 8'h09;
  localparam logic [7:0] R_DISPATCHES  = 8'h0A;
  localparam logic [7:0] R_RETURNS     = 8'h0B;
  localparam logic [7:0] R_RET_DROPS   = 8'h0C;
  localparam logic [7:0] R_MISSES      = 8'h0D;
  localparam logic [7:0] R_WRITEBACKS  = 8'h0E;
  localparam logic [7:0] R_AXI_RD_ERR  = 8'h0F;
  localparam logic [7:0] R_AXI_WR_ERR  = 8'h10;
  localparam logic [7:0] R_CFG_ERR     = 8'h11;
  localparam logic [7:0] R_BAD_EVENT   = 8'h12;

  localparam logic [31:0] ID_VALUE = 32'hCC5C_0100;

  // rate output kinds
  localparam logic [1:0] K_RATE     = 2'b01;
  localparam logic [1:0] K_CFG_DATA = 2'b10;
  localparam logic [1:0] K_CFG_ERR  = 2'b11;

  // config read check modes
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ANY   = 1;
  localparam int CHECK_MODEL = 2;

  // --------------------------------------------------------------------------
  // Flow hash, the same mix as the design's
  // --------------------------------------------------------------------------

  function automatic logic [11:0] mix_f(input logic [11:0] value);
    return value ^ {value[6:0], value[11:7]} ^ {value[2:0], value[11:3]};
  endfunction

  function automatic logic [11:0] mix_g(input logic [11:0] value);
    return value ^ {value[8:0], value[11:9]} ^ {value[3:0], value[11:4]};
  endfunction

  function automatic logic [23:0] flow_hash(input logic [23:0] flow);
    logic [11:0] right_mixed;
    logic [11:0] left_mixed;
    right_mixed = flow[11:0] ^ mix_f(flow[23:12]);
    left_mixed = flow[23:12] ^ mix_g(right_mixed);
    return {left_mixed, right_mixed};
  endfunction

  function automatic logic [23:0] flow_unhash(input logic [23:0] key);
    logic [11:0] left;
    left = key[23:12] ^ mix_g(key[11:0]);
    return {left, key[11:0] ^ mix_f(left)};
  endfunction

  function automatic int bank_of(input logic [23:0] flow);
    logic [23:0] key;
    key = flow_hash(flow);
    return int'(key[1:0]);
  endfunction

  function automatic int set_of(input logic [23:0] flow);
    logic [23:0] key;
    key = flow_hash(flow);
    return int'(key[7:2]);
  endfunction

  // flow ID of a chosen bank, set and tag
  function automatic logic [23:0] make_flow(input int bank, input int set, input int tag);
    logic [23:0] key;
    key = {tag[15:0], set[5:0], bank[1:0]};
    return flow_unhash(key);
  endfunction

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  function automatic logic [127:0] make_event(input logic [3:0] kind, input logic [23:0] flow,
                                              input logic [23:0] psn, input logic [15:0] rtt);
    logic [127:0] data;
    data = '0;
    data[127:124] = kind;
    data[123:100] = flow;
    data[99:76] = psn;
    data[15:0] = rtt;
    // ignored bits carry noise so that a design reading them is seen
    data[75:40] = {psn[11:0], flow};
    return data;
  endfunction

  function automatic logic [127:0] make_cfg(input logic write, input logic [7:0] tag,
                                            input logic [7:0] addr, input logic [31:0] value);
    logic [127:0] data;
    data = '0;
    data[127:124] = write ? T_CFG_WR : T_CFG_RD;
    data[123:116] = tag;
    data[115:108] = addr;
    data[31:0] = value;
    return data;
  endfunction

  function automatic logic [7:0] sat_inc(input logic [7:0] value, input logic add);
    if (!add || value == 8'hFF) begin
      return value;
    end
    return value + 8'd1;
  endfunction

  // first event of a pending entry
  function automatic logic [127:0] payload_alloc(input logic [127:0] e);
    logic [127:0] p;
    logic [3:0] kind;
    kind = e[127:124];
    p = '0;
    p[127:124] = kind;
    p[123:100] = e[123:100];
    p[99] = (kind == T_TIMER);
    p[98] = (kind == T_ECN);
    p[97] = (kind == T_CNP);
    p[96] = (kind == T_NACK);
    p[95:88] = 8'd1;
    p[87:80] = (kind == T_ACK) ? 8'd1 : 8'd0;
    p[79:72] = (kind == T_ECN) ? 8'd1 : 8'd0;
    p[71:64] = (kind == T_CNP) ? 8'd1 : 8'd0;
    p[63:40] = (kind == T_ACK || kind == T_NACK) ? e[99:76] : 24'd0;
    p[39:32] = (kind == T_RTT) ? 8'd1 : 8'd0;
    p[31:0] = (kind == T_RTT) ? {16'h0, e[15:0]} : 32'h0;
    return p;
  endfunction

  // event e merged into payload p
  function automatic logic [127:0] payload_merge(input logic [127:0] p, input logic [127:0] e);
    logic [127:0] m;
    logic [3:0] kind;
    kind = e[127:124];
    m = p;
    m[127:124] = kind;
    m[99] = p[99] | (kind == T_TIMER);
    m[98] = p[98] | (kind == T_ECN);
    m[97] = p[97] | (kind == T_CNP);
    m[96] = p[96] | (kind == T_NACK);
    m[95:88] = sat_inc(p[95:88], 1'b1);
    m[87:80] = sat_inc(p[87:80], kind == T_ACK);
    m[79:72] = sat_inc(p[79:72], kind == T_ECN);
    m[71:64] = sat_inc(p[71:64], kind == T_CNP);
    if (kind == T_ACK || kind == T_NACK) begin
      m[63:40] = e[99:76];
    end
    m[39:32] = sat_inc(p[39:32], kind == T_RTT);
    if (kind == T_RTT) begin
      m[31:0] = {16'h0, e[15:0]};
    end
    return m;
  endfunction

  // --------------------------------------------------------------------------
  // RTT field of a dispatch
  // --------------------------------------------------------------------------

  function automatic logic [15:0] rtt_sample(input logic [255:0] record, input int k);
    return record[64 + 16 * k +: 16];
  endfunction

  function automatic logic [31:0] rtt_field_base(input logic [127:0] payload, input logic [255:0] record);
    if (payload[39:32] != 8'd0) begin
      return payload[31:0];
    end
    return {16'h0, rtt_sample(record, 0)};
  endfunction

  function automatic logic [31:0] rtt_field_final(input logic [255:0] record);
    logic [15:0] low;
    logic signed [19:0] newer;
    logic signed [19:0] older;
    logic signed [19:0] shifted;
    logic [15:0] gradient;
    low = rtt_sample(record, 0);
    newer = '0;
    older = '0;
    for (int k = 0; k < 8; k++) begin
      if (rtt_sample(record, k) < low) begin
        low = rtt_sample(record, k);
      end
      if (k < 4) begin
        newer = newer + $signed({4'h0, rtt_sample(record, k)});
      end else begin
        older = older + $signed({4'h0, rtt_sample(record, k)});
      end
    end
    shifted = (newer - older) >>> 4;
    if (shifted > 20'sd32767) begin
      gradient = 16'h7FFF;
    end else if (shifted < -20'sd32768) begin
      gradient = 16'h8000;
    end else begin
      gradient = shifted[15:0];
    end
    return {low, gradient};
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // context memory contents where nothing was written: a pattern of the address
  function automatic logic [255:0] init_record(input logic [39:0] addr);
    logic [255:0] record;
    logic [31:0] seed;
    seed = addr[36:5] ^ {24'h0, addr[39:37], 5'h0};
    for (int w = 0; w < 8; w++) begin
      seed = scramble(seed + w);
      record[32 * w +: 32] = seed;
    end
    return record;
  endfunction

  // the engine's work on a record: rate and window from the merged event, a new RTT sample in
  function automatic logic [255:0] engine_update(input logic [255:0] record, input logic [127:0] merged,
                                                 input logic [3:0] engine);
    logic [255:0] next;
    logic [15:0] sample;
    if (merged[127:124] == T_INVALID) begin
      next = init_record({16'h00C0, merged[123:100]} << 5);
      next[31:0] = {8'hEB, 4'h0, engine, merged[123:100] ^ 24'h0};
      return next;
    end
    next = record;
    next[255:224] = record[255:224] + {merged[95:88], merged[87:80], merged[79:72], merged[71:64]} + 32'd1;
    next[223:192] = (merged[97] || merged[96]) ? {1'b0, record[223:193]} : record[223:192] + {24'h0, merged[95:88]};
    sample = merged[15:0] ^ merged[55:40];
    next[191:64] = {record[175:64], sample};
    next[63:32] = {record[62:32], merged[98]};
    next[31:0] = scramble(record[31:0] ^ {engine, merged[123:100], merged[127:124]});
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Flow state of the reference model
  // --------------------------------------------------------------------------

  class ccsc_flow_state;
    logic [127:0] events[$];
    longint accepted_at[$];
    int epochs[$];
    int engine;
    int dispatches;
    function new();
      engine = -1;
      dispatches = 0;
    endfunction
  endclass

endpackage
