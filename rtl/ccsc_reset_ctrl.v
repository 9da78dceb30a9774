// ============================================================================
// ccsc_reset_ctrl.v
// Reset synchronisers and clock-crossing reset handshake
// ============================================================================
// The clk side leads the handshake. A reset seen in either domain puts the clk
// side into reset, and it stays there until the aclk side has been seen in
// reset for four cycles, so a pulse that only one clock samples still resets
// both sides. The aclk side follows the clk side, and after its own reset waits
// until it has seen the clk side in reset. FIFO pointers are cleared
// only while the other side is in reset, so a pointer never jumps under a
// running reader.

module ccsc_reset_ctrl (
  input  wire clk,
  input  wire aclk,
  input  wire rst_n,
  output wire rst_clk_n,
  output wire clk_xing_rst_n,
  output wire clk_ptr_rst_n,
  output wire aclk_xing_rst_n,
  output wire aclk_ptr_rst_n
);

  wire       aclk_own_n;
  wire       aclk_own_in_clk_n;
  wire       aclk_side_in_clk_n;
  wire       clk_side_in_aclk_n;
  wire       episode;

  reg        clk_wait;
  reg  [1:0] ack_cnt;
  reg        clk_side_n;
  reg        aclk_side_n;
  reg        aclk_wait;

  // own resets
  ccsc_sync2 u_sync_clk (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_clk_n)
  );

  ccsc_sync2 u_sync_aclk (
    .clk (aclk),
    .d   (rst_n),
    .q   (aclk_own_n)
  );

  ccsc_sync2 u_aclk_own_to_clk (
    .clk (clk),
    .d   (aclk_own_n),
    .q   (aclk_own_in_clk_n)
  );

  // clk side
  assign episode = ~rst_clk_n | ~aclk_own_in_clk_n;

  always @(posedge clk) begin
    if (episode) begin
      clk_wait <= 1'b1;
    end else if (ack_cnt == 2'd3) begin
      clk_wait <= 1'b0;
    end
    if (episode || aclk_side_in_clk_n) begin
      ack_cnt <= 2'd0;
    end else if (ack_cnt != 2'd3) begin
      ack_cnt <= ack_cnt + 2'd1;
    end
    clk_side_n <= ~episode & ~clk_wait;
  end

  // aclk side
  ccsc_sync2 u_clk_side_to_aclk (
    .clk (aclk),
    .d   (clk_side_n),
    .q   (clk_side_in_aclk_n)
  );

  always @(posedge aclk) begin
    if (!aclk_own_n) begin
      aclk_wait <= 1'b1;
    end else if (!clk_side_in_aclk_n) begin
      aclk_wait <= 1'b0;
    end
    aclk_side_n <= aclk_own_n & ~aclk_wait & clk_side_in_aclk_n;
  end

  ccsc_sync2 u_aclk_side_to_clk (
    .clk (clk),
    .d   (aclk_side_n),
    .q   (aclk_side_in_clk_n)
  );

  assign clk_ptr_rst_n = aclk_side_in_clk_n;
  assign clk_xing_rst_n = clk_side_n & aclk_side_in_clk_n;
  assign aclk_ptr_rst_n = clk_side_in_aclk_n;
  assign aclk_xing_rst_n = aclk_side_n & clk_side_in_aclk_n;

endmodule
