// ============================================================================
// ccsc_sched_first64.v
// Lowest set bit of 64 requests, log-depth prefix
// ============================================================================

module ccsc_sched_first64 (
  input  wire [63:0] request,
  output wire [63:0] grant,
  output wire [63:0] lower,
  output wire        any
);

  wire [63:0] prefix [0:6];

  assign prefix[0] = request;

  // inclusive prefix OR, six doubling steps
  genvar level;
  genvar bit_index;
  generate
    for (level = 1; level <= 6; level = level + 1) begin : gen_level
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : gen_bit
        if (bit_index >= (1 << (level - 1))) begin : gen_or
          assign prefix[level][bit_index] = prefix[level - 1][bit_index] | prefix[level - 1][bit_index - (1 << (level - 1))];
        end else begin : gen_pass
          assign prefix[level][bit_index] = prefix[level - 1][bit_index];
        end
      end
    end
  endgenerate

  assign lower = {prefix[6][62:0], 1'b0};
  assign grant = request & ~lower;
  assign any = prefix[6][63];

endmodule
