// ============================================================================
// ccsc_counter32.v
// 32-bit wrapping event counter in byte segments
// ============================================================================
// Each upper byte steps on a flag registered one cycle ahead (all bits below
// it ones), so the increment reaches every byte through one gate and no carry
// runs through more than one byte in a cycle. The value is exact in every
// cycle.

module ccsc_counter32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        inc,
  output wire [31:0] value
);

  reg  [7:0] byte0;
  reg  [7:0] byte1;
  reg  [7:0] byte2;
  reg  [7:0] byte3;
  reg        ones0;
  reg        ones1;
  reg        ones2;

  wire       carry1;
  wire       carry2;
  wire       carry3;

  assign carry1 = inc & ones0;
  assign carry2 = inc & ones1;
  assign carry3 = inc & ones2;

  always @(posedge clk) begin
    if (!rst_n) begin
      byte0 <= 8'd0;
      byte1 <= 8'd0;
      byte2 <= 8'd0;
      byte3 <= 8'd0;
      ones0 <= 1'b0;
      ones1 <= 1'b0;
      ones2 <= 1'b0;
    end else begin
      byte0 <= byte0 + {7'd0, inc};
      byte1 <= byte1 + {7'd0, carry1};
      byte2 <= byte2 + {7'd0, carry2};
      byte3 <= byte3 + {7'd0, carry3};
      if (inc) begin
        ones0 <= (byte0 == 8'hFE);
        ones1 <= (byte0 == 8'hFE) & (&byte1);
        ones2 <= (byte0 == 8'hFE) & (&byte1) & (&byte2);
      end
    end
  end

  assign value = {byte3, byte2, byte1, byte0};

endmodule
