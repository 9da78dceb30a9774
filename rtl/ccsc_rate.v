// ============================================================================
// ccsc_rate.v
// Rate and configuration response FIFOs, rate_ register
// ============================================================================
// Both FIFOs are written at the edge that accepts the return or decodes the
// read. rate_free is the pop itself, so the credit taken at edge T is counted
// back at T+1 and can be spent again at T+2, and two entries keep one update
// a cycle. resp_free is registered, as configuration reads need no such rate.

module ccsc_rate (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        upd_push,
  input  wire [23:0] upd_flow,
  input  wire [31:0] upd_rate,
  output wire        rate_free,

  input  wire        resp_push,
  input  wire        resp_err,
  input  wire [7:0]  resp_tag,
  input  wire [7:0]  resp_addr,
  input  wire [31:0] resp_data,
  output reg         resp_free,

  output reg         rate_valid,
  output reg  [63:0] rate_data
);

  reg  [55:0] rate_entry0;
  reg  [55:0] rate_entry1;
  reg         rate_wr;
  reg         rate_rd;
  reg  [1:0]  rate_count;

  reg  [48:0] resp_entry0;
  reg  [48:0] resp_entry1;
  reg         resp_wr;
  reg         resp_rd;
  reg  [1:0]  resp_count;

  reg         last_resp;

  wire        rate_gclk0;
  wire        rate_gclk1;
  wire        resp_gclk0;
  wire        resp_gclk1;
  wire        rate_ready;
  wire        resp_ready;
  wire        take_resp;
  wire        take_rate;
  wire [55:0] rate_head;
  wire [48:0] resp_head;
  wire [63:0] rate_word;
  wire [63:0] resp_word;

  // rate FIFO
  ccsc_icg u_rate_icg0 (
    .clk     (clk),
    .enable  (upd_push & ~rate_wr),
    .scan_en (scan_en),
    .gclk    (rate_gclk0)
  );

  ccsc_icg u_rate_icg1 (
    .clk     (clk),
    .enable  (upd_push & rate_wr),
    .scan_en (scan_en),
    .gclk    (rate_gclk1)
  );

  always @(posedge rate_gclk0) begin
    rate_entry0 <= {upd_flow, upd_rate};
  end

  always @(posedge rate_gclk1) begin
    rate_entry1 <= {upd_flow, upd_rate};
  end

  // response FIFO
  ccsc_icg u_resp_icg0 (
    .clk     (clk),
    .enable  (resp_push & ~resp_wr),
    .scan_en (scan_en),
    .gclk    (resp_gclk0)
  );

  ccsc_icg u_resp_icg1 (
    .clk     (clk),
    .enable  (resp_push & resp_wr),
    .scan_en (scan_en),
    .gclk    (resp_gclk1)
  );

  always @(posedge resp_gclk0) begin
    resp_entry0 <= {resp_err, resp_tag, resp_addr, resp_data};
  end

  always @(posedge resp_gclk1) begin
    resp_entry1 <= {resp_err, resp_tag, resp_addr, resp_data};
  end

  // alternate when both wait
  assign rate_ready = (rate_count != 2'd0);
  assign resp_ready = (resp_count != 2'd0);
  assign take_resp = resp_ready & (~rate_ready | ~last_resp);
  assign take_rate = rate_ready & ~take_resp;

  assign rate_free = take_rate;

  assign rate_head = rate_rd ? rate_entry1 : rate_entry0;
  assign resp_head = resp_rd ? resp_entry1 : resp_entry0;
  assign rate_word = {2'b01, 6'd0, rate_head};
  assign resp_word = {1'b1, resp_head[48], 6'd0, resp_head[47:32], 8'd0, resp_head[31:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      rate_wr <= 1'b0;
      rate_rd <= 1'b0;
      rate_count <= 2'd0;
      resp_wr <= 1'b0;
      resp_rd <= 1'b0;
      resp_count <= 2'd0;
      last_resp <= 1'b0;
      resp_free <= 1'b0;
      rate_valid <= 1'b0;
    end else begin
      if (upd_push) begin
        rate_wr <= ~rate_wr;
      end
      if (take_rate) begin
        rate_rd <= ~rate_rd;
      end
      rate_count <= rate_count + {1'b0, upd_push} - {1'b0, take_rate};
      if (resp_push) begin
        resp_wr <= ~resp_wr;
      end
      if (take_resp) begin
        resp_rd <= ~resp_rd;
      end
      resp_count <= resp_count + {1'b0, resp_push} - {1'b0, take_resp};
      if (take_resp | take_rate) begin
        last_resp <= take_resp;
      end
      resp_free <= take_resp;
      rate_valid <= take_resp | take_rate;
    end
  end

  always @(posedge clk) begin
    rate_data <= ({64{take_resp}} & resp_word) | ({64{take_rate}} & rate_word);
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
      assert (!(upd_push & (rate_count == 2'd2)));
      assert (!(resp_push & (resp_count == 2'd2)));
    end
  end

endmodule
