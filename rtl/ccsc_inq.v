// ============================================================================
// ccsc_inq.v
// Bank input queue: issues and updates in arrival order
// ============================================================================
// Two issue slots and two update slots, as credited by the scheduler and the
// return buffer, plus a four-entry order list. An update is written into its
// slot at the edge that accepts it from the return buffer (E15), so it is
// stored in the cycle it arrives. An issue at the input in the cycle before
// that edge is the older of the two and is stored first. With nothing stored
// an issue goes straight to the bank. An issue's flow is taken from its
// payload (bits 123:100).

module ccsc_inq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         iss_valid,
  input  wire [3:0]   iss_engine,
  input  wire [23:0]  iss_flow,
  input  wire [127:0] iss_payload,

  input  wire         upd_push,
  input  wire [3:0]   upd_engine,
  input  wire [23:0]  upd_flow,
  input  wire [255:0] upd_data,

  input  wire         in_ready,
  output wire         in_valid,
  output wire         in_update,
  output wire [3:0]   in_engine,
  output wire [23:0]  in_flow,
  output wire [255:0] in_data,

  output reg          iss_credit,
  output wire         upd_free,
  output wire         empty
);

  reg  [131:0] iss_slot0;
  reg  [131:0] iss_slot1;
  reg  [283:0] upd_slot0;
  reg  [283:0] upd_slot1;
  reg          iss_wr;
  reg          iss_rd;
  reg  [1:0]   iss_count;
  reg          upd_wr;
  reg          upd_rd;
  reg  [1:0]   upd_count;
  reg  [3:0]   order;
  reg  [2:0]   count;

  wire         store_empty;
  wire         head_update;
  wire         sel_pass;
  wire         sel_iss0;
  wire         sel_iss1;
  wire         sel_upd0;
  wire         sel_upd1;
  wire         pass;
  wire         pop;
  wire         pop_iss;
  wire         pop_upd;
  wire         push_iss;
  wire         iss_gclk0;
  wire         iss_gclk1;
  wire         upd_gclk0;
  wire         upd_gclk1;
  wire [2:0]   count_kept;
  wire [3:0]   order_kept;
  wire [2:0]   upd_pos;

  integer      idx;

  assign store_empty = (count == 3'd0);
  assign head_update = order[0];

  // one-hot source of the bank input, all from flops
  assign sel_pass = store_empty;
  assign sel_iss0 = ~store_empty & ~head_update & ~iss_rd;
  assign sel_iss1 = ~store_empty & ~head_update & iss_rd;
  assign sel_upd0 = ~store_empty & head_update & ~upd_rd;
  assign sel_upd1 = ~store_empty & head_update & upd_rd;

  assign in_valid = in_ready & (~store_empty | iss_valid);
  assign in_update = ~store_empty & head_update;
  assign in_engine = ({4{sel_pass}} & iss_engine) | ({4{sel_iss0}} & iss_slot0[131:128]) | ({4{sel_iss1}} & iss_slot1[131:128]) | ({4{sel_upd0}} & upd_slot0[283:280]) | ({4{sel_upd1}} & upd_slot1[283:280]);
  assign in_flow = ({24{sel_pass}} & iss_payload[123:100]) | ({24{sel_iss0}} & iss_slot0[123:100]) | ({24{sel_iss1}} & iss_slot1[123:100]) | ({24{sel_upd0}} & upd_slot0[279:256]) | ({24{sel_upd1}} & upd_slot1[279:256]);
  assign in_data[127:0] = ({128{sel_pass}} & iss_payload) | ({128{sel_iss0}} & iss_slot0[127:0]) | ({128{sel_iss1}} & iss_slot1[127:0]) | ({128{sel_upd0}} & upd_slot0[127:0]) | ({128{sel_upd1}} & upd_slot1[127:0]);
  assign in_data[255:128] = ({128{sel_upd0}} & upd_slot0[255:128]) | ({128{sel_upd1}} & upd_slot1[255:128]);

  assign pass = in_valid & store_empty;
  assign pop = in_valid & ~store_empty;
  assign pop_iss = pop & ~head_update;
  assign pop_upd = pop & head_update;
  assign push_iss = iss_valid & ~pass;

  // slots
  ccsc_icg u_iss_icg0 (
    .clk     (clk),
    .enable  (push_iss & ~iss_wr),
    .scan_en (scan_en),
    .gclk    (iss_gclk0)
  );

  ccsc_icg u_iss_icg1 (
    .clk     (clk),
    .enable  (push_iss & iss_wr),
    .scan_en (scan_en),
    .gclk    (iss_gclk1)
  );

  ccsc_icg u_upd_icg0 (
    .clk     (clk),
    .enable  (upd_push & ~upd_wr),
    .scan_en (scan_en),
    .gclk    (upd_gclk0)
  );

  ccsc_icg u_upd_icg1 (
    .clk     (clk),
    .enable  (upd_push & upd_wr),
    .scan_en (scan_en),
    .gclk    (upd_gclk1)
  );

  always @(posedge iss_gclk0) begin
    iss_slot0 <= {iss_engine, iss_payload};
  end

  always @(posedge iss_gclk1) begin
    iss_slot1 <= {iss_engine, iss_payload};
  end

  always @(posedge upd_gclk0) begin
    upd_slot0 <= {upd_engine, upd_flow, upd_data};
  end

  always @(posedge upd_gclk1) begin
    upd_slot1 <= {upd_engine, upd_flow, upd_data};
  end

  // arrival order: a stored issue ahead of an update written at the same edge
  assign count_kept = count - {2'd0, pop};
  assign order_kept = pop ? {1'b0, order[3:1]} : order;
  assign upd_pos = count_kept + {2'd0, push_iss};

  always @(posedge clk) begin
    if (!rst_n) begin
      order <= 4'd0;
      count <= 3'd0;
      iss_wr <= 1'b0;
      iss_rd <= 1'b0;
      iss_count <= 2'd0;
      upd_wr <= 1'b0;
      upd_rd <= 1'b0;
      upd_count <= 2'd0;
      iss_credit <= 1'b0;
    end else begin
      for (idx = 0; idx < 4; idx = idx + 1) begin
        if (upd_push && (upd_pos == idx[2:0])) begin
          order[idx] <= 1'b1;
        end else if (push_iss && (count_kept == idx[2:0])) begin
          order[idx] <= 1'b0;
        end else begin
          order[idx] <= order_kept[idx];
        end
      end
      count <= count_kept + {2'd0, push_iss} + {2'd0, upd_push};
      if (push_iss) begin
        iss_wr <= ~iss_wr;
      end
      if (pop_iss) begin
        iss_rd <= ~iss_rd;
      end
      iss_count <= iss_count + {1'b0, push_iss} - {1'b0, pop_iss};
      if (upd_push) begin
        upd_wr <= ~upd_wr;
      end
      if (pop_upd) begin
        upd_rd <= ~upd_rd;
      end
      upd_count <= upd_count + {1'b0, upd_push} - {1'b0, pop_upd};
      iss_credit <= pass | pop_iss;
    end
  end

  // The update credit goes back with the pop, so two update slots keep one
  // update a cycle into a ready bank.
  assign upd_free = pop_upd;
  assign empty = store_empty;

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

  // credit bounds and the flow carried in the payload
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!(push_iss & (iss_count == 2'd2)));
      assert (!(upd_push & (upd_count == 2'd2)));
      assert (!(iss_valid & (iss_flow != iss_payload[123:100])));
    end
  end

endmodule
