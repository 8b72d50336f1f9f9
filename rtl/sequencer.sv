// Measurement loop sequencer

module sequencer
  import zircon_pkg::*;
#(
  localparam int GROUPS = (BINS + LANES - 1) / LANES,
  localparam int GROUP_WIDTH = $clog2(GROUPS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         obs_reset,
  input  logic                         tx_reset,
  input  logic                         start,
  input  logic [3:0]                   config_bin_count_m1,
  input  logic [3:0]                   config_avg_log2,
  input  logic [4:0]                   config_perturb_log2,
  input  logic [5:0]                   config_gain_shift,
  input  logic [7:0]                   config_settle_periods,
  input  logic [7:0]                   config_repeat_limit,
  input  logic [15:0]                  config_iterations,
  input  logic [3:0]                   config_bin_shift,
  input  logic [3:0]                   config_sens_shift,
  input  logic [BINS-1:0][10:0]        config_bin_index,
  output logic [3:0]                   bin_count_m1,
  output logic [3:0]                   avg_log2,
  output logic [4:0]                   perturb_log2,
  output logic [5:0]                   gain_shift,
  output logic [3:0]                   bin_shift,
  output logic [3:0]                   sens_shift,
  output logic                         busy,
  output logic                         error,
  output logic [4:0]                   measurement,
  output logic [15:0]                  iteration,
  output logic [7:0]                   events,
  output logic                         corr_event,
  output logic [15:0]                  corr_cycles,
  output logic                         capture_start,
  output logic                         watch,
  output logic                         watch_restart,
  input  logic                         marker_seen,
  input  logic                         capture_done,
  input  logic                         capture_fail,
  input  logic                         fail_period,
  input  logic                         fail_overflow,
  input  logic                         fail_obs_reset,
  input  logic                         fail_timeout,
  input  logic                         timeout,
  output logic                         sample_request,
  output logic [10:0]                  sample_index,
  output logic                         sample_first,
  output logic                         sample_last,
  output logic [LANES-1:0]             lane_active,
  output logic [LANES-1:0][10:0]       lane_bin_index,
  output logic [GROUP_WIDTH-1:0]       store_group,
  output logic [LANES-1:0]             store_active,
  output logic                         perturb_negative,
  input  logic                         bins_written,
  output logic                         update_start,
  input  logic                         update_done,
  output logic [4:0]                   coef_select,
  output logic                         select_active,
  input  logic [35:0]                  coef_word,
  input  logic [35:0]                  perturbed_word,
  input  logic                         coef_negative,
  output logic                         push,
  output logic [4:0]                   push_index,
  output logic [35:0]                  push_data,
  input  logic                         full,
  input  logic                         empty
);

  localparam int EVENT_DONE = 0;
  localparam int EVENT_ERROR = 1;
  localparam int EVENT_REPEAT = 2;
  localparam int EVENT_OVERFLOW = 3;
  localparam int EVENT_PERIOD = 4;
  localparam int EVENT_OBS_RESET = 5;
  localparam int EVENT_TIMEOUT = 6;
  localparam int EVENT_TX_RESET = 7;
  localparam logic [4:0] LAST_MEASUREMENT = 5'(MEASUREMENTS - 1);
  localparam logic [4:0] LAST_COEFFICIENT = 5'(COEFS - 1);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WRITE_ALL,
    STATE_RESTORE_PREVIOUS,
    STATE_PERTURB,
    STATE_DRAIN,
    STATE_SETTLE,
    STATE_SETTLE_HOLD,
    STATE_CAPTURE_START,
    STATE_CAPTURE,
    STATE_CORRELATE,
    STATE_RESTORE,
    STATE_UPDATE,
    STATE_FINISH,
    STATE_TX_HOLD
  } sequencer_state_t;

  sequencer_state_t        state;
  logic                    start_previous;
  logic                    start_event;
  logic                    accept_start;
  logic                    copy_clk;
  logic [7:0]              settle_periods;
  logic [7:0]              repeat_limit;
  logic [15:0]             iterations;
  logic [BINS-1:0][10:0]   bin_index;
  logic                    finishing;
  logic                    stopping;
  logic                    resend;
  logic [4:0]              push_count;
  logic [7:0]              repeats;
  logic [7:0]              settle_count;
  logic [1:0]              capture_guard;
  logic                    abandon;
  logic                    push_now;
  logic [1:0]              select_age;
  logic                    fail_now;
  logic [7:0]              fail_events;
  logic [7:0]              event_now;
  logic [7:0]              event_first;
  logic                    corr_start;
  logic                    corr_complete;
  logic                    group_start;
  logic [GROUP_WIDTH-1:0]  sample_group;
  logic [GROUP_WIDTH-1:0]  next_group;
  logic [GROUP_WIDTH-1:0]  last_group;
  logic                    final_pending;
  logic                    counting;
  logic                    corr_event_first;
  logic [15:0]             cycle_count;

  // Detect START, a pulse of one axi_clk cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= start;
    end
  end

  assign start_event = start && !start_previous;
  assign accept_start = start_event && !busy;

  // Copy the configuration at START
  // AVG_LOG2 and PERTURB_LOG2 are limited here so that every unit sees the acting value. The copy has no
  // reset, because nothing reads it before the first START loads it.
  clock_gate #(
    .STRONG(1'b0)
  ) u_copy_gate (
    .clk      (clk),
    .enable   (accept_start),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    bin_count_m1 <= config_bin_count_m1;
    avg_log2 <= config_avg_log2 > 4'd8 ? 4'd8 : config_avg_log2;
    perturb_log2 <= config_perturb_log2 > 5'd16 ? 5'd16 : config_perturb_log2;
    gain_shift <= config_gain_shift;
    bin_shift <= config_bin_shift;
    sens_shift <= config_sens_shift;
    settle_periods <= config_settle_periods;
    repeat_limit <= config_repeat_limit;
    iterations <= config_iterations;
    bin_index <= config_bin_index;
  end

  // Select the word to push
  always_comb begin
    case (state)
      STATE_RESTORE_PREVIOUS: coef_select = measurement - 5'd2;
      STATE_PERTURB: coef_select = measurement - 5'd1;
      STATE_RESTORE: coef_select = measurement - 5'd1;
      default: coef_select = push_count;
    endcase
  end

  assign select_active = state == STATE_WRITE_ALL || state == STATE_RESTORE_PREVIOUS || state == STATE_PERTURB || state == STATE_RESTORE;
  assign abandon = tx_reset && state != STATE_UPDATE && state != STATE_TX_HOLD;
  assign push_now = !abandon && !full && select_active && select_age == 2'd2;
  assign push = push_now;
  assign push_index = coef_select;
  assign push_data = state == STATE_PERTURB ? perturbed_word : coef_word;

  // Push a word only once the registered read and the registered perturbation have followed the selection
  always_ff @(posedge clk) begin
    if (!rst_n || !select_active || push_now || accept_start) begin
      select_age <= '0;
    end else if (select_age != 2'd2) begin
      select_age <= select_age + 2'd1;
    end
  end

  // Collect the causes of a failed settle or capture
  always_comb begin
    fail_now = 1'b0;
    fail_events = '0;
    if (state == STATE_SETTLE) begin
      fail_now = obs_reset || timeout;
      fail_events[EVENT_OBS_RESET] = obs_reset;
      fail_events[EVENT_TIMEOUT] = timeout && !obs_reset;
    end else if (state == STATE_SETTLE_HOLD) begin
      // Skip a timeout that the settle's own timer raised as the hold began
      fail_now = timeout && !watch_restart;
      fail_events[EVENT_TIMEOUT] = timeout && !watch_restart;
    end else if (state == STATE_CAPTURE && capture_guard == 2'd0 && !capture_done) begin
      fail_now = capture_fail;
      fail_events[EVENT_PERIOD] = capture_fail && fail_period;
      fail_events[EVENT_OVERFLOW] = capture_fail && fail_overflow;
      fail_events[EVENT_OBS_RESET] = capture_fail && fail_obs_reset;
      fail_events[EVENT_TIMEOUT] = capture_fail && fail_timeout;
    end
    fail_events[EVENT_REPEAT] = fail_now;
  end

  // Step the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      error <= 1'b0;
      measurement <= '0;
      iteration <= '0;
      finishing <= 1'b0;
      stopping <= 1'b0;
      resend <= 1'b0;
      push_count <= '0;
      repeats <= '0;
      settle_count <= '0;
      capture_guard <= '0;
      perturb_negative <= 1'b0;
      capture_start <= 1'b0;
      watch_restart <= 1'b0;
      update_start <= 1'b0;
      corr_start <= 1'b0;
      event_now <= '0;
    end else begin
      capture_start <= 1'b0;
      watch_restart <= 1'b0;
      update_start <= 1'b0;
      corr_start <= 1'b0;
      event_now <= fail_events;

      if (tx_reset) begin
        resend <= 1'b1;
      end

      if (accept_start) begin
        busy <= 1'b1;
        error <= 1'b0;
        measurement <= '0;
        iteration <= '0;
        repeats <= '0;
        finishing <= config_iterations == 16'd0;
        stopping <= 1'b0;
        push_count <= '0;
      end

      if (abandon) begin
        state <= STATE_TX_HOLD;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (accept_start) begin
              state <= STATE_WRITE_ALL;
            end
          end

          STATE_TX_HOLD: begin
            if (!tx_reset) begin
              state <= STATE_WRITE_ALL;
              push_count <= '0;
            end
          end

          STATE_WRITE_ALL: begin
            if (push_now && !accept_start) begin
              push_count <= push_count + 5'd1;
              if (push_count == LAST_COEFFICIENT) begin
                push_count <= '0;
                resend <= 1'b0;
                event_now[EVENT_TX_RESET] <= resend;
                measurement <= '0;
                repeats <= '0;
                if (!busy) begin
                  state <= STATE_IDLE;
                end else if (finishing || stopping) begin
                  state <= STATE_FINISH;
                end else begin
                  state <= STATE_DRAIN;
                end
              end
            end
          end

          STATE_RESTORE_PREVIOUS: begin
            if (push_now) begin
              state <= STATE_PERTURB;
            end
          end

          STATE_PERTURB: begin
            if (push_now) begin
              perturb_negative <= coef_negative;
              state <= STATE_DRAIN;
            end
          end

          STATE_DRAIN: begin
            if (empty) begin
              settle_count <= '0;
              if (settle_periods == 8'd0) begin
                state <= STATE_CAPTURE_START;
              end else begin
                watch_restart <= 1'b1;
                state <= STATE_SETTLE;
              end
            end
          end

          STATE_SETTLE: begin
            if (!fail_now && marker_seen) begin
              settle_count <= settle_count + 8'd1;
              if (settle_count + 8'd1 == settle_periods) begin
                state <= STATE_CAPTURE_START;
              end
            end
          end

          STATE_SETTLE_HOLD: begin
            if (!obs_reset) begin
              settle_count <= '0;
              watch_restart <= 1'b1;
              state <= STATE_SETTLE;
            end
          end

          STATE_CAPTURE_START: begin
            capture_start <= 1'b1;
            watch_restart <= 1'b1;
            capture_guard <= 2'd2;
            state <= STATE_CAPTURE;
          end

          STATE_CAPTURE: begin
            if (capture_guard != 2'd0) begin
              capture_guard <= capture_guard - 2'd1;
            end else if (capture_done) begin
              corr_start <= 1'b1;
              state <= STATE_CORRELATE;
            end
          end

          STATE_CORRELATE: begin
            if (corr_complete) begin
              repeats <= '0;
              if (measurement == LAST_MEASUREMENT) begin
                state <= STATE_RESTORE;
              end else begin
                measurement <= measurement + 5'd1;
                if (measurement == 5'd0) begin
                  state <= STATE_PERTURB;
                end else begin
                  state <= STATE_RESTORE_PREVIOUS;
                end
              end
            end
          end

          STATE_RESTORE: begin
            if (push_now) begin
              if (stopping) begin
                state <= STATE_FINISH;
              end else begin
                update_start <= 1'b1;
                state <= STATE_UPDATE;
              end
            end
          end

          STATE_UPDATE: begin
            if (update_done) begin
              iteration <= iteration + 16'd1;
              finishing <= iteration + 16'd1 == iterations;
              push_count <= '0;
              state <= STATE_WRITE_ALL;
            end
          end

          STATE_FINISH: begin
            if (empty) begin
              busy <= 1'b0;
              error <= stopping;
              event_now[EVENT_DONE] <= 1'b1;
              event_now[EVENT_ERROR] <= stopping;
              state <= STATE_IDLE;
            end
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase

        // Repeat a failed settle or capture, or stop at the limit
        if (fail_now) begin
          if (repeats == repeat_limit) begin
            stopping <= 1'b1;
            if (measurement == 5'd0) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_RESTORE;
            end
          end else begin
            repeats <= repeats + 8'd1;
            if (state == STATE_SETTLE || state == STATE_SETTLE_HOLD) begin
              watch_restart <= 1'b1;
              state <= STATE_SETTLE_HOLD;
            end else begin
              state <= STATE_CAPTURE_START;
            end
          end
        end
      end
    end
  end

  assign watch = state == STATE_SETTLE || state == STATE_SETTLE_HOLD || state == STATE_CAPTURE;

  // Hold each event for two core cycles so that axi_clk samples it once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= '0;
      events <= '0;
    end else begin
      event_first <= event_now;
      events <= event_now | event_first;
    end
  end

  // Issue the record and twiddle addresses, groups back to back
  assign last_group = GROUP_WIDTH'(bin_count_m1 / LANES);

  function automatic logic [LANES-1:0] group_lanes(input logic [GROUP_WIDTH-1:0] group, input logic [3:0] count_m1);
    for (int l = 0; l < LANES; l++) begin
      group_lanes[l] = 5'(group * LANES + l) <= 5'(count_m1);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      sample_request <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      lane_active <= '0;
    end else if (corr_start) begin
      sample_request <= 1'b1;
      sample_first <= 1'b1;
      sample_last <= 1'b0;
      lane_active <= group_lanes('0, bin_count_m1);
    end else if (sample_request) begin
      sample_first <= sample_index == 11'd2047;
      sample_last <= sample_index == 11'd2046;
      if (sample_index == 11'd2047) begin
        if (sample_group == last_group) begin
          sample_request <= 1'b0;
          lane_active <= '0;
        end else begin
          lane_active <= group_lanes(sample_group + GROUP_WIDTH'(1), bin_count_m1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_start) begin
      sample_index <= '0;
      sample_group <= '0;
    end else if (sample_request) begin
      sample_index <= sample_index + 11'd1;
      if (sample_index == 11'd2047) begin
        sample_group <= sample_group + GROUP_WIDTH'(1);
      end
    end
  end

  // Give each lane its bin's frequency index for the group
  assign group_start = corr_start || (sample_request && sample_index == 11'd2047);
  assign next_group = corr_start ? '0 : sample_group + GROUP_WIDTH'(1);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (group_start && 5'(next_group * LANES + l) < 5'(BINS)) begin
        lane_bin_index[l] <= bin_index[4'(next_group * LANES + l)];
      end
    end
  end

  // Tell the Jacobian unit which group and lanes the coming results belong to
  always_ff @(posedge clk) begin
    if (sample_request && sample_last) begin
      store_group <= sample_group;
      store_active <= lane_active;
    end
  end

  // Count the correlation's cycles through the last bin written
  assign corr_complete = final_pending && bins_written;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      final_pending <= 1'b0;
      counting <= 1'b0;
    end else if (corr_start) begin
      counting <= 1'b1;
    end else begin
      if (sample_request && sample_last && sample_group == last_group) begin
        final_pending <= 1'b1;
      end
      if (corr_complete) begin
        final_pending <= 1'b0;
        counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_start) begin
      cycle_count <= '0;
    end else if (counting) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_cycles <= '0;
    end else if (corr_complete) begin
      corr_cycles <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_event <= 1'b0;
      corr_event_first <= 1'b0;
    end else begin
      corr_event_first <= corr_complete;
      corr_event <= corr_complete || corr_event_first;
    end
  end

endmodule
