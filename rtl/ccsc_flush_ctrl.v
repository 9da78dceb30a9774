// ============================================================================
// ccsc_flush_ctrl.v
// Drain and flush sequencer for configuration writes
// ============================================================================
// Idle flags arrive registered from several units and an operation moving
// between two of them can be invisible for a cycle or two, so each wait needs
// its condition for eight cycles in a row.

module ccsc_flush_ctrl (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       start,
  output reg        busy,
  output reg        flush_req,
  output reg        apply,

  input  wire       sched_idle,
  input  wire [3:0] bank_idle,
  input  wire [3:0] bank_flush_busy,
  input  wire [3:0] inq_empty,
  input  wire [3:0] bank_out_valid,
  input  wire       ret_empty,
  input  wire       axi_idle
);

  localparam [2:0] ST_IDLE = 3'd0;
  localparam [2:0] ST_DRAIN = 3'd1;
  localparam [2:0] ST_FLUSH = 3'd2;
  localparam [2:0] ST_FLUSH_WAIT = 3'd3;
  localparam [2:0] ST_APPLY = 3'd4;

  reg  [2:0] state;
  reg  [2:0] quiet_cnt;

  wire       drained;
  wire       flushed;
  wire       quiet;

  assign drained = sched_idle & (&bank_idle) & (&inq_empty) & ~(|bank_out_valid) & ret_empty & axi_idle;
  assign flushed = drained & ~(|bank_flush_busy);
  assign quiet = (state == ST_FLUSH_WAIT) ? flushed : drained;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      quiet_cnt <= 3'd0;
      busy <= 1'b0;
      flush_req <= 1'b0;
      apply <= 1'b0;
    end else begin
      flush_req <= 1'b0;
      apply <= 1'b0;
      case (state)
        ST_IDLE: begin
          quiet_cnt <= 3'd0;
          if (start) begin
            busy <= 1'b1;
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (!quiet) begin
            quiet_cnt <= 3'd0;
          end else if (quiet_cnt == 3'd7) begin
            quiet_cnt <= 3'd0;
            state <= ST_FLUSH;
          end else begin
            quiet_cnt <= quiet_cnt + 3'd1;
          end
        end
        ST_FLUSH: begin
          flush_req <= 1'b1;
          state <= ST_FLUSH_WAIT;
        end
        ST_FLUSH_WAIT: begin
          if (!quiet) begin
            quiet_cnt <= 3'd0;
          end else if (quiet_cnt == 3'd7) begin
            quiet_cnt <= 3'd0;
            apply <= 1'b1;
            state <= ST_APPLY;
          end else begin
            quiet_cnt <= quiet_cnt + 3'd1;
          end
        end
        ST_APPLY: begin
          busy <= 1'b0;
          state <= ST_IDLE;
        end
        default: begin
          busy <= 1'b0;
          state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
