// ============================================================================
// ccsc_afifo_ctrl.v
// Four-entry asynchronous FIFO pointers, Gray coded
// ============================================================================
// The storage sits with the user; it is written at wr_addr in the write clock
// and read at rd_addr in the read clock.

module ccsc_afifo_ctrl (
  input  wire       wr_clk,
  input  wire       wr_rst_n,
  input  wire       wr_en,
  output wire [1:0] wr_addr,
  output wire [2:0] wr_level,

  input  wire       rd_clk,
  input  wire       rd_rst_n,
  input  wire       rd_en,
  output wire       rd_empty,
  output wire [1:0] rd_addr
);

  reg  [2:0] wr_bin;
  reg  [2:0] wr_gray;
  reg  [2:0] rd_bin;
  reg  [2:0] rd_gray;

  wire [2:0] wr_bin_next;
  wire [2:0] rd_bin_next;
  wire [2:0] rd_gray_sync;
  wire [2:0] wr_gray_sync;
  wire [2:0] rd_bin_sync;

  genvar     bit_idx;

  // write side
  assign wr_bin_next = wr_bin + 3'd1;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= 3'd0;
      wr_gray <= 3'd0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[2:1]};
    end
  end

  // read side
  assign rd_bin_next = rd_bin + 3'd1;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= 3'd0;
      rd_gray <= 3'd0;
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[2:1]};
    end
  end

  // pointer crossings
  generate
    for (bit_idx = 0; bit_idx < 3; bit_idx = bit_idx + 1) begin : g_sync
      ccsc_sync2 u_rd_to_wr (
        .clk (wr_clk),
        .d   (rd_gray[bit_idx]),
        .q   (rd_gray_sync[bit_idx])
      );
      ccsc_sync2 u_wr_to_rd (
        .clk (rd_clk),
        .d   (wr_gray[bit_idx]),
        .q   (wr_gray_sync[bit_idx])
      );
    end
  endgenerate

  // flags
  assign rd_bin_sync[2] = rd_gray_sync[2];
  assign rd_bin_sync[1] = rd_gray_sync[2] ^ rd_gray_sync[1];
  assign rd_bin_sync[0] = rd_gray_sync[2] ^ rd_gray_sync[1] ^ rd_gray_sync[0];

  assign wr_level = wr_bin - rd_bin_sync;
  assign wr_addr = wr_bin[1:0];

  assign rd_empty = (rd_gray == wr_gray_sync);
  assign rd_addr = rd_bin[1:0];

endmodule
