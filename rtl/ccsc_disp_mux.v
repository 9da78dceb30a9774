// ============================================================================
// ccsc_disp_mux.v
// Round-robin dispatch mux and disp_ output register
// ============================================================================
// Each bank presents the head of its dispatch FIFO from a register. The mux
// takes one head a cycle into disp_ and answers with disp_pop in the next
// cycle, while the bank still shows the taken head, so a bank with disp_pop
// high is masked.

module ccsc_disp_mux (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   out_valid,
  input  wire [3:0]   out_engine0,
  input  wire [3:0]   out_engine1,
  input  wire [3:0]   out_engine2,
  input  wire [3:0]   out_engine3,
  input  wire [383:0] out_data0,
  input  wire [383:0] out_data1,
  input  wire [383:0] out_data2,
  input  wire [383:0] out_data3,
  output reg  [3:0]   disp_pop,

  output reg          disp_valid,
  output reg  [3:0]   disp_engine,
  output reg  [383:0] disp_data,
  output reg  [1:0]   disp_bank
);

  wire [3:0] req;
  wire [3:0] grant;
  wire       any;

  assign req = out_valid & ~disp_pop;
  assign any = |req;

  ccsc_rr4 u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (req),
    .advance (any),
    .grant   (grant)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_pop <= 4'd0;
    end else begin
      disp_valid <= any;
      disp_pop <= grant;
    end
  end

  // AND-OR select on a one-hot grant; zero when nothing is sent
  always @(posedge clk) begin
    disp_engine <= ({4{grant[0]}} & out_engine0) | ({4{grant[1]}} & out_engine1) | ({4{grant[2]}} & out_engine2) | ({4{grant[3]}} & out_engine3);
    disp_data <= ({384{grant[0]}} & out_data0) | ({384{grant[1]}} & out_data1) | ({384{grant[2]}} & out_data2) | ({384{grant[3]}} & out_data3);
    disp_bank <= {grant[3] | grant[2], grant[3] | grant[1]};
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

  // one take a cycle, never from a bank that is still removing its head
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!(|(grant & disp_pop)));
      assert (!(|(grant & ~out_valid)));
      assert ((grant & (grant - 4'd1)) == 4'd0);
    end
  end

endmodule
