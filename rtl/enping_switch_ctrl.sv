// Protection switch control. Signal fail comes from the lane status and signal degrade from
// the error count of a copy within a window of ticks. New defects pass a hold-off before they
// take part in the 1+1 priorities, and a return to working after a fail or degrade waits for
// wait-to-restore. The selector follows select_copy at its next word boundary.
module enping_switch_ctrl
  import enping_group_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wrk_lane_down,
  input  logic        stb_lane_down,
  input  logic        wrk_crc24_err,
  input  logic        wrk_crc32_err,
  input  logic        stb_crc24_err,
  input  logic        stb_crc32_err,

  input  logic [1:0]  command,
  input  logic        command_clear,
  input  logic [15:0] holdoff,
  input  logic [15:0] wtr,
  input  logic [15:0] tick_period,
  input  logic [15:0] degrade_threshold,
  input  logic [15:0] degrade_window,

  input  logic        active,
  output logic        select_copy,
  output logic        switch_pending,
  output logic        fail_switch,

  output logic        sf_wrk,
  output logic        sf_stb,
  output logic        sd_wrk,
  output logic        sd_stb,
  output logic [2:0]  request,
  output logic        holdoff_running,
  output logic        wtr_running
);

  // Tick
  logic [15:0] tick_count_q;
  logic        tick;

  assign tick = tick_count_q >= tick_period;

  always_ff @(posedge clk) begin
    if (!rst_n || tick) begin
      tick_count_q <= 16'd0;
    end else begin
      tick_count_q <= tick_count_q + 16'd1;
    end
  end

  // Degrade window
  logic [15:0] window_ticks_q;
  logic        window_end;

  assign window_end = tick && window_ticks_q + 16'd1 >= degrade_window;

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      window_ticks_q <= 16'd0;
    end else if (tick) begin
      window_ticks_q <= window_ticks_q + 16'd1;
    end
  end

  // Error counts
  logic [15:0] wrk_errors_q;
  logic [15:0] stb_errors_q;
  logic [16:0] wrk_errors_sum;
  logic [16:0] stb_errors_sum;
  logic [15:0] wrk_errors;
  logic [15:0] stb_errors;
  logic        wrk_reached;
  logic        stb_reached;
  logic        sd_wrk_q;
  logic        sd_stb_q;

  assign wrk_errors_sum = {1'b0, wrk_errors_q} + {16'd0, wrk_crc24_err} + {16'd0, wrk_crc32_err};
  assign stb_errors_sum = {1'b0, stb_errors_q} + {16'd0, stb_crc24_err} + {16'd0, stb_crc32_err};
  assign wrk_errors     = wrk_errors_sum[16] ? 16'hFFFF : wrk_errors_sum[15:0];
  assign stb_errors     = stb_errors_sum[16] ? 16'hFFFF : stb_errors_sum[15:0];

  // A threshold of zero turns degrade detection off.
  assign wrk_reached = degrade_threshold != 16'd0 && wrk_errors >= degrade_threshold;
  assign stb_reached = degrade_threshold != 16'd0 && stb_errors >= degrade_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrk_errors_q <= 16'd0;
      stb_errors_q <= 16'd0;
      sd_wrk_q     <= 1'b0;
      sd_stb_q     <= 1'b0;
    end else if (window_end) begin
      wrk_errors_q <= 16'd0;
      stb_errors_q <= 16'd0;
      sd_wrk_q     <= wrk_reached;
      sd_stb_q     <= stb_reached;
    end else begin
      wrk_errors_q <= wrk_errors;
      stb_errors_q <= stb_errors;
      sd_wrk_q     <= sd_wrk_q || wrk_reached;
      sd_stb_q     <= sd_stb_q || stb_reached;
    end
  end

  // Hold-off
  logic [3:0]  defects;
  logic [3:0]  reported_q;
  logic [15:0] holdoff_ticks_q;
  logic        holdoff_expired;

  assign defects = {sd_stb_q, sd_wrk_q, stb_lane_down, wrk_lane_down};
  assign holdoff_running = |(defects & ~reported_q);
  assign holdoff_expired = holdoff_running && holdoff_ticks_q >= holdoff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported_q      <= 4'd0;
      holdoff_ticks_q <= 16'd0;
    end else begin
      reported_q <= holdoff_expired ? defects : reported_q & defects;
      if (!holdoff_running || holdoff_expired) begin
        holdoff_ticks_q <= 16'd0;
      end else if (tick) begin
        holdoff_ticks_q <= holdoff_ticks_q + 16'd1;
      end
    end
  end

  // Priorities
  function automatic logic [3:0] evaluate(input logic [3:0] condition, input logic [1:0] operator,
                                          input logic restoring, input logic current);
    if (operator == COMMAND_LO) begin
      evaluate = {1'b0, REQUEST_LO};
    end else if (condition[1]) begin
      evaluate = {1'b0, REQUEST_SF_P};
    end else if (operator == COMMAND_FS) begin
      evaluate = {1'b1, REQUEST_FS};
    end else if (condition[0]) begin
      evaluate = {1'b1, REQUEST_SF_W};
    end else if (condition[2] != condition[3]) begin
      evaluate = {condition[2], REQUEST_SD};
    end else if (condition[2]) begin
      evaluate = {current, REQUEST_SD};
    end else if (operator == COMMAND_MS) begin
      evaluate = {1'b1, REQUEST_MS};
    end else if (restoring) begin
      evaluate = {1'b1, REQUEST_WTR};
    end else begin
      evaluate = {1'b0, REQUEST_NR};
    end
  endfunction

  logic       select_q;
  logic       wtr_armed_q;
  logic [3:0] winner;
  // Only the copy bit of the request without hold-off is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] winner_raw;
  /* verilator lint_on UNUSEDSIGNAL */

  assign winner     = evaluate(reported_q, command, wtr_armed_q, select_q);
  assign winner_raw = evaluate(defects, command, wtr_armed_q, select_q);

  // Wait-to-restore
  logic [15:0] wtr_ticks_q;
  logic        wtr_expired;

  assign wtr_running = winner[2:0] == REQUEST_WTR;
  assign wtr_expired = wtr_running && wtr_ticks_q >= wtr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wtr_armed_q <= 1'b0;
    end else if (winner[2:0] == REQUEST_SF_W || (winner[2:0] == REQUEST_SD && winner[3])) begin
      wtr_armed_q <= 1'b1;
    end else if (command_clear || wtr_expired || winner[2:0] != REQUEST_WTR && winner[2:0] != REQUEST_NR) begin
      wtr_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !wtr_running || wtr_expired) begin
      wtr_ticks_q <= 16'd0;
    end else if (tick) begin
      wtr_ticks_q <= wtr_ticks_q + 16'd1;
    end
  end

  // A selection away from a failed copy stands until the switch has taken effect, unless a fail of the other copy or
  // lockout overrules it. Under FS the standby's fail may clear after a cycle, and the selection would then return to
  // the standby before the selector had left it, with the packets that the standby missed.
  logic fail_switch_q;
  logic hold_away;

  assign hold_away = fail_switch_q && select_q != active && winner[2:0] != REQUEST_LO
                     && winner[2:0] != REQUEST_SF_P && winner[2:0] != REQUEST_SF_W;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else if (!hold_away) begin
      select_q <= winner[3];
    end
  end

  // Switch away from a failed copy
  // With no hold-off a drop of one cycle has cleared again before the selector sees the new selection, so the move
  // is remembered as one away from a failed copy, which never waits, until it has taken effect or been withdrawn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_switch_q <= 1'b0;
    end else begin
      fail_switch_q <= ((winner[2:0] == REQUEST_SF_W || winner[2:0] == REQUEST_SF_P) && winner[3] != active)
                       || (fail_switch_q && select_q != active);
    end
  end

  assign select_copy    = select_q;
  assign fail_switch    = fail_switch_q;
  assign switch_pending = select_q != active || winner_raw[3] != active;
  assign request        = winner[2:0];
  assign sf_wrk         = defects[0];
  assign sf_stb         = defects[1];
  assign sd_wrk         = sd_wrk_q;
  assign sd_stb         = sd_stb_q;

endmodule
