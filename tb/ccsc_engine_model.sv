// ============================================================================
// ccsc_engine_model.sv
// Sixteen microengines behind the record return credit link
// ============================================================================

`timescale 1ns/1ps

// An engine returns its record a set number of cycles after disp_valid rose
// (delay 1: ret_valid rises one cycle after disp_valid). The link starts with
// no credits and counts ret_credit pulses; engines reset with the block.

module ccsc_engine_model (
  input  wire          clk,
  input  wire          rst_n,
  input  longint       cyc,
  input  wire          disp_valid,
  input  wire  [3:0]   disp_engine,
  input  wire  [383:0] disp_data,
  input  wire          ret_credit,
  output logic         ret_valid,
  output logic [3:0]   ret_engine,
  output logic [255:0] ret_data
);

  import ccsc_tb_pkg::*;

  // settings
  int delay_min = 4;
  int delay_max = 4;
  bit hold_all = 0;
  bit duplicate_next = 0;
  bit hold_flow [logic [23:0]];

  // state
  bit           busy [ENGINES];
  logic [255:0] record [ENGINES];
  logic [127:0] merged [ENGINES];
  longint       due [ENGINES];
  int           credits = 0;
  longint       pulses = 0;
  longint       sent = 0;
  int           errors = 0;
  int           dispatches = 0;
  int           most_busy = 0;
  logic [3:0]   extra_engine [$];
  logic [255:0] extra_data [$];
  longint       extra_at [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.3f ns [engine] %s", $realtime, text);
  endtask

  function automatic int pick_delay();
    if (delay_max <= delay_min) begin
      return delay_min;
    end
    return delay_min + int'($urandom % (delay_max - delay_min + 1));
  endfunction

  task automatic configure(input int dmin, input int dmax);
    delay_min = dmin;
    delay_max = dmax;
  endtask

  task automatic hold(input logic [23:0] flow);
    hold_flow[flow] = 1;
  endtask

  // the flow's next dispatch is not held; a held record stays until return_at
  task automatic unhold(input logic [23:0] flow);
    if (hold_flow.exists(flow)) begin
      hold_flow.delete(flow);
    end
  endtask

  // return at a given cycle; the engine of a held flow
  task automatic return_at(input int engine, input longint at);
    due[engine] = at;
  endtask

  task automatic release_flow(input logic [23:0] flow);
    if (hold_flow.exists(flow)) begin
      hold_flow.delete(flow);
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (busy[e] && merged[e][123:100] == flow && due[e] < 0) begin
        due[e] = cyc + pick_delay();
      end
    end
  endtask

  task automatic release_all();
    hold_all = 0;
    hold_flow.delete();
    for (int e = 0; e < ENGINES; e++) begin
      if (busy[e] && due[e] < 0) begin
        due[e] = cyc + pick_delay() + e;
      end
    end
  endtask

  // a return from an engine that holds no record (protocol error)
  task automatic send_extra(input int engine, input logic [255:0] data, input longint at);
    extra_engine.push_back(engine[3:0]);
    extra_data.push_back(data);
    extra_at.push_back(at);
  endtask

  function automatic int engine_of(input logic [23:0] flow);
    for (int e = 0; e < ENGINES; e++) begin
      if (busy[e] && merged[e][123:100] == flow) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int busy_count();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      count += busy[e];
    end
    return count;
  endfunction

  initial begin
    ret_valid = 0;
    ret_engine = 0;
    ret_data = 0;
    for (int e = 0; e < ENGINES; e++) begin
      busy[e] = 0;
      due[e] = -1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        busy[e] = 0;
        due[e] = -1;
      end
      credits = 0;
      pulses = 0;
      sent = 0;
      extra_engine.delete();
      extra_data.delete();
      extra_at.delete();
      ret_valid <= 0;
    end else begin
      int chosen;
      longint earliest;

      if (ret_credit === 1'b1) begin
        credits++;
        pulses++;
        if (credits > RET_DEPTH) begin
          fail($sformatf("ret_credit pulse beyond the %0d return buffer slots (%0d pulses, %0d returns)",
                         RET_DEPTH, pulses, sent));
        end
      end

      if (disp_valid === 1'b1) begin
        dispatches++;
        if (busy[disp_engine]) begin
          fail($sformatf("dispatch to engine %0d, which holds flow %h", disp_engine, merged[disp_engine][123:100]));
        end
        busy[disp_engine] = 1;
        record[disp_engine] = disp_data[383:128];
        merged[disp_engine] = disp_data[127:0];
        if (hold_all || hold_flow.exists(disp_data[123:100])) begin
          due[disp_engine] = -1;
        end else begin
          due[disp_engine] = cyc + pick_delay() - 1;
        end
        if (busy_count() > most_busy) begin
          most_busy = busy_count();
        end
      end

      // one return a cycle, oldest due first
      chosen = -1;
      earliest = 0;
      ret_valid <= 0;
      ret_engine <= cyc[3:0];
      ret_data <= {8{scramble(cyc[31:0])}};
      if (credits > 0 && extra_engine.size() > 0 && extra_at[0] <= cyc) begin
        ret_valid <= 1;
        ret_engine <= extra_engine[0];
        ret_data <= extra_data[0];
        extra_engine.delete(0);
        extra_data.delete(0);
        extra_at.delete(0);
        credits--;
        sent++;
      end else if (credits > 0) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (busy[e] && due[e] >= 0 && due[e] <= cyc && (chosen < 0 || due[e] < earliest)) begin
            chosen = e;
            earliest = due[e];
          end
        end
        if (chosen >= 0) begin
          logic [255:0] result;
          result = engine_update(record[chosen], merged[chosen], chosen[3:0]);
          ret_valid <= 1;
          ret_engine <= chosen[3:0];
          ret_data <= result;
          busy[chosen] = 0;
          due[chosen] = -1;
          credits--;
          sent++;
          if (duplicate_next) begin
            duplicate_next = 0;
            extra_engine.push_back(chosen[3:0]);
            extra_data.push_back(result ^ {8{32'h0101_0101}});
            extra_at.push_back(cyc + 1);
          end
        end
      end
    end
  end

endmodule
