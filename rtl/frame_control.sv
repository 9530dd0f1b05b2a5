// ------------------------------------------------------------------
// frame_control.sv    Acquisition, SHR search and frame sequencing
// ------------------------------------------------------------------

module frame_control
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_reset,
  input  logic                        backend_reset,

  // configured settings
  input  logic [CHANNELS-1:0][STEP_BITS-1:0] config_step,
  input  logic [CHANNELS-1:0]         config_four_fsk,
  input  logic [CHANNELS-1:0]         config_fec_rsc,
  input  logic [CHANNELS-1:0][15:0]   config_threshold,
  input  logic [3:0][STEP_BITS-1:0]   mode_table_step,
  input  logic [3:0]                  mode_table_four_fsk,

  // settings in effect (configured or switched)
  output logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step,
  output logic [CHANNELS-1:0]         channel_four_fsk,
  output logic [CHANNELS-1:0]         channel_data_mode,
  output logic [CHANNELS-1:0][2:0]    channel_state,
  output logic [CHANNELS-1:0]         channel_switched,

  // next symbol of each channel
  output logic [CHANNELS-1:0]         channel_search,
  output logic [CHANNELS-1:0]         channel_window,

  // detector
  input  logic                        det_valid,
  input  logic [2:0]                  det_channel,
  input  logic [1:0]                  det_best_tone,
  input  logic [3:0]                  det_best_bin,
  input  logic [MAG_BITS-1:0]         det_best_mag,
  input  logic [MAG_BITS-1:0]         det_best_rank,
  input  logic [1:0]                  det_decision,
  input  logic [SOFT_BITS-1:0]        det_soft0,
  input  logic [SOFT_BITS-1:0]        det_soft1,
  input  logic                        det_hard0,
  input  logic                        det_hard1,
  input  logic [7:0]                  det_edge_low,
  input  logic [7:0]                  det_edge_high,
  input  logic                        det_straddle,
  input  logic                        det_slope_up,
  input  logic                        det_slope_down,
  input  logic                        det_late,
  input  logic                        det_early,

  // loop command for the same symbol
  output logic                        command_valid,
  output logic [2:0]                  command_channel,
  output logic [1:0]                  command,
  output logic signed [5:0]           command_offset,
  output logic [3:0]                  command_length,
  output logic                        command_hold,     // DC estimate held from this word on

  // uncoded bits to the back end
  output logic                        bit_valid,
  output logic [2:0]                  bit_channel,
  output logic                        bit_value,
  output logic                        bit_first,        // first PHR bit

  // coded soft bits to the deinterleaver
  output logic                        code_valid,
  output logic [2:0]                  code_channel,
  output logic [SOFT_BITS-1:0]        code_soft,
  output logic                        code_first,       // first PHR code bit
  output logic                        code_interleaved, // RSC frame
  output logic                        code_end_valid,   // total code bits, once known
  output logic [2:0]                  code_end_channel,
  output logic [15:0]                 code_end_count,

  // PHR outcome from the back end
  input  logic                        phr_valid,
  input  logic [2:0]                  phr_channel,
  input  logic [1:0]                  phr_status,
  input  logic [10:0]                 phr_length,
  input  logic                        phr_coded,
  input  logic [1:0]                  phr_switch_entry,
  input  logic                        phr_switch_rsc,

  // frames refused while the back end is in reset
  output logic                        refused_valid,
  output logic [2:0]                  refused_channel
);

  localparam int ROUND        = 4 * WINDOWS;
  localparam int OUTCOME_BITS = 3 + 2 + 11 + 1 + 2 + 1;

  localparam logic [3:0]  SEARCH_LENGTH = 4'd6;
  localparam logic [3:0]  TRACK_LENGTH  = 4'd8;
  localparam logic [4:0]  SYNC_LIMIT    = 5'd31;
  localparam logic [4:0]  EARLY_LIMIT   = 5'd9;

  // SYNC exits and steps
  localparam int          RUN_LENGTH    = 6;
  localparam logic [1:0]  REPEAT_BEFORE = 2'd2;
  localparam logic [1:0]  REPEAT_AFTER  = 2'd3;
  localparam int          GUARD_BITS    = 3;
  localparam int          GUARD_CONTEXT = 4;
  localparam logic [31:0] PREAMBLE_TAIL = 32'hAAAA;
  localparam logic [1:0]  HALF_LIMIT    = 2'd3;
  localparam logic [3:0]  STEP_LENGTH   = 4'd4;
  localparam logic [3:0]  TRIM_MOVE     = 4'd2;
  localparam logic signed [2:0] SLOPE_LIMIT = 3'sd3;

  // A tone lies within a bin of the channel centre at these offsets
  localparam logic signed [5:0] HOLD_OFFSET = -6'sd3;

  // span of the search, in bins
  localparam logic signed [5:0] LOWEST_OFFSET  = -6'sd4;
  localparam logic signed [5:0] HIGHEST_OFFSET = 6'sd3;

  // lowest offset of the second search window
  localparam logic signed [5:0] SECOND_LOWEST = 6'(OFFSET_BINS - 4);

  // The back end answers an uncoded PHR within about ten cycles. It
  // stays silent while it is in reset, so the wait is given up after
  // this many cycles.
  localparam logic [4:0]  ANSWER_WAIT = 5'd31;

  // Longest frames (2,047 octets). A coded frame whose outcome never
  // comes is given up at this count.
  localparam logic [15:0] LONGEST_UNCODED = 16'd16392;
  localparam logic [15:0] LONGEST_CODED   = 16'd32800;

  // search window centre, in bins
  function automatic logic signed [5:0] window_offset(input logic window);
    if (WINDOWS == 1) begin
      return 6'sd0;
    end
    return 6'(-4 + int'(window) * OFFSET_BINS + CENTRE_BIN);
  endfunction

  // The correlation spans the last 8 eighths, so the first symbol of a
  // window is made 8 eighths long to keep the previous centre out of it.
  function automatic logic [3:0] search_length(input logic [2:0] index);
    if (WINDOWS > 1 && index[1:0] == 2'd0) begin
      return TRACK_LENGTH;
    end
    return SEARCH_LENGTH;
  endfunction

  // The newest bits of an SHR register are the preamble's last
  // GUARD_CONTEXT bits and then the first p bits of either SFD (sent
  // most significant bit first), GUARD_BITS <= p <= 15, as far as the
  // register reaches
  function automatic logic sfd_prefix(input logic [15:0] bits);
    logic [31:0] uncoded;
    logic [31:0] coded;
    logic [15:0] mask;
    logic        hit;
    hit = 1'b0;
    for (int p = GUARD_BITS; p <= 15; p++) begin
      uncoded = (PREAMBLE_TAIL << p) | (32'(SFD_UNCODED) >> (16 - p));
      coded   = (PREAMBLE_TAIL << p) | (32'(SFD_CODED) >> (16 - p));
      mask    = p + GUARD_CONTEXT >= 16 ? 16'hFFFF : 16'((32'd1 << (p + GUARD_CONTEXT)) - 32'd1);
      if (((bits ^ uncoded[15:0]) & mask) == '0 || ((bits ^ coded[15:0]) & mask) == '0) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // ==================================================================
  // Per-channel state
  // ==================================================================

  // The count and the word serve each state differently:
  //   state      count                       word
  //   SEARCH     round index                 best rank D* of the round
  //   SYNC       symbols without 0x55, 0xAA  SHR bits, newest in bit 0
  //   PHR, PSDU  cycles waiting for the PHR  bits passed, then bits to come
  // In SYNC the word also holds the upward half-cycle evidence count in
  // bits 17:16 and bit 0 of the repeat count in bit 18; gap_seen holds
  // its bit 1 there, and in SEARCH says that a symbol far below the
  // threshold followed the round's best symbol. The search registers
  // best_end and best_offset are idle there, so best_end counts SHR bits
  // since the acquisition or timing step, up to RUN_LENGTH - 1, and
  // best_offset holds the offset of the last ACQUIRE command, which
  // PHR and PSDU keep.
  logic [CHANNELS-1:0][2:0]          state;
  logic [CHANNELS-1:0][4:0]          count;
  logic [CHANNELS-1:0][MAG_BITS-1:0] word;
  logic [CHANNELS-1:0][5:0]          best_offset;
  logic [CHANNELS-1:0][2:0]          best_end;
  logic [CHANNELS-1:0][2:0]          end_position;
  logic [CHANNELS-1:0][3:0]          symbol_length;
  logic [CHANNELS-1:0]               window_passed;
  logic [CHANNELS-1:0]               lead_passed;
  logic [CHANNELS-1:0]               second_passed;
  logic [CHANNELS-1:0]               gap_seen;
  logic [CHANNELS-1:0]               lead_in;
  logic [CHANNELS-1:0]               matched;
  logic [CHANNELS-1:0]               coded;
  logic [CHANNELS-1:0]               first;
  logic [CHANNELS-1:0]               end_known;
  logic [CHANNELS-1:0]               awaiting;
  logic [CHANNELS-1:0]               dropped;
  logic [CHANNELS-1:0]               switched;
  logic [CHANNELS-1:0][1:0]          switch_entry;
  logic [CHANNELS-1:0]               switch_rsc;
  logic [CHANNELS-1:0]               switch_sfd;
  logic [CHANNELS-1:0][11:0]         switch_eighths;
  logic [CHANNELS-1:0][7:0]          edge_low;
  logic [CHANNELS-1:0][7:0]          edge_high;
  logic [CHANNELS-1:0][1:0]          half_down;
  logic [CHANNELS-1:0][2:0]          slope;
  logic [CHANNELS-1:0]               straddle_prev;
  logic [CHANNELS-1:0]               straddle_stepped;
  logic [CHANNELS-1:0]               trim_late;
  logic [CHANNELS-1:0]               trim_early;
  logic [CHANNELS-1:0]               search_hold;

  // ==================================================================
  // Settings in effect
  // ==================================================================

  logic [CHANNELS-1:0] channel_rsc;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (switched[c]) begin
        channel_step[c]     = mode_table_step[switch_entry[c]];
        channel_four_fsk[c] = mode_table_four_fsk[switch_entry[c]];
        channel_rsc[c]      = switch_rsc[c];
      end else begin
        channel_step[c]     = config_step[c];
        channel_four_fsk[c] = config_four_fsk[c];
        channel_rsc[c]      = config_fec_rsc[c];
      end
      channel_data_mode[c] = state[c] == STATE_PHR || state[c] == STATE_PSDU;
      channel_search[c]    = state[c] == STATE_SEARCH || state[c] == STATE_RESET;
      channel_window[c]    = WINDOWS > 1 && channel_search[c] && count[c][2];
    end
  end

  assign channel_state    = state;
  assign channel_switched = switched;

  // ==================================================================
  // Events
  // ==================================================================

  // PHR outcomes wait here for a cycle without a symbol
  logic                    outcome_waiting;
  logic [OUTCOME_BITS-1:0] outcome_head;
  logic                    symbol_accept;
  logic                    outcome_take;

  assign symbol_accept = det_valid && !channel_reset[det_channel];
  assign outcome_take  = outcome_waiting && !symbol_accept;

  loop_queue #(
    .WIDTH     (OUTCOME_BITS)
  ) outcome_queue (
    .clk       (clk_a),
    .rst_n     (rst_n),
    .push      (phr_valid),
    .push_data ({phr_channel, phr_status, phr_length, phr_coded,
                 phr_switch_entry, phr_switch_rsc}),
    .pop       (outcome_take),
    .head_valid(outcome_waiting),
    .head_data (outcome_head),
    .full      ()
  );

  logic [2:0]  waiting_channel;
  logic [1:0]  waiting_status;
  logic [10:0] waiting_length;
  logic        waiting_coded;
  logic [1:0]  waiting_entry;
  logic        waiting_rsc;

  assign {waiting_channel, waiting_status, waiting_length, waiting_coded,
          waiting_entry, waiting_rsc} = outcome_head;

  // unanswered PHR waits, lowest channel first
  logic [CHANNELS-1:0] expired;
  logic                expiry_found;
  logic [2:0]          expiry_channel;
  logic                expiry_take;

  always_comb begin
    expiry_found   = 1'b0;
    expiry_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      expired[c] = awaiting[c] && count[c] == ANSWER_WAIT;
      if (expired[c]) begin
        expiry_found   = 1'b1;
        expiry_channel = 3'(c);
      end
    end
  end

  assign expiry_take = expiry_found && !symbol_accept && !outcome_waiting;

  // one event a cycle: symbols, then outcomes, then expiries
  logic                 event_valid;
  logic [1:0]           event_kind;
  logic [2:0]           event_channel;
  logic [3:0]           event_bin;
  logic [MAG_BITS-1:0]  event_mag;
  logic [MAG_BITS-1:0]  event_rank;
  logic [1:0]           event_decision;
  logic [SOFT_BITS-1:0] event_soft0;
  logic [SOFT_BITS-1:0] event_soft1;
  logic                 event_hard0;
  logic                 event_hard1;
  logic [7:0]           event_edge_low;
  logic [7:0]           event_edge_high;
  logic                 event_straddle;
  logic                 event_slope_up;
  logic                 event_slope_down;
  logic                 event_late;
  logic                 event_early;
  logic [1:0]           event_tone;
  logic                 event_pair;
  logic                 event_rsc;
  logic [1:0]           event_status;
  logic [15:0]          event_total;
  logic                 event_coded;
  logic [1:0]           event_switch_entry;
  logic                 event_switch_rsc;

  localparam logic [1:0] EVENT_SYMBOL  = 2'd0;
  localparam logic [1:0] EVENT_OUTCOME = 2'd1;
  localparam logic [1:0] EVENT_EXPIRY  = 2'd2;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_kind  <= EVENT_SYMBOL;
    end else begin
      event_valid <= symbol_accept || outcome_take || expiry_take;
      if (symbol_accept) begin
        event_kind <= EVENT_SYMBOL;
      end else if (outcome_take) begin
        event_kind <= EVENT_OUTCOME;
      end else begin
        event_kind <= EVENT_EXPIRY;
      end
    end
  end

  // The settings in effect are taken with the symbol. Only an outcome
  // can change them before it is handled, and that leaves the channel
  // searching, where they are not used.
  always_ff @(posedge clk_a) begin
    if (symbol_accept) begin
      event_channel   <= det_channel;
      event_bin       <= det_best_bin;
      event_mag       <= det_best_mag;
      event_rank      <= det_best_rank;
      event_decision  <= det_decision;
      event_soft0     <= det_soft0;
      event_soft1     <= det_soft1;
      event_hard0     <= det_hard0;
      event_hard1     <= det_hard1;
      event_edge_low  <= det_edge_low;
      event_edge_high <= det_edge_high;
      event_straddle  <= det_straddle;
      event_slope_up  <= det_slope_up;
      event_slope_down <= det_slope_down;
      event_late      <= det_late;
      event_early     <= det_early;
      event_tone      <= det_best_tone;
      event_pair      <= channel_four_fsk[det_channel];
      event_rsc       <= channel_rsc[det_channel];
    end else if (outcome_take) begin
      event_channel      <= waiting_channel;
      event_status       <= waiting_status;
      event_total        <= waiting_coded ? {{1'b0, waiting_length} + 12'd3, 4'b0}
                                          : {1'b0, {1'b0, waiting_length} + 12'd2, 3'b0};
      event_coded        <= waiting_coded;
      event_switch_entry <= waiting_entry;
      event_switch_rsc   <= waiting_rsc;
    end else if (expiry_take) begin
      event_channel <= expiry_channel;
    end
  end

  logic symbol_event;
  logic outcome_event;
  logic expiry_event;

  assign symbol_event  = event_valid && event_kind == EVENT_SYMBOL;
  assign outcome_event = event_valid && event_kind == EVENT_OUTCOME;
  assign expiry_event  = event_valid && event_kind == EVENT_EXPIRY;

  // ==================================================================
  // Back-end reset memory
  // ==================================================================

  // A channel in PHR or PSDU while the back-end reset is high keeps it
  // until its next symbol or expiry, so that a pulse between two symbols
  // still ends the frame. An SFD is refused on the bit alone.
  logic [CHANNELS-1:0] reset_pending;
  logic                reset_held;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (backend_reset && channel_data_mode[c]) begin
          reset_pending[c] <= 1'b1;
        end else if ((symbol_event || expiry_event) && event_channel == 3'(c)) begin
          reset_pending[c] <= 1'b0;
        end
      end
    end
  end

  assign reset_held = backend_reset || reset_pending[event_channel];

  // ==================================================================
  // Event channel, read
  // ==================================================================

  // The channel's state is read in the cycle the event is taken. An
  // event of the same channel in flight writes it at the end of that
  // cycle, so its next state is taken instead.
  typedef struct packed {
    logic [2:0]          state;
    logic [4:0]          count;
    logic [MAG_BITS-1:0] word;
    logic [5:0]          best_offset;
    logic [2:0]          best_end;
    logic [2:0]          end_position;
    logic [3:0]          symbol_length;
    logic                window_passed;
    logic                lead_passed;
    logic                second_passed;
    logic                gap_seen;
    logic                lead_in;
    logic                matched;
    logic                coded;
    logic                first;
    logic                end_known;
    logic                awaiting;
    logic                dropped;
    logic                switched;
    logic [1:0]          switch_entry;
    logic                switch_rsc;
    logic                switch_sfd;
    logic [11:0]         switch_eighths;
    logic [7:0]          edge_low;
    logic [7:0]          edge_high;
    logic [1:0]          half_down;
    logic [2:0]          slope;
    logic                straddle_prev;
    logic                straddle_stepped;
    logic                trim_late;
    logic                trim_early;
    logic                search_hold;
  } view_t;

  logic [2:0] take_channel;
  logic       take_any;
  logic       forward;
  view_t      stored_view;
  view_t      next_view;
  view_t      view;

  assign take_any     = symbol_accept || outcome_take || expiry_take;
  assign take_channel = symbol_accept ? det_channel : outcome_take ? waiting_channel : expiry_channel;
  assign forward      = event_valid && event_channel == take_channel && !channel_reset[event_channel];

  always_comb begin
    stored_view.state          = state[take_channel] == STATE_RESET ? STATE_SEARCH
                                                                    : state[take_channel];
    stored_view.count          = count[take_channel];
    stored_view.word           = word[take_channel];
    stored_view.best_offset    = best_offset[take_channel];
    stored_view.best_end       = best_end[take_channel];
    stored_view.end_position   = end_position[take_channel];
    stored_view.symbol_length  = symbol_length[take_channel];
    stored_view.window_passed  = window_passed[take_channel];
    stored_view.lead_passed    = lead_passed[take_channel];
    stored_view.second_passed  = second_passed[take_channel];
    stored_view.gap_seen      = gap_seen[take_channel];
    stored_view.lead_in        = lead_in[take_channel];
    stored_view.matched        = matched[take_channel];
    stored_view.coded          = coded[take_channel];
    stored_view.first          = first[take_channel];
    stored_view.end_known      = end_known[take_channel];
    stored_view.awaiting       = awaiting[take_channel];
    stored_view.dropped        = dropped[take_channel];
    stored_view.switched       = switched[take_channel];
    stored_view.switch_entry   = switch_entry[take_channel];
    stored_view.switch_rsc     = switch_rsc[take_channel];
    stored_view.switch_sfd     = switch_sfd[take_channel];
    stored_view.switch_eighths = switch_eighths[take_channel];
    stored_view.edge_low       = edge_low[take_channel];
    stored_view.edge_high      = edge_high[take_channel];
    stored_view.half_down      = half_down[take_channel];
    stored_view.slope          = slope[take_channel];
    stored_view.straddle_prev  = straddle_prev[take_channel];
    stored_view.straddle_stepped = straddle_stepped[take_channel];
    stored_view.trim_late      = trim_late[take_channel];
    stored_view.trim_early     = trim_early[take_channel];
    stored_view.search_hold    = search_hold[take_channel];
  end

  logic [15:0] event_threshold;

  always_ff @(posedge clk_a) begin
    if (take_any) begin
      view            <= forward ? next_view : stored_view;
      event_threshold <= config_threshold[take_channel];
    end
  end

  logic [2:0]          now_state;
  logic [4:0]          now_count;
  logic [MAG_BITS-1:0] now_word;
  logic [2:0]          now_index;
  logic [MAG_BITS-1:0] now_best_rank;
  logic [5:0]          now_best_offset;
  logic [2:0]          now_best_end;
  logic [2:0]          now_end_position;
  logic [3:0]          now_symbol_length;
  logic                now_window_passed;
  logic                now_lead_passed;
  logic                now_second_passed;
  logic                now_gap_seen;
  logic                now_lead_in;
  logic                now_matched;
  logic [15:0]         now_shift;
  logic                now_coded;
  logic                now_first;
  logic                now_end_known;
  logic                now_awaiting;
  logic                now_dropped;
  logic [15:0]         now_frame_bits;
  logic                now_switched;
  logic                now_switch_sfd;
  logic [11:0]         now_switch_eighths;
  logic [7:0]          now_edge_low;
  logic [7:0]          now_edge_high;
  logic [2:0]          now_shr_bits;
  logic [1:0]          now_half_up;
  logic [1:0]          now_half_down;
  logic signed [2:0]   now_slope;
  logic                now_straddle_prev;
  logic                now_straddle_stepped;
  logic                now_trim_late;
  logic                now_trim_early;
  logic                now_search_hold;
  logic                now_repeated;
  logic [5:0]          now_sync_offset;
  logic [15:0]         now_threshold;
  logic                now_pair;
  logic                now_rsc;
  logic                now_reset;

  assign now_state          = view.state;
  assign now_count          = view.count;
  assign now_word           = view.word;
  assign now_index          = now_count[2:0];
  assign now_best_rank      = now_word;
  assign now_best_offset    = view.best_offset;
  assign now_best_end       = view.best_end;
  assign now_end_position   = view.end_position;
  assign now_symbol_length  = view.symbol_length;
  assign now_window_passed  = view.window_passed;
  assign now_lead_passed    = view.lead_passed;
  assign now_second_passed  = view.second_passed;
  assign now_gap_seen      = view.gap_seen;
  assign now_lead_in        = view.lead_in;
  assign now_matched        = view.matched;
  assign now_shift          = now_word[15:0];
  assign now_coded          = view.coded;
  assign now_first          = view.first;
  assign now_end_known      = view.end_known;
  assign now_awaiting       = view.awaiting;
  assign now_dropped        = view.dropped;
  assign now_frame_bits     = now_word[15:0];
  assign now_switched       = view.switched;
  assign now_switch_sfd     = view.switch_sfd;
  assign now_switch_eighths = view.switch_eighths;
  assign now_edge_low       = view.edge_low;
  assign now_edge_high      = view.edge_high;
  assign now_shr_bits       = view.best_end;
  assign now_half_up        = now_word[17:16];
  assign now_half_down      = view.half_down;
  assign now_slope          = signed'(view.slope);
  assign now_straddle_prev  = view.straddle_prev;
  assign now_straddle_stepped = view.straddle_stepped;
  assign now_trim_late      = view.trim_late;
  assign now_trim_early     = view.trim_early;
  assign now_search_hold    = view.search_hold;
  assign now_repeated       = now_word[18];
  assign now_sync_offset    = view.best_offset;
  assign now_threshold      = event_threshold;
  assign now_pair           = event_pair;
  assign now_rsc            = event_rsc;
  assign now_reset          = channel_reset[event_channel];

  // ==================================================================
  // Search round
  // ==================================================================

  logic [2:0]        symbol_end;
  logic              better;
  logic signed [5:0] candidate_offset;
  logic              symbol_passes;
  logic signed [5:0] from_centre;
  logic              far_lane;
  logic              first_window;
  logic              passed_so_far;
  logic              second_so_far;
  logic              best_second;
  logic              lead_taken;
  logic              round_taken;
  logic              symbol_absent;
  logic              round_gap;
  logic [2:0]        chosen_end;
  logic [5:0]        chosen_offset;
  logic [2:0]        alignment_gap;
  logic [3:0]        alignment_length;
  logic [2:0]        next_index;
  logic [7:0]        round_edge_low;
  logic [7:0]        round_edge_high;
  logic [5:0]        taken_offset;

  assign symbol_end       = now_end_position + now_symbol_length[2:0];
  assign better           = now_index == 3'd0 || event_rank > now_best_rank;
  assign candidate_offset = window_offset(now_index[2])
                          + signed'({2'b0, event_bin})
                          - 6'(CENTRE_BIN);
  assign symbol_passes    = event_mag[MAG_BITS-1:3] >= now_threshold;

  // A 2-FSK preamble near the lower edge has its '1' tone on the channel
  // centre. A symbol whose best lane lies 3 bins or more from the centre
  // holds the DC estimate until a symbol below the threshold, so that
  // the search does not learn the tone. A front end's own DC shows on
  // the lanes near the centre and is still learned.
  assign from_centre      = (event_tone == 2'd2 ? 6'sd4 : -6'sd4) + candidate_offset;
  assign far_lane         = from_centre >= 6'sd3 || from_centre <= -6'sd3;
  assign first_window     = now_index < 3'd4;
  assign passed_so_far    = (now_index == 3'd0 || now_window_passed) && symbol_passes;
  assign round_taken      = (WINDOWS > 1 ? now_window_passed || lead_taken : passed_so_far) && !round_gap;
  assign chosen_end       = better ? symbol_end : now_best_end;
  assign chosen_offset    = better ? candidate_offset : now_best_offset;
  assign alignment_gap    = chosen_end - symbol_end - 3'd4;
  assign alignment_length = {1'b0, alignment_gap} + 4'd4;
  assign next_index       = now_index + 3'd1;

  // A symbol far below the threshold after the round's best symbol shows
  // that the best symbol's signal has ended, so the round is not taken
  // and the next one starts on what follows the gap.
  assign symbol_absent    = event_mag[MAG_BITS-1:3] < {2'b0, now_threshold[15:2]};
  assign round_gap        = !better && (now_gap_seen || symbol_absent);

  // With two windows a round is also taken when its first symbol and
  // the whole second window passed, if the best symbol lies there. The
  // windows do not share offsets, so the best offset gives the window.
  assign second_so_far    = (now_index == 3'd4 || now_second_passed) && symbol_passes;
  assign best_second      = better || signed'(now_best_offset) >= SECOND_LOWEST;
  assign lead_taken       = now_lead_passed && best_second && second_so_far;

  // Largest edge lanes of the round, this symbol included
  always_comb begin
    round_edge_low  = now_index == 3'd0 ? '0 : now_edge_low;
    round_edge_high = now_index == 3'd0 ? '0 : now_edge_high;
    if (event_edge_low > round_edge_low) begin
      round_edge_low = event_edge_low;
    end
    if (event_edge_high > round_edge_high) begin
      round_edge_high = event_edge_high;
    end
  end

  // Near one span edge, the other 2-FSK tone's lane at the opposite
  // edge lies about one bin from the true tone and can win the round.
  // A 2-FSK round taken at an edge moves to the other edge when that
  // edge's own lane was stronger.
  always_comb begin
    taken_offset = chosen_offset;
    if (!now_pair && chosen_offset == 6'(3) && round_edge_low > round_edge_high) begin
      taken_offset = 6'(-4);
    end else if (!now_pair && chosen_offset == 6'(-4) && round_edge_high > round_edge_low) begin
      taken_offset = 6'(3);
    end
  end

  // ==================================================================
  // SHR and frame length
  // ==================================================================

  logic [15:0] shifted;
  logic        sfd_uncoded;
  logic        sfd_coded;
  logic        alternating;
  logic        sync_expired;
  logic        equal_run;
  logic        shr_repeat;
  logic [1:0]  repeat_sum;
  logic [1:0]  repeat_kept;
  logic        repeat_limit;
  logic        sfd_guard;
  logic [2:0]  shr_bits;
  logic        straddle_armed;
  logic        timing_step;
  logic        timing_trim;
  logic signed [2:0] slope_sum;
  logic        slope_reached;
  logic signed [5:0] slope_target;
  logic        bin_step;
  logic        half_up_evidence;
  logic        half_down_evidence;
  logic [1:0]  half_up_base;
  logic [1:0]  half_down_base;
  logic        half_reached;
  logic signed [5:0] half_target;
  logic        half_step;
  logic [1:0]  symbol_bits;
  logic [15:0] counted_bits;
  logic        phr_done;
  logic        frame_done;
  logic        frame_abandoned;
  logic [15:0] outcome_total;
  logic        outcome_passed;
  logic [11:0] switch_sum;

  assign shifted      = {now_shift[14:0], event_hard0};
  assign sfd_uncoded  = shifted == SFD_UNCODED;
  assign sfd_coded    = shifted == SFD_CODED;
  assign alternating  = shifted[7:0] == 8'h55 || shifted[7:0] == 8'hAA;
  assign sync_expired = now_count == SYNC_LIMIT || (!now_matched && now_count >= EARLY_LIMIT);

  // SHR bits of a wrong acquisition repeat. Six equal bits in a row end
  // SYNC, and so does a second bit equal to its predecessor before the
  // first match, or a third since the last match after it. The first
  // bit after the acquisition has none. The count saturates at 3 and
  // starts again at each match.
  assign equal_run    = now_shr_bits == 3'(RUN_LENGTH - 1)
                     && (shifted[RUN_LENGTH-1:0] == '0 || shifted[RUN_LENGTH-1:0] == '1);
  assign shr_repeat   = now_shr_bits != 3'd0 && shifted[1] == shifted[0];
  assign repeat_sum   = shr_repeat && {now_gap_seen, now_repeated} != 2'd3 ? {now_gap_seen, now_repeated} + 2'd1
                                                                            : {now_gap_seen, now_repeated};
  assign repeat_kept  = alternating ? 2'd0 : repeat_sum;
  assign repeat_limit = repeat_sum >= (now_matched ? REPEAT_AFTER : REPEAT_BEFORE);

  // SFD guard. While the register's newest bits are the preamble's last
  // four and the first p bits of an SFD, 3 <= p <= 15, the repeat and
  // timeout exits wait, so that a channel acquired a few symbols before
  // the SFD still receives it.
  assign sfd_guard    = sfd_prefix(shifted);
  assign shr_bits     = now_shr_bits == 3'(RUN_LENGTH - 1) ? now_shr_bits : now_shr_bits + 3'd1;

  // Timing step. A window across two SHR symbols shows little contrast
  // between the SHR tones. Before the first match, two such symbols in
  // a row move the boundary by half a symbol, once per acquisition, and
  // SYNC starts again on the same offset.
  assign straddle_armed = !now_straddle_stepped && !now_matched;
  assign timing_step    = straddle_armed && event_straddle && now_straddle_prev;

  // Timing trim. A window that ends late holds the next symbol in its
  // second half, one that ends early the previous symbol in its first.
  // Until the SFD, two symbols in a row with one half below half the
  // other move the boundary by 2 eighths.
  assign timing_trim    = (event_late && now_trim_late) || (event_early && now_trim_early);

  // Bin step. The lanes one bin either side of the SHR tone show the
  // offset error; at a net count of three the channel is acquired again
  // one bin over, inside the span.
  assign slope_sum     = now_slope + (event_slope_up ? 3'sd1 : event_slope_down ? -3'sd1 : 3'sd0);
  assign slope_reached = slope_sum == SLOPE_LIMIT || slope_sum == -SLOPE_LIMIT;
  assign bin_step      = slope_reached && slope_target != signed'(now_sync_offset);

  always_comb begin
    if (slope_sum[2]) begin
      slope_target = signed'(now_sync_offset) == LOWEST_OFFSET ? LOWEST_OFFSET
                                                               : signed'(now_sync_offset) - 6'sd1;
    end else begin
      slope_target = signed'(now_sync_offset) == HIGHEST_OFFSET ? HIGHEST_OFFSET
                                                                : signed'(now_sync_offset) + 6'sd1;
    end
  end

  // Half-cycle step. The outer-tone search can lock half a cycle from a
  // 4-FSK preamble, whose SHR still decodes, or a few bins off. An SHR
  // 0 decided on t1 says the offset is too low, an SHR 1 decided on t2
  // that it is too high. At the third of one kind the offset moves 4
  // bins, or 2 where 4 would leave the span.
  assign half_up_evidence   = now_pair && !event_hard0 && event_decision == 2'd1;
  assign half_down_evidence = now_pair && event_hard0 && event_decision == 2'd2;
  assign half_up_base       = slope_reached ? 2'd0 : now_half_up;
  assign half_down_base     = slope_reached ? 2'd0 : now_half_down;
  assign half_reached       = (half_up_evidence && half_up_base == HALF_LIMIT - 2'd1)
                           || (half_down_evidence && half_down_base == HALF_LIMIT - 2'd1);
  assign half_step          = half_reached && half_target != signed'(now_sync_offset);

  always_comb begin
    if (half_up_evidence) begin
      if (signed'(now_sync_offset) <= -6'sd1) begin
        half_target = signed'(now_sync_offset) + 6'sd4;
      end else if (signed'(now_sync_offset) >= HIGHEST_OFFSET - 6'sd1) begin
        half_target = HIGHEST_OFFSET;
      end else begin
        half_target = signed'(now_sync_offset) + 6'sd2;
      end
    end else begin
      if (signed'(now_sync_offset) >= 6'sd0) begin
        half_target = signed'(now_sync_offset) - 6'sd4;
      end else if (signed'(now_sync_offset) <= LOWEST_OFFSET + 6'sd1) begin
        half_target = LOWEST_OFFSET;
      end else begin
        half_target = signed'(now_sync_offset) - 6'sd2;
      end
    end
  end

  assign symbol_bits  = now_pair ? 2'd2 : 2'd1;
  assign counted_bits = now_frame_bits + 16'(symbol_bits);

  // Before the outcome, frame_bits counts passed bits up. From the
  // outcome on it holds the bits still to come and counts down. The
  // limits are compared before the sum, which is too slow to decide on.
  assign phr_done        = now_frame_bits >= (now_coded ? 16'd32 : 16'd16) - 16'(symbol_bits);
  assign frame_done      = now_frame_bits <= 16'(symbol_bits);
  assign frame_abandoned = now_frame_bits >= (now_coded ? LONGEST_CODED : LONGEST_UNCODED)
                                           - 16'(symbol_bits);

  // An outcome's coding is that of its frame, so the total is formed
  // when the outcome is taken.
  assign outcome_total  = event_total;
  assign outcome_passed = outcome_total <= now_frame_bits;

  // eighths since a mode switch, including the symbol just completed
  assign switch_sum = now_switch_eighths + 12'(now_symbol_length);

  // ==================================================================
  // Next state of the event channel
  // ==================================================================

  logic [2:0]          next_state;
  logic [4:0]          next_count;
  logic [MAG_BITS-1:0] next_word;
  logic [5:0]          next_best_offset;
  logic [2:0]          next_best_end;
  logic [2:0]          next_end_position;
  logic [3:0]          next_symbol_length;
  logic                next_window_passed;
  logic                next_lead_passed;
  logic                next_second_passed;
  logic                next_gap_seen;
  logic                next_lead_in;
  logic                next_matched;
  logic                next_coded;
  logic                next_first;
  logic                next_end_known;
  logic                next_awaiting;
  logic                next_dropped;
  logic                next_switched;
  logic [1:0]          next_switch_entry;
  logic                next_switch_rsc;
  logic                next_switch_sfd;
  logic [11:0]         next_switch_eighths;
  logic [7:0]          next_edge_low;
  logic [7:0]          next_edge_high;
  logic [1:0]          next_half_down;
  logic [2:0]          next_slope;
  logic                next_straddle_prev;
  logic                next_straddle_stepped;
  logic                next_trim_late;
  logic                next_trim_early;
  logic                next_search_hold;

  logic                issue;
  logic [1:0]          issue_command;
  logic signed [5:0]   issue_offset;
  logic [3:0]          issue_length;
  logic                restart;
  logic                refuse;
  logic                frame_end;
  logic                send_bits;
  logic                send_end;
  logic                in_frame;
  logic                outcome_due;

  assign in_frame    = now_state == STATE_PHR || now_state == STATE_PSDU;
  assign outcome_due = in_frame && !now_end_known && (now_awaiting || now_coded);

  always_comb begin
    next_state          = now_state;
    next_count          = now_count;
    next_word           = now_word;
    next_best_offset    = now_best_offset;
    next_best_end       = now_best_end;
    next_end_position   = now_end_position;
    next_symbol_length  = now_symbol_length;
    next_window_passed  = now_window_passed;
    next_lead_passed    = now_lead_passed;
    next_second_passed  = now_second_passed;
    next_gap_seen      = now_gap_seen;
    next_lead_in        = now_lead_in;
    next_matched        = now_matched;
    next_coded          = now_coded;
    next_first          = now_first;
    next_end_known      = now_end_known;
    next_awaiting       = now_awaiting;
    next_dropped        = now_dropped;
    next_switched       = now_switched;
    next_switch_entry   = view.switch_entry;
    next_switch_rsc     = view.switch_rsc;
    next_switch_sfd     = now_switch_sfd;
    next_switch_eighths = now_switch_eighths;
    next_edge_low       = now_edge_low;
    next_edge_high      = now_edge_high;
    next_half_down      = now_half_down;
    next_slope          = now_slope;
    next_straddle_prev  = now_straddle_prev;
    next_straddle_stepped = now_straddle_stepped;
    next_trim_late      = now_trim_late;
    next_trim_early     = now_trim_early;
    next_search_hold    = now_search_hold;

    issue               = 1'b0;
    issue_command       = LOOP_TRACK;
    issue_offset        = 6'sd0;
    issue_length        = TRACK_LENGTH;
    restart             = 1'b0;
    refuse              = 1'b0;
    frame_end           = 1'b0;
    send_bits           = 1'b0;
    send_end            = 1'b0;

    // symbol
    if (symbol_event) begin
      issue             = 1'b1;
      next_end_position = symbol_end;

      case (now_state)
        STATE_SYNC: begin
          next_word          = {repeat_kept[0], half_up_base + 2'(half_up_evidence), shifted};
          next_gap_seen      = repeat_kept[1];
          next_best_end      = shr_bits;
          next_half_down     = half_down_base + 2'(half_down_evidence);
          next_slope         = slope_reached ? 3'd0 : slope_sum;
          next_straddle_prev = slope_reached ? 1'b0 : straddle_armed ? event_straddle : now_straddle_prev;
          next_trim_late     = !slope_reached && event_late;
          next_trim_early    = !slope_reached && event_early;
          if (sfd_uncoded || sfd_coded) begin
            next_state      = STATE_PHR;
            next_count      = '0;
            next_word       = '0;
            next_coded      = sfd_coded;
            next_gap_seen   = 1'b0;
            next_first      = 1'b1;
            next_end_known  = 1'b0;
            next_awaiting   = 1'b0;
            next_dropped    = 1'b0;
            next_switch_sfd = 1'b1;
          end else if (!symbol_passes) begin
            // A symbol below the acquisition threshold ends SYNC, so
            // that a channel held by a signal that has ended returns
            // to search even while the preamble pattern keeps matching.
            restart = 1'b1;
          end else if (timing_step) begin
            next_count            = '0;
            next_word             = '0;
            next_gap_seen         = 1'b0;
            next_matched          = 1'b0;
            next_best_end         = '0;
            next_half_down        = '0;
            next_slope            = '0;
            next_straddle_prev    = 1'b0;
            next_straddle_stepped = 1'b1;
            next_trim_late        = 1'b0;
            next_trim_early       = 1'b0;
            issue_command         = LOOP_ACQUIRE;
            issue_offset          = now_sync_offset;
            issue_length          = STEP_LENGTH;
          end else if (timing_trim) begin
            // As a bin step, on the same offset
            next_word          = {now_repeated, 2'd0, shifted};
            next_gap_seen      = now_gap_seen;
            next_half_down     = '0;
            next_slope         = '0;
            next_straddle_prev = 1'b0;
            next_trim_late     = 1'b0;
            next_trim_early    = 1'b0;
            issue_command      = LOOP_ACQUIRE;
            issue_offset       = now_sync_offset;
            issue_length       = event_late ? TRACK_LENGTH - TRIM_MOVE : TRACK_LENGTH + TRIM_MOVE;
          end else if (bin_step) begin
            // The register, the counts and the match flag are kept, and
            // the exits below wait for the next symbol.
            next_word        = {now_repeated, 2'd0, shifted};
            next_gap_seen    = now_gap_seen;
            next_half_down   = '0;
            next_best_offset = slope_target;
            issue_command    = LOOP_ACQUIRE;
            issue_offset     = slope_target;
          end else if (equal_run || (repeat_limit && !sfd_guard)) begin
            restart = 1'b1;
          end else begin
            if (alternating) begin
              next_count   = '0;
              next_matched = 1'b1;
            end else if (sync_expired && !sfd_guard) begin
              restart = 1'b1;
            end else if (now_count != SYNC_LIMIT) begin
              next_count = now_count + 5'd1;
            end

            // The register, the counts and the match flag are kept.
            if (half_reached && !restart) begin
              next_word          = {repeat_kept[0], 2'd0, shifted};
              next_half_down     = '0;
              next_slope         = '0;
              next_straddle_prev = 1'b0;
              next_trim_late     = 1'b0;
              next_trim_early    = 1'b0;
              if (half_step) begin
                next_best_offset = half_target;
                issue_command    = LOOP_ACQUIRE;
                issue_offset     = half_target;
              end
            end
          end
        end

        STATE_PHR, STATE_PSDU: begin
          send_bits  = 1'b1;
          next_first = 1'b0;
          if (now_end_known && frame_done) begin
            frame_end = 1'b1;
          end else if (now_end_known) begin
            next_word = MAG_BITS'(now_frame_bits - 16'(symbol_bits));
          end else if (frame_abandoned) begin
            frame_end = 1'b1;
          end else begin
            next_word = MAG_BITS'(counted_bits);
            if (now_state == STATE_PHR && phr_done && !now_coded) begin
              // The PHR outcome decides this symbol's command.
              issue         = 1'b0;
              next_awaiting = 1'b1;
              next_count    = '0;
            end else if (phr_done) begin
              next_state = STATE_PSDU;
            end
          end
        end

        default: begin
          if (now_lead_in) begin
            restart = 1'b1;
          end else begin
            if (!symbol_passes) begin
              next_search_hold = 1'b0;
            end else if (!now_pair && event_rank != '0 && far_lane) begin
              next_search_hold = 1'b1;
            end
            next_window_passed = first_window ? passed_so_far : now_window_passed;
            next_gap_seen      = round_gap;
            next_edge_low      = round_edge_low;
            next_edge_high     = round_edge_high;
            if (WINDOWS > 1 && now_index == 3'd0) begin
              next_lead_passed = symbol_passes;
            end
            if (WINDOWS > 1 && !first_window) begin
              next_second_passed = second_so_far;
            end
            if (better) begin
              next_word        = event_rank;
              next_best_offset = candidate_offset;
              next_best_end    = symbol_end;
            end
            if (now_index != 3'(ROUND - 1)) begin
              next_count    = 5'(next_index);
              issue_command = LOOP_SEARCH;
              issue_offset  = window_offset(next_index[2]);
              issue_length  = search_length(next_index);
            end else if (round_taken) begin
              next_state       = STATE_SYNC;
              next_count       = '0;
              next_word        = '0;
              next_gap_seen    = 1'b0;
              next_matched     = 1'b0;
              next_best_offset = taken_offset;
              next_best_end    = '0;
              next_half_down   = '0;
              next_slope       = '0;
              next_straddle_prev    = 1'b0;
              next_straddle_stepped = 1'b0;
              next_trim_late        = 1'b0;
              next_trim_early       = 1'b0;
              issue_command    = LOOP_ACQUIRE;
              issue_offset     = taken_offset;
              issue_length     = alignment_length;
            end else begin
              restart        = 1'b1;
            end
          end
        end
      endcase

      // switched setting without an SFD
      if (now_switched && !now_switch_sfd) begin
        next_switch_eighths = switch_sum;
        if (switch_sum[11]) begin
          send_bits = 1'b0;
          frame_end = 1'b1;
        end
      end
    end

    // PHR outcome
    if (outcome_event && outcome_due) begin
      issue         = now_awaiting;
      next_awaiting = 1'b0;
      case (event_status)
        PHR_ACCEPTED, PHR_DROPPED: begin
          send_end     = now_coded;
          next_dropped = event_status == PHR_DROPPED;
          if (outcome_passed) begin
            frame_end = 1'b1;
          end else begin
            next_state     = STATE_PSDU;
            next_end_known = 1'b1;
            next_word      = MAG_BITS'(outcome_total - now_frame_bits);
          end
        end

        PHR_BAD: begin
          frame_end = 1'b1;
        end

        default: begin
          restart             = 1'b1;
          next_switched       = 1'b1;
          next_switch_entry   = event_switch_entry;
          next_switch_rsc     = event_switch_rsc;
          next_switch_sfd     = 1'b0;
          next_switch_eighths = '0;
        end
      endcase
    end

    // PHR never answered
    if (expiry_event && now_awaiting && now_count == ANSWER_WAIT) begin
      issue         = 1'b1;
      next_awaiting = 1'b0;
      next_state    = STATE_PSDU;
    end

    // No bit goes to a back end in reset. The frame in progress, or the
    // one whose SFD was just found, is refused and counted as dropped.
    // A frame that was in progress during a reset pulse ends at its
    // channel's next symbol or expiry, however short the pulse.
    if (reset_held && !now_reset) begin
      if (symbol_event && (in_frame || (now_state == STATE_SYNC && (sfd_uncoded || sfd_coded)))) begin
        refuse = 1'b1;
      end
      if (expiry_event && now_awaiting && now_count == ANSWER_WAIT) begin
        refuse = 1'b1;
      end
    end

    if (refuse) begin
      issue     = 1'b1;
      send_bits = 1'b0;
      frame_end = 1'b1;
    end

    if (frame_end) begin
      restart       = 1'b1;
      next_switched = 1'b0;
    end

    // An outcome that ends a coded frame comes between symbols, so the
    // channel's next symbol is let pass before the round starts.
    if (restart && !symbol_event && !now_awaiting) begin
      next_state   = STATE_SEARCH;
      next_count   = '0;
      next_lead_in = 1'b1;
    end else if (restart) begin
      next_state    = STATE_SEARCH;
      next_count    = '0;
      next_lead_in  = 1'b0;
      next_awaiting = 1'b0;
      issue_command = LOOP_SEARCH;
      issue_offset  = window_offset(1'b0);
      issue_length  = search_length(3'd0);
    end

    if (issue) begin
      next_symbol_length = issue_length;
    end

    // The search hold ends with the search
    if (issue && issue_command != LOOP_SEARCH) begin
      next_search_hold = 1'b0;
    end

    if (now_reset) begin
      issue     = 1'b0;
      send_bits = 1'b0;
      send_end  = 1'b0;
    end
  end

  always_comb begin
    next_view.state          = next_state;
    next_view.count          = next_count;
    next_view.word           = next_word;
    next_view.best_offset    = next_best_offset;
    next_view.best_end       = next_best_end;
    next_view.end_position   = next_end_position;
    next_view.symbol_length  = next_symbol_length;
    next_view.window_passed  = next_window_passed;
    next_view.lead_passed    = next_lead_passed;
    next_view.second_passed  = next_second_passed;
    next_view.gap_seen      = next_gap_seen;
    next_view.lead_in        = next_lead_in;
    next_view.matched        = next_matched;
    next_view.coded          = next_coded;
    next_view.first          = next_first;
    next_view.end_known      = next_end_known;
    next_view.awaiting       = next_awaiting;
    next_view.dropped        = next_dropped;
    next_view.switched       = next_switched;
    next_view.switch_entry   = next_switch_entry;
    next_view.switch_rsc     = next_switch_rsc;
    next_view.switch_sfd     = next_switch_sfd;
    next_view.switch_eighths = next_switch_eighths;
    next_view.edge_low       = next_edge_low;
    next_view.edge_high      = next_edge_high;
    next_view.half_down      = next_half_down;
    next_view.slope          = next_slope;
    next_view.straddle_prev  = next_straddle_prev;
    next_view.straddle_stepped = next_straddle_stepped;
    next_view.trim_late      = next_trim_late;
    next_view.trim_early     = next_trim_early;
    next_view.search_hold    = next_search_hold;
  end

  // ==================================================================
  // Channel registers
  // ==================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic                clk;
    logic                write;
    logic [2:0]          held_state;
    logic [4:0]          held_count;
    logic [MAG_BITS-1:0] held_word;
    logic [5:0]          held_best_offset;
    logic [2:0]          held_best_end;
    logic [2:0]          held_end_position;
    logic [3:0]          held_symbol_length;
    logic                held_window_passed;
    logic                held_lead_passed;
    logic                held_second_passed;
    logic                held_gap_seen;
    logic                held_lead_in;
    logic                held_matched;
    logic                held_coded;
    logic                held_first;
    logic                held_end_known;
    logic                held_awaiting;
    logic                held_dropped;
    logic                held_switched;
    logic [1:0]          held_switch_entry;
    logic                held_switch_rsc;
    logic                held_switch_sfd;
    logic [11:0]         held_switch_eighths;
    logic [7:0]          held_edge_low;
    logic [7:0]          held_edge_high;
    logic [1:0]          held_half_down;
    logic [2:0]          held_slope;
    logic                held_straddle_prev;
    logic                held_straddle_stepped;
    logic                held_trim_late;
    logic                held_trim_early;
    logic                held_search_hold;

    assign clk   = (c % 2 == 0) ? clk_a : clk_b;
    assign write = event_valid && event_channel == c;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_state          <= STATE_RESET;
        held_count          <= '0;
        held_end_position   <= '0;
        held_symbol_length  <= SEARCH_LENGTH;
        held_gap_seen      <= 1'b0;
        held_lead_in        <= 1'b0;
        held_coded          <= 1'b0;
        held_first          <= 1'b0;
        held_end_known      <= 1'b0;
        held_awaiting       <= 1'b0;
        held_dropped        <= 1'b0;
        held_switched       <= 1'b0;
        held_switch_entry   <= '0;
        held_switch_rsc     <= 1'b0;
        held_switch_sfd     <= 1'b0;
        held_switch_eighths <= '0;
        held_search_hold    <= 1'b0;
      end else if (channel_reset[c]) begin
        held_state          <= STATE_RESET;
        held_count          <= '0;
        held_end_position   <= '0;
        held_symbol_length  <= SEARCH_LENGTH;
        held_gap_seen      <= 1'b0;
        held_lead_in        <= 1'b0;
        held_coded          <= 1'b0;
        held_first          <= 1'b0;
        held_end_known      <= 1'b0;
        held_awaiting       <= 1'b0;
        held_dropped        <= 1'b0;
        held_switched       <= 1'b0;
        held_switch_entry   <= '0;
        held_switch_rsc     <= 1'b0;
        held_switch_sfd     <= 1'b0;
        held_switch_eighths <= '0;
        held_search_hold    <= 1'b0;
      end else if (write) begin
        held_state          <= next_state;
        held_count          <= next_count;
        held_end_position   <= next_end_position;
        held_symbol_length  <= next_symbol_length;
        held_gap_seen      <= next_gap_seen;
        held_lead_in        <= next_lead_in;
        held_coded          <= next_coded;
        held_first          <= next_first;
        held_end_known      <= next_end_known;
        held_awaiting       <= next_awaiting;
        held_dropped        <= next_dropped;
        held_switched       <= next_switched;
        held_switch_entry   <= next_switch_entry;
        held_switch_rsc     <= next_switch_rsc;
        held_switch_sfd     <= next_switch_sfd;
        held_switch_eighths <= next_switch_eighths;
        held_search_hold    <= next_search_hold;
      end else begin
        if (held_state == STATE_RESET) begin
          held_state <= STATE_SEARCH;
        end
        if (held_awaiting && held_count != ANSWER_WAIT) begin
          held_count <= held_count + 5'd1;
        end
      end
    end

    // written before use in every state, so no reset
    always_ff @(posedge clk) begin
      if (write) begin
        held_word          <= next_word;
        held_best_offset   <= next_best_offset;
        held_best_end      <= next_best_end;
        held_window_passed <= next_window_passed;
        held_lead_passed   <= next_lead_passed;
        held_second_passed <= next_second_passed;
        held_matched       <= next_matched;
        held_edge_low      <= next_edge_low;
        held_edge_high     <= next_edge_high;
        held_half_down     <= next_half_down;
        held_slope         <= next_slope;
        held_straddle_prev <= next_straddle_prev;
        held_straddle_stepped <= next_straddle_stepped;
        held_trim_late     <= next_trim_late;
        held_trim_early    <= next_trim_early;
      end
    end

    assign state[c]          = held_state;
    assign count[c]          = held_count;
    assign word[c]           = held_word;
    assign best_offset[c]    = held_best_offset;
    assign best_end[c]       = held_best_end;
    assign end_position[c]   = held_end_position;
    assign symbol_length[c]  = held_symbol_length;
    assign window_passed[c]  = held_window_passed;
    assign lead_passed[c]    = held_lead_passed;
    assign second_passed[c]  = held_second_passed;
    assign gap_seen[c]      = held_gap_seen;
    assign lead_in[c]        = held_lead_in;
    assign matched[c]        = held_matched;
    assign coded[c]          = held_coded;
    assign first[c]          = held_first;
    assign end_known[c]      = held_end_known;
    assign awaiting[c]       = held_awaiting;
    assign dropped[c]        = held_dropped;
    assign switched[c]       = held_switched;
    assign switch_entry[c]   = held_switch_entry;
    assign switch_rsc[c]     = held_switch_rsc;
    assign switch_sfd[c]     = held_switch_sfd;
    assign switch_eighths[c] = held_switch_eighths;
    assign edge_low[c]       = held_edge_low;
    assign edge_high[c]      = held_edge_high;
    assign half_down[c]      = held_half_down;
    assign slope[c]          = held_slope;
    assign straddle_prev[c]  = held_straddle_prev;
    assign straddle_stepped[c] = held_straddle_stepped;
    assign trim_late[c]      = held_trim_late;
    assign trim_early[c]     = held_trim_early;
    assign search_hold[c]    = held_search_hold;
  end

  // ==================================================================
  // Loop command
  // ==================================================================

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= issue;
    end
  end

  // Refused frames are counted by the back end, once, so not a frame
  // whose PHR already found no room
  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      refused_valid <= 1'b0;
    end else begin
      refused_valid <= refuse && !(in_frame && now_dropped);
    end
  end

  always_ff @(posedge clk_b) begin
    if (refuse) begin
      refused_channel <= event_channel;
    end
  end

  always_ff @(posedge clk_b) begin
    if (issue) begin
      command_channel <= event_channel;
      command         <= issue_command;
      command_offset  <= issue_offset;
      command_length  <= issue_length;
      command_hold    <= issue_command == LOOP_SEARCH ? next_search_hold
                                                      : signed'(next_best_offset) <= HOLD_OFFSET;
    end
  end

  // ==================================================================
  // Bits to the back end and the deinterleaver
  // ==================================================================

  // A 4-FSK symbol's second bit follows one cycle later. Symbols are
  // at least 8 cycles apart, so it never meets the next symbol's bits.
  logic                 second_waiting;
  logic                 second_coded;
  logic [2:0]           second_channel;
  logic                 second_hard;
  logic [SOFT_BITS-1:0] second_soft;
  logic                 second_rsc;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid      <= 1'b0;
      code_valid     <= 1'b0;
      second_waiting <= 1'b0;
      code_end_valid <= 1'b0;
    end else begin
      bit_valid      <= (send_bits && !now_coded) || (second_waiting && !second_coded);
      code_valid     <= (send_bits && now_coded) || (second_waiting && second_coded);
      second_waiting <= send_bits && now_pair;
      code_end_valid <= send_end;
    end
  end

  always_ff @(posedge clk_b) begin
    if (send_bits) begin
      bit_channel      <= event_channel;
      bit_value        <= event_hard0;
      bit_first        <= now_first;
      code_channel     <= event_channel;
      code_soft        <= event_soft0;
      code_first       <= now_first;
      code_interleaved <= now_rsc;
      second_coded     <= now_coded;
      second_channel   <= event_channel;
      second_hard      <= event_hard1;
      second_soft      <= event_soft1;
      second_rsc       <= now_rsc;
    end else if (second_waiting) begin
      bit_channel      <= second_channel;
      bit_value        <= second_hard;
      bit_first        <= 1'b0;
      code_channel     <= second_channel;
      code_soft        <= second_soft;
      code_first       <= 1'b0;
      code_interleaved <= second_rsc;
    end
  end

  always_ff @(posedge clk_b) begin
    if (send_end) begin
      code_end_channel <= event_channel;
      code_end_count   <= outcome_total;
    end
  end

  // ==================================================================
  // Checks
  // ==================================================================

  second_bit_free : assert property (@(posedge clk_b) disable iff (!rst_n)
    !send_bits || !second_waiting);

  outcome_coding : assert property (@(posedge clk_a) disable iff (!rst_n)
    !(outcome_event && outcome_due && !now_reset && event_status != PHR_SWITCH)
    || event_coded == now_coded);

  // the front end holds the channel until its command is sent
  no_symbol_while_waiting : assert property (@(posedge clk_a) disable iff (!rst_n)
    !symbol_event || now_reset || !now_awaiting);

endmodule
