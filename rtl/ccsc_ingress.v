// ============================================================================
// ccsc_ingress.v
// Event ingress register and credits
// ============================================================================
// Every accepted event is loaded into the ingress register, which keeps the
// bits that a unit reads: 127:76 (type, flow ID, PSN) as ev_head and 31:0
// (RTT sample or configuration write data) as ev_low. Bits 75:32 carry no
// field and are not registered. ev_valid (or cfg_valid) is set at the same
// edge when the event can proceed (pending-table credit, response room, no
// drain); otherwise the register holds the event and sets it at a later
// edge, so the scheduler sees a flop either way. evt_ready is low while an
// event is held, which needs no further storage because the ready is
// registered from the state after the same edge.

module ccsc_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         evt_valid,
  output reg          evt_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] evt_data,
  // verilator lint_on UNUSEDSIGNAL

  output reg          ev_valid,
  output reg  [51:0]  ev_head,
  output reg  [31:0]  ev_low,
  input  wire [1:0]   ev_credit,

  output reg          cfg_valid,
  output reg          cfg_write,
  input  wire         resp_free,
  input  wire         drain_busy,

  output reg          stat_bad_event
);

  localparam [6:0] PEND_ENTRIES = 7'd64;
  localparam [1:0] RESP_DEPTH = 2'd2;

  reg          held;
  reg  [6:0]   pend_credit;
  reg          pend_ok;
  reg  [1:0]   resp_credit;
  reg          resp_ok;

  wire         accept;
  wire         hold;
  wire [3:0]   pin_type;
  wire         pin_cong;
  wire         pin_write;
  wire         pin_read;
  wire         pin_credit;
  wire         pin_commit;
  wire [3:0]   held_type;
  wire         held_cong;
  wire         held_write;
  wire         held_read;
  wire         held_credit;
  wire         pop;
  wire         push;
  wire         commit;
  wire         commit_cong;
  wire         commit_write;
  wire         commit_read;
  wire         commit_bad;
  wire         held_next;
  wire         load_gclk;
  wire [6:0]   pend_sum;
  wire [6:0]   pend_sum_less;
  wire [1:0]   resp_sum;
  wire [1:0]   resp_sum_less;

  // evt_ready is low while an event is held, so an accepted event never
  // meets a waiting one
  assign accept = evt_valid & evt_ready;

  // A configuration write in the ingress register may start a drain, which
  // the flush controller shows one cycle later: nothing commits behind it.
  assign hold = drain_busy | (cfg_valid & cfg_write);

  // event at the pins
  assign pin_type = evt_data[127:124];
  assign pin_cong = ~pin_type[3] & ~(pin_type[2] & pin_type[1]);
  assign pin_write = (pin_type == 4'h8);
  assign pin_read = (pin_type == 4'h9);
  assign pin_credit = (pin_cong & pend_ok) | (pin_read & resp_ok) | (~pin_cong & ~pin_read);
  assign pin_commit = accept & ~hold & pin_credit;

  // event held in the ingress register
  assign held_type = ev_head[51:48];
  assign held_cong = ~held_type[3] & ~(held_type[2] & held_type[1]);
  assign held_write = (held_type == 4'h8);
  assign held_read = (held_type == 4'h9);
  assign held_credit = (held_cong & pend_ok) | (held_read & resp_ok) | (~held_cong & ~held_read);
  assign pop = held & ~hold & held_credit;

  assign push = accept & ~pin_commit;
  assign commit = pop | pin_commit;
  assign commit_cong = (pop & held_cong) | (pin_commit & pin_cong);
  assign commit_write = (pop & held_write) | (pin_commit & pin_write);
  assign commit_read = (pop & held_read) | (pin_commit & pin_read);
  assign commit_bad = commit & ~commit_cong & ~commit_write & ~commit_read;
  assign held_next = push | (held & ~pop);

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      evt_ready <= 1'b0;
    end else begin
      held <= held_next;
      evt_ready <= ~held_next & ~drain_busy;
    end
  end

  // credits
  // Both outcomes of this cycle's commit are formed ahead, so the late commit
  // only selects between them.
  assign pend_sum = pend_credit + {5'd0, ev_credit};
  assign pend_sum_less = pend_sum - 7'd1;
  assign resp_sum = resp_credit + {1'b0, resp_free};
  assign resp_sum_less = resp_sum - 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_credit <= PEND_ENTRIES;
      pend_ok <= 1'b1;
      resp_credit <= RESP_DEPTH;
      resp_ok <= 1'b1;
    end else begin
      pend_credit <= commit_cong ? pend_sum_less : pend_sum;
      pend_ok <= commit_cong ? (pend_sum_less != 7'd0) : (pend_sum != 7'd0);
      resp_credit <= commit_read ? resp_sum_less : resp_sum;
      resp_ok <= commit_read ? (resp_sum_less != 2'd0) : (resp_sum != 2'd0);
    end
  end

  // ingress register
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      stat_bad_event <= 1'b0;
    end else begin
      ev_valid <= commit_cong;
      cfg_valid <= commit_write | commit_read;
      cfg_write <= commit_write;
      stat_bad_event <= commit_bad;
    end
  end

  ccsc_icg u_load_icg (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (load_gclk)
  );

  always @(posedge load_gclk) begin
    ev_head <= evt_data[127:76];
    ev_low <= evt_data[31:0];
  end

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

  // credit bounds
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!(accept & held));
      assert (!(commit_cong & ~pend_ok));
      assert (!(commit_read & ~resp_ok));
    end
  end

endmodule
