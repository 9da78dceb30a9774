// ============================================================================
// ccsc_rr4.v
// Four-way round-robin arbiter
// ============================================================================

module ccsc_rr4 (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] req,
  input  wire       advance,
  output wire [3:0] grant
);

  reg  [1:0] last;

  wire [3:0] above_last;
  wire [3:0] masked;
  wire [3:0] pick;

  // requests after the last winner first, then the rest
  assign above_last = 4'b1110 << last;
  assign masked = req & above_last;
  assign pick = (masked != 4'd0) ? masked : req;
  assign grant = pick & ~(pick - 4'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (advance) begin
      last <= {grant[3] | grant[2], grant[3] | grant[1]};
    end
  end

endmodule
