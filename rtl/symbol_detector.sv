// ------------------------------------------------------------------
// symbol_detector.sv    Magnitudes, lane maximum and soft symbols
// ------------------------------------------------------------------

module symbol_detector
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_four_fsk,
  input  logic [CHANNELS-1:0]         channel_data_mode,   // 1 in PHR and PSDU

  input  logic                        corr_valid,
  input  logic [2:0]                  corr_channel,
  input  logic [STAMP_BITS-1:0]       corr_stamp,
  input  logic [LANES-1:0][CORR_BITS-1:0] corr_re,
  input  logic [LANES-1:0][CORR_BITS-1:0] corr_im,
  input  logic [3:0][CORR_BITS-1:0]   half_re,
  input  logic [3:0][CORR_BITS-1:0]   half_im,

  output logic                        det_valid,
  output logic [2:0]                  det_channel,
  output logic [STAMP_BITS-1:0]       det_stamp,
  output logic [1:0]                  det_best_tone,       // t*
  output logic [3:0]                  det_best_bin,        // b*
  output logic [MAG_BITS-1:0]         det_best_mag,        // M*
  output logic [1:0]                  det_decision,        // t^ at the centre bin
  output logic [MAG_BITS-1:0]         det_centre_mag,      // Mc
  output logic [MAG_BITS-1:0]         det_lower_mag,       // M(t^, B0-1)
  output logic [MAG_BITS-1:0]         det_upper_mag,       // M(t^, B0+1)
  output logic [MAG_BITS-1:0]         det_first_half_mag,  // |H1| of (t^, B0)
  output logic [MAG_BITS-1:0]         det_second_half_mag, // |H2| of (t^, B0)
  output logic [SOFT_BITS-1:0]        det_soft0,
  output logic [SOFT_BITS-1:0]        det_soft1,
  output logic                        det_hard0,
  output logic                        det_hard1
);

  // The lanes and the eight half sums (H1 then H2 of tones 0 to 3)
  // pass through SLOTS magnitude units in STEPS cycles. STEPS is 8 or
  // less for every size, so the detector keeps up with a symbol from
  // the correlator every 8 cycles.
  localparam int VALUES = LANES + 8;
  localparam int SLOTS  = (VALUES + 7) / 8;
  localparam int STEPS  = (VALUES + SLOTS - 1) / SLOTS;
  localparam int STREAM = SLOTS * STEPS;
  localparam int SOFT_LIMIT = 2 ** (SOFT_BITS - 1) - 1;

  typedef struct packed {
    logic [2:0]            channel;
    logic [STAMP_BITS-1:0] stamp;
    logic                  four_fsk;
    logic                  data_mode;
  } symbol_t;

  typedef struct packed {
    logic                  valid;
    logic [MAG_BITS-1:0]   magnitude;
    logic [1:0]            tone;
    logic [3:0]            bin;
  } candidate_t;

  // Best of two candidates, ties to the lower lane
  function automatic candidate_t better(candidate_t low, candidate_t high);
    logic high_wins;
    high_wins = high.valid
             && (!low.valid
                 || high.magnitude > low.magnitude
                 || (high.magnitude == low.magnitude && {high.tone, high.bin} < {low.tone, low.bin}));
    return high_wins ? high : low;
  endfunction

  // ==================================================================
  // Capture and stream
  // ==================================================================

  logic [STREAM-1:0][CORR_BITS-1:0] capture_re;
  logic [STREAM-1:0][CORR_BITS-1:0] capture_im;
  logic [CORR_BITS-1:0]             stream_re [STREAM];
  logic [CORR_BITS-1:0]             stream_im [STREAM];

  for (genvar v = 0; v < STREAM; v++) begin : g_capture
    if (v < LANES) begin : g_lane
      assign capture_re[v] = corr_re[v];
      assign capture_im[v] = corr_im[v];
    end else if (v < LANES + 4) begin : g_first_half
      assign capture_re[v] = half_re[v - LANES];
      assign capture_im[v] = half_im[v - LANES];
    end else if (v < LANES + 8) begin : g_second_half
      localparam int TONE = v - LANES - 4;
      assign capture_re[v] = corr_re[TONE * OFFSET_BINS + CENTRE_BIN] - half_re[TONE];
      assign capture_im[v] = corr_im[TONE * OFFSET_BINS + CENTRE_BIN] - half_im[TONE];
    end else begin : g_pad
      assign capture_re[v] = '0;
      assign capture_im[v] = '0;
    end

    if (v + SLOTS < STREAM) begin : g_shift
      always_ff @(posedge clk_a) begin
        stream_re[v] <= corr_valid ? capture_re[v] : stream_re[v + SLOTS];
      end
      always_ff @(posedge clk_b) begin
        stream_im[v] <= corr_valid ? capture_im[v] : stream_im[v + SLOTS];
      end
    end else begin : g_last
      always_ff @(posedge clk_a) begin
        stream_re[v] <= corr_valid ? capture_re[v] : '0;
      end
      always_ff @(posedge clk_b) begin
        stream_im[v] <= corr_valid ? capture_im[v] : '0;
      end
    end
  end

  logic                 stream_active;
  logic [2:0]           stream_step;
  symbol_t              stream_symbol;
  symbol_t              result_symbol;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_step   <= '0;
      stream_symbol <= '0;
      result_symbol <= '0;
    end else begin
      if (corr_valid) begin
        stream_active           <= 1'b1;
        stream_step             <= '0;
        stream_symbol.channel   <= corr_channel;
        stream_symbol.stamp     <= corr_stamp;
        stream_symbol.four_fsk  <= channel_four_fsk[corr_channel];
        stream_symbol.data_mode <= channel_data_mode[corr_channel];
      end else if (stream_active) begin
        stream_active <= stream_step != 3'(STEPS - 1);
        stream_step   <= stream_step + 1'b1;
      end
      if (stream_active && stream_step == 3'(STEPS - 1)) begin
        result_symbol <= stream_symbol;
      end
    end
  end

  // ==================================================================
  // Magnitudes
  // ==================================================================

  logic       order_valid;
  logic [2:0] order_step;
  logic       order_four_fsk;
  logic       magnitude_valid;
  logic [2:0] magnitude_step;
  logic       magnitude_four_fsk;

  logic [SLOTS-1:0][MAG_BITS-1:0] magnitude;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      order_valid        <= 1'b0;
      order_step         <= '0;
      order_four_fsk     <= 1'b0;
      magnitude_valid    <= 1'b0;
      magnitude_step     <= '0;
      magnitude_four_fsk <= 1'b0;
    end else begin
      order_valid        <= stream_active;
      order_step         <= stream_step;
      order_four_fsk     <= stream_symbol.four_fsk;
      magnitude_valid    <= order_valid;
      magnitude_step     <= order_step;
      magnitude_four_fsk <= order_four_fsk;
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    detector_magnitude u_magnitude (
      .clk       (j % 2 == 0 ? clk_a : clk_b),
      .re        (stream_re[j]),
      .im        (stream_im[j]),
      .magnitude (magnitude[j])
    );
  end

  // ==================================================================
  // Running maximum per slot
  // ==================================================================

  // A slot sees its lanes in rising lane order, so a tie keeps the
  // value it already holds.
  candidate_t tracker [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_tracker
    logic [STEPS-1:0]      is_lane;
    logic [STEPS-1:0][1:0] lane_tone;
    logic [STEPS-1:0][3:0] lane_bin;
    logic                  used;
    logic                  take;

    for (genvar k = 0; k < STEPS; k++) begin : g_step
      localparam int V = k * SLOTS + j;
      assign is_lane[k]   = V < LANES;
      assign lane_tone[k] = 2'((V < LANES) ? V / OFFSET_BINS : 0);
      assign lane_bin[k]  = 4'((V < LANES) ? V % OFFSET_BINS : 0);
    end

    assign used = is_lane[magnitude_step]
               && (magnitude_four_fsk || lane_tone[magnitude_step] == 2'd1 || lane_tone[magnitude_step] == 2'd2);
    assign take = used
               && (magnitude_step == 3'd0 || !tracker[j].valid || magnitude[j] > tracker[j].magnitude);

    candidate_t slot_best;

    if (j % 2 == 0) begin : g_even
      always_ff @(posedge clk_a or negedge rst_n) begin
        if (!rst_n) begin
          slot_best <= '0;
        end else if (magnitude_valid && take) begin
          slot_best <= '{valid: 1'b1, magnitude: magnitude[j], tone: lane_tone[magnitude_step], bin: lane_bin[magnitude_step]};
        end else if (magnitude_valid && magnitude_step == 3'd0) begin
          slot_best.valid <= 1'b0;
        end
      end
    end else begin : g_odd
      always_ff @(posedge clk_b or negedge rst_n) begin
        if (!rst_n) begin
          slot_best <= '0;
        end else if (magnitude_valid && take) begin
          slot_best <= '{valid: 1'b1, magnitude: magnitude[j], tone: lane_tone[magnitude_step], bin: lane_bin[magnitude_step]};
        end else if (magnitude_valid && magnitude_step == 3'd0) begin
          slot_best.valid <= 1'b0;
        end
      end
    end

    assign tracker[j] = slot_best;
  end

  // ==================================================================
  // Centre, neighbour and half magnitudes
  // ==================================================================

  logic [MAG_BITS-1:0] centre      [4];
  logic [MAG_BITS-1:0] lower       [4];
  logic [MAG_BITS-1:0] upper       [4];
  logic [MAG_BITS-1:0] first_half  [4];
  logic [MAG_BITS-1:0] second_half [4];

  for (genvar t = 0; t < 4; t++) begin : g_record
    localparam int CENTRE_VALUE = t * OFFSET_BINS + CENTRE_BIN;
    localparam int LOWER_VALUE  = CENTRE_VALUE - 1;
    localparam int UPPER_VALUE  = CENTRE_VALUE + 1;
    localparam int FIRST_VALUE  = LANES + t;
    localparam int SECOND_VALUE = LANES + 4 + t;

    always_ff @(posedge clk_a) begin
      if (magnitude_valid && magnitude_step == 3'(CENTRE_VALUE / SLOTS)) begin
        centre[t] <= magnitude[CENTRE_VALUE % SLOTS];
      end
      if (magnitude_valid && magnitude_step == 3'(LOWER_VALUE / SLOTS)) begin
        lower[t] <= magnitude[LOWER_VALUE % SLOTS];
      end
    end

    always_ff @(posedge clk_b) begin
      if (magnitude_valid && magnitude_step == 3'(UPPER_VALUE / SLOTS)) begin
        upper[t] <= magnitude[UPPER_VALUE % SLOTS];
      end
      if (magnitude_valid && magnitude_step == 3'(FIRST_VALUE / SLOTS)) begin
        first_half[t] <= magnitude[FIRST_VALUE % SLOTS];
      end
      if (magnitude_valid && magnitude_step == 3'(SECOND_VALUE / SLOTS)) begin
        second_half[t] <= magnitude[SECOND_VALUE % SLOTS];
      end
    end
  end

  // Trackers and records are complete for one cycle only, because
  // the next symbol's first values arrive right after.
  logic final_valid;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= magnitude_valid && magnitude_step == 3'(STEPS - 1);
    end
  end

  // ==================================================================
  // Lane maximum
  // ==================================================================

  candidate_t [7:0] level0;
  candidate_t [3:0] level1;
  candidate_t [1:0] level2;
  candidate_t       best;

  for (genvar j = 0; j < 8; j++) begin : g_level0
    if (j < SLOTS) begin : g_tracker
      assign level0[j] = tracker[j];
    end else begin : g_empty
      assign level0[j] = '0;
    end
  end

  always_ff @(posedge clk_b) begin
    for (int i = 0; i < 4; i++) begin
      level1[i] <= better(level0[2 * i], level0[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] <= better(level1[2 * i], level1[2 * i + 1]);
    end
  end

  assign best = better(level2[0], level2[1]);

  // ==================================================================
  // Decision
  // ==================================================================

  // Pairwise order of the centre magnitudes: ahead[u][t] is set when
  // tone u beats tone t, taking ties to the lower tone.
  logic [3:0]      decision_used;
  logic [3:0][3:0] ahead;
  logic [3:0]      winner;

  always_comb begin
    if (!result_symbol.four_fsk) begin
      decision_used = 4'b0110;
    end else if (result_symbol.data_mode) begin
      decision_used = 4'b1111;
    end else begin
      decision_used = 4'b1001;
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int t = 0; t < 4; t++) begin
        if (u < t) begin
          ahead[u][t] = centre[u] >= centre[t];
        end else if (u > t) begin
          ahead[u][t] = centre[u] > centre[t];
        end else begin
          ahead[u][t] = 1'b0;
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      winner[t] = decision_used[t];
      for (int u = 0; u < 4; u++) begin
        if (decision_used[u] && ahead[u][t]) begin
          winner[t] = 1'b0;
        end
      end
    end
  end

  logic                     choice_valid;
  symbol_t                  choice_symbol;
  logic [1:0]               choice_tone;
  logic [MAG_BITS-1:0]      choice_centre;
  logic [MAG_BITS-1:0]      choice_lower;
  logic [MAG_BITS-1:0]      choice_upper;
  logic [MAG_BITS-1:0]      choice_first;
  logic [MAG_BITS-1:0]      choice_second;
  logic [3:0][MAG_BITS-1:0] choice_tones;
  logic                     choice_ahead_01;
  logic                     choice_ahead_23;
  logic                     choice_ahead_03;
  logic                     choice_ahead_12;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= final_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (final_valid) begin
      choice_symbol <= result_symbol;
      choice_tone   <= {winner[2] | winner[3], winner[1] | winner[3]};
      choice_centre <= '0;
      choice_lower  <= '0;
      choice_upper  <= '0;
      choice_first  <= '0;
      choice_second <= '0;
      for (int t = 0; t < 4; t++) begin
        if (winner[t]) begin
          choice_centre <= centre[t];
          choice_lower  <= lower[t];
          choice_upper  <= upper[t];
          choice_first  <= first_half[t];
          choice_second <= second_half[t];
        end
      end
      for (int t = 0; t < 4; t++) begin
        choice_tones[t] <= centre[t];
      end
      choice_ahead_01 <= ahead[0][1];
      choice_ahead_23 <= ahead[2][3];
      choice_ahead_03 <= ahead[0][3];
      choice_ahead_12 <= ahead[1][2];
    end
  end

  // ==================================================================
  // Soft symbols
  // ==================================================================

  logic [MAG_BITS-1:0]        larger_01;
  logic [MAG_BITS-1:0]        larger_23;
  logic [MAG_BITS-1:0]        larger_03;
  logic [MAG_BITS-1:0]        larger_12;
  logic [MAG_BITS-1:0]        plus0;
  logic [MAG_BITS-1:0]        minus0;
  logic [MAG_BITS-1:0]        plus1;
  logic [MAG_BITS-1:0]        minus1;
  logic [4:0]                 exponent;

  assign larger_01 = choice_ahead_01 ? choice_tones[0] : choice_tones[1];
  assign larger_23 = choice_ahead_23 ? choice_tones[2] : choice_tones[3];
  assign larger_03 = choice_ahead_03 ? choice_tones[0] : choice_tones[3];
  assign larger_12 = choice_ahead_12 ? choice_tones[1] : choice_tones[2];

  always_comb begin
    if (!choice_symbol.four_fsk) begin
      plus0  = choice_tones[2];
      minus0 = choice_tones[1];
      plus1  = '0;
      minus1 = '0;
    end else if (choice_symbol.data_mode) begin
      plus0  = larger_23;
      minus0 = larger_01;
      plus1  = larger_03;
      minus1 = larger_12;
    end else begin
      plus0  = choice_tones[3];
      minus0 = choice_tones[0];
      plus1  = '0;
      minus1 = '0;
    end
  end

  // Position of the highest set bit of Mc
  always_comb begin
    exponent = '0;
    for (int i = 0; i < MAG_BITS; i++) begin
      if (choice_centre[i]) begin
        exponent = 5'(i);
      end
    end
  end

  logic                       scale_valid;
  symbol_t                    scale_symbol;
  logic [1:0]                 scale_tone;
  logic [MAG_BITS-1:0]        scale_centre;
  logic [MAG_BITS-1:0]        scale_lower;
  logic [MAG_BITS-1:0]        scale_upper;
  logic [MAG_BITS-1:0]        scale_first;
  logic [MAG_BITS-1:0]        scale_second;
  logic signed [MAG_BITS:0]   scale_difference0;
  logic signed [MAG_BITS:0]   scale_difference1;
  logic [4:0]                 scale_exponent;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (choice_valid) begin
      scale_symbol      <= choice_symbol;
      scale_tone        <= choice_tone;
      scale_centre      <= choice_centre;
      scale_lower       <= choice_lower;
      scale_upper       <= choice_upper;
      scale_first       <= choice_first;
      scale_second      <= choice_second;
      scale_difference0 <= (MAG_BITS + 1)'(plus0) - (MAG_BITS + 1)'(minus0);
      scale_difference1 <= (MAG_BITS + 1)'(plus1) - (MAG_BITS + 1)'(minus1);
      scale_exponent    <= exponent;
    end
  end

  // Shift to three magnitude bits below the top bit of Mc and clamp
  function automatic logic [SOFT_BITS-1:0] soft_value(logic signed [MAG_BITS:0] difference, logic [4:0] top);
    logic signed [MAG_BITS:0] scaled;
    if (top >= 5'd2) begin
      scaled = difference >>> (top - 5'd2);
    end else begin
      scaled = difference <<< (5'd2 - top);
    end
    if (scaled > (MAG_BITS + 1)'(SOFT_LIMIT)) begin
      return SOFT_BITS'(SOFT_LIMIT);
    end else if (scaled < -(MAG_BITS + 1)'(SOFT_LIMIT)) begin
      return SOFT_BITS'(-SOFT_LIMIT);
    end else begin
      return SOFT_BITS'(scaled);
    end
  endfunction

  // ==================================================================
  // Outputs
  // ==================================================================

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      det_valid           <= 1'b0;
      det_channel         <= '0;
      det_stamp           <= '0;
      det_best_tone       <= '0;
      det_best_bin        <= '0;
      det_best_mag        <= '0;
      det_decision        <= '0;
      det_centre_mag      <= '0;
      det_lower_mag       <= '0;
      det_upper_mag       <= '0;
      det_first_half_mag  <= '0;
      det_second_half_mag <= '0;
      det_soft0           <= '0;
      det_soft1           <= '0;
      det_hard0           <= 1'b0;
      det_hard1           <= 1'b0;
    end else begin
      det_valid <= scale_valid;
      if (scale_valid) begin
        det_channel         <= scale_symbol.channel;
        det_stamp           <= scale_symbol.stamp;
        det_best_tone       <= best.tone;
        det_best_bin        <= best.bin;
        det_best_mag        <= best.magnitude;
        det_decision        <= scale_tone;
        det_centre_mag      <= scale_centre;
        det_lower_mag       <= scale_lower;
        det_upper_mag       <= scale_upper;
        det_first_half_mag  <= scale_first;
        det_second_half_mag <= scale_second;
        det_soft0           <= soft_value(scale_difference0, scale_exponent);
        det_soft1           <= soft_value(scale_difference1, scale_exponent);
        det_hard0           <= !scale_difference0[MAG_BITS];
        det_hard1           <= !scale_difference1[MAG_BITS];
      end
    end
  end

endmodule
