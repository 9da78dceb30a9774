--- a/rtl/final/ccsc_bank_rtt.v
+++ b/rtl/final/ccsc_bank_rtt.v
@@ -4,6 +4,8 @@
 // ============================================================================
 // The pairwise minima and the two half sums are registered first, because the
 // record arrives about 0.24 ns after the clock from the data macros.
+// A zero sample marks an empty history slot: the engines never write zero,
+// and a record fresh from context memory is all zero.
 
 module ccsc_bank_rtt (
   input  wire         clk,
@@ -50,10 +52,23 @@
   wire [17:0] sum_newer;
   wire [17:0] sum_older;
 
-  assign min_01 = (sample1 < sample0) ? sample1 : sample0;
-  assign min_23 = (sample3 < sample2) ? sample3 : sample2;
-  assign min_45 = (sample5 < sample4) ? sample5 : sample4;
-  assign min_67 = (sample7 < sample6) ? sample7 : sample6;
+  // empty slots: a zero sample has not been taken
+  wire [7:0] empty;
+
+  assign empty[0] = (sample0 == 16'd0);
+  assign empty[1] = (sample1 == 16'd0);
+  assign empty[2] = (sample2 == 16'd0);
+  assign empty[3] = (sample3 == 16'd0);
+  assign empty[4] = (sample4 == 16'd0);
+  assign empty[5] = (sample5 == 16'd0);
+  assign empty[6] = (sample6 == 16'd0);
+  assign empty[7] = (sample7 == 16'd0);
+
+  // a pair's minimum skips an empty slot, and is zero when both are empty
+  assign min_01 = (empty[0] | (~empty[1] & (sample1 < sample0))) ? sample1 : sample0;
+  assign min_23 = (empty[2] | (~empty[3] & (sample3 < sample2))) ? sample3 : sample2;
+  assign min_45 = (empty[4] | (~empty[5] & (sample5 < sample4))) ? sample5 : sample4;
+  assign min_67 = (empty[6] | (~empty[7] & (sample7 < sample6))) ? sample7 : sample6;
   assign sum_newer = {2'b00, sample0} + {2'b00, sample1} + {2'b00, sample2} + {2'b00, sample3};
   assign sum_older = {2'b00, sample4} + {2'b00, sample5} + {2'b00, sample6} + {2'b00, sample7};
 
@@ -88,14 +103,41 @@
     stage_sum_older <= sum_older;
   end
 
-  // second stage: minimum of eight
+  // second stage: minimum of the non-zero samples
+  wire        empty_01;
+  wire        empty_23;
+  wire        empty_45;
+  wire        empty_67;
+  wire        empty_low;
+  wire        empty_high;
   wire [15:0] min_low;
   wire [15:0] min_high;
   wire [15:0] rtt_min;
 
-  assign min_low = (stage_min_23 < stage_min_01) ? stage_min_23 : stage_min_01;
-  assign min_high = (stage_min_67 < stage_min_45) ? stage_min_67 : stage_min_45;
-  assign rtt_min = (min_high < min_low) ? min_high : min_low;
+  assign empty_01 = (stage_min_01 == 16'd0);
+  assign empty_23 = (stage_min_23 == 16'd0);
+  assign empty_45 = (stage_min_45 == 16'd0);
+  assign empty_67 = (stage_min_67 == 16'd0);
+  assign empty_low = empty_01 & empty_23;
+  assign empty_high = empty_45 & empty_67;
+
+  assign min_low = (empty_01 | (~empty_23 & (stage_min_23 < stage_min_01))) ? stage_min_23 : stage_min_01;
+  assign min_high = (empty_45 | (~empty_67 & (stage_min_67 < stage_min_45))) ? stage_min_67 : stage_min_45;
+  assign rtt_min = (empty_low | (~empty_high & (min_high < min_low))) ? min_high : min_low;
+
+  // the gradient needs all eight slots
+  wire [7:0] stage_empty;
+  wire       history_full;
+
+  assign stage_empty[0] = (stage_record[79:64] == 16'd0);
+  assign stage_empty[1] = (stage_record[95:80] == 16'd0);
+  assign stage_empty[2] = (stage_record[111:96] == 16'd0);
+  assign stage_empty[3] = (stage_record[127:112] == 16'd0);
+  assign stage_empty[4] = (stage_record[143:128] == 16'd0);
+  assign stage_empty[5] = (stage_record[159:144] == 16'd0);
+  assign stage_empty[6] = (stage_record[175:160] == 16'd0);
+  assign stage_empty[7] = (stage_record[191:176] == 16'd0);
+  assign history_full = ~|stage_empty;
 
   // gradient: half-sum difference, arithmetic shift by 4, saturated to 16 bits
   wire signed [18:0] sum_diff;
@@ -106,7 +148,7 @@
   assign sum_diff = $signed({1'b0, stage_sum_newer}) - $signed({1'b0, stage_sum_older});
   assign diff_shifted = sum_diff >>> 4;
   assign diff_fits = (diff_shifted[18:15] == 4'b0000) | (diff_shifted[18:15] == 4'b1111);
-  assign gradient = diff_fits ? diff_shifted[15:0] : (diff_shifted[18] ? 16'h8000 : 16'h7fff);
+  assign gradient = ~history_full ? 16'h0000 : (diff_fits ? diff_shifted[15:0] : (diff_shifted[18] ? 16'h8000 : 16'h7fff));
 
   // result, registered by the dispatch FIFO head
   assign out_valid = stage_valid;
--- a/tb/ccsc_tb_pkg.sv
+++ b/tb/ccsc_tb_pkg.sv
@@ -198,17 +198,24 @@
     return {16'h0, rtt_sample(record, 0)};
   endfunction
 
+  // A zero sample marks an empty history slot: the minimum is that of the
+  // non-zero samples (zero when all are empty), and the gradient is zero
+  // unless all eight slots hold a sample.
   function automatic logic [31:0] rtt_field_final(input logic [255:0] record);
     logic [15:0] low;
     logic signed [19:0] newer;
     logic signed [19:0] older;
     logic signed [19:0] shifted;
     logic [15:0] gradient;
-    low = rtt_sample(record, 0);
+    bit full;
+    low = 16'h0;
+    full = 1;
     newer = '0;
     older = '0;
     for (int k = 0; k < 8; k++) begin
-      if (rtt_sample(record, k) < low) begin
+      if (rtt_sample(record, k) == 16'h0) begin
+        full = 0;
+      end else if (low == 16'h0 || rtt_sample(record, k) < low) begin
         low = rtt_sample(record, k);
       end
       if (k < 4) begin
@@ -218,7 +225,9 @@
       end
     end
     shifted = (newer - older) >>> 4;
-    if (shifted > 20'sd32767) begin
+    if (!full) begin
+      gradient = 16'h0000;
+    end else if (shifted > 20'sd32767) begin
       gradient = 16'h7FFF;
     end else if (shifted < -20'sd32768) begin
       gradient = 16'h8000;
@@ -228,6 +237,18 @@
     return {low, gradient};
   endfunction
 
+  // empty history slots of a record
+  function automatic int empty_slots(input logic [255:0] record);
+    int count;
+    count = 0;
+    for (int k = 0; k < 8; k++) begin
+      if (rtt_sample(record, k) == 16'h0) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Records
   // --------------------------------------------------------------------------
@@ -261,12 +282,22 @@
     if (merged[127:124] == T_INVALID) begin
       next = init_record({16'h00C0, merged[123:100]} << 5);
       next[31:0] = {8'hEB, 4'h0, engine, merged[123:100] ^ 24'h0};
+      // the engines never write a zero sample
+      for (int k = 0; k < 8; k++) begin
+        if (next[64 + 16 * k +: 16] == 16'h0) begin
+          next[64 + 16 * k +: 16] = 16'h0001;
+        end
+      end
       return next;
     end
     next = record;
     next[255:224] = record[255:224] + {merged[95:88], merged[87:80], merged[79:72], merged[71:64]} + 32'd1;
     next[223:192] = (merged[97] || merged[96]) ? {1'b0, record[223:193]} : record[223:192] + {24'h0, merged[95:88]};
     sample = merged[15:0] ^ merged[55:40];
+    // the engines never write a zero sample: a zero becomes a value of the flow
+    if (sample == 16'h0) begin
+      sample = {4'h1, merged[111:100]};
+    end
     next[191:64] = {record[175:64], sample};
     next[63:32] = {record[62:32], merged[98]};
     next[31:0] = scramble(record[31:0] ^ {engine, merged[123:100], merged[127:124]});
--- a/tb/ccsc_axi_mem.sv
+++ b/tb/ccsc_axi_mem.sv
@@ -150,6 +150,16 @@
   logic [127:0] w_wait_data;
   logic         w_wait_last;
 
+  // a record placed in memory by the bench, as if written before the run
+  task automatic load(input logic [39:0] addr, input logic [255:0] record);
+    store[addr[39:5]] = record;
+  endtask
+
+  // the record that a read with errors on both beats returns as the given one
+  function automatic logic [255:0] erred(input logic [255:0] record);
+    return record ^ {ERR_PATTERN, ERR_PATTERN};
+  endfunction
+
   function automatic logic [255:0] peek(input logic [39:0] addr);
     logic [34:0] key;
     key = addr[39:5];
--- a/tb/ccsc_ref_model.sv
+++ b/tb/ccsc_ref_model.sv
@@ -115,6 +115,11 @@
   longint seen_writes = 0;
   longint seen_saturated = 0;
 
+  // dispatches by empty history slots of their record, and record-invalid
+  // dispatches with an empty slot
+  longint seen_empty [9] = '{default: 0};
+  longint seen_invalid_empty = 0;
+
   // latency of uncontended hits, when the bench asks for it
   // recent fills, to name the source of a wrong record
   logic [255:0] recent_data [$];
@@ -137,6 +142,11 @@
     end
   endtask
 
+  // a record placed in context memory by the bench
+  task automatic load(input logic [39:0] addr, input logic [255:0] record);
+    mirror[addr[39:5]] = record;
+  endtask
+
   function automatic logic [255:0] memory_record(input logic [34:0] key);
     if (mirror.exists(key)) begin
       return mirror[key];
@@ -531,9 +541,16 @@
       seen_invalid++;
     end
     expected[31:0] = final_rev ? rtt_field_final(record) : rtt_field_base(expected, record);
-    if (payload != expected) begin
+    if (payload[127:32] != expected[127:32]) begin
       fail($sformatf("dispatch of flow %h (engine %0d, %0d events): merged event %h, expected %h",
                      flow, engine, count, payload, expected));
+    end else if (payload[31:0] != expected[31:0]) begin
+      fail($sformatf("dispatch of flow %h (engine %0d, %0d events, %0d empty slots): RTT field disp_data[31:0] %h, expected %h, record %h",
+                     flow, engine, count, empty_slots(record), payload[31:0], expected[31:0], record));
+    end
+    seen_empty[empty_slots(record)]++;
+    if (truth_err.exists(key) && empty_slots(record) > 0) begin
+      seen_invalid_empty++;
     end
 
     if (measure_latency) begin
@@ -829,6 +846,9 @@
              seen_dispatches, seen_groups_merged, seen_largest_group, seen_saturated, seen_invalid);
     $display("model: %0d returns, %0d dropped returns, %0d rate updates, %0d config responses checked",
              seen_returns, seen_drops, seen_rates, seen_cfg);
+    $display("model: dispatches by empty RTT history slots 0 to 8: %0d %0d %0d %0d %0d %0d %0d %0d %0d; %0d record-invalid with an empty slot",
+             seen_empty[0], seen_empty[1], seen_empty[2], seen_empty[3], seen_empty[4], seen_empty[5], seen_empty[6],
+             seen_empty[7], seen_empty[8], seen_invalid_empty);
     $display("model: %0d AXI reads, %0d AXI writes checked; %0d drains with %0d memory records compared; %0d lost write-backs resolved",
              seen_reads, seen_writes, seen_drains, seen_flushed_records, seen_uncertain);
   endtask
--- a/tb/ccsc_tb.sv
+++ b/tb/ccsc_tb.sv
@@ -2211,30 +2211,266 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // empty_slots: records with empty RTT history slots (a zero sample)
+  // --------------------------------------------------------------------------
+  // Young flows start from zero-filled records and take one sample per
+  // dispatch; written records hold zeros between samples, 0xFFFF beside
+  // zeros, and one sample or one empty slot at each place; fills with read
+  // errors dispatch record-invalid with empty slots. Bursts of hits in bank 0,
+  // while the other banks also show heads, make its results wait behind its
+  // head in the dispatch FIFO entries: on an RTL whose entries keep release
+  // 1.0's field (tests/faults/change1_entry_fault.py) this test fails.
+
+  logic [39:0] slots_base;
+  bit          slots_watch = 0;
+  longint      slots_last = -1;
+  bit          slots_other = 0;
+  longint      slots_waited = 0;
+  longint      slots_bank0 = 0;
+
+  // A dispatch of bank 0 with an empty slot, within 4 cycles of the previous
+  // one of its burst and with a dispatch of another bank in between, is
+  // counted: the mux served another bank while bank 0 had results queued.
+  // This is the sign at the ports; which results passed through the FIFO
+  // entries is not visible there.
+  always @(posedge clk) begin
+    if (slots_watch && rst_n && disp_valid === 1'b1) begin
+      if (bank_of(disp_data[123:100]) == 0 && empty_slots(disp_data[383:128]) > 0) begin
+        slots_bank0++;
+        if (slots_last >= 0 && cyc - slots_last <= 4 && slots_other) begin
+          slots_waited++;
+        end
+        slots_last = cyc;
+        slots_other = 0;
+      end else if (bank_of(disp_data[123:100]) != 0) begin
+        slots_other = 1;
+      end
+    end
+  end
+
+  function automatic logic [39:0] slots_addr(input logic [23:0] flow);
+    return slots_base + {11'h0, flow, 5'h0};
+  endfunction
+
+  // a record in context memory, seen by the memory and the model
+  task automatic slots_place(input logic [23:0] flow, input logic [255:0] record);
+    u_mem.load(slots_addr(flow), record);
+    u_ref.load(slots_addr(flow), record);
+  endtask
+
+  // a record with the given samples, s[0] newest; the other fields a pattern of the flow
+  function automatic logic [255:0] slots_record(input logic [23:0] flow, input logic [15:0] s [8]);
+    logic [255:0] record;
+    record = init_record({8'h3C, flow, 8'h0});
+    for (int k = 0; k < 8; k++) begin
+      record[64 + 16 * k +: 16] = s[k];
+    end
+    return record;
+  endfunction
+
+  task automatic slots_round(input logic [23:0] flows [$], input string what);
+    foreach (flows[i]) begin
+      send(ev(random_kind(), flows[i]));
+    end
+    wait_quiet(5000, what);
+  endtask
+
+  task automatic test_empty_slots();
+    logic [23:0] young [$];
+    logic [23:0] written [$];
+    logic [23:0] invalid [$];
+    logic [23:0] burst [$];
+    logic [15:0] s [8];
+    longint empty_before [9];
+    longint invalid_before;
+    int n;
+    u_mem.configure(10, 20, 10, 20, 100, 0, 0);
+    u_eng.configure(2, 5);
+    slots_base = 40'h00_C000_0000;
+    start_run(slots_base);
+    for (int k = 0; k < 9; k++) begin
+      empty_before[k] = u_ref.seen_empty[k];
+    end
+    invalid_before = u_ref.seen_invalid_empty;
+
+    // young flows: zero-filled records, then one sample per dispatch, 0 to 9 samples
+    for (int i = 0; i < 16; i++) begin
+      young.push_back(make_flow(i % 4, 8 + i, 16'hD000 + i));
+      slots_place(young[i], '0);
+    end
+    for (int r = 0; r < 10; r++) begin
+      slots_round(young, $sformatf("empty_slots young flows, round %0d", r));
+    end
+
+    // written records: one sample at each place, one empty slot at each place
+    n = 0;
+    for (int p = 0; p < 8; p++) begin
+      for (int k = 0; k < 8; k++) begin
+        s[k] = 16'h0;
+      end
+      s[p] = (p % 3 == 1) ? 16'hFFFF : 16'h0100 + 16'h1111 * p[15:0];
+      written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+      slots_place(written[n], slots_record(written[n], s));
+      n++;
+      for (int k = 0; k < 8; k++) begin
+        s[k] = 16'h0800 + 16'h0101 * (7 - k);
+      end
+      s[(p + 3) % 8] = 16'h0003 + p[15:0];
+      s[p] = 16'h0;
+      written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+      slots_place(written[n], slots_record(written[n], s));
+      n++;
+    end
+    // a zero between samples, 0xFFFF beside zeros, all zero, full histories
+    s = '{16'h0005, 16'h0000, 16'h0007, 16'h0000, 16'h0009, 16'h0000, 16'h0003, 16'h0010};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'h0040, 16'h0000, 16'h0030, 16'h0030, 16'h0030, 16'h0030, 16'h0030, 16'h0030};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'hFFFF, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'hFFFF};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'hFFFF, 16'hFFFE, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 16'h0001, 16'h0000};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0001, 16'h0001, 16'h0001, 16'h0001};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    s = '{16'h0001, 16'h0001, 16'h0001, 16'h0001, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
+    written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+    slots_place(written[n], slots_record(written[n], s));
+    n++;
+    // random histories with empty slots at random places
+    for (int i = 0; i < 24; i++) begin
+      logic [31:0] draw;
+      draw = $urandom;
+      for (int k = 0; k < 8; k++) begin
+        s[k] = draw[k] ? 16'h0 : 16'($urandom % ((i % 2 == 0) ? 64 : 65536));
+        if (!draw[k] && s[k] == 16'h0) begin
+          s[k] = 16'h0001;
+        end
+      end
+      written.push_back(make_flow(n % 4, 24 + n / 4, 16'hD100 + n));
+      slots_place(written[n], slots_record(written[n], s));
+      n++;
+    end
+    // each written record is read once, then carries the engines' samples
+    for (int r = 0; r < 3; r++) begin
+      slots_round(written, $sformatf("empty_slots written records, round %0d", r));
+    end
+
+    // fills with read errors on both beats: the record as read has empty slots
+    u_mem.set_errors(100, 0);
+    for (int i = 0; i < 8; i++) begin
+      for (int k = 0; k < 8; k++) begin
+        s[k] = (k <= i) ? 16'h0000 : 16'h0200 + 16'h0011 * k[15:0];
+      end
+      invalid.push_back(make_flow(i % 4, 44 + i / 4, 16'hD200 + i));
+      slots_place(invalid[i], u_mem.erred(slots_record(invalid[i], s)));
+    end
+    slots_round(invalid, "empty_slots record-invalid fills");
+    u_mem.set_errors(0, 0);
+    slots_round(invalid, "empty_slots after record-invalid fills");
+
+    // bursts of hits in bank 0 among hits of the other banks; the flows are
+    // young, so each burst carries empty slots
+    for (int i = 0; i < 20; i++) begin
+      burst.push_back(make_flow((i < 8) ? 0 : 1 + i % 3, 50 + i % 8, 16'hD300 + i));
+      slots_place(burst[i], '0);
+    end
+    slots_round(burst, "empty_slots burst warm-up");
+    for (int r = 0; r < 6; r++) begin
+      slots_last = -1;
+      slots_other = 0;
+      slots_watch = 1;
+      for (int i = 8; i < 11; i++) begin
+        send(ev(random_kind(), burst[i]));
+      end
+      for (int i = 0; i < 4; i++) begin
+        send(ev(random_kind(), burst[i]));
+      end
+      for (int i = 11; i < 17; i++) begin
+        send(ev(random_kind(), burst[i]));
+      end
+      for (int i = 4; i < 8; i++) begin
+        send(ev(random_kind(), burst[i]));
+      end
+      for (int i = 17; i < 20; i++) begin
+        send(ev(random_kind(), burst[i]));
+      end
+      wait_quiet(5000, $sformatf("empty_slots bank 0 burst %0d", r));
+      slots_watch = 0;
+    end
+
+    // the directed cases happened
+    for (int k = 0; k < 9; k++) begin
+      if (u_ref.seen_empty[k] == empty_before[k]) begin
+        fail($sformatf("empty_slots: no dispatch had a record with %0d empty slots", k));
+      end
+    end
+    if (u_ref.seen_invalid_empty == invalid_before) begin
+      fail("empty_slots: no record-invalid dispatch had an empty slot");
+    end
+    if (slots_waited == 0) begin
+      fail("empty_slots: no dispatch of bank 0 with an empty slot followed another of its burst after a dispatch of another bank");
+    end
+    $display("empty_slots: %0d young flows, %0d written records, %0d record-invalid fills; %0d dispatches of bank 0 in bursts, %0d of them after a dispatch of another bank",
+             young.size(), written.size(), invalid.size(), slots_bank0, slots_waited);
+    flush_and_check("empty_slots");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
 
+  // a second test after the first, in the same run
+  string  then_test = "";
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":    test_workload();
+      "merge":       test_merge();
+      "miss":        test_miss();
+      "pinned":      test_pinned();
+      "table_full":  test_table_full();
+      "config":      test_config();
+      "axi_error":   test_axi_error();
+      "ret_error":   test_ret_error();
+      "reset":       test_reset();
+      "cold":        test_cold();
+      "random":      test_random();
+      "empty_slots": test_empty_slots();
+      default:       fail($sformatf("no test named %s", name));
+    endcase
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", then_test));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     u_ref.final_rev = `CCSC_REV_FINAL;
     $display("test %s, seed %0d, clk period %0.3f ns, aclk period %0.3f ns, revision %s", test, seed, period_ns,
              aperiod_ns, `CCSC_REV_FINAL ? "final" : "base");
-    case (test)
-      "workload":   test_workload();
-      "merge":      test_merge();
-      "miss":       test_miss();
-      "pinned":     test_pinned();
-      "table_full": test_table_full();
-      "config":     test_config();
-      "axi_error":  test_axi_error();
-      "ret_error":  test_ret_error();
-      "reset":      test_reset();
-      "cold":       test_cold();
-      "random":     test_random();
-      default:      fail($sformatf("no test named %s", test));
-    endcase
+    run_test(test);
+    if (then_test != "") begin
+      $display("test %s, after %s", then_test, test);
+      run_test(then_test);
+    end
     finish_run();
   end
 
