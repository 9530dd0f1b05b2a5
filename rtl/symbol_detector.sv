// ------------------------------------------------------------------
// symbol_detector.sv    Magnitudes, lane maximum and soft symbols
// ------------------------------------------------------------------

module symbol_detector
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,

  // Settings of the symbol being correlated, sampled with corr_valid
  input  logic [CHANNELS-1:0]         channel_four_fsk,
  input  logic [CHANNELS-1:0]         channel_data_mode,   // 1 in PHR and PSDU
  input  logic [CHANNELS-1:0]         channel_search,      // 1 for a search symbol
  input  logic [CHANNELS-1:0]         channel_window,      // search window of the symbol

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
  output logic [MAG_BITS-1:0]         det_best_rank,       // D*
  output logic [1:0]                  det_decision,        // t^ at the centre bin
  output logic [MAG_BITS-1:0]         det_centre_mag,      // Mc
  output logic [MAG_BITS-1:0]         det_lower_mag,       // M(t^, B0-1)
  output logic [MAG_BITS-1:0]         det_upper_mag,       // M(t^, B0+1)
  output logic [MAG_BITS-1:0]         det_first_half_mag,  // |H1| of (t^, B0)
  output logic [MAG_BITS-1:0]         det_second_half_mag, // |H2| of (t^, B0)
  output logic [SOFT_BITS-1:0]        det_soft0,
  output logic [SOFT_BITS-1:0]        det_soft1,
  output logic                        det_hard0,
  output logic                        det_hard1,
  output logic [7:0]                  det_edge_low,        // M(t1, -4) >>> 11
  output logic [7:0]                  det_edge_high,       // M(t2, +3) >>> 11
  output logic                        det_straddle,        // SHR tones within Mc / 2
  output logic                        det_slope_up,        // M(t^, B0+1) - M(t^, B0-1) > Mc / 4
  output logic                        det_slope_down,      // on the SHR tone of the hard bit
  output logic                        det_late,            // |H2| < |H1| / 2
  output logic                        det_early            // |H1| < |H2| / 2
);

  // Values stream through the magnitude units bin by bin, one or two
  // bins per cycle with the four tones of a bin side by side, then
  // the half sums. Slot j always carries tone j % 4.
  localparam int GROUP      = (OFFSET_BINS <= 6) ? 1 : 2;
  localparam int SLOTS      = 4 * GROUP;
  localparam int BIN_STEPS  = (OFFSET_BINS + GROUP - 1) / GROUP;
  localparam int STEPS      = BIN_STEPS + 2 / GROUP;
  localparam int STREAM     = SLOTS * STEPS;
  localparam int SOFT_LIMIT = 2 ** (SOFT_BITS - 1) - 1;

  typedef struct packed {
    logic [2:0]            channel;
    logic [STAMP_BITS-1:0] stamp;
    logic                  four_fsk;
    logic                  data_mode;
    logic                  search;
    logic                  window;
  } symbol_t;

  typedef struct packed {
    logic                  valid;
    logic [MAG_BITS-1:0]   value;
    logic [1:0]            tone;
    logic [3:0]            bin;
  } candidate_t;

  // Search bins of each window, whose offset o_w + b - B0 lies in -4
  // to +3
  function automatic logic [15:0] span_mask(int window);
    logic [15:0] mask;
    int          centre;
    int          offset;
    mask   = '0;
    centre = (OFFSET_BINS >= 8) ? 0 : -4 + window * OFFSET_BINS + CENTRE_BIN;
    for (int b = 0; b < OFFSET_BINS; b++) begin
      offset  = centre + b - CENTRE_BIN;
      mask[b] = offset >= -4 && offset <= 3;
    end
    return mask;
  endfunction

  localparam logic [1:0][15:0] SPAN = {span_mask(1), span_mask(0)};

  // Bin of offset -4 or +3 in a window, or -1 when the window has none
  function automatic int edge_bin(int window, int offset);
    int centre;
    int bin;
    centre = (OFFSET_BINS >= 8) ? 0 : -4 + window * OFFSET_BINS + CENTRE_BIN;
    bin    = offset - centre + CENTRE_BIN;
    return (window < WINDOWS && bin >= 0 && bin < OFFSET_BINS) ? bin : -1;
  endfunction

  // Lane order: a later bin wins on a larger value, or on an equal
  // value with a lower tone
  function automatic logic lane_wins(candidate_t later, candidate_t held);
    return later.valid
        && (!held.valid
            || later.value > held.value
            || (later.value == held.value && later.tone < held.tone));
  endfunction

  // Contrast order: a later bin wins only on a larger value
  function automatic logic contrast_wins(candidate_t later, candidate_t held);
    return later.valid && (!held.valid || later.value > held.value);
  endfunction

  // ==================================================================
  // Capture and stream
  // ==================================================================

  logic [STREAM-1:0][CORR_BITS-1:0] capture_re;
  logic [STREAM-1:0][CORR_BITS-1:0] capture_im;
  logic [CORR_BITS-1:0]             stream_re [STREAM];
  logic [CORR_BITS-1:0]             stream_im [STREAM];

  for (genvar v = 0; v < STREAM; v++) begin : g_capture
    localparam int STEP = v / SLOTS;
    localparam int TONE = (v % SLOTS) % 4;
    localparam int PART = (v % SLOTS) / 4;
    localparam int BIN  = STEP * GROUP + PART;
    localparam int HALF = (STEP - BIN_STEPS) * GROUP + PART;

    if (STEP < BIN_STEPS && BIN < OFFSET_BINS) begin : g_lane
      assign capture_re[v] = corr_re[TONE * OFFSET_BINS + BIN];
      assign capture_im[v] = corr_im[TONE * OFFSET_BINS + BIN];
    end else if (STEP >= BIN_STEPS && HALF == 0) begin : g_first_half
      assign capture_re[v] = half_re[TONE];
      assign capture_im[v] = half_im[TONE];
    end else if (STEP >= BIN_STEPS) begin : g_second_half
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

  logic       stream_active;
  logic [2:0] stream_step;
  symbol_t    stream_symbol;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_step   <= '0;
      stream_symbol <= '0;
    end else begin
      if (corr_valid) begin
        stream_active           <= 1'b1;
        stream_step             <= '0;
        stream_symbol.channel   <= corr_channel;
        stream_symbol.stamp     <= corr_stamp;
        stream_symbol.four_fsk  <= channel_four_fsk[corr_channel];
        stream_symbol.data_mode <= channel_data_mode[corr_channel];
        stream_symbol.search    <= channel_search[corr_channel];
        stream_symbol.window    <= channel_window[corr_channel];
      end else if (stream_active) begin
        stream_active <= stream_step != 3'(STEPS - 1);
        stream_step   <= stream_step + 1'b1;
      end
    end
  end

  // ==================================================================
  // Magnitudes
  // ==================================================================

  logic       absolute_valid;
  logic [2:0] absolute_step;
  symbol_t    absolute_symbol;
  logic       order_valid;
  logic [2:0] order_step;
  symbol_t    order_symbol;
  logic       magnitude_valid;
  logic [2:0] magnitude_step;
  symbol_t    magnitude_symbol;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid   <= 1'b0;
      absolute_step    <= '0;
      absolute_symbol  <= '0;
      order_valid      <= 1'b0;
      order_step       <= '0;
      order_symbol     <= '0;
      magnitude_valid  <= 1'b0;
      magnitude_step   <= '0;
      magnitude_symbol <= '0;
    end else begin
      absolute_valid   <= stream_active;
      absolute_step    <= stream_step;
      absolute_symbol  <= stream_symbol;
      order_valid      <= absolute_valid;
      order_step       <= absolute_step;
      order_symbol     <= absolute_symbol;
      magnitude_valid  <= order_valid;
      magnitude_step   <= order_step;
      magnitude_symbol <= order_symbol;
    end
  end

  logic [SLOTS-1:0][MAG_BITS-1:0] magnitude;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    detector_magnitude u_magnitude (
      .clk       ((j % 4) < 2 ? clk_a : clk_b),
      .re        (stream_re[j]),
      .im        (stream_im[j]),
      .magnitude (magnitude[j])
    );
  end

  // Lanes and bins in use, decoded a stage ahead of the magnitudes
  logic [SLOTS-1:0] lane_used;
  logic [GROUP-1:0] bin_used;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      lane_used <= '0;
      bin_used  <= '0;
    end else begin
      for (int g = 0; g < GROUP; g++) begin
        logic in_span;
        int   bin;
        bin     = int'(order_step) * GROUP + g;
        in_span = order_valid && int'(order_step) < BIN_STEPS && bin < OFFSET_BINS
               && (!order_symbol.search || SPAN[order_symbol.window][bin]);
        bin_used[g] <= in_span;
        for (int t = 0; t < 4; t++) begin
          logic tone_used;
          if (!order_symbol.four_fsk) begin
            tone_used = t == 1 || t == 2;
          end else if (order_symbol.search) begin
            tone_used = t == 0 || t == 3;
          end else begin
            tone_used = 1'b1;
          end
          lane_used[4 * g + t] <= in_span && tone_used;
        end
      end
    end
  end

  // ==================================================================
  // Bin maximum and tone contrast
  // ==================================================================

  // Stage 1: best of tones 0 and 1 and of tones 2 and 3, and the
  // contrast difference M(t2) - M(t1), for each bin of the step
  candidate_t [GROUP-1:0]          low_pair;
  candidate_t [GROUP-1:0]          high_pair;
  logic [GROUP-1:0]                pair_bin_used;
  logic signed [GROUP-1:0][MAG_BITS:0] pair_difference;
  logic                            pair_valid;
  logic [2:0]                      pair_step;

  for (genvar g = 0; g < GROUP; g++) begin : g_pair
    candidate_t tone0;
    candidate_t tone1;
    candidate_t tone2;
    candidate_t tone3;
    logic [3:0] bin;

    assign bin   = 4'(int'(magnitude_step) * GROUP + g);
    assign tone0 = '{valid: lane_used[4 * g],     value: magnitude[4 * g],     tone: 2'd0, bin: bin};
    assign tone1 = '{valid: lane_used[4 * g + 1], value: magnitude[4 * g + 1], tone: 2'd1, bin: bin};
    assign tone2 = '{valid: lane_used[4 * g + 2], value: magnitude[4 * g + 2], tone: 2'd2, bin: bin};
    assign tone3 = '{valid: lane_used[4 * g + 3], value: magnitude[4 * g + 3], tone: 2'd3, bin: bin};

    always_ff @(posedge clk_a) begin
      low_pair[g] <= lane_wins(tone1, tone0) ? tone1 : tone0;
    end

    always_ff @(posedge clk_b) begin
      high_pair[g]       <= lane_wins(tone3, tone2) ? tone3 : tone2;
      pair_difference[g] <= (MAG_BITS + 1)'(magnitude[4 * g + 2]) - (MAG_BITS + 1)'(magnitude[4 * g + 1]);
      pair_bin_used[g]   <= bin_used[g];
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_step  <= '0;
    end else begin
      pair_valid <= magnitude_valid;
      pair_step  <= magnitude_step;
    end
  end

  // Stage 2: bin maximum over the tones, and the contrast of the bin
  candidate_t [GROUP-1:0] bin_best;
  candidate_t [GROUP-1:0] bin_contrast;
  logic                   bin_valid;
  logic [2:0]             bin_step;

  for (genvar g = 0; g < GROUP; g++) begin : g_bin
    logic [MAG_BITS:0] contrast_value;

    assign contrast_value = pair_difference[g][MAG_BITS] ? -pair_difference[g] : pair_difference[g];

    always_ff @(posedge clk_a) begin
      bin_best[g] <= lane_wins(high_pair[g], low_pair[g]) ? high_pair[g] : low_pair[g];
    end

    always_ff @(posedge clk_b) begin
      bin_contrast[g] <= '{valid: pair_bin_used[g],
                           value: contrast_value[MAG_BITS-1:0],
                           tone:  (!pair_difference[g][MAG_BITS] && pair_difference[g] != '0) ? 2'd2 : 2'd1,
                           bin:   4'(int'(pair_step) * GROUP + g)};
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_step  <= '0;
    end else begin
      bin_valid <= pair_valid;
      bin_step  <= pair_step;
    end
  end

  // Stage 3: the two bins of a step, the lower bin first
  candidate_t step_best;
  candidate_t step_contrast;
  logic       step_valid;
  logic [2:0] step_number;

  if (GROUP == 2) begin : g_two_bins
    always_ff @(posedge clk_a) begin
      step_best <= lane_wins(bin_best[1], bin_best[0]) ? bin_best[1] : bin_best[0];
    end
    always_ff @(posedge clk_b) begin
      step_contrast <= contrast_wins(bin_contrast[1], bin_contrast[0]) ? bin_contrast[1] : bin_contrast[0];
    end
  end else begin : g_one_bin
    always_ff @(posedge clk_a) begin
      step_best <= bin_best[0];
    end
    always_ff @(posedge clk_b) begin
      step_contrast <= bin_contrast[0];
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_number <= '0;
    end else begin
      step_valid  <= bin_valid;
      step_number <= bin_step;
    end
  end

  // Stage 4: running maximum over the steps, restarted by step 0
  candidate_t lane_tracker;
  candidate_t contrast_tracker;
  logic       tracker_done;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      lane_tracker <= '0;
      tracker_done <= 1'b0;
    end else begin
      tracker_done <= step_valid && step_number == 3'(STEPS - 1);
      if (step_valid && (step_number == 3'd0 || lane_wins(step_best, lane_tracker))) begin
        lane_tracker <= step_best;
      end
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      contrast_tracker <= '0;
    end else if (step_valid && (step_number == 3'd0 || contrast_wins(step_contrast, contrast_tracker))) begin
      contrast_tracker <= step_contrast;
    end
  end

  // Held for the output, since the next symbol restarts the trackers
  candidate_t lane_result;
  candidate_t contrast_result;

  always_ff @(posedge clk_a) begin
    if (tracker_done) begin
      lane_result <= lane_tracker;
    end
  end

  always_ff @(posedge clk_b) begin
    if (tracker_done) begin
      contrast_result <= contrast_tracker;
    end
  end

  // ==================================================================
  // Centre, neighbour and half magnitudes
  // ==================================================================

  localparam int CENTRE_STEP = CENTRE_BIN / GROUP;
  localparam int CENTRE_SLOT = 4 * (CENTRE_BIN % GROUP);
  localparam int LOWER_STEP  = (CENTRE_BIN - 1) / GROUP;
  localparam int LOWER_SLOT  = 4 * ((CENTRE_BIN - 1) % GROUP);
  localparam int UPPER_STEP  = (CENTRE_BIN + 1) / GROUP;
  localparam int UPPER_SLOT  = 4 * ((CENTRE_BIN + 1) % GROUP);
  localparam int FIRST_STEP  = BIN_STEPS;
  localparam int SECOND_STEP = BIN_STEPS + 1 / GROUP;
  localparam int SECOND_SLOT = 4 * (GROUP - 1);

  logic [MAG_BITS-1:0] centre      [4];
  logic [MAG_BITS-1:0] lower       [4];
  logic [MAG_BITS-1:0] upper       [4];
  logic [MAG_BITS-1:0] first_half  [4];
  logic [MAG_BITS-1:0] second_half [4];

  for (genvar t = 0; t < 4; t++) begin : g_record
    always_ff @(posedge clk_a) begin
      if (magnitude_valid && magnitude_step == 3'(CENTRE_STEP)) begin
        centre[t] <= magnitude[CENTRE_SLOT + t];
      end
      if (magnitude_valid && magnitude_step == 3'(LOWER_STEP)) begin
        lower[t] <= magnitude[LOWER_SLOT + t];
      end
    end

    always_ff @(posedge clk_b) begin
      if (magnitude_valid && magnitude_step == 3'(UPPER_STEP)) begin
        upper[t] <= magnitude[UPPER_SLOT + t];
      end
      if (magnitude_valid && magnitude_step == 3'(FIRST_STEP)) begin
        first_half[t] <= magnitude[t];
      end
      if (magnitude_valid && magnitude_step == 3'(SECOND_STEP)) begin
        second_half[t] <= magnitude[SECOND_SLOT + t];
      end
    end
  end

  // ==================================================================
  // Edge lanes
  // ==================================================================

  // Lane (t1, -4) and lane (t2, +3) of the symbol's window, for the
  // choice between the two span edges. An edge outside the window
  // reads 0.
  logic [7:0] edge_low_record;
  logic [7:0] edge_high_record;
  logic [7:0] edge_low_result;
  logic [7:0] edge_high_result;

  for (genvar w = 0; w < 2; w++) begin : g_edge
    localparam int LOW_BIN  = edge_bin(w, -4);
    localparam int HIGH_BIN = edge_bin(w, 3);

    if (LOW_BIN >= 0) begin : g_low
      always_ff @(posedge clk_a) begin
        if (magnitude_valid && magnitude_symbol.window == 1'(w) && magnitude_step == 3'(LOW_BIN / GROUP)) begin
          edge_low_record <= magnitude[4 * (LOW_BIN % GROUP) + 1][MAG_BITS-1:11];
        end
      end
    end

    if (HIGH_BIN >= 0) begin : g_high
      always_ff @(posedge clk_b) begin
        if (magnitude_valid && magnitude_symbol.window == 1'(w) && magnitude_step == 3'(HIGH_BIN / GROUP)) begin
          edge_high_record <= magnitude[4 * (HIGH_BIN % GROUP) + 2][MAG_BITS-1:11];
        end
      end
    end
  end

  // Taken at the last step, when both records are complete. The result
  // holds for STEPS cycles, at least 5, which covers the outputs.
  logic edge_low_used;
  logic edge_high_used;

  assign edge_low_used  = magnitude_symbol.window ? edge_bin(1, -4) >= 0 : edge_bin(0, -4) >= 0;
  assign edge_high_used = magnitude_symbol.window ? edge_bin(1, 3) >= 0 : edge_bin(0, 3) >= 0;

  always_ff @(posedge clk_a) begin
    if (magnitude_valid && magnitude_step == 3'(STEPS - 1)) begin
      edge_low_result <= edge_low_used ? edge_low_record : '0;
    end
  end

  always_ff @(posedge clk_b) begin
    if (magnitude_valid && magnitude_step == 3'(STEPS - 1)) begin
      edge_high_result <= edge_high_used ? edge_high_record : '0;
    end
  end

  // The records hold for at least three cycles after the last step,
  // before the next symbol's values arrive.
  logic    final_valid;
  symbol_t final_symbol;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      final_valid  <= 1'b0;
      final_symbol <= '0;
    end else begin
      final_valid <= magnitude_valid && magnitude_step == 3'(STEPS - 1);
      if (magnitude_valid && magnitude_step == 3'(STEPS - 1)) begin
        final_symbol <= magnitude_symbol;
      end
    end
  end

  // ==================================================================
  // Decision
  // ==================================================================

  // Pairwise order of the centre magnitudes: ahead[u][t] is set when
  // tone u beats tone t, taking ties to the lower tone.
  logic [3:0][3:0] ahead;
  logic            rank_valid;
  symbol_t         rank_symbol;

  always_ff @(posedge clk_a) begin
    for (int u = 0; u < 4; u++) begin
      for (int t = 0; t < 4; t++) begin
        if (u < t) begin
          ahead[u][t] <= centre[u] >= centre[t];
        end else if (u > t) begin
          ahead[u][t] <= centre[u] > centre[t];
        end else begin
          ahead[u][t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid  <= 1'b0;
      rank_symbol <= '0;
    end else begin
      rank_valid <= final_valid;
      if (final_valid) begin
        rank_symbol <= final_symbol;
      end
    end
  end

  // 4-FSK decides among all four tones, also in the SHR
  logic [3:0] decision_used;
  logic [3:0] winner;

  assign decision_used = rank_symbol.four_fsk ? 4'b1111 : 4'b0110;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      winner[t] = decision_used[t];
      for (int u = 0; u < 4; u++) begin
        if (decision_used[u] && ahead[u][t]) begin
          winner[t] = 1'b0;
        end
      end
    end
  end

  logic [MAG_BITS-1:0] larger_01;
  logic [MAG_BITS-1:0] larger_23;
  logic [MAG_BITS-1:0] larger_03;
  logic [MAG_BITS-1:0] larger_12;

  assign larger_01 = ahead[0][1] ? centre[0] : centre[1];
  assign larger_23 = ahead[2][3] ? centre[2] : centre[3];
  assign larger_03 = ahead[0][3] ? centre[0] : centre[3];
  assign larger_12 = ahead[1][2] ? centre[1] : centre[2];

  logic                choice_valid;
  symbol_t             choice_symbol;
  logic [1:0]          choice_tone;
  logic [MAG_BITS-1:0] choice_centre;
  logic [MAG_BITS-1:0] choice_lower;
  logic [MAG_BITS-1:0] choice_upper;
  logic [MAG_BITS-1:0] choice_first;
  logic [MAG_BITS-1:0] choice_second;
  logic [MAG_BITS-1:0] choice_plus0;
  logic [MAG_BITS-1:0] choice_minus0;
  logic [MAG_BITS-1:0] choice_plus1;
  logic [MAG_BITS-1:0] choice_minus1;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (rank_valid) begin
      choice_symbol <= rank_symbol;
      choice_tone   <= {winner[2] | winner[3], winner[1] | winner[3]};
      choice_centre <= '0;
      choice_lower  <= '0;
      choice_upper  <= '0;
      for (int t = 0; t < 4; t++) begin
        if (winner[t]) begin
          choice_centre <= centre[t];
          choice_lower  <= lower[t];
          choice_upper  <= upper[t];
        end
      end
    end
  end

  always_ff @(posedge clk_b) begin
    if (rank_valid) begin
      choice_first  <= '0;
      choice_second <= '0;
      for (int t = 0; t < 4; t++) begin
        if (winner[t]) begin
          choice_first  <= first_half[t];
          choice_second <= second_half[t];
        end
      end
      if (!rank_symbol.four_fsk) begin
        choice_plus0  <= centre[2];
        choice_minus0 <= centre[1];
        choice_plus1  <= '0;
        choice_minus1 <= '0;
      end else if (rank_symbol.data_mode) begin
        choice_plus0  <= larger_23;
        choice_minus0 <= larger_01;
        choice_plus1  <= larger_03;
        choice_minus1 <= larger_12;
      end else begin
        choice_plus0  <= centre[3];
        choice_minus0 <= centre[0];
        choice_plus1  <= '0;
        choice_minus1 <= '0;
      end
    end
  end

  // ==================================================================
  // Soft symbols
  // ==================================================================

  logic [4:0] exponent;

  // Position of the highest set bit of Mc
  always_comb begin
    exponent = '0;
    for (int i = 0; i < MAG_BITS; i++) begin
      if (choice_centre[i]) begin
        exponent = 5'(i);
      end
    end
  end

  logic                     scale_valid;
  symbol_t                  scale_symbol;
  logic [1:0]               scale_tone;
  logic [MAG_BITS-1:0]      scale_centre;
  logic [MAG_BITS-1:0]      scale_lower;
  logic [MAG_BITS-1:0]      scale_upper;
  logic [MAG_BITS-1:0]      scale_first;
  logic [MAG_BITS-1:0]      scale_second;
  logic signed [MAG_BITS:0] scale_difference0;
  logic signed [MAG_BITS:0] scale_difference1;
  logic [4:0]               scale_exponent;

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
      scale_difference0 <= (MAG_BITS + 1)'(choice_plus0) - (MAG_BITS + 1)'(choice_minus0);
      scale_exponent    <= exponent;
    end
  end

  always_ff @(posedge clk_b) begin
    if (choice_valid) begin
      scale_first       <= choice_first;
      scale_second      <= choice_second;
      scale_difference1 <= (MAG_BITS + 1)'(choice_plus1) - (MAG_BITS + 1)'(choice_minus1);
    end
  end

  // Shift to three magnitude bits below the top bit of Mc
  function automatic logic signed [MAG_BITS:0] soft_shift(logic signed [MAG_BITS:0] difference, logic [4:0] top);
    if (top >= 5'd2) begin
      return difference >>> (top - 5'd2);
    end else begin
      return difference <<< (5'd2 - top);
    end
  endfunction

  function automatic logic [SOFT_BITS-1:0] soft_clamp(logic signed [MAG_BITS:0] scaled);
    if (scaled > (MAG_BITS + 1)'(SOFT_LIMIT)) begin
      return SOFT_BITS'(SOFT_LIMIT);
    end else if (scaled < -(MAG_BITS + 1)'(SOFT_LIMIT)) begin
      return SOFT_BITS'(-SOFT_LIMIT);
    end else begin
      return SOFT_BITS'(scaled);
    end
  endfunction

  logic                     shift_valid;
  symbol_t                  shift_symbol;
  logic [1:0]               shift_tone;
  logic [MAG_BITS-1:0]      shift_centre;
  logic [MAG_BITS-1:0]      shift_lower;
  logic [MAG_BITS-1:0]      shift_upper;
  logic [MAG_BITS-1:0]      shift_first;
  logic [MAG_BITS-1:0]      shift_second;
  logic signed [MAG_BITS:0] shift_scaled0;
  logic signed [MAG_BITS:0] shift_scaled1;
  logic                     shift_hard0;
  logic                     shift_hard1;
  logic                     shift_straddle;
  logic                     shift_slope_up;
  logic                     shift_slope_down;
  logic                     shift_late;
  logic                     shift_early;

  // SHR evidence of SYNC: the contrast between the two SHR tones, and
  // the slope across the centre bin when the decision is the SHR tone
  // of the hard bit
  logic                     scale_hard0;
  logic [1:0]               scale_shr_tone;
  logic signed [MAG_BITS:0] scale_contrast;
  logic signed [MAG_BITS:0] scale_slope;
  logic signed [MAG_BITS:0] scale_slope_limit;
  logic                     scale_on_tone;

  assign scale_hard0       = !scale_difference0[MAG_BITS];
  assign scale_shr_tone    = scale_symbol.four_fsk ? (scale_hard0 ? 2'd3 : 2'd0)
                                                   : (scale_hard0 ? 2'd2 : 2'd1);
  assign scale_contrast    = scale_difference0[MAG_BITS] ? -scale_difference0 : scale_difference0;
  assign scale_slope       = (MAG_BITS + 1)'(scale_upper) - (MAG_BITS + 1)'(scale_lower);
  assign scale_slope_limit = (MAG_BITS + 1)'(scale_centre >> 2);
  assign scale_on_tone     = scale_tone == scale_shr_tone;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (scale_valid) begin
      shift_symbol  <= scale_symbol;
      shift_tone    <= scale_tone;
      shift_centre  <= scale_centre;
      shift_lower   <= scale_lower;
      shift_upper   <= scale_upper;
      shift_scaled0 <= soft_shift(scale_difference0, scale_exponent);
      shift_hard0   <= scale_hard0;
      shift_straddle   <= scale_contrast < (MAG_BITS + 1)'(scale_centre >> 1);
      shift_slope_up   <= scale_on_tone && scale_slope > scale_slope_limit;
      shift_slope_down <= scale_on_tone && -scale_slope > scale_slope_limit;
    end
  end

  always_ff @(posedge clk_b) begin
    if (scale_valid) begin
      shift_first   <= scale_first;
      shift_second  <= scale_second;
      shift_late    <= scale_second < (scale_first >> 1);
      shift_early   <= scale_first < (scale_second >> 1);
      shift_scaled1 <= soft_shift(scale_difference1, scale_exponent);
      shift_hard1   <= !scale_difference1[MAG_BITS];
    end
  end

  // ==================================================================
  // Outputs
  // ==================================================================

  // A 2-FSK search symbol takes t* and b* of the largest tone contrast
  // and is ranked by it; every other symbol by the lane maximum.
  logic contrast_rank;

  assign contrast_rank = shift_symbol.search && !shift_symbol.four_fsk;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      det_valid           <= 1'b0;
      det_channel         <= '0;
      det_stamp           <= '0;
      det_best_tone       <= '0;
      det_best_bin        <= '0;
      det_best_mag        <= '0;
      det_best_rank       <= '0;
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
      det_edge_low        <= '0;
      det_edge_high       <= '0;
      det_straddle        <= 1'b0;
      det_slope_up        <= 1'b0;
      det_slope_down      <= 1'b0;
      det_late            <= 1'b0;
      det_early           <= 1'b0;
    end else begin
      det_valid <= shift_valid;
      if (shift_valid) begin
        det_channel         <= shift_symbol.channel;
        det_stamp           <= shift_symbol.stamp;
        det_best_tone       <= contrast_rank ? contrast_result.tone : lane_result.tone;
        det_best_bin        <= contrast_rank ? contrast_result.bin : lane_result.bin;
        det_best_mag        <= lane_result.value;
        det_best_rank       <= contrast_rank ? contrast_result.value : lane_result.value;
        det_decision        <= shift_tone;
        det_centre_mag      <= shift_centre;
        det_lower_mag       <= shift_lower;
        det_upper_mag       <= shift_upper;
        det_first_half_mag  <= shift_first;
        det_second_half_mag <= shift_second;
        det_soft0           <= soft_clamp(shift_scaled0);
        det_soft1           <= soft_clamp(shift_scaled1);
        det_hard0           <= shift_hard0;
        det_hard1           <= shift_hard1;
        det_edge_low        <= edge_low_result;
        det_edge_high       <= edge_high_result;
        det_straddle        <= shift_straddle;
        det_slope_up        <= shift_slope_up;
        det_slope_down      <= shift_slope_down;
        det_late            <= shift_late;
        det_early           <= shift_early;
      end
    end
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  // The stream has ended before the next symbol arrives
  stream_free : assert property (
    @(posedge clk_a) disable iff (!rst_n)
    !corr_valid || !stream_active || stream_step == 3'(STEPS - 1)
  );

endmodule
