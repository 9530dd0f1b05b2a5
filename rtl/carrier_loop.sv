// ------------------------------------------------------------------
// carrier_loop.sv    Frequency and timing loop per channel
// ------------------------------------------------------------------

module carrier_loop
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_reset,
  input  logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step,

  // detector
  input  logic                        det_valid,
  input  logic [2:0]                  det_channel,
  input  logic [STAMP_BITS-1:0]       det_stamp,
  input  logic [1:0]                  det_decision,
  input  logic [MAG_BITS-1:0]         det_centre_mag,
  input  logic [MAG_BITS-1:0]         det_lower_mag,
  input  logic [MAG_BITS-1:0]         det_upper_mag,
  input  logic [MAG_BITS-1:0]         det_first_half_mag,
  input  logic [MAG_BITS-1:0]         det_second_half_mag,

  // frame control's command for the same symbol
  input  logic                        command_valid,
  input  logic [2:0]                  command_channel,
  input  logic [1:0]                  command,          // LOOP_SEARCH, LOOP_ACQUIRE, LOOP_TRACK
  input  logic signed [5:0]           command_offset,   // bins, k
  input  logic [3:0]                  command_length,   // eighths of the next symbol
  input  logic                        command_hold,     // DC estimate held from this word on

  // corrected words to the front end
  output logic                        update_valid,
  output logic [2:0]                  update_channel,
  output logic [FREQ_BITS-1:0]        update_freq,
  output logic [1:0]                  update_adjust,
  output logic [3:0]                  update_length,
  output logic                        update_hold,      // DC estimate held from this word on

  input  logic [STAMP_BITS-1:0]       cycle_count,
  output logic                        latency_valid,
  output logic [STAMP_BITS-1:0]       latency
);

  localparam int INTEGRAL_BITS = STEP_BITS - 3;
  localparam int LOOP_BOUND    = 84;

  localparam logic [3:0] TRACK_LENGTH = 4'd8;

  localparam logic [1:0] ADJUST_NONE    = 2'b00;
  localparam logic [1:0] ADJUST_ADVANCE = 2'b01;
  localparam logic [1:0] ADJUST_RETARD  = 2'b11;

  // ==================================================================
  // Per-channel state
  // ==================================================================

  logic [CHANNELS-1:0][1:0]               previous_decision;
  logic [CHANNELS-1:0][MAG_BITS-1:0]      previous_half;
  logic [CHANNELS-1:0]                    waiting;
  logic [CHANNELS-1:0][1:0]               waiting_frequency;
  logic [CHANNELS-1:0][1:0]               waiting_timing;
  logic [CHANNELS-1:0][STAMP_BITS-1:0]    waiting_stamp;
  logic [CHANNELS-1:0][2:0]               timing_count;
  logic [CHANNELS-1:0][INTEGRAL_BITS-1:0] integral;
  logic [CHANNELS-1:0][FREQ_BITS-1:0]     base;

  // ==================================================================
  // Symbol errors
  // ==================================================================

  // frequency error, decision change and timing error
  logic                     symbol_accept;
  logic signed [1:0]        frequency_sign;
  logic                     decision_changed;

  assign symbol_accept = det_valid && !channel_reset[det_channel];

  always_comb begin
    if (det_upper_mag > det_lower_mag) begin
      frequency_sign = 2'sd1;
    end else if (det_upper_mag < det_lower_mag) begin
      frequency_sign = -2'sd1;
    end else begin
      frequency_sign = 2'sd0;
    end
  end

  assign decision_changed = previous_decision[det_channel] != det_decision;

  logic                     error_valid;
  logic [2:0]               error_channel;
  logic [STAMP_BITS-1:0]    error_stamp;
  logic signed [1:0]        error_frequency;
  logic                     error_changed;
  logic [MAG_BITS-1:0]      error_previous;
  logic [MAG_BITS:0]        error_first_high;
  logic signed [MAG_BITS:0] error_first_low;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= symbol_accept;
    end
  end

  always_ff @(posedge clk_a) begin
    if (symbol_accept) begin
      error_channel    <= det_channel;
      error_stamp      <= det_stamp;
      error_frequency  <= frequency_sign;
      error_changed    <= decision_changed;
      error_previous   <= previous_half[det_channel];
      error_first_high <= {1'b0, det_first_half_mag} + (MAG_BITS+1)'(det_centre_mag[MAG_BITS-1:3]);
      error_first_low  <= signed'({1'b0, det_first_half_mag}) - signed'((MAG_BITS+1)'(det_centre_mag[MAG_BITS-1:3]));
    end
  end

  // Timing step, taken only on a changed decision. |et| > limit is
  // tested as |H1| +/- limit against the previous |H2|, so that no sum
  // follows the channel read.
  logic              timing_late;
  logic              timing_early;
  logic signed [1:0] timing_step;

  assign timing_late  = {1'b0, error_previous} > error_first_high;
  assign timing_early = error_first_low > signed'({1'b0, error_previous});

  always_comb begin
    if (error_changed && timing_late) begin
      timing_step = 2'sd1;
    end else if (error_changed && timing_early) begin
      timing_step = -2'sd1;
    end else begin
      timing_step = 2'sd0;
    end
  end

  // ==================================================================
  // Loop filter
  // ==================================================================

  // Each channel's errors wait for frame control's command, which can
  // come late (an uncoded PHR waits for the back end) and out of order.
  // Channel state is read in the stage that uses it. The same channel
  // comes back no sooner than one symbol later, long after its write.

  // stage 1: command and errors
  logic                  apply_valid;
  logic [2:0]            apply_channel;
  logic [1:0]            apply_command;
  logic signed [5:0]     apply_offset;
  logic [3:0]            apply_length;
  logic                  apply_hold;
  logic signed [1:0]     apply_frequency;
  logic signed [1:0]     apply_timing;
  logic [STEP_BITS-1:0]  apply_step;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= command_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    if (command_valid) begin
      apply_channel   <= command_channel;
      apply_command   <= command;
      apply_offset    <= command_offset;
      apply_length    <= command_length;
      apply_hold      <= command_hold;
      apply_frequency <= signed'(waiting_frequency[command_channel]);
      apply_timing    <= signed'(waiting_timing[command_channel]);
      apply_step      <= channel_step[command_channel];
    end
  end

  // stage 2: products and sums
  logic signed [INTEGRAL_BITS-1:0] apply_integral;
  logic signed [2:0]               apply_count;
  logic [STEP_BITS+1:0]            low_product;
  logic [STEP_BITS+1:0]            middle_product;
  logic signed [STEP_BITS+2:0]     high_product;
  logic signed [6:0]               integral_gain;
  logic signed [8:0]               proportional_gain;
  logic signed [INTEGRAL_BITS:0]   integral_sum;
  logic signed [3:0]               count_sum;

  assign apply_integral = signed'(integral[apply_channel]);
  assign apply_count    = signed'(timing_count[apply_channel]);

  // The offset product is formed from two offset bits at a time and
  // summed a stage on.
  assign low_product    = apply_step * apply_offset[1:0];
  assign middle_product = apply_step * apply_offset[3:2];
  assign high_product   = signed'({1'b0, apply_step}) * signed'(apply_offset[5:4]);

  always_comb begin
    integral_gain     = 7'sd0;
    proportional_gain = 9'sd0;
    if (apply_frequency > 0) begin
      integral_gain     = signed'({1'b0, apply_step[STEP_BITS-1:11]});
      proportional_gain = signed'({1'b0, apply_step[STEP_BITS-1:9]});
    end else if (apply_frequency < 0) begin
      integral_gain     = -signed'({1'b0, apply_step[STEP_BITS-1:11]});
      proportional_gain = -signed'({1'b0, apply_step[STEP_BITS-1:9]});
    end
  end

  assign integral_sum = (INTEGRAL_BITS+1)'(apply_integral) + (INTEGRAL_BITS+1)'(integral_gain);
  assign count_sum    = 4'(apply_count) + 4'(apply_timing);

  logic                            filter_valid;
  logic [2:0]                      filter_channel;
  logic [1:0]                      filter_command;
  logic [3:0]                      filter_length;
  logic                            filter_hold;
  logic [STEP_BITS+1:0]            filter_low_product;
  logic [STEP_BITS+1:0]            filter_middle_product;
  logic signed [STEP_BITS+2:0]     filter_high_product;
  logic signed [INTEGRAL_BITS:0]   filter_integral_sum;
  logic signed [8:0]               filter_proportional;
  logic signed [3:0]               filter_count_sum;
  logic [STEP_BITS-1:0]            filter_step;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= apply_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    if (apply_valid) begin
      filter_channel        <= apply_channel;
      filter_command        <= apply_command;
      filter_length         <= apply_length;
      filter_hold           <= apply_hold;
      filter_low_product    <= low_product;
      filter_middle_product <= middle_product;
      filter_high_product   <= high_product;
      filter_integral_sum   <= integral_sum;
      filter_proportional   <= proportional_gain;
      filter_count_sum      <= count_sum;
      filter_step           <= apply_step;
    end
  end

  // stage 3: offset word, clamp, timing count and state write
  logic signed [23:0]              offset_product;
  logic [FREQ_BITS-1:0]            filter_offset_freq;

  assign offset_product     = (24'(filter_high_product) <<< 4)
                            + (24'(filter_middle_product) << 2)
                            + 24'(filter_low_product);
  assign filter_offset_freq = offset_product[FREQ_BITS+5:6];

  logic signed [INTEGRAL_BITS:0]   filter_limit;
  logic                            tracking;
  logic signed [INTEGRAL_BITS:0]   integral_clamped;
  logic signed [INTEGRAL_BITS-1:0] integral_next;
  logic signed [2:0]               count_next;
  logic [1:0]                      adjust_next;

  assign filter_limit = signed'({2'b0, filter_step[STEP_BITS-1:4]});
  assign tracking     = filter_command == LOOP_TRACK;

  always_comb begin
    if (filter_integral_sum > filter_limit) begin
      integral_clamped = filter_limit;
    end else if (filter_integral_sum < -filter_limit) begin
      integral_clamped = -filter_limit;
    end else begin
      integral_clamped = filter_integral_sum;
    end
  end

  always_comb begin
    integral_next = '0;
    count_next    = '0;
    adjust_next   = ADJUST_NONE;
    if (tracking) begin
      integral_next = integral_clamped[INTEGRAL_BITS-1:0];
      if (filter_count_sum == 4'sd4) begin
        adjust_next = ADJUST_RETARD;
      end else if (filter_count_sum == -4'sd4) begin
        adjust_next = ADJUST_ADVANCE;
      end else begin
        count_next = filter_count_sum[2:0];
      end
    end
  end

  logic                            word_valid;
  logic [2:0]                      word_channel;
  logic                            word_tracking;
  logic                            word_hold;
  logic [3:0]                      word_length;
  logic [1:0]                      word_adjust;
  logic [FREQ_BITS-1:0]            word_offset_freq;
  logic signed [INTEGRAL_BITS-1:0] word_integral;
  logic signed [8:0]               word_proportional;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    if (filter_valid) begin
      word_channel      <= filter_channel;
      word_tracking     <= tracking;
      word_hold         <= filter_hold;
      word_length       <= tracking ? TRACK_LENGTH : filter_length;
      word_adjust       <= adjust_next;
      word_offset_freq  <= filter_offset_freq;
      word_integral     <= integral_next;
      word_proportional <= filter_proportional;
    end
  end

  // stage 4: frequency word
  logic [FREQ_BITS-1:0] tracked_freq;

  assign tracked_freq = base[word_channel]
                      + FREQ_BITS'(word_integral)
                      + FREQ_BITS'(word_proportional);

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (word_valid) begin
      update_channel <= word_channel;
      update_freq    <= word_tracking ? tracked_freq : word_offset_freq;
      update_adjust  <= word_adjust;
      update_length  <= word_length;
      update_hold    <= word_hold;
    end
  end

  // ==================================================================
  // Loop latency
  // ==================================================================

  // The stages after the command take a fixed number of cycles, so the
  // latency is known when the command comes.
  localparam logic [STAMP_BITS-1:0] FILTER_CYCLES = 4;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
    end else begin
      latency_valid <= command_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (command_valid) begin
      latency <= cycle_count + FILTER_CYCLES - waiting_stamp[command_channel];
    end
  end

  // ==================================================================
  // Channel registers
  // ==================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic                     clk;
    logic [1:0]               held_decision;
    logic [MAG_BITS-1:0]      held_half;
    logic                     held_waiting;
    logic [1:0]               held_frequency;
    logic [1:0]               held_timing;
    logic [STAMP_BITS-1:0]    held_stamp;
    logic [2:0]               held_count;
    logic [INTEGRAL_BITS-1:0] held_integral;
    logic [FREQ_BITS-1:0]     held_base;

    assign clk = (c % 2 == 0) ? clk_a : clk_b;

    // search leaves the integral and the count alone
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_count    <= '0;
        held_integral <= '0;
        held_base     <= '0;
      end else if (channel_reset[c]) begin
        held_count    <= '0;
        held_integral <= '0;
        held_base     <= '0;
      end else if (filter_valid && filter_channel == c && filter_command != LOOP_SEARCH) begin
        held_count    <= count_next;
        held_integral <= integral_next;
        if (filter_command == LOOP_ACQUIRE) begin
          held_base <= filter_offset_freq;
        end
      end
    end

    // decision and second half of every symbol, whatever the command
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_decision <= '0;
        held_half     <= '0;
      end else if (channel_reset[c]) begin
        held_decision <= '0;
        held_half     <= '0;
      end else if (symbol_accept && det_channel == c) begin
        held_decision <= det_decision;
        held_half     <= det_second_half_mag;
      end
    end

    // errors waiting for the command
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_waiting <= 1'b0;
      end else if (channel_reset[c]) begin
        held_waiting <= 1'b0;
      end else if (error_valid && error_channel == c) begin
        held_waiting <= 1'b1;
      end else if (command_valid && command_channel == c) begin
        held_waiting <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (error_valid && error_channel == c) begin
        held_frequency <= error_frequency;
        held_timing    <= timing_step;
        held_stamp     <= error_stamp;
      end
    end

    assign previous_decision[c] = held_decision;
    assign previous_half[c]     = held_half;
    assign waiting[c]           = held_waiting;
    assign waiting_frequency[c] = held_frequency;
    assign waiting_timing[c]    = held_timing;
    assign waiting_stamp[c]     = held_stamp;
    assign timing_count[c]      = held_count;
    assign integral[c]          = held_integral;
    assign base[c]              = held_base;
  end

  // ==================================================================
  // Checks
  // ==================================================================

  command_after_symbol : assert property (@(posedge clk_a) disable iff (!rst_n)
    !command_valid || waiting[command_channel] || channel_reset[command_channel]);

  one_symbol_waiting : assert property (@(posedge clk_a) disable iff (!rst_n)
    !error_valid || !waiting[error_channel] || (command_valid && command_channel == error_channel));

  loop_bound : assert property (@(posedge clk_a) disable iff (!rst_n)
    !latency_valid || latency <= STAMP_BITS'(LOOP_BOUND));

endmodule
