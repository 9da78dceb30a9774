// ============================================================================
// ccsc_axi_mem.sv
// AXI4 context memory model with latency, reordering and errors
// ============================================================================

`timescale 1ns/1ps

// Writes land when their B response is presented, so a read that overtakes an
// unacknowledged write of the same address returns the old record. Read data
// and B responses of different IDs come back in any order; one ID keeps order.
//
// The model is the interconnect and its reset is rst_n itself: it is in reset
// at every aclk edge at which rst_n is low and leaves reset at the first aclk
// edge after rst_n rises. In reset it ignores every transfer, drives rvalid and
// bvalid low and holds arready, awready and wready high, so that it takes any
// AR, AW or W valid at that first edge. A valid of the manager is allowed in
// reset up to its fourth aclk edge (interface, AXI4 Manager Port, Reset), and
// fails from the fifth, and an AR, AW or W valid fails at every aclk edge from
// the rise of rst_n until QUIET_NS after it.

module ccsc_axi_mem (
  input  wire          aclk,
  input  wire          rst_n,

  input  wire          awvalid,
  output logic         awready,
  input  wire  [3:0]   awid,
  input  wire  [39:0]  awaddr,
  input  wire  [7:0]   awlen,
  input  wire  [2:0]   awsize,
  input  wire  [1:0]   awburst,
  input  wire          wvalid,
  output logic         wready,
  input  wire  [127:0] wdata,
  input  wire  [15:0]  wstrb,
  input  wire          wlast,
  output logic         bvalid,
  input  wire          bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  wire          arvalid,
  output logic         arready,
  input  wire  [3:0]   arid,
  input  wire  [39:0]  araddr,
  input  wire  [7:0]   arlen,
  input  wire  [2:0]   arsize,
  input  wire  [1:0]   arburst,
  output logic         rvalid,
  input  wire          rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  // transfers seen, for the reference model
  output logic         ar_note,
  output logic [39:0]  ar_note_addr,
  output logic         rd_note,
  output logic [39:0]  rd_note_addr,
  output logic [255:0] rd_note_data,
  output logic         rd_note_err,
  output logic         aw_note,
  output logic [39:0]  aw_note_addr,
  output logic         wr_note,
  output logic [39:0]  wr_note_addr,
  output logic [255:0] wr_note_data,
  output logic         wr_note_err
);

  import ccsc_tb_pkg::*;

  localparam logic [127:0] ERR_PATTERN = {4{32'hBADD_A7A0}};
  localparam real QUIET_NS = 10.0;

  // settings
  int rd_lat_min = 6;
  int rd_lat_max = 12;
  int wr_lat_min = 6;
  int wr_lat_max = 12;
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int r_gap_pct = 0;
  int rd_err_pct = 0;
  int wr_err_pct = 0;
  bit interleave = 0;
  bit stall = 0;                 // arready, awready and wready low while out of reset

  // figures
  int errors = 0;
  int ar_count = 0;
  int aw_count = 0;
  int rd_err_count = 0;
  int wr_err_count = 0;
  int rd_outstanding = 0;
  int wr_outstanding = 0;
  int same_addr_writes = 0;
  int rewrites = 0;
  int max_rd_outstanding = 0;
  int max_wr_outstanding = 0;
  int reordered_b = 0;
  int interleaved_r = 0;
  longint acyc = 0;
  int reset_cycles = 0;
  realtime rise_ns = -1.0e9;
  int quiet_fails = 0;

  // storage: one record per 32-byte address
  logic [255:0] store [logic [34:0]];

  // read bursts
  logic [3:0]   rd_id [$];
  logic [39:0]  rd_addr [$];
  longint       rd_ready_at [$];
  int           rd_beat [$];
  logic [1:0]   rd_resp0 [$];
  logic [1:0]   rd_resp1 [$];
  logic [255:0] rd_data [$];
  longint       rd_serial [$];
  int           r_cur;
  longint       r_cur_serial;
  longint       serial = 0;
  longint       last_r_serial = -1;

  // write bursts
  logic [3:0]   aw_id_q [$];
  logic [39:0]  aw_addr_q [$];
  logic [127:0] w_data_q [$];
  logic         w_last_q [$];
  logic [3:0]   wb_id [$];
  logic [39:0]  wb_addr [$];
  logic [255:0] wb_data [$];
  logic [1:0]   wb_resp [$];
  longint       wb_due [$];
  longint       wb_serial [$];
  int           addr_writes [logic [34:0]];
  bit           written [logic [34:0]];
  logic [34:0]  b_key;
  longint       b_serial;
  longint       last_b_serial = -1;

  // channel state of the last edge, for the stability rules
  logic         ar_wait;
  logic [39:0]  ar_wait_addr;
  logic [3:0]   ar_wait_id;
  logic         aw_wait;
  logic [39:0]  aw_wait_addr;
  logic [3:0]   aw_wait_id;
  logic         w_wait;
  logic [127:0] w_wait_data;
  logic         w_wait_last;

  function automatic logic [255:0] peek(input logic [39:0] addr);
    logic [34:0] key;
    key = addr[39:5];
    if (store.exists(key)) begin
      return store[key];
    end
    return init_record({addr[39:5], 5'h0});
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic logic [1:0] error_resp();
    return ($urandom % 2) ? 2'b10 : 2'b11;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.3f ns [axi] %s", $realtime, text);
  endtask

  task automatic configure(input int rmin, input int rmax, input int wmin, input int wmax,
                           input int ready_pct, input int gap_pct, input bit mix_beats);
    rd_lat_min = rmin;
    rd_lat_max = rmax;
    wr_lat_min = wmin;
    wr_lat_max = wmax;
    ar_ready_pct = ready_pct;
    aw_ready_pct = ready_pct;
    w_ready_pct = ready_pct;
    r_gap_pct = gap_pct;
    interleave = mix_beats;
  endtask

  task automatic set_errors(input int rd_pct, input int wr_pct);
    rd_err_pct = rd_pct;
    wr_err_pct = wr_pct;
  endtask

  // a burst may go when no older burst of its ID is still open
  function automatic bit rd_first_of_id(input int index);
    for (int i = 0; i < index; i++) begin
      if (rd_id[i] == rd_id[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit wb_first_of_id(input int index);
    for (int i = 0; i < index; i++) begin
      if (wb_id[i] == wb_id[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic clear_all();
    rd_id.delete();
    rd_addr.delete();
    rd_ready_at.delete();
    rd_beat.delete();
    rd_resp0.delete();
    rd_resp1.delete();
    rd_data.delete();
    rd_serial.delete();
    aw_id_q.delete();
    aw_addr_q.delete();
    w_data_q.delete();
    w_last_q.delete();
    wb_id.delete();
    wb_addr.delete();
    wb_data.delete();
    wb_resp.delete();
    wb_due.delete();
    wb_serial.delete();
    addr_writes.delete();
    written.delete();
    r_cur = -1;
    rd_outstanding = 0;
    wr_outstanding = 0;
    ar_count = 0;
    aw_count = 0;
    rd_err_count = 0;
    wr_err_count = 0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
  endtask

  initial begin
    clear_all();
    awready = 0;
    wready = 0;
    bvalid = 0;
    arready = 0;
    rvalid = 0;
    rlast = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    bid = 0;
    bresp = 0;
    ar_note = 0;
    rd_note = 0;
    aw_note = 0;
    wr_note = 0;
  end

  always @(posedge rst_n) begin
    rise_ns = $realtime;
  end

  always @(posedge aclk) begin
    acyc++;
    ar_note <= 0;
    rd_note <= 0;
    aw_note <= 0;
    wr_note <= 0;

    if (!rst_n) begin
      // the interconnect is reset with the block
      reset_cycles++;
      if (reset_cycles > 4 && (arvalid === 1'b1 || awvalid === 1'b1 || wvalid === 1'b1)) begin
        fail($sformatf("AR/AW/W valid while in reset (ar %b aw %b w %b)", arvalid, awvalid, wvalid));
      end
      clear_all();
      awready <= 1;
      wready <= 1;
      arready <= 1;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      reset_cycles = 0;

      // known control outputs of the manager
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready})) begin
        fail("unknown AXI control output");
      end
      // no request in the first QUIET_NS after the rise of rst_n
      if ($realtime - rise_ns <= QUIET_NS && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0)) begin
        quiet_fails++;
        fail($sformatf("AR/AW/W valid %0.3f ns after the rise of rst_n (ar %b id %h addr %h, aw %b, w %b)",
                       $realtime - rise_ns, arvalid, arid, araddr, awvalid, wvalid));
      end

      // stability of pending requests
      if (ar_wait && (arvalid !== 1'b1 || araddr !== ar_wait_addr || arid !== ar_wait_id)) begin
        fail("AR changed or dropped before arready");
      end
      if (aw_wait && (awvalid !== 1'b1 || awaddr !== aw_wait_addr || awid !== aw_wait_id)) begin
        fail("AW changed or dropped before awready");
      end
      if (w_wait && (wvalid !== 1'b1 || wdata !== w_wait_data || wlast !== w_wait_last)) begin
        fail("W changed or dropped before wready");
      end
      ar_wait = arvalid && !arready;
      ar_wait_addr = araddr;
      ar_wait_id = arid;
      aw_wait = awvalid && !awready;
      aw_wait_addr = awaddr;
      aw_wait_id = awid;
      w_wait = wvalid && !wready;
      w_wait_data = wdata;
      w_wait_last = wlast;

      // read address
      if (arvalid && arready) begin
        if (arlen !== 8'd1 || arsize !== 3'd4 || arburst !== 2'b01 || araddr[4:0] !== 5'd0) begin
          fail($sformatf("AR burst len %0d size %0d burst %0d addr %h", arlen, arsize, arburst, araddr));
        end
        if (addr_writes.exists(araddr[39:5])) begin
          if (addr_writes[araddr[39:5]] > 0) begin
            fail($sformatf("read of %h while a write of it is unacknowledged", araddr));
          end
        end
        rd_id.push_back(arid);
        rd_addr.push_back(araddr);
        rd_ready_at.push_back(acyc + pick(rd_lat_min, rd_lat_max));
        rd_beat.push_back(0);
        rd_resp0.push_back(chance(rd_err_pct) ? error_resp() : 2'b00);
        rd_resp1.push_back(chance(rd_err_pct) ? error_resp() : 2'b00);
        rd_data.push_back('0);
        rd_serial.push_back(serial);
        serial++;
        ar_count++;
        rd_outstanding++;
        if (rd_outstanding > max_rd_outstanding) begin
          max_rd_outstanding = rd_outstanding;
        end
        ar_note <= 1;
        ar_note_addr <= araddr;
      end
      arready <= !stall && chance(ar_ready_pct);

      // read data
      if (rvalid && rready) begin
        if (rlast) begin
          rd_note <= 1;
          rd_note_addr <= rd_addr[r_cur];
          rd_note_data <= rd_data[r_cur];
          rd_note_err <= (rd_resp0[r_cur] != 2'b00) || (rd_resp1[r_cur] != 2'b00);
          if ((rd_resp0[r_cur] != 2'b00) || (rd_resp1[r_cur] != 2'b00)) begin
            rd_err_count++;
          end
          rd_id.delete(r_cur);
          rd_addr.delete(r_cur);
          rd_ready_at.delete(r_cur);
          rd_beat.delete(r_cur);
          rd_resp0.delete(r_cur);
          rd_resp1.delete(r_cur);
          rd_data.delete(r_cur);
          rd_serial.delete(r_cur);
          rd_outstanding--;
        end else begin
          rd_beat[r_cur] = 1;
        end
        r_cur = -1;
      end
      if (!rvalid || rready) begin
        int choice;
        int eligible [$];
        eligible.delete();
        choice = -1;
        for (int i = 0; i < rd_id.size(); i++) begin
          if (rd_ready_at[i] <= acyc && rd_first_of_id(i)) begin
            eligible.push_back(i);
          end
        end
        // without interleaving, a burst that has started keeps the channel
        if (!interleave) begin
          for (int i = 0; i < rd_id.size(); i++) begin
            if (rd_beat[i] == 1) begin
              eligible.delete();
              eligible.push_back(i);
            end
          end
        end
        if (eligible.size() > 0 && !chance(r_gap_pct)) begin
          choice = eligible[$urandom % eligible.size()];
        end
        if (choice >= 0) begin
          logic [255:0] record;
          if (rd_beat[choice] == 0) begin
            record = peek(rd_addr[choice]);
            if (rd_resp0[choice] != 2'b00) begin
              record[127:0] = record[127:0] ^ ERR_PATTERN;
            end
            if (rd_resp1[choice] != 2'b00) begin
              record[255:128] = record[255:128] ^ ERR_PATTERN;
            end
            rd_data[choice] = record;
            if (rd_serial[choice] < last_r_serial) begin
              interleaved_r++;
            end
            last_r_serial = rd_serial[choice];
          end
          r_cur = choice;
          rvalid <= 1;
          rid <= rd_id[choice];
          rlast <= (rd_beat[choice] == 1);
          rdata <= (rd_beat[choice] == 1) ? rd_data[choice][255:128] : rd_data[choice][127:0];
          rresp <= (rd_beat[choice] == 1) ? rd_resp1[choice] : rd_resp0[choice];
        end else begin
          rvalid <= 0;
          rlast <= 0;
          rdata <= {4{acyc[31:0]}};
          rresp <= 2'b00;
        end
      end

      // write address and data
      if (awvalid && awready) begin
        if (awlen !== 8'd1 || awsize !== 3'd4 || awburst !== 2'b01 || awaddr[4:0] !== 5'd0) begin
          fail($sformatf("AW burst len %0d size %0d burst %0d addr %h", awlen, awsize, awburst, awaddr));
        end
        if (written.exists(awaddr[39:5])) begin
          rewrites++;
        end
        written[awaddr[39:5]] = 1;
        if (addr_writes.exists(awaddr[39:5])) begin
          if (addr_writes[awaddr[39:5]] > 0) begin
            same_addr_writes++;
          end
          addr_writes[awaddr[39:5]]++;
        end else begin
          addr_writes[awaddr[39:5]] = 1;
        end
        aw_id_q.push_back(awid);
        aw_addr_q.push_back(awaddr);
        aw_count++;
        wr_outstanding++;
        if (wr_outstanding > max_wr_outstanding) begin
          max_wr_outstanding = wr_outstanding;
        end
        aw_note <= 1;
        aw_note_addr <= awaddr;
      end
      if (wvalid && wready) begin
        if (wstrb !== 16'hFFFF) begin
          fail($sformatf("wstrb %h", wstrb));
        end
        w_data_q.push_back(wdata);
        w_last_q.push_back(wlast);
      end
      awready <= !stall && chance(aw_ready_pct);
      wready <= !stall && chance(w_ready_pct);

      // a burst is complete with its address and two beats
      while (aw_id_q.size() > 0 && w_data_q.size() >= 2) begin
        if (w_last_q[0] !== 1'b0 || w_last_q[1] !== 1'b1) begin
          fail("write burst of two beats without wlast on the second beat alone");
        end
        wb_id.push_back(aw_id_q[0]);
        wb_addr.push_back(aw_addr_q[0]);
        wb_data.push_back({w_data_q[1], w_data_q[0]});
        wb_resp.push_back(chance(wr_err_pct) ? error_resp() : 2'b00);
        wb_due.push_back(acyc + pick(wr_lat_min, wr_lat_max));
        wb_serial.push_back(serial);
        serial++;
        aw_id_q.delete(0);
        aw_addr_q.delete(0);
        w_data_q.delete(0);
        w_data_q.delete(0);
        w_last_q.delete(0);
        w_last_q.delete(0);
      end
      if (w_data_q.size() > 2 && aw_id_q.size() == 0 && w_last_q[0] === 1'b1) begin
        fail("wlast on the first beat of a burst");
      end

      // write response
      if (bvalid && bready) begin
        if (addr_writes.exists(b_key)) begin
          addr_writes[b_key]--;
        end
        wr_outstanding--;
      end
      if (!bvalid || bready) begin
        int eligible [$];
        eligible.delete();
        for (int i = 0; i < wb_id.size(); i++) begin
          if (wb_due[i] <= acyc && wb_first_of_id(i)) begin
            eligible.push_back(i);
          end
        end
        if (eligible.size() > 0) begin
          int choice;
          choice = eligible[$urandom % eligible.size()];
          if (wb_serial[choice] < last_b_serial) begin
            reordered_b++;
          end
          last_b_serial = wb_serial[choice];
          bvalid <= 1;
          bid <= wb_id[choice];
          bresp <= wb_resp[choice];
          b_key = wb_addr[choice][39:5];
          // the write lands with its response
          if (wb_resp[choice] == 2'b00) begin
            store[wb_addr[choice][39:5]] = wb_data[choice];
          end else begin
            wr_err_count++;
          end
          wr_note <= 1;
          wr_note_addr <= wb_addr[choice];
          wr_note_data <= wb_data[choice];
          wr_note_err <= (wb_resp[choice] != 2'b00);
          wb_id.delete(choice);
          wb_addr.delete(choice);
          wb_data.delete(choice);
          wb_resp.delete(choice);
          wb_due.delete(choice);
          wb_serial.delete(choice);
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

endmodule
