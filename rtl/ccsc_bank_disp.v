// ============================================================================
// ccsc_bank_disp.v
// Dispatch FIFO with registered head
// ============================================================================
// Four clock-gated entries behind the head register that drives the port. A
// result goes straight into the head when no entry waits, so a hit reaches
// the port in the cycle after its last pipeline stage.

module ccsc_bank_disp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // pipeline result
  input  wire         in_valid,
  input  wire [3:0]   in_engine,
  input  wire [383:0] in_data,

  // head, removed at the end of a cycle with pop high
  input  wire         pop,
  output reg          out_valid,
  output reg  [3:0]   out_engine,
  output reg  [383:0] out_data,

  output wire         empty
);

  localparam integer DISP_DEPTH = 4;
  localparam [2:0]   DISP_FULL  = 3'd4;

  wire [4*DISP_DEPTH-1:0]   entry_engine;
  wire [384*DISP_DEPTH-1:0] entry_data;

  // one-hot pointers, entry count
  reg [DISP_DEPTH-1:0] wr_sel;
  reg [DISP_DEPTH-1:0] rd_sel;
  reg [2:0]            count;

  wire store_empty;
  wire head_free;
  wire entry_write;
  wire push;
  wire move;
  wire head_clock_enable;

  assign store_empty = (count == 3'd0);
  assign empty = store_empty & ~out_valid;

  // pop comes from a flop of the top late in the cycle, so it reaches only
  // the head's clock gate (one gate) and the pointer flops. An entry is
  // written whenever the result might not go to the head; if a pop then
  // takes it to the head, the write pointer stays and the copy is dropped.
  assign head_free = ~out_valid | pop;
  assign entry_write = in_valid & (~store_empty | out_valid);
  assign push = in_valid & (~store_empty | (out_valid & ~pop));
  assign move = ~store_empty & head_free;
  assign head_clock_enable = pop | (~out_valid & (in_valid | ~store_empty));

  // entries
  genvar idx;
  generate
    for (idx = 0; idx < DISP_DEPTH; idx = idx + 1) begin : g_entry
      wire        entry_clk;
      reg [3:0]   engine_q;
      reg [383:0] data_q;

      ccsc_icg u_icg (
        .clk     (clk),
        .enable  (entry_write & wr_sel[idx]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        engine_q <= in_engine;
        data_q <= in_data;
      end

      assign entry_engine[4*idx +: 4] = engine_q;
      assign entry_data[384*idx +: 384] = data_q;
    end
  endgenerate

  // head source: the oldest entry, else the pipeline result
  reg [3:0]   head_engine_next;
  reg [383:0] head_data_next;
  integer     sel_idx;

  always @(*) begin
    head_engine_next = store_empty ? in_engine : 4'h0;
    head_data_next = store_empty ? in_data : 384'h0;
    for (sel_idx = 0; sel_idx < DISP_DEPTH; sel_idx = sel_idx + 1) begin
      if (rd_sel[sel_idx] & ~store_empty) begin
        head_engine_next = head_engine_next | entry_engine[4*sel_idx +: 4];
        head_data_next = head_data_next | entry_data[384*sel_idx +: 384];
      end
    end
  end

  // head register
  wire head_clk;

  ccsc_icg u_head_icg (
    .clk     (clk),
    .enable  (head_clock_enable),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always @(posedge head_clk) begin
    out_engine <= head_engine_next;
    out_data <= head_data_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      wr_sel <= 4'b0001;
      rd_sel <= 4'b0001;
      count <= 3'd0;
    end else begin
      out_valid <= (out_valid & ~pop) | in_valid | ~store_empty;
      if (push) begin
        wr_sel <= {wr_sel[DISP_DEPTH-2:0], wr_sel[DISP_DEPTH-1]};
      end
      if (move) begin
        rd_sel <= {rd_sel[DISP_DEPTH-2:0], rd_sel[DISP_DEPTH-1]};
      end
      count <= count + {2'b00, push} - {2'b00, move};
    end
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

  // FIFO bounds
  always @(posedge clk) begin
    if (chk_rst_seen && rst_n) begin
      assert (!(entry_write & (count == DISP_FULL)));
      assert (!(pop & ~out_valid));
    end
  end

endmodule
