// ============================================================================
// reset_xcheck.sv
// Four-state reset check of the top's control outputs
// ============================================================================
// Every register starts unknown and every macro word random. Both clocks run
// from the start with rst_n high. rst_n falls at +fall_ps, stays low for
// +low_ps, by default the interface's minimum low time of six aclk cycles
// (Reset, Timing), and rises. From the rise on, no control output may be
// unknown, and arvalid, awvalid and wvalid must be low at every aclk edge of
// the first 10 ns (AXI4 Manager Port, Reset). Data inputs carry random values;
// every valid input is low and every AXI ready input high.

module reset_xcheck;

  localparam integer CLK_HALF      = 556;
  localparam integer ACLK_HALF     = 833;
  localparam integer MIN_LOW_ACLKS = 6;
  localparam integer QUIET_PS      = 10000;
  localparam integer CHECK_CYCLES  = 400;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg rst_n = 1'b1;

  always #CLK_HALF clk = ~clk;
  always #ACLK_HALF aclk = ~aclk;

  // Inputs
  reg          evt_valid = 1'b0;
  reg  [127:0] evt_data;
  reg          ret_valid = 1'b0;
  reg  [3:0]   ret_engine;
  reg  [255:0] ret_data;
  reg          m_axi_awready = 1'b1;
  reg          m_axi_wready = 1'b1;
  reg          m_axi_bvalid = 1'b0;
  reg  [3:0]   m_axi_bid;
  reg  [1:0]   m_axi_bresp;
  reg          m_axi_arready = 1'b1;
  reg          m_axi_rvalid = 1'b0;
  reg  [3:0]   m_axi_rid;
  reg  [127:0] m_axi_rdata;
  reg  [1:0]   m_axi_rresp;
  reg          m_axi_rlast;
  reg          scan_en = 1'b0;
  reg  [13:0]  scan_in = 14'h0000;

  // Outputs
  wire         evt_ready;
  wire         ret_credit;
  wire         disp_valid;
  wire [3:0]   disp_engine;
  wire [383:0] disp_data;
  wire         rate_valid;
  wire [63:0]  rate_data;
  wire         m_axi_awvalid;
  wire [3:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_wvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         m_axi_arvalid;
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire [13:0]  scan_out;

  ccsc_top dut (.*);

  // Random macro contents
  task automatic fill_bank_data(input integer bank);
    integer word;
    for (word = 0; word < 256; word = word + 1) begin
      case (bank)
        0: begin dut.u_bank0.u_data_low.u_macro.mem[word] = {4{$urandom}}; dut.u_bank0.u_data_high.u_macro.mem[word] = {4{$urandom}}; end
        1: begin dut.u_bank1.u_data_low.u_macro.mem[word] = {4{$urandom}}; dut.u_bank1.u_data_high.u_macro.mem[word] = {4{$urandom}}; end
        2: begin dut.u_bank2.u_data_low.u_macro.mem[word] = {4{$urandom}}; dut.u_bank2.u_data_high.u_macro.mem[word] = {4{$urandom}}; end
        3: begin dut.u_bank3.u_data_low.u_macro.mem[word] = {4{$urandom}}; dut.u_bank3.u_data_high.u_macro.mem[word] = {4{$urandom}}; end
      endcase
    end
  endtask

  `define FILL_TAGS(BANK) \
    for (word = 0; word < 64; word = word + 1) begin \
      dut.BANK.g_tag[0].u_tag.u_macro.mem[word] = $urandom; \
      dut.BANK.g_tag[1].u_tag.u_macro.mem[word] = $urandom; \
      dut.BANK.g_tag[2].u_tag.u_macro.mem[word] = $urandom; \
      dut.BANK.g_tag[3].u_tag.u_macro.mem[word] = $urandom; \
    end

  task automatic fill_macros;
    integer word;
    fill_bank_data(0);
    fill_bank_data(1);
    fill_bank_data(2);
    fill_bank_data(3);
    `FILL_TAGS(u_bank0)
    `FILL_TAGS(u_bank1)
    `FILL_TAGS(u_bank2)
    `FILL_TAGS(u_bank3)
    for (word = 0; word < 64; word = word + 1) begin
      dut.u_sched.u_payload.u_payload_low.u_macro.mem[word] = {$urandom, $urandom};
      dut.u_sched.u_payload.u_payload_high.u_macro.mem[word] = {$urandom, $urandom};
    end
  endtask

  // Control outputs
  wire [8:0] control = {evt_ready, ret_credit, disp_valid, rate_valid,
                        m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};
  localparam [9*14*8-1:0] NAMES = {"evt_ready     ", "ret_credit    ", "disp_valid    ", "rate_valid    ",
                                   "m_axi_awvalid ", "m_axi_wvalid  ", "m_axi_bready  ", "m_axi_arvalid ",
                                   "m_axi_rready  "};

  integer cycle;
  integer unknown_cycles;
  integer bit_index;
  integer seed;
  integer fall_ps;
  integer low_ps;
  integer valid_edges;
  reg     released = 1'b0;
  time    rise_time;

  // AXI4 request valids in the first QUIET_PS after the rise of rst_n
  always @(posedge aclk) begin
    if (released && $time - rise_time <= QUIET_PS) begin
      if ({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid} !== 3'b000) begin
        valid_edges = valid_edges + 1;
        if (valid_edges <= 4) begin
          $display("reset_xcheck: at the aclk edge %0d ps after the rise arvalid %b awvalid %b wvalid %b",
                   $time - rise_time, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fall_ps=%d", fall_ps)) begin
      fall_ps = 20000;
    end
    if (!$value$plusargs("low_ps=%d", low_ps)) begin
      low_ps = MIN_LOW_ACLKS * 2 * ACLK_HALF;
    end
    void'($urandom(seed));
    evt_data = {4{$urandom}};
    ret_engine = $urandom;
    ret_data = {8{$urandom}};
    m_axi_bid = $urandom;
    m_axi_bresp = $urandom;
    m_axi_rid = $urandom;
    m_axi_rdata = {4{$urandom}};
    m_axi_rresp = $urandom;
    m_axi_rlast = $urandom;
    fill_macros();
    valid_edges = 0;

    #(fall_ps);
    rst_n = 1'b0;
    $display("reset_xcheck: rst_n falls at %0d ps, %0d ps after a rising edge of clk and %0d ps after one of aclk",
             fall_ps, (fall_ps - CLK_HALF) % (2 * CLK_HALF), (fall_ps - ACLK_HALF) % (2 * ACLK_HALF));
    #(low_ps);
    rst_n = 1'b1;
    rise_time = $time;
    released = 1'b1;
    $display("reset_xcheck: rst_n rises at %0d ps after %0d ps low", $time, low_ps);

    unknown_cycles = 0;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown_cycles = unknown_cycles + 1;
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
          if ($isunknown(control[bit_index]) && unknown_cycles <= 4) begin
            $display("reset_xcheck: %0s unknown %0d cycles after the rise",
                     NAMES[bit_index * 112 +: 112], cycle);
          end
        end
      end
    end

    if (unknown_cycles != 0 || valid_edges != 0) begin
      $error("FAIL: a control output is unknown in %0d of %0d cycles after the rise; an AXI4 request valid is not low at %0d aclk edges of the first %0d ps",
             unknown_cycles, CHECK_CYCLES, valid_edges, QUIET_PS);
    end else begin
      $display("PASS: every control output known in each of %0d cycles after the rise, and no AXI4 request valid in the first %0d ps",
               CHECK_CYCLES, QUIET_PS);
    end
    $finish;
  end

endmodule
