// ------------------------------------------------------------------
// frame_control_tb.sv    Frame control directed cases
// ------------------------------------------------------------------

`timescale 1ns/1ps

module frame_control_tb;
  import oneonta_pkg::*;

  localparam int ROUND     = 4 * WINDOWS;
  localparam int THRESHOLD = 100;
  localparam int LOW       = 8 * THRESHOLD - 1;
  localparam int HIGH      = 8 * THRESHOLD;
  localparam int GAP_LEVEL = 8 * (THRESHOLD >>> 2);
  localparam int START     = WINDOWS > 1 ? 8 : 6;

  // channels of the SYNC step cases
  localparam int TWO_FSK   = 1;
  localparam int FOUR_FSK  = 5;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic [CHANNELS-1:0]                channel_reset;
  logic                               backend_reset;
  logic [CHANNELS-1:0][STEP_BITS-1:0] config_step;
  logic [CHANNELS-1:0]                config_four_fsk;
  logic [CHANNELS-1:0]                config_fec_rsc;
  logic [CHANNELS-1:0][15:0]          config_threshold;
  logic [3:0][STEP_BITS-1:0]          mode_table_step;
  logic [3:0]                         mode_table_four_fsk;
  logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step;
  logic [CHANNELS-1:0]                channel_four_fsk;
  logic [CHANNELS-1:0]                channel_data_mode;
  logic [CHANNELS-1:0][2:0]           channel_state;
  logic [CHANNELS-1:0]                channel_switched;
  logic [CHANNELS-1:0]                channel_search;
  logic [CHANNELS-1:0]                channel_window;
  logic                               det_valid;
  logic [2:0]                         det_channel;
  logic [1:0]                         det_best_tone;
  logic [3:0]                         det_best_bin;
  logic [MAG_BITS-1:0]                det_best_mag;
  logic [MAG_BITS-1:0]                det_best_rank;
  logic [1:0]                         det_decision;
  logic [SOFT_BITS-1:0]               det_soft0;
  logic [SOFT_BITS-1:0]               det_soft1;
  logic                               det_hard0;
  logic                               det_hard1;
  logic [7:0]                         det_edge_low;
  logic [7:0]                         det_edge_high;
  logic                               det_straddle;
  logic                               det_slope_up;
  logic                               det_slope_down;
  logic                               det_late;
  logic                               det_early;
  logic                               command_valid;
  logic [2:0]                         command_channel;
  logic [1:0]                         command;
  logic signed [5:0]                  command_offset;
  logic [3:0]                         command_length;
  logic                               command_hold;
  logic                               bit_valid;
  logic [2:0]                         bit_channel;
  logic                               bit_value;
  logic                               bit_first;
  logic                               code_valid;
  logic [2:0]                         code_channel;
  logic [SOFT_BITS-1:0]               code_soft;
  logic                               code_first;
  logic                               code_interleaved;
  logic                               code_end_valid;
  logic [2:0]                         code_end_channel;
  logic [15:0]                        code_end_count;
  logic                               phr_valid;
  logic [2:0]                         phr_channel;
  logic [1:0]                         phr_status;
  logic [10:0]                        phr_length;
  logic                               phr_coded;
  logic [1:0]                         phr_switch_entry;
  logic                               phr_switch_rsc;
  logic                               refused_valid;
  logic [2:0]                         refused_channel;

  frame_control dut (
    .clk_a              (clk),
    .clk_b              (clk),
    .rst_n              (rst_n),
    .channel_reset      (channel_reset),
    .backend_reset      (backend_reset),
    .config_step        (config_step),
    .config_four_fsk    (config_four_fsk),
    .config_fec_rsc     (config_fec_rsc),
    .config_threshold   (config_threshold),
    .mode_table_step    (mode_table_step),
    .mode_table_four_fsk(mode_table_four_fsk),
    .channel_step       (channel_step),
    .channel_four_fsk   (channel_four_fsk),
    .channel_data_mode  (channel_data_mode),
    .channel_state      (channel_state),
    .channel_switched   (channel_switched),
    .channel_search     (channel_search),
    .channel_window     (channel_window),
    .det_valid          (det_valid),
    .det_channel        (det_channel),
    .det_best_tone      (det_best_tone),
    .det_best_bin       (det_best_bin),
    .det_best_mag       (det_best_mag),
    .det_best_rank      (det_best_rank),
    .det_decision       (det_decision),
    .det_soft0          (det_soft0),
    .det_soft1          (det_soft1),
    .det_hard0          (det_hard0),
    .det_hard1          (det_hard1),
    .det_edge_low       (det_edge_low),
    .det_edge_high      (det_edge_high),
    .det_straddle       (det_straddle),
    .det_slope_up       (det_slope_up),
    .det_slope_down     (det_slope_down),
    .det_late           (det_late),
    .det_early          (det_early),
    .command_valid      (command_valid),
    .command_channel    (command_channel),
    .command            (command),
    .command_offset     (command_offset),
    .command_length     (command_length),
    .command_hold       (command_hold),
    .bit_valid          (bit_valid),
    .bit_channel        (bit_channel),
    .bit_value          (bit_value),
    .bit_first          (bit_first),
    .code_valid         (code_valid),
    .code_channel       (code_channel),
    .code_soft          (code_soft),
    .code_first         (code_first),
    .code_interleaved   (code_interleaved),
    .code_end_valid     (code_end_valid),
    .code_end_channel   (code_end_channel),
    .code_end_count     (code_end_count),
    .phr_valid          (phr_valid),
    .phr_channel        (phr_channel),
    .phr_status         (phr_status),
    .phr_length         (phr_length),
    .phr_coded          (phr_coded),
    .phr_switch_entry   (phr_switch_entry),
    .phr_switch_rsc     (phr_switch_rsc),
    .refused_valid      (refused_valid),
    .refused_channel    (refused_channel)
  );

  int cycle  = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==================================================================
  // Output capture
  // ==================================================================

  typedef struct {
    int cycle;
    int ch;
    int order;
    int offset;
    int length;
    int step;
    int hold;
  } order_t;

  typedef struct {
    int cycle;
    int ch;
    int coded;
    int value;
    int first;
    int interleaved;
  } bit_t;

  order_t orders[$];
  bit_t   bits[$];
  int     end_channels[$];
  int     end_counts[$];
  int     refused = 0;

  always @(negedge clk) begin
    if (command_valid) begin
      orders.push_back('{cycle, int'(command_channel), int'(command), int'(command_offset),
                         int'(command_length), int'(channel_step[command_channel]),
                         int'(command_hold)});
    end
    if (bit_valid) begin
      bits.push_back('{cycle, int'(bit_channel), 0, int'(bit_value), int'(bit_first), 0});
    end
    if (code_valid) begin
      bits.push_back('{cycle, int'(code_channel), 1, int'(signed'(code_soft)), int'(code_first),
                       int'(code_interleaved)});
    end
    if (bit_valid && code_valid) begin
      $error("bit and code bit together at cycle %0d", cycle);
      errors++;
    end
    if (code_end_valid) begin
      end_channels.push_back(int'(code_end_channel));
      end_counts.push_back(int'(code_end_count));
    end
    if (refused_valid) begin
      refused++;
    end
  end

  // ==================================================================
  // Helpers
  // ==================================================================

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      $error("cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  function automatic int window_offset(input int window);
    if (OFFSET_BINS >= 8) begin
      return 0;
    end
    return -4 + window * OFFSET_BINS + CENTRE_BIN;
  endfunction

  function automatic int search_length(input int index);
    return index % 4 == 0 ? START : 6;
  endfunction

  // search window that holds the bin of an offset
  function automatic bit window_holds(input int window, input int offset);
    int bin;
    bin = offset - window_offset(window) + CENTRE_BIN;
    return bin >= 0 && bin < OFFSET_BINS;
  endfunction

  // SHR tone of a hard bit, t3 or t0 in 4-FSK, t2 or t1 in 2-FSK
  function automatic int shr_tone(input int ch, input int hard);
    if (channel_four_fsk[ch]) begin
      return hard != 0 ? 3 : 0;
    end
    return hard != 0 ? 2 : 1;
  endfunction

  // end positions in eighths, from the lengths commanded
  int length_now [CHANNELS];
  int end_now    [CHANNELS];

  order_t last_order;
  int     last_end;

  // offset of each channel's last ACQUIRE command, and the hold flags seen
  int acquired [CHANNELS];
  int holds    [3][2];

  // Search hold of each channel. The first symbol after a coded frame
  // ended between symbols (lead_in) only restarts the round, so it
  // leaves the hold as it is.
  bit search_hold [CHANNELS];
  bit lead_in     [CHANNELS];

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_reset[c]) begin
        search_hold[c] = 1'b0;
        lead_in[c]     = 1'b0;
      end
    end
  end

  // rank of the next symbol, or -1 for its M*
  int next_rank = -1;

  // bits of the frame so far, to know the uncoded PHR's last symbol
  int frame_bits  [CHANNELS];
  int frame_coded [CHANNELS];
  bit deferred    [CHANNELS];

  task automatic take_order(input int ch, input int sent, input string what);
    int found;
    bit want_hold;
    found = 0;
    foreach (orders[i]) begin
      if (orders[i].ch == ch) begin
        found++;
      end
    end
    check(found == 1, $sformatf("channel %0d %s gave %0d commands", ch, what, found));
    last_order = '{0, 0, -1, 0, 0, 0, 0};
    for (int i = 0; i < orders.size(); i++) begin
      if (orders[i].ch == ch) begin
        last_order = orders[i];
        orders.delete(i);
        break;
      end
    end
    check(last_order.cycle - sent < 6, $sformatf("command %0d cycles late", last_order.cycle - sent));
    length_now[ch] = last_order.length;

    // DC hold, from the search hold in search and near the lower span
    // edge in tracking
    if (last_order.order >= 0) begin
      if (last_order.order == LOOP_ACQUIRE) begin
        acquired[ch] = last_order.offset;
      end
      if (last_order.order == LOOP_SEARCH) begin
        want_hold = search_hold[ch];
      end else begin
        want_hold       = acquired[ch] <= -3;
        search_hold[ch] = 1'b0;
      end
      check(last_order.hold == int'(want_hold),
            $sformatf("channel %0d %s: command %0d hold %0d, want %0d (last ACQUIRE offset %0d)",
                      ch, what, last_order.order, last_order.hold, want_hold, acquired[ch]));
      holds[last_order.order][last_order.hold != 0]++;
    end
  endtask

  // best lane of a search symbol, in bins from the channel centre
  function automatic int lane_from_centre(input int tone, input int window, input int bin);
    return 4 * (2 * tone - 3) + window_offset(window) + bin - CENTRE_BIN;
  endfunction

  // One detector output, then the single command it must produce. The
  // decision is the SHR tone of hard0 unless given, and a slope of +1
  // or -1 sets det_slope_up or det_slope_down. The best tone is random
  // unless given, t1 or t2 in 2-FSK.
  task automatic symbol(input int ch, input int bin, input int mag, input int hard0,
                        input int hard1, input int soft0, input int soft1,
                        input int decision = -1, input bit straddle = 1'b0, input int slope = 0,
                        input int edge_low = 0, input int edge_high = 0,
                        input bit late = 1'b0, input bit early = 1'b0, input int tone = -1);
    int sent;
    int found;
    int pair;
    int rank;
    bit wait_outcome;
    @(negedge clk);
    pair         = channel_four_fsk[ch] ? 2 : 1;
    wait_outcome = channel_state[ch] == STATE_PHR && frame_coded[ch] == 0
                   && frame_bits[ch] + pair >= 16;
    if (channel_data_mode[ch]) begin
      frame_bits[ch] += pair;
    end
    if (tone < 0) begin
      tone = channel_four_fsk[ch] ? $urandom_range(0, 3) : $urandom_range(1, 2);
    end
    rank = next_rank < 0 ? mag : next_rank;

    // search hold
    if (channel_state[ch] == STATE_SEARCH) begin
      if (lead_in[ch]) begin
        lead_in[ch] = 1'b0;
      end else if ((mag >>> 3) < THRESHOLD) begin
        search_hold[ch] = 1'b0;
      end else if (!channel_four_fsk[ch] && rank != 0) begin
        if (lane_from_centre(tone, int'(channel_window[ch]), bin) >= 3
            || lane_from_centre(tone, int'(channel_window[ch]), bin) <= -3) begin
          search_hold[ch] = 1'b1;
        end
      end
    end

    sent          = cycle;
    det_valid     <= 1'b1;
    det_channel   <= 3'(ch);
    det_best_tone <= 2'(tone);
    det_best_bin  <= 4'(bin);
    det_best_mag  <= MAG_BITS'(mag);
    det_best_rank <= MAG_BITS'(rank);
    det_hard0     <= 1'(hard0);
    det_hard1     <= 1'(hard1);
    det_soft0     <= SOFT_BITS'(soft0);
    det_soft1     <= SOFT_BITS'(soft1);
    det_decision  <= 2'(decision < 0 ? shr_tone(ch, hard0) : decision);
    det_straddle  <= straddle;
    det_slope_up  <= slope > 0;
    det_slope_down <= slope < 0;
    det_late      <= late;
    det_early     <= early;
    det_edge_low  <= 8'(edge_low);
    det_edge_high <= 8'(edge_high);
    @(negedge clk);
    det_valid <= 1'b0;
    repeat (8) @(negedge clk);

    end_now[ch] = (end_now[ch] + length_now[ch]) % 8;
    last_end    = end_now[ch];
    if (wait_outcome) begin
      found = 0;
      foreach (orders[i]) begin
        if (orders[i].ch == ch) begin
          found++;
        end
      end
      check(found == 0, "the PHR's last symbol waits for the outcome");
      deferred[ch] = 1'b1;
    end else begin
      take_order(ch, sent, "symbol");
    end
  endtask

  task automatic expect_order(input int order, input int offset, input int length,
                              input string what);
    check(last_order.order == order && last_order.offset == offset
          && last_order.length == length,
          $sformatf("%s: command %0d offset %0d length %0d, want %0d %0d %0d", what,
                    last_order.order, last_order.offset, last_order.length,
                    order, offset, length));
  endtask

  task automatic expect_state(input int ch, input int state, input string what);
    check(int'(channel_state[ch]) == state,
          $sformatf("%s: channel %0d state %0d, want %0d", what, ch, channel_state[ch], state));
  endtask

  task automatic outcome(input int ch, input int status, input int length, input int coded,
                         input int entry, input int rsc);
    bit in_frame;
    @(negedge clk);
    in_frame         = channel_state[ch] == STATE_PHR || channel_state[ch] == STATE_PSDU;
    phr_valid        <= 1'b1;
    phr_channel      <= 3'(ch);
    phr_status       <= 2'(status);
    phr_length       <= 11'(length);
    phr_coded        <= 1'(coded);
    phr_switch_entry <= 2'(entry);
    phr_switch_rsc   <= 1'(rsc);
    @(negedge clk);
    phr_valid <= 1'b0;
    repeat (4) @(negedge clk);
    if (deferred[ch]) begin
      take_order(ch, cycle - 6, "outcome");
      deferred[ch] = 1'b0;
    end else if (in_frame && channel_state[ch] == STATE_SEARCH) begin
      lead_in[ch] = 1'b1;
    end
  endtask

  // ==================================================================
  // SYNC rules
  // ==================================================================

  localparam int RULE_TRACK   = 0;
  localparam int RULE_SFD     = 1;
  localparam int RULE_WEAK    = 2;
  localparam int RULE_TIMING  = 3;
  localparam int RULE_BIN     = 4;
  localparam int RULE_RUN     = 5;
  localparam int RULE_REPEAT  = 6;
  localparam int RULE_TIMEOUT = 7;
  localparam int RULE_HALF    = 8;
  localparam int RULE_TRIM    = 9;

  typedef struct {
    int order;
    int offset;
    int length;
    int state;
    int rule;
  } expected_t;

  // Reference state of each channel in SYNC, with the evidence counts
  // of rules 2, 3 and 7 and the side of the last symbol for the trim
  // (-1 late, +1 early)
  int shr_register     [CHANNELS];
  int shr_taken        [CHANNELS];
  int shr_timeout      [CHANNELS];
  bit shr_matched      [CHANNELS];
  int shr_repeats      [CHANNELS];
  int shr_offset       [CHANNELS];
  int straddles        [CHANNELS];
  bit straddle_stepped [CHANNELS];
  int slope_count      [CHANNELS];
  int half_up          [CHANNELS];
  int half_down        [CHANNELS];
  int trim_side        [CHANNELS];
  int rules_seen       [10];
  int edge_moves = 0;

  function automatic void evidence_clear(input int ch);
    straddles[ch]   = 0;
    slope_count[ch] = 0;
    half_up[ch]     = 0;
    half_down[ch]   = 0;
    trim_side[ch]   = 0;
  endfunction

  // An acquisition or a timing step starts the SHR afresh.
  function automatic void sync_start(input int ch, input int offset);
    shr_register[ch] = 0;
    shr_taken[ch]    = 0;
    shr_timeout[ch]  = 0;
    shr_matched[ch]  = 1'b0;
    shr_repeats[ch]  = 0;
    shr_offset[ch]   = offset;
    evidence_clear(ch);
  endfunction

  // SFD guard, the preamble's last four bits (1 0 1 0) and then the
  // first p bits of an SFD (3 to 15), the newest 16 of them where the
  // register is too short
  function automatic bit sfd_prefix(input int register);
    int width;
    int want;
    for (int p = 3; p <= 15; p++) begin
      width = p + 4 > 16 ? 16 : p + 4;
      for (int s = 0; s < 2; s++) begin
        want = ('b1010 << p) | int'((s == 0 ? SFD_UNCODED : SFD_CODED) >> (16 - p));
        if (((register ^ want) & ((1 << width) - 1)) == 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic expected_t sync_leave(input int rule);
    expected_t result;
    result = '{LOOP_SEARCH, window_offset(0), START, STATE_SEARCH, rule};
    return result;
  endfunction

  // Expected command of one SYNC symbol. An SFD match comes first, then
  // rules 1 to 7 in order, and the first that leaves SYNC or steps ends
  // the symbol.
  function automatic expected_t sync_rules(input int ch, input int hard, input int decision,
                                           input bit straddle, input int slope, input int mag,
                                           input bit late, input bit early);
    expected_t result;
    int        newest;
    int        target;
    int        direction;
    int        side;
    bit        trim;
    bit        guard;
    result = '{LOOP_TRACK, 0, 8, STATE_SYNC, RULE_TRACK};
    shr_register[ch] = ((shr_register[ch] << 1) | hard) & 'hFFFF;
    shr_taken[ch]++;
    if (shr_register[ch] == int'(SFD_UNCODED) || shr_register[ch] == int'(SFD_CODED)) begin
      result.state = STATE_PHR;
      result.rule  = RULE_SFD;
      return result;
    end

    // 1, weak symbol
    if ((mag >>> 3) < THRESHOLD) begin
      return sync_leave(RULE_WEAK);
    end

    // 2, timing step
    if (!straddle_stepped[ch] && !shr_matched[ch]) begin
      straddles[ch] = straddle ? straddles[ch] + 1 : 0;
      if (straddles[ch] == 2) begin
        straddle_stepped[ch] = 1'b1;
        sync_start(ch, shr_offset[ch]);
        result = '{LOOP_ACQUIRE, shr_offset[ch], 4, STATE_SYNC, RULE_TIMING};
        return result;
      end
    end

    // 2, timing trim
    side          = late ? -1 : (early ? 1 : 0);
    trim          = side != 0 && side == trim_side[ch];
    trim_side[ch] = side;
    if (trim) begin
      evidence_clear(ch);
      result = '{LOOP_ACQUIRE, shr_offset[ch], 8 + 2 * side, STATE_SYNC, RULE_TRIM};
      return result;
    end

    // 3, bin step
    slope_count[ch] += slope;
    if (slope_count[ch] == 3 || slope_count[ch] == -3) begin
      target = shr_offset[ch] + slope_count[ch] / 3;
      evidence_clear(ch);
      if (target >= -4 && target <= 3) begin
        shr_offset[ch] = target;
        result = '{LOOP_ACQUIRE, target, 8, STATE_SYNC, RULE_BIN};
        return result;
      end
    end

    // 4, six equal bits
    newest = shr_register[ch] & 'h3F;
    if (shr_taken[ch] >= 6 && (newest == 0 || newest == 'h3F)) begin
      return sync_leave(RULE_RUN);
    end

    // 5, repeats, two before the first match and three since the last
    // one after it, unless the guard holds
    guard = sfd_prefix(shr_register[ch]);
    if (shr_taken[ch] >= 2 && ((shr_register[ch] >> 1) & 1) == (shr_register[ch] & 1)) begin
      shr_repeats[ch]++;
    end
    if (shr_repeats[ch] >= (shr_matched[ch] ? 3 : 2) && !guard) begin
      return sync_leave(RULE_REPEAT);
    end

    // 6, match and timeout
    if ((shr_register[ch] & 'hFF) == 'h55 || (shr_register[ch] & 'hFF) == 'hAA) begin
      shr_timeout[ch] = 0;
      shr_matched[ch] = 1'b1;
      shr_repeats[ch] = 0;
    end else begin
      shr_timeout[ch]++;
      if ((shr_timeout[ch] >= 32 || (!shr_matched[ch] && shr_timeout[ch] >= 10)) && !guard) begin
        return sync_leave(RULE_TIMEOUT);
      end
    end

    // 7, half-cycle step
    if (channel_four_fsk[ch]) begin
      if (hard == 0 && decision == 1) begin
        half_up[ch]++;
      end else if (hard == 1 && decision == 2) begin
        half_down[ch]++;
      end
      if (half_up[ch] == 3 || half_down[ch] == 3) begin
        direction = half_up[ch] == 3 ? 1 : -1;
        target    = shr_offset[ch] + 4 * direction;
        if (target < -4 || target > 3) begin
          target = shr_offset[ch] + 2 * direction;
          target = target < -4 ? -4 : (target > 3 ? 3 : target);
        end
        evidence_clear(ch);
        if (target != shr_offset[ch]) begin
          shr_offset[ch] = target;
          result = '{LOOP_ACQUIRE, target, 8, STATE_SYNC, RULE_HALF};
          return result;
        end
      end
    end
    return result;
  endfunction

  // A search round. The symbol at index take, if any, has the largest
  // rank. Every symbol of the first window passes the threshold but
  // the one at index failing, if any; later windows are not tested.
  // The symbol at index absent has rank 0 and the magnitude given, by
  // default just under the gap level, and later windows stay at the
  // gap level or above after the best symbol. A round with a symbol
  // under the gap level after its best is refused. The edge lanes are
  // 0 (edges 0), larger at offset -4 (1), larger at +3 (2), equal (3)
  // or random (4), and a window without the bin of an edge gives 0
  // there, as the detector does.
  task automatic search_round(input int ch, input int take, input int bin, input int failing = -1,
                              input int absent = -1, input int edges = 0,
                              input int absent_mag = GAP_LEVEL - 1);
    int take_end;
    int mag;
    int use_bin;
    int low;
    int high;
    int low_most;
    int high_most;
    int taken;
    int best_rank;
    bit gap;
    low_most  = 0;
    high_most = 0;
    best_rank = -1;
    gap       = 1'b0;
    for (int i = 0; i < ROUND; i++) begin
      if (i == absent) begin
        mag = absent_mag;
      end else if (i == failing) begin
        mag = LOW;
      end else if (i < 4) begin
        mag = HIGH + $urandom_range(0, 50);
      end else if (i > take) begin
        mag = $urandom_range(GAP_LEVEL, LOW);
      end else begin
        mag = $urandom_range(0, LOW);
      end
      if (i == take) begin
        next_rank = 60000 + $urandom_range(0, 50);
      end else if (i == absent) begin
        next_rank = 0;
      end else begin
        next_rank = $urandom_range(0, 50000);
      end

      // gap after the best symbol so far
      if (next_rank > best_rank) begin
        best_rank = next_rank;
        gap       = 1'b0;
      end else if ((mag >>> 3) < (THRESHOLD >>> 2)) begin
        gap = 1'b1;
      end

      use_bin   = i == take ? bin : $urandom_range(0, OFFSET_BINS - 1);
      case (edges)
        1:       begin low = $urandom_range(100, 255); high = $urandom_range(0, 99);    end
        2:       begin low = $urandom_range(0, 99);    high = $urandom_range(100, 255); end
        3:       begin low = 60;                       high = 60;                       end
        4:       begin low = $urandom_range(0, 255);   high = $urandom_range(0, 255);   end
        default: begin low = 0;                        high = 0;                        end
      endcase
      low  = window_holds(i / 4, -4) ? low : 0;
      high = window_holds(i / 4, 3) ? high : 0;
      low_most  = low > low_most ? low : low_most;
      high_most = high > high_most ? high : high_most;
      check(channel_search[ch] && channel_window[ch] == (WINDOWS > 1 && i >= 4),
            $sformatf("search %0d: search %0d window %0d", i, channel_search[ch], channel_window[ch]));
      symbol(ch, use_bin, mag, 0, 0, 0, 0, -1, 1'b0, 0, low, high);
      next_rank = -1;
      if (i == take) begin
        take_end = last_end;
      end
      if (i < ROUND - 1) begin
        expect_order(LOOP_SEARCH, window_offset((i + 1) / 4), search_length(i + 1),
                     $sformatf("search %0d", i));
        expect_state(ch, STATE_SEARCH, "in round");
      end else if (take >= 0 && failing < 0 && !gap) begin
        // A 2-FSK round taken at one edge moves to the other when that
        // edge's lane was larger.
        taken = window_offset(take / 4) + bin - CENTRE_BIN;
        if (!channel_four_fsk[ch] && taken == 3 && low_most > high_most) begin
          taken = -4;
          edge_moves++;
        end else if (!channel_four_fsk[ch] && taken == -4 && high_most > low_most) begin
          taken = 3;
          edge_moves++;
        end
        expect_order(LOOP_ACQUIRE, taken, ((take_end - last_end - 4 + 16) % 8) + 4,
                     $sformatf("acquire, edge lanes %0d and %0d", low_most, high_most));
        expect_state(ch, STATE_SYNC, "after acquisition");
        check(!channel_search[ch], "tracking after acquisition");
        sync_start(ch, taken);
        straddle_stepped[ch] = 1'b0;
      end else begin
        expect_order(LOOP_SEARCH, window_offset(0), START, "round end");
        expect_state(ch, STATE_SEARCH, "after a failed round");
      end
    end
  endtask

  // SHR bits, first in the list first
  task automatic shr_bits(input int ch, input int count, input logic [63:0] pattern);
    for (int i = count - 1; i >= 0; i--) begin
      symbol(ch, CENTRE_BIN, 5000, int'(pattern[i]), 0, 0, 0);
      expect_order(LOOP_TRACK, 0, 8, "SHR tracking");
    end
  endtask

  task automatic acquire_and_sfd(input int ch, input logic [15:0] sfd);
    search_round(ch, $urandom_range(0, ROUND - 1), $urandom_range(0, OFFSET_BINS - 1));
    shr_bits(ch, 24, 64'hAA_AA_AA);
    frame_bits[ch]  = 0;
    frame_coded[ch] = sfd == SFD_CODED;
    expect_state(ch, STATE_SYNC, "in preamble");
    shr_bits(ch, 16, 64'(sfd));
    expect_state(ch, STATE_PHR, "after SFD");
    check(channel_data_mode[ch], "data mode after SFD");
  endtask

  // Data symbols. Returns the bits sent, first sent in bit 0.
  task automatic data_symbols(input int ch, input int count, input int pairs,
                              output logic [1023:0] sent, output int sent_bits);
    int hard0;
    int hard1;
    sent_bits = 0;
    sent      = '0;
    for (int i = 0; i < count; i++) begin
      hard0 = $urandom_range(0, 1);
      hard1 = $urandom_range(0, 1);
      symbol(ch, CENTRE_BIN, 5000, hard0, hard1, hard0 ? 5 : -6, hard1 ? 7 : -3);
      sent[sent_bits] = 1'(hard0);
      sent_bits++;
      if (pairs != 0) begin
        sent[sent_bits] = 1'(hard1);
        sent_bits++;
      end
    end
  endtask

  // Compares the captured bits of a channel with what was sent.
  task automatic expect_bits(input int ch, input int coded, input int first_index,
                             input logic [1023:0] sent, input int count, input int rsc,
                             input int pairs);
    int second;
    int seen;
    int want;
    seen = 0;
    for (int i = 0; i < bits.size(); i++) begin
      if (bits[i].ch == ch) begin
        if (coded != 0) begin
          second = pairs != 0 && seen % 2 == 1;
          want   = sent[seen] ? (second ? 7 : 5) : (second ? -3 : -6);
        end else begin
          want = int'(sent[seen]);
        end
        check(bits[i].coded == coded && bits[i].value == want,
              $sformatf("bit %0d of channel %0d: coded %0d value %0d, want %0d %0d",
                        seen, ch, bits[i].coded, bits[i].value, coded, want));
        check(bits[i].first == (seen == first_index ? 1 : 0),
              $sformatf("bit %0d first flag %0d", seen, bits[i].first));
        if (coded != 0) begin
          check(bits[i].interleaved == rsc, "interleaved flag");
        end
        if (pairs != 0 && seen % 2 == 1 && i > 0 && bits[i - 1].ch == ch) begin
          check(bits[i].cycle == bits[i - 1].cycle + 1, "second code bit one cycle later");
        end
        seen++;
      end
    end
    check(seen == count, $sformatf("channel %0d passed %0d bits, want %0d", ch, seen, count));
    bits = {};
  endtask

  // Before the first 0x55 or 0xAA the limit is 10. The bits hold one
  // repeat, no run and no SFD prefix at the tenth, so that only the
  // limit ends SYNC.
  localparam logic [9:0] NO_PATTERN = 10'b0101001010;

  task automatic sync_timeout(input int ch, input int limit);
    for (int i = 0; i < limit; i++) begin
      symbol(ch, CENTRE_BIN, 5000, int'(NO_PATTERN[9 - i % 10]), 0, 0, 0);
      if (i < limit - 1) begin
        expect_order(LOOP_TRACK, 0, 8, "SYNC without pattern");
        expect_state(ch, STATE_SYNC, "before timeout");
      end else begin
        expect_order(LOOP_SEARCH, window_offset(0), START, "SYNC timeout");
        expect_state(ch, STATE_SEARCH, "after timeout");
      end
    end
  endtask

  // One SHR symbol, checked against the SYNC rules
  task automatic shr(input int ch, input int hard, input bit straddle = 1'b0, input int slope = 0,
                     input int decision = -1, input int mag = 5000, input bit late = 1'b0,
                     input bit early = 1'b0);
    expected_t want;
    want = sync_rules(ch, hard, decision < 0 ? shr_tone(ch, hard) : decision, straddle, slope, mag,
                      late, early);
    symbol(ch, CENTRE_BIN, mag, hard, 0, 0, 0, decision, straddle, slope, 0, 0, late, early);
    expect_order(want.order, want.offset, want.length,
                 $sformatf("channel %0d SHR bit %0d, rule %0d", ch, shr_taken[ch], want.rule));
    expect_state(ch, want.state, $sformatf("channel %0d SHR bit, rule %0d", ch, want.rule));
    rules_seen[want.rule]++;
  endtask

  task automatic alternate(input int ch, input int count, input int first);
    for (int i = 0; i < count; i++) begin
      shr(ch, (first + i) % 2);
    end
  endtask

  task automatic weak_symbol(input int ch);
    shr(ch, 0, 1'b0, 0, -1, LOW);
  endtask

  // Groups of four alternating bits, each closed by a late pair whose
  // trim symbol repeats the bit before it, 5 counted symbols a group
  task automatic trim_stream(input int ch, input int groups, input int first);
    int value;
    value = first;
    for (int n = 0; n < groups; n++) begin
      alternate(ch, 4, value);
      shr(ch, value, .late(1'b1));
      shr(ch, value, .late(1'b1));
      expect_order(LOOP_ACQUIRE, shr_offset[ch], 6, "trim on a repeated bit");
      value = 1 - value;
    end
  endtask

  // A round taken at an offset
  task automatic acquire_at(input int ch, input int offset, input int edges = 0);
    int window;
    window = 0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (window_holds(w, offset)) begin
        window = w;
      end
    end
    search_round(ch, 4 * window + $urandom_range(0, 3), offset - window_offset(window) + CENTRE_BIN,
                 -1, -1, edges);
  endtask

  // One random SHR symbol. The bits mostly alternate, and a bit that
  // would complete an SFD is flipped to keep the channel in SYNC. Slope
  // flags come only with a decision on the SHR tone, as the detector
  // gives them.
  task automatic random_shr(input int ch);
    int hard;
    int decision;
    int slope;
    int side;
    int next;
    hard = $urandom_range(0, 9) == 0 ? shr_register[ch] & 1 : 1 - (shr_register[ch] & 1);
    next = ((shr_register[ch] << 1) | hard) & 'hFFFF;
    if (next == int'(SFD_UNCODED) || next == int'(SFD_CODED)) begin
      hard = 1 - hard;
    end

    decision = shr_tone(ch, hard);
    slope    = 0;
    if (channel_four_fsk[ch] && $urandom_range(0, 3) == 0) begin
      decision = hard != 0 ? 2 : 1;
    end else begin
      case ($urandom_range(0, 9))
        0, 1:    slope = 1;
        2, 3:    slope = -1;
        default: slope = 0;
      endcase
    end

    side = $urandom_range(0, 3);
    shr(ch, hard, $urandom_range(0, 4) == 0, slope, decision,
        $urandom_range(0, 49) == 0 ? LOW : 5000, side == 0, side == 1);
  endtask

  // One search symbol with its best lane given in bins from the span
  // centre, inside the channel's present window
  task automatic search_symbol(input int ch, input int tone, input int lane, input int mag,
                               input int rank = -1);
    next_rank = rank;
    symbol(ch, lane - window_offset(int'(channel_window[ch])) + CENTRE_BIN, mag, 0, 0, 0, 0,
           .tone(tone));
    next_rank = -1;
  endtask

  task automatic expect_hold(input int order, input int hold, input string what);
    check(last_order.order == order && last_order.hold == hold,
          $sformatf("%s: command %0d hold %0d, want %0d %0d", what, last_order.order,
                    last_order.hold, order, hold));
  endtask

  // Weak symbols up to the end of a round, from the second window on
  task automatic weak_rest(input int ch);
    for (int i = 4; i < ROUND; i++) begin
      search_symbol(ch, 1, window_offset(1), 5);
      expect_hold(LOOP_SEARCH, 0, "weak symbol of the second window");
    end
  endtask

  // Channel 3's round runs beside channel 0's, its symbols 5 cycles
  // behind.
  event second_start;
  bit   second_done = 1'b0;

  initial begin
    @(second_start);
    repeat (5) @(negedge clk);
    search_round(3, ROUND - 2, 0);
    second_done = 1'b1;
  end

  // ==================================================================
  // Cases
  // ==================================================================

  logic [1023:0] sent;
  int            sent_bits;
  int            start;
  int            settle;
  int            hard;
  int            channel;

  initial begin
    rst_n               = 1'b0;
    det_valid           = 1'b0;
    det_late            = 1'b0;
    det_early           = 1'b0;
    phr_valid           = 1'b0;
    backend_reset       = 1'b0;
    channel_reset       = '1;
    config_four_fsk     = 8'b0010_1000;
    config_fec_rsc      = 8'b0000_1000;
    mode_table_four_fsk = 4'b0100;
    for (int c = 0; c < CHANNELS; c++) begin
      config_step[c]      = STEP_BITS'(16384 + 1000 * c);
      config_threshold[c] = 16'(THRESHOLD);
      length_now[c]       = 6;
      end_now[c]          = 0;
      frame_bits[c]       = 0;
      frame_coded[c]      = 0;
      deferred[c]         = 1'b0;
      acquired[c]         = 0;
      trim_side[c]        = 0;
      search_hold[c]      = 1'b0;
      lead_in[c]          = 1'b0;
    end
    for (int e = 0; e < 4; e++) begin
      mode_table_step[e] = STEP_BITS'(20000 + 7 * e);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_state(0, STATE_RESET, "held in reset");
    channel_reset = '0;
    repeat (2) @(negedge clk);
    expect_state(0, STATE_SEARCH, "released");
    expect_state(3, STATE_SEARCH, "released");

    // search rounds, each first-window symbol failing in turn, then
    // each index taken in turn, and wrong-tone acquisitions time out
    for (int failing = 0; failing < 4; failing++) begin
      search_round(0, (failing + 1) % ROUND, 1, failing);
    end
    for (int take = 0; take < ROUND; take++) begin
      search_round(0, take, (take * 3) % OFFSET_BINS);
      sync_timeout(0, 10);
    end
    search_round(0, 0, OFFSET_BINS - 1);
    sync_timeout(0, 10);
    search_round(0, ROUND - 1, 0);
    sync_timeout(0, 10);
    $display("search and acquisition done, %0d checks", checks);

    // ties keep the earlier symbol, and M* >>> 3 equal to the threshold is taken
    for (int i = 0; i < ROUND; i++) begin
      next_rank = i == 1 || i == 2 ? 9000 : 5;
      symbol(0, i == 1 ? 1 : 2, i < 4 ? HIGH : GAP_LEVEL, 0, 0, 0, 0);
    end
    next_rank = -1;
    expect_order(LOOP_ACQUIRE, window_offset(0) + 1 - CENTRE_BIN, last_order.length,
                 "tie to the earlier symbol");
    expect_state(0, STATE_SYNC, "threshold reached exactly");

    // Alternating bits keep SYNC going. Before the first match only 9
    // symbols may go without one. After it, 31 symbols go without one
    // when their repeats fall on trim symbols, which rules 5 and 6 skip.
    sync_start(0, window_offset(0) + 1 - CENTRE_BIN);
    straddle_stepped[0] = 1'b0;
    shr(0, 0);
    shr(0, 1);
    alternate(0, 8, 1);
    trim_stream(0, 7, 1);
    shr(0, 1);
    expect_state(0, STATE_SYNC, "pattern restarts the count");
    shr(0, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "timeout after pattern");
    expect_state(0, STATE_SEARCH, "timeout after pattern");
    $display("SYNC cases done, %0d checks", checks);

    // uncoded 2-FSK frame of 2 octets, 32 bits
    bits = {};
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 15, 0, sent, sent_bits);
    expect_state(0, STATE_PHR, "inside the PHR");
    data_symbols(0, 1, 0, sent, sent_bits);
    expect_state(0, STATE_PHR, "waiting for the PHR outcome");
    check(deferred[0], "last PHR symbol waits");
    outcome(0, PHR_ACCEPTED, 2, 0, 0, 0);
    expect_order(LOOP_TRACK, 0, 8, "command after the outcome");
    expect_state(0, STATE_PSDU, "accepted");
    data_symbols(0, 4, 0, sent, sent_bits);
    outcome(0, PHR_ACCEPTED, 2, 0, 0, 0);
    expect_state(0, STATE_PSDU, "second outcome ignored");
    data_symbols(0, 11, 0, sent, sent_bits);
    expect_order(LOOP_TRACK, 0, 8, "inside frame");
    expect_state(0, STATE_PSDU, "one bit to go");
    symbol(0, CENTRE_BIN, 5000, 1, 0, 0, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "frame end");
    expect_state(0, STATE_SEARCH, "frame end");
    check(!channel_data_mode[0], "symbol mode after the frame");
    check(bits.size() == 32 && bits[0].first == 1 && bits[1].first == 0,
          $sformatf("uncoded frame passed %0d bits", bits.size()));
    bits = {};
    symbol(0, CENTRE_BIN, 100, 1, 0, 0, 0);
    check(bits.size() == 0, "no bits after the end");
    expect_order(LOOP_SEARCH, window_offset(1 / 4), 6, "round restarts at index 0");
    for (int i = 1; i < ROUND; i++) begin
      symbol(0, CENTRE_BIN, 100, 0, 0, 0, 0);
    end
    expect_order(LOOP_SEARCH, window_offset(0), START, "round after frame");

    // uncoded frame, bit values and first flag
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    expect_bits(0, 0, 0, sent, 16, 0, 0);
    outcome(0, PHR_DROPPED, 1, 0, 0, 0);
    data_symbols(0, 8, 0, sent, sent_bits);
    expect_state(0, STATE_SEARCH, "dropped frame runs to its end");
    expect_bits(0, 0, -1, sent, 8, 0, 0);
    $display("uncoded frames done, %0d checks", checks);

    // coded 4-FSK RSC frame on channel 3, outcome after the end
    acquire_and_sfd(3, SFD_CODED);
    data_symbols(3, 40, 1, sent, sent_bits);
    expect_bits(3, 1, 0, sent, 80, 1, 1);
    expect_state(3, STATE_PSDU, "coded frame waits for the decoder");
    outcome(3, PHR_ACCEPTED, 1, 1, 0, 0);
    expect_state(3, STATE_SEARCH, "count already passed");
    check(end_counts.size() == 1 && end_counts[0] == 64 && end_channels[0] == 3,
          "code end count 64");
    end_counts   = {};
    end_channels = {};
    symbol(3, CENTRE_BIN, HIGH, 0, 0, 0, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "symbol after a late outcome");

    // coded frame of 3 octets, 96 code bits, outcome early
    acquire_and_sfd(3, SFD_CODED);
    data_symbols(3, 15, 1, sent, sent_bits);
    expect_state(3, STATE_PHR, "after 30 code bits");
    data_symbols(3, 1, 1, sent, sent_bits);
    expect_state(3, STATE_PSDU, "after 32 code bits");
    outcome(3, PHR_ACCEPTED, 3, 1, 0, 0);
    check(end_counts.size() == 1 && end_counts[0] == 96, "code end count 96");
    end_counts   = {};
    end_channels = {};
    data_symbols(3, 31, 1, sent, sent_bits);
    expect_state(3, STATE_PSDU, "two code bits to go");
    data_symbols(3, 1, 1, sent, sent_bits);
    expect_state(3, STATE_SEARCH, "coded frame end");
    expect_order(LOOP_SEARCH, window_offset(0), START, "coded frame end");
    bits = {};
    $display("coded frames done, %0d checks", checks);

    // bad PHR
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    outcome(0, PHR_BAD, 0, 0, 0, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "bad PHR");
    expect_state(0, STATE_SEARCH, "bad PHR");
    bits = {};

    // mode switch to entry 2 (4-FSK), then no frame for 256 symbols
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    start = cycle;
    outcome(0, PHR_SWITCH, 0, 0, 2, 1);
    expect_order(LOOP_SEARCH, window_offset(0), START, "search after the switch");
    check(last_order.step == int'(mode_table_step[2]), "switched step sent with the command");
    settle = 0;
    for (int i = 0; i < 230 && !channel_switched[0]; i++) begin
      @(negedge clk);
    end
    check(channel_switched[0] && channel_step[0] == mode_table_step[2]
          && channel_four_fsk[0] == 1'b1, "switched settings");
    check(cycle - start < 230 - 10, $sformatf("switch took %0d cycles", cycle - start + 10));
    expect_state(0, STATE_SEARCH, "search after the switch");
    settle = 0;
    while (settle + length_now[0] < 2048) begin
      settle += length_now[0];
      symbol(0, CENTRE_BIN, 5, 0, 0, 0, 0);
      check(channel_switched[0], $sformatf("switched after %0d eighths", settle));
    end
    symbol(0, CENTRE_BIN, 5, 0, 0, 0, 0);
    check(!channel_switched[0] && channel_step[0] == config_step[0]
          && channel_four_fsk[0] == 1'b0, "configured settings after 2,048 eighths");
    expect_order(LOOP_SEARCH, window_offset(0), START, "search after switch timeout");
    check(last_order.step == int'(config_step[0]), "configured step sent with the command");
    for (int i = 0; i < ROUND; i++) begin
      symbol(0, CENTRE_BIN, 5, 0, 0, 0, 0);
    end
    expect_order(LOOP_SEARCH, window_offset(0), START, "round after switch timeout");
    bits = {};

    // mode switch, then a 4-FSK coded RSC frame at the switched setting
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    outcome(0, PHR_SWITCH, 0, 0, 2, 1);
    bits = {};
    acquire_and_sfd(0, SFD_CODED);
    check(channel_switched[0], "switched during the next frame");
    data_symbols(0, 16, 1, sent, sent_bits);
    expect_bits(0, 1, 0, sent, 32, 1, 1);
    outcome(0, PHR_ACCEPTED, 1, 1, 0, 0);
    data_symbols(0, 15, 1, sent, sent_bits);
    check(channel_switched[0], "switched until the frame ends");
    data_symbols(0, 1, 1, sent, sent_bits);
    expect_state(0, STATE_SEARCH, "switched frame end");
    check(!channel_switched[0] && channel_step[0] == config_step[0],
          "configured settings after the frame");
    bits = {};
    end_counts   = {};
    end_channels = {};
    // mode switch, then a bad PHR in the switched mode
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    outcome(0, PHR_SWITCH, 0, 0, 1, 0);
    check(channel_switched[0] && channel_step[0] == mode_table_step[1]
          && channel_four_fsk[0] == 1'b0, "switched to entry 1");
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    outcome(0, PHR_BAD, 0, 0, 0, 0);
    expect_state(0, STATE_SEARCH, "bad PHR in the switched mode");
    check(!channel_switched[0], "bad PHR ends the switched mode");
    bits = {};

    // coded NRNSC 2-FSK frame on channel 0, two octets, 80 code bits
    acquire_and_sfd(0, SFD_CODED);
    data_symbols(0, 32, 0, sent, sent_bits);
    expect_bits(0, 1, 0, sent, 32, 0, 0);
    outcome(0, PHR_DROPPED, 2, 1, 0, 0);
    check(end_counts.size() == 1 && end_counts[0] == 80 && end_channels[0] == 0,
          "code end count 80");
    end_counts   = {};
    end_channels = {};
    data_symbols(0, 47, 0, sent, sent_bits);
    expect_state(0, STATE_PSDU, "one code bit to go");
    expect_bits(0, 1, -1, sent, 47, 0, 0);
    data_symbols(0, 1, 0, sent, sent_bits);
    expect_state(0, STATE_SEARCH, "NRNSC frame end");
    expect_bits(0, 1, -1, sent, 1, 0, 0);
    $display("mode switch done, %0d checks", checks);

    // coded outcome in the same cycle as a symbol of the same channel
    acquire_and_sfd(0, SFD_CODED);
    data_symbols(0, 32, 0, sent, sent_bits);
    @(negedge clk);
    det_valid        <= 1'b1;
    det_channel      <= 3'd0;
    det_hard0        <= 1'b1;
    phr_valid        <= 1'b1;
    phr_channel      <= 3'd0;
    phr_status       <= PHR_ACCEPTED;
    phr_length       <= 11'd1;
    phr_coded        <= 1'b1;
    @(negedge clk);
    det_valid <= 1'b0;
    phr_valid <= 1'b0;
    repeat (8) @(negedge clk);
    check(orders.size() == 1 && orders[0].order == LOOP_TRACK, "command beside an outcome");
    orders = {};
    length_now[0] = 8;
    end_now[0]    = (end_now[0] + 8) % 8;
    data_symbols(0, 30, 0, sent, sent_bits);
    expect_state(0, STATE_PSDU, "one bit left after the joint cycle");
    data_symbols(0, 1, 0, sent, sent_bits);
    expect_state(0, STATE_SEARCH, "frame end after the joint cycle");
    bits = {};
    end_counts   = {};
    end_channels = {};

    // symbol one cycle after a coded outcome of the same channel
    acquire_and_sfd(0, SFD_CODED);
    data_symbols(0, 32, 0, sent, sent_bits);
    @(negedge clk);
    phr_valid   <= 1'b1;
    phr_channel <= 3'd0;
    phr_status  <= PHR_ACCEPTED;
    phr_length  <= 11'd1;
    phr_coded   <= 1'b1;
    @(negedge clk);
    phr_valid   <= 1'b0;
    det_valid   <= 1'b1;
    det_channel <= 3'd0;
    det_hard0   <= 1'b0;
    @(negedge clk);
    det_valid <= 1'b0;
    repeat (8) @(negedge clk);
    check(orders.size() == 1 && orders[0].order == LOOP_TRACK, "command after an outcome");
    orders = {};
    length_now[0] = 8;
    end_now[0]    = (end_now[0] + 8) % 8;
    data_symbols(0, 30, 0, sent, sent_bits);
    expect_state(0, STATE_PSDU, "one bit left after the outcome");
    data_symbols(0, 1, 0, sent, sent_bits);
    expect_state(0, STATE_SEARCH, "frame end after the outcome");
    bits = {};
    end_counts   = {};
    end_channels = {};

    // an uncoded PHR the back end never answers
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 16, 0, sent, sent_bits);
    check(deferred[0], "unanswered PHR waits");
    repeat (40) @(negedge clk);
    take_order(0, cycle, "unanswered PHR");
    deferred[0] = 1'b0;
    expect_order(LOOP_TRACK, 0, 8, "command after an unanswered PHR");
    expect_state(0, STATE_PSDU, "frame runs on without a PHR outcome");
    bits = {};
    channel_reset[0] = 1'b1;
    repeat (3) @(negedge clk);
    channel_reset[0] = 1'b0;
    length_now[0]    = 6;
    end_now[0]       = 0;
    repeat (2) @(negedge clk);

    // channel reset inside a frame, while channel 3 searches
    acquire_and_sfd(0, SFD_UNCODED);
    data_symbols(0, 4, 0, sent, sent_bits);
    channel_reset[0] = 1'b1;
    repeat (3) @(negedge clk);
    expect_state(0, STATE_RESET, "channel reset");
    check(!channel_data_mode[0], "no data mode in reset");
    symbol(3, CENTRE_BIN, 5, 0, 0, 0, 0);
    channel_reset[0] = 1'b0;
    length_now[0]    = 6;
    end_now[0]       = 0;
    repeat (2) @(negedge clk);
    expect_state(0, STATE_SEARCH, "after channel reset");
    bits = {};
    search_round(0, 2 % ROUND, 1);
    $display("joint events and reset done, %0d checks", checks);

    // both channels at once, symbols interleaved
    channel_reset[3] = 1'b1;
    repeat (2) @(negedge clk);
    channel_reset[3] = 1'b0;
    length_now[3]    = 6;
    end_now[3]       = 0;
    repeat (2) @(negedge clk);
    sync_timeout(0, 10);
    -> second_start;
    search_round(0, 1, 2);
    wait (second_done);
    $display("interleaved channels done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Edge lanes and the DC hold
    // ----------------------------------------------------------------

    // 2-FSK rounds at an edge move to the other edge on its larger lane
    acquire_at(TWO_FSK, 3, 1);
    weak_symbol(TWO_FSK);
    acquire_at(TWO_FSK, -4, 2);
    weak_symbol(TWO_FSK);
    acquire_at(TWO_FSK, 3, 2);
    weak_symbol(TWO_FSK);
    acquire_at(TWO_FSK, -4, 1);
    weak_symbol(TWO_FSK);
    acquire_at(TWO_FSK, 3, 3);
    weak_symbol(TWO_FSK);
    acquire_at(TWO_FSK, 0, 1);
    weak_symbol(TWO_FSK);
    acquire_at(FOUR_FSK, 3, 1);
    weak_symbol(FOUR_FSK);
    acquire_at(FOUR_FSK, -4, 2);
    weak_symbol(FOUR_FSK);
    for (int i = 0; i < 6; i++) begin
      acquire_at(TWO_FSK, $urandom_range(0, 1) != 0 ? 3 : -4, 4);
      weak_symbol(TWO_FSK);
    end

    // hold flag of the commands at every offset
    for (int offset = -4; offset <= 3; offset++) begin
      acquire_at(TWO_FSK, offset);
      alternate(TWO_FSK, 3, 1);
      weak_symbol(TWO_FSK);
    end

    // An uncoded frame at -4, its SFD completed on a symbol that also
    // brings the bin count to 3. The SFD comes first.
    acquire_at(TWO_FSK, -4);
    alternate(TWO_FSK, 22, 1);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    frame_bits[TWO_FSK]  = 0;
    frame_coded[TWO_FSK] = 0;
    for (int i = 15; i > 0; i--) begin
      shr(TWO_FSK, int'(SFD_UNCODED[i]));
    end
    shr(TWO_FSK, int'(SFD_UNCODED[0]), 1'b0, 1);
    expect_state(TWO_FSK, STATE_PHR, "SFD ahead of a bin step");
    bits = {};
    data_symbols(TWO_FSK, 16, 0, sent, sent_bits);
    check(deferred[TWO_FSK], "last PHR symbol at -4 waits");
    outcome(TWO_FSK, PHR_ACCEPTED, 1, 0, 0, 0);
    expect_order(LOOP_TRACK, 0, 8, "command after the outcome at -4");
    data_symbols(TWO_FSK, 7, 0, sent, sent_bits);
    expect_state(TWO_FSK, STATE_PSDU, "frame at -4");
    data_symbols(TWO_FSK, 1, 0, sent, sent_bits);
    expect_order(LOOP_SEARCH, window_offset(0), START, "end of the frame at -4");
    expect_state(TWO_FSK, STATE_SEARCH, "end of the frame at -4");
    bits = {};
    $display("edge lanes and hold done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Timing step
    // ----------------------------------------------------------------

    // The count starts again after a symbol without straddle. The step
    // restarts SYNC, so the early timeout and the repeats count from
    // it, and no second step follows in the same acquisition.
    acquire_at(TWO_FSK, 1);
    shr(TWO_FSK, 0, 1'b1);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 0, 1'b1);
    shr(TWO_FSK, 0);
    shr(TWO_FSK, 1, 1'b1);
    shr(TWO_FSK, 0, 1'b1);
    expect_order(LOOP_ACQUIRE, 1, 4, "timing step");
    for (int i = 9; i >= 0; i--) begin
      shr(TWO_FSK, int'(NO_PATTERN[i]), 1'b1);
    end
    expect_state(TWO_FSK, STATE_SEARCH, "early timeout counted from the timing step");

    // A new acquisition allows a step again, even on the symbol that
    // would be the first match. The register restarts at 0, so seven
    // alternating bits match. The twelve bits after them hold two
    // repeats and no match, which SYNC survives only after a match.
    acquire_at(TWO_FSK, -3);
    alternate(TWO_FSK, 5, 1);
    shr(TWO_FSK, 0, 1'b1);
    shr(TWO_FSK, 1, 1'b1);
    expect_order(LOOP_ACQUIRE, -3, 4, "timing step before the first match");
    alternate(TWO_FSK, 7, 1);
    for (int i = 11; i >= 0; i--) begin
      shr(TWO_FSK, int'(12'b1010_1011_0101 >> i) & 1);
      expect_state(TWO_FSK, STATE_SYNC, "match at the seventh bit after the timing step");
    end
    weak_symbol(TWO_FSK);

    // no step after the first match
    acquire_at(FOUR_FSK, 2);
    alternate(FOUR_FSK, 7, 1);
    shr(FOUR_FSK, 0, 1'b1);
    shr(FOUR_FSK, 1, 1'b1);
    shr(FOUR_FSK, 0, 1'b1);
    expect_order(LOOP_TRACK, 0, 8, "straddles after the first match");
    weak_symbol(FOUR_FSK);

    // a weak symbol ends SYNC ahead of the step
    acquire_at(FOUR_FSK, -1);
    shr(FOUR_FSK, 1, 1'b1);
    shr(FOUR_FSK, 0, 1'b1, 0, -1, LOW);
    expect_order(LOOP_SEARCH, window_offset(0), START, "weak symbol with a straddle");

    // the bin step clears the straddle count
    acquire_at(TWO_FSK, 0);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    shr(TWO_FSK, 1, 1'b1, 1);
    expect_order(LOOP_ACQUIRE, 1, 8, "bin step beside a straddle");
    shr(TWO_FSK, 0, 1'b1);
    expect_order(LOOP_TRACK, 0, 8, "straddle count cleared by the bin step");
    shr(TWO_FSK, 1, 1'b1);
    expect_order(LOOP_ACQUIRE, 1, 4, "timing step after the bin step");
    weak_symbol(TWO_FSK);

    // and so does the half-cycle step
    acquire_at(FOUR_FSK, -2);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b1, 0, 1);
    expect_order(LOOP_ACQUIRE, 2, 8, "half-cycle step beside a straddle");
    shr(FOUR_FSK, 1, 1'b1);
    expect_order(LOOP_TRACK, 0, 8, "straddle count cleared by the half-cycle step");
    shr(FOUR_FSK, 0, 1'b1);
    expect_order(LOOP_ACQUIRE, 2, 4, "timing step after the half-cycle step");
    weak_symbol(FOUR_FSK);
    $display("timing steps done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Bin step
    // ----------------------------------------------------------------

    // net count of 3 each way, and none past -4, where the count clears
    acquire_at(TWO_FSK, -4);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, -1);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    shr(TWO_FSK, 1, 1'b0, 1);
    expect_order(LOOP_ACQUIRE, -3, 8, "bin step up at a net count of 3");
    shr(TWO_FSK, 0, 1'b0, -1);
    shr(TWO_FSK, 1, 1'b0, -1);
    shr(TWO_FSK, 0, 1'b0, -1);
    expect_order(LOOP_ACQUIRE, -4, 8, "bin step down");
    shr(TWO_FSK, 1, 1'b0, -1);
    shr(TWO_FSK, 0, 1'b0, -1);
    shr(TWO_FSK, 1, 1'b0, -1);
    expect_order(LOOP_TRACK, 0, 8, "no bin step below -4");
    shr(TWO_FSK, 0, 1'b0, 1);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    expect_order(LOOP_ACQUIRE, -3, 8, "bin count cleared at the span edge");
    weak_symbol(TWO_FSK);

    // none past +3
    acquire_at(FOUR_FSK, 3);
    shr(FOUR_FSK, 1, 1'b0, 1);
    shr(FOUR_FSK, 0, 1'b0, 1);
    shr(FOUR_FSK, 1, 1'b0, 1);
    expect_order(LOOP_TRACK, 0, 8, "no bin step above +3");
    shr(FOUR_FSK, 0, 1'b0, -1);
    shr(FOUR_FSK, 1, 1'b0, -1);
    shr(FOUR_FSK, 0, 1'b0, -1);
    expect_order(LOOP_ACQUIRE, 2, 8, "4-FSK bin step down");
    weak_symbol(FOUR_FSK);

    // at a span edge the count of 3 clears the half-cycle counts too
    acquire_at(FOUR_FSK, 3);
    shr(FOUR_FSK, 1, 1'b0, 0, 2);
    shr(FOUR_FSK, 0);
    shr(FOUR_FSK, 1, 1'b0, 0, 2);
    shr(FOUR_FSK, 0, 1'b0, 1);
    shr(FOUR_FSK, 1, 1'b0, 1);
    shr(FOUR_FSK, 0, 1'b0, 1);
    expect_order(LOOP_TRACK, 0, 8, "bin count of 3 at +3");
    shr(FOUR_FSK, 1, 1'b0, 0, 2);
    shr(FOUR_FSK, 0);
    shr(FOUR_FSK, 1, 1'b0, 0, 2);
    expect_order(LOOP_TRACK, 0, 8, "downward count cleared at +3");
    shr(FOUR_FSK, 0);
    shr(FOUR_FSK, 1, 1'b0, 0, 2);
    expect_order(LOOP_ACQUIRE, -1, 8, "half-cycle step down from +3");
    weak_symbol(FOUR_FSK);

    acquire_at(FOUR_FSK, -4);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1, 1'b0, -1);
    shr(FOUR_FSK, 0, 1'b0, -1);
    shr(FOUR_FSK, 1, 1'b0, -1);
    expect_order(LOOP_TRACK, 0, 8, "bin count of -3 at -4");
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_TRACK, 0, 8, "upward count cleared at -4");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_ACQUIRE, 0, 8, "half-cycle step up from -4");
    weak_symbol(FOUR_FSK);

    // Rules 4 to 7 wait for the symbol after a step, and the timeout
    // count and the repeats are kept through it: the early timeout,
    // the second repeat, and a run of six after the first match.
    acquire_at(TWO_FSK, 0);
    for (int i = 9; i >= 0; i--) begin
      shr(TWO_FSK, int'(NO_PATTERN[i]), 1'b0, i < 3 ? 1 : 0);
    end
    expect_order(LOOP_ACQUIRE, 1, 8, "bin step at the early timeout");
    shr(TWO_FSK, 1);
    expect_order(LOOP_SEARCH, window_offset(0), START, "timeout count kept by the bin step");

    acquire_at(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 0);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    expect_order(LOOP_ACQUIRE, 2, 8, "bin step on a second repeat");
    shr(TWO_FSK, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "repeat kept by the bin step");

    acquire_at(TWO_FSK, -1);
    shr(TWO_FSK, 1, 1'b0, -1);
    shr(TWO_FSK, 0, 1'b0, -1);
    shr(TWO_FSK, 0, 1'b0, -1);
    expect_order(LOOP_ACQUIRE, -2, 8, "bin step on a first repeat");
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    expect_order(LOOP_TRACK, 0, 8, "repeat of a bin step not counted");
    weak_symbol(TWO_FSK);

    // The repeats before the run lie inside the SFD guard (1010, then
    // 1001 0000 0), so that only the run can end SYNC.
    acquire_at(TWO_FSK, 2);
    alternate(TWO_FSK, 8, 1);
    shr(TWO_FSK, 0);
    shr(TWO_FSK, 1);
    for (int i = 0; i < 6; i++) begin
      shr(TWO_FSK, 0, 1'b0, i < 3 ? 0 : 1);
    end
    expect_order(LOOP_ACQUIRE, 3, 8, "bin step on the sixth equal bit");
    shr(TWO_FSK, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "run of six after the bin step");

    // the bin step clears the half-cycle counts
    acquire_at(FOUR_FSK, -1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 1);
    shr(FOUR_FSK, 1, 1'b0, 1);
    shr(FOUR_FSK, 0, 1'b0, 1);
    expect_order(LOOP_ACQUIRE, 0, 8, "4-FSK bin step up");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_TRACK, 0, 8, "half-cycle count cleared by the bin step");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_ACQUIRE, 2, 8, "half-cycle step up from 0");
    weak_symbol(FOUR_FSK);

    // The detector gives no slope flag on an inner-tone decision. The
    // pair is driven here to show that a step symbol's half-cycle
    // evidence is not counted.
    acquire_at(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 1);
    shr(FOUR_FSK, 1, 1'b0, 1);
    shr(FOUR_FSK, 0, 1'b0, 1, 1);
    expect_order(LOOP_ACQUIRE, 2, 8, "bin step with upward evidence");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_TRACK, 0, 8, "evidence of the bin step symbol not counted");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_ACQUIRE, 3, 8, "half-cycle step up from 2");
    weak_symbol(FOUR_FSK);
    $display("bin steps done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Half-cycle step
    // ----------------------------------------------------------------

    // From every offset, upward then downward and the reverse, with
    // evidence of the other kind between. A 0 on t1 is upward and a 1
    // on t2 downward evidence.
    for (int offset = -4; offset <= 3; offset++) begin
      for (int first = 0; first < 2; first++) begin
        acquire_at(FOUR_FSK, offset);
        for (int i = 0; i < 10; i++) begin
          hard = (first + i) % 2;
          shr(FOUR_FSK, hard, 1'b0, 0, i < 5 || i % 2 == 1 ? (hard != 0 ? 2 : 1) : -1);
        end
        weak_symbol(FOUR_FSK);
      end
    end
    $display("half-cycle steps done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Timing trim
    // ----------------------------------------------------------------

    // a late pair and an early pair, on the last ACQUIRE offset
    acquire_at(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 0, .late(1'b1));
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, 1, 6, "trim on a late pair");
    shr(TWO_FSK, 0, .early(1'b1));
    shr(TWO_FSK, 1, .early(1'b1));
    expect_order(LOOP_ACQUIRE, 1, 10, "trim on an early pair");

    // Only the side of the symbol before counts. A late symbol followed
    // by an early one, or two late symbols apart, do not trim.
    shr(TWO_FSK, 0, .late(1'b1));
    shr(TWO_FSK, 1, .early(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "late then early");
    shr(TWO_FSK, 0, .early(1'b1));
    expect_order(LOOP_ACQUIRE, 1, 10, "early pair after a late symbol");
    shr(TWO_FSK, 1, .late(1'b1));
    shr(TWO_FSK, 0);
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "late symbols apart");
    weak_symbol(TWO_FSK);

    // the timing step comes first and clears the side
    acquire_at(TWO_FSK, 0);
    shr(TWO_FSK, 1, 1'b1, .late(1'b1));
    shr(TWO_FSK, 0, 1'b1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, 0, 4, "timing step ahead of a trim");
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "side cleared by the timing step");
    shr(TWO_FSK, 0, .late(1'b1));
    expect_order(LOOP_ACQUIRE, 0, 6, "trim after the timing step");
    weak_symbol(TWO_FSK);

    // the trim clears the straddle count
    acquire_at(TWO_FSK, -2);
    shr(TWO_FSK, 1, .late(1'b1));
    shr(TWO_FSK, 0, 1'b1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, -2, 6, "trim beside a straddle");
    shr(TWO_FSK, 1, 1'b1);
    expect_order(LOOP_TRACK, 0, 8, "straddle count cleared by the trim");
    shr(TWO_FSK, 0, 1'b1);
    expect_order(LOOP_ACQUIRE, -2, 4, "timing step after the trim");
    weak_symbol(TWO_FSK);

    // A trim inside the SFD after the first match keeps the register,
    // so the SFD completes. An SFD on the second late symbol of a pair
    // comes ahead of the trim.
    acquire_at(TWO_FSK, 2);
    alternate(TWO_FSK, 8, 1);
    frame_bits[TWO_FSK]  = 0;
    frame_coded[TWO_FSK] = 0;
    for (int i = 15; i >= 0; i--) begin
      shr(TWO_FSK, int'(SFD_UNCODED[i]), .late(i == 9 || i == 8 || i == 1 || i == 0));
      if (i == 8) begin
        expect_order(LOOP_ACQUIRE, 2, 6, "trim after the first match");
      end
    end
    expect_state(TWO_FSK, STATE_PHR, "SFD ahead of a trim");
    bits = {};
    data_symbols(TWO_FSK, 16, 0, sent, sent_bits);
    outcome(TWO_FSK, PHR_BAD, 0, 0, 0, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "bad PHR after a trim");
    bits = {};

    // The match is kept, so ten symbols without one do not end SYNC
    // after a trim.
    acquire_at(TWO_FSK, -1);
    alternate(TWO_FSK, 8, 1);
    shr(TWO_FSK, 1, .late(1'b1));
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, -1, 6, "trim on a repeated bit after the match");
    for (int i = 9; i >= 0; i--) begin
      shr(TWO_FSK, int'(10'b01_0101_1010 >> i) & 1);
    end
    expect_state(TWO_FSK, STATE_SYNC, "match kept by the trim");
    weak_symbol(TWO_FSK);

    // Before the first match the timeout count is kept, and the trim
    // symbol is not counted, so the early timeout comes one symbol later.
    acquire_at(TWO_FSK, 1);
    for (int i = 10; i >= 0; i--) begin
      shr(TWO_FSK, int'(11'b010_1001_0101 >> i) & 1, .late(i == 3 || i == 2));
    end
    expect_state(TWO_FSK, STATE_SEARCH, "early timeout after a trim");

    // The repeats are kept, and a repeated bit on a trim symbol is not
    // counted. The second counted repeat, outside the SFD guard, ends
    // SYNC.
    acquire_at(TWO_FSK, -3);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 0);
    shr(TWO_FSK, 1, .late(1'b1));
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, -3, 6, "trim on a repeated bit");
    shr(TWO_FSK, 0);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    expect_order(LOOP_TRACK, 0, 8, "first counted repeat");
    shr(TWO_FSK, 0, .early(1'b1));
    shr(TWO_FSK, 0, .early(1'b1));
    expect_order(LOOP_ACQUIRE, -3, 10, "trim between repeats");
    shr(TWO_FSK, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "repeat kept by the trim");

    // The trim clears the bin count, its own slope is not counted, and
    // it comes ahead of a bin step.
    acquire_at(TWO_FSK, 0);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1, .late(1'b1));
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, 0, 6, "trim after two upward slopes");
    shr(TWO_FSK, 0, 1'b0, 1);
    expect_order(LOOP_TRACK, 0, 8, "bin count cleared by the trim");
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    expect_order(LOOP_ACQUIRE, 1, 8, "bin step after the trim");
    shr(TWO_FSK, 1, .early(1'b1));
    shr(TWO_FSK, 0, 1'b0, 1, .early(1'b1));
    expect_order(LOOP_ACQUIRE, 1, 10, "trim with an upward slope");
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    expect_order(LOOP_TRACK, 0, 8, "slope of the trim symbol not counted");
    shr(TWO_FSK, 1, 1'b0, 1);
    expect_order(LOOP_ACQUIRE, 2, 8, "second bin step after the trim");
    shr(TWO_FSK, 0, 1'b0, 1);
    shr(TWO_FSK, 1, 1'b0, 1, .late(1'b1));
    shr(TWO_FSK, 0, 1'b0, 1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, 2, 6, "trim ahead of a bin step");
    weak_symbol(TWO_FSK);

    // a bin count of 3 clears the side, with a step or without one
    acquire_at(TWO_FSK, 3);
    shr(TWO_FSK, 1, 1'b0, 1);
    shr(TWO_FSK, 0, 1'b0, 1);
    shr(TWO_FSK, 1, 1'b0, 1, .late(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "bin count of 3 at +3 on a late symbol");
    shr(TWO_FSK, 0, .late(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "side cleared by a bin count without step");
    shr(TWO_FSK, 1, 1'b0, -1);
    shr(TWO_FSK, 0, 1'b0, -1);
    shr(TWO_FSK, 1, 1'b0, -1, .early(1'b1));
    expect_order(LOOP_ACQUIRE, 2, 8, "bin step on an early symbol");
    shr(TWO_FSK, 0, .early(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "side cleared by the bin step");
    weak_symbol(TWO_FSK);

    // In 4-FSK the trim clears the half-cycle counts, and a half-cycle
    // count of 3 clears the side.
    acquire_at(FOUR_FSK, -4);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1, .early(1'b1));
    shr(FOUR_FSK, 0, 1'b0, 0, 1, .early(1'b1));
    expect_order(LOOP_ACQUIRE, -4, 10, "trim beside upward evidence");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1);
    expect_order(LOOP_TRACK, 0, 8, "half-cycle count cleared by the trim");
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 0, 1'b0, 0, 1, .late(1'b1));
    expect_order(LOOP_ACQUIRE, 0, 8, "half-cycle step on a late symbol");
    shr(FOUR_FSK, 1, .late(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "side cleared by the half-cycle step");
    weak_symbol(FOUR_FSK);

    // a weak symbol comes ahead of the trim, and the acquisition clears the side
    acquire_at(TWO_FSK, -4);
    shr(TWO_FSK, 1, .late(1'b1));
    shr(TWO_FSK, 0, 1'b0, 0, -1, LOW, .late(1'b1));
    expect_order(LOOP_SEARCH, window_offset(0), START, "weak late symbol");
    acquire_at(TWO_FSK, -4);
    shr(TWO_FSK, 1, .late(1'b1));
    expect_order(LOOP_TRACK, 0, 8, "side cleared by the acquisition");
    weak_symbol(TWO_FSK);

    // random symbols on both kinds of channel
    for (int n = 0; n < 40; n++) begin
      channel = n % 2 == 0 ? TWO_FSK : FOUR_FSK;
      acquire_at(channel, int'($urandom_range(0, 7)) - 4);
      for (int i = 0; i < 40 && channel_state[channel] == STATE_SYNC; i++) begin
        random_shr(channel);
      end
      if (channel_state[channel] == STATE_SYNC) begin
        weak_symbol(channel);
      end
    end
    $display("timing trims done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Search hold
    // ----------------------------------------------------------------

    // The lanes are t2 at -2 (2 bins from the centre), t2 at -1 (3),
    // t2 at -4 (0), t1 at -1 (-5) and t1 at -2 (-6). A round with a
    // weak symbol is not taken.
    search_symbol(TWO_FSK, 2, -2, HIGH);
    expect_hold(LOOP_SEARCH, 0, "near lane in search");
    search_symbol(TWO_FSK, 2, -1, HIGH);
    expect_hold(LOOP_SEARCH, 1, "search hold on, 3 bins up");
    search_symbol(TWO_FSK, 2, -4, HIGH);
    expect_hold(LOOP_SEARCH, 1, "search hold kept by a near lane");
    search_symbol(TWO_FSK, 1, -1, LOW);
    expect_hold(LOOP_SEARCH, 0, "search hold off after a weak symbol");
    weak_rest(TWO_FSK);

    // rank 0 sets nothing, and the ACQUIRE ends the hold
    search_symbol(TWO_FSK, 1, -1, HIGH, 0);
    expect_hold(LOOP_SEARCH, 0, "far lane without contrast");
    search_symbol(TWO_FSK, 1, -2, HIGH, 60000);
    expect_hold(LOOP_SEARCH, 1, "search hold on, 6 bins down");
    search_symbol(TWO_FSK, 2, -3, HIGH, 5);
    expect_hold(LOOP_SEARCH, 1, "search hold kept in the round to be taken");
    for (int i = 3; i < ROUND; i++) begin
      search_symbol(TWO_FSK, i < 4 ? 2 : 1, i < 4 ? -4 : window_offset(1) + 1, HIGH, 5);
      if (i < ROUND - 1) begin
        expect_hold(LOOP_SEARCH, 1, "search hold kept by near lanes");
      end
    end
    expect_order(LOOP_ACQUIRE, -2, last_order.length, "round taken at the best rank");
    sync_start(TWO_FSK, -2);
    straddle_stepped[TWO_FSK] = 1'b0;
    weak_symbol(TWO_FSK);
    expect_hold(LOOP_SEARCH, 0, "search hold ended by the ACQUIRE");
    search_symbol(TWO_FSK, 2, -2, HIGH);
    expect_hold(LOOP_SEARCH, 0, "no search hold after the ACQUIRE");

    // a channel reset ends the hold
    search_symbol(TWO_FSK, 1, -1, HIGH);
    expect_hold(LOOP_SEARCH, 1, "search hold on before the channel reset");
    channel_reset[TWO_FSK] = 1'b1;
    repeat (3) @(negedge clk);
    channel_reset[TWO_FSK] = 1'b0;
    length_now[TWO_FSK]    = 6;
    end_now[TWO_FSK]       = 0;
    repeat (2) @(negedge clk);
    search_symbol(TWO_FSK, 2, -2, HIGH);
    expect_hold(LOOP_SEARCH, 0, "search hold ended by the channel reset");
    for (int i = 1; i < 4; i++) begin
      search_symbol(TWO_FSK, 1, -1, LOW);
    end
    weak_rest(TWO_FSK);

    // none in 4-FSK
    for (int i = 0; i < 4; i++) begin
      search_symbol(FOUR_FSK, i % 2 == 0 ? 1 : 2, -1, i < 3 ? HIGH : LOW);
      expect_hold(LOOP_SEARCH, 0, "no search hold in 4-FSK");
    end
    weak_rest(FOUR_FSK);

    // The first symbol after a coded frame that ended between symbols
    // only restarts the round and leaves the hold off.
    acquire_at(TWO_FSK, 0);
    shr_bits(TWO_FSK, 24, 64'hAA_AA_AA);
    frame_bits[TWO_FSK]  = 0;
    frame_coded[TWO_FSK] = 1;
    shr_bits(TWO_FSK, 16, 64'(SFD_CODED));
    data_symbols(TWO_FSK, 70, 0, sent, sent_bits);
    outcome(TWO_FSK, PHR_ACCEPTED, 1, 1, 0, 0);
    expect_state(TWO_FSK, STATE_SEARCH, "coded frame ended by its outcome");
    bits         = {};
    end_counts   = {};
    end_channels = {};
    search_symbol(TWO_FSK, 1, -1, HIGH);
    expect_order(LOOP_SEARCH, window_offset(0), START, "symbol after the outcome");
    expect_hold(LOOP_SEARCH, 0, "no search hold from the symbol after the outcome");
    search_symbol(TWO_FSK, 1, -1, HIGH);
    expect_hold(LOOP_SEARCH, 1, "search hold on after the outcome");
    for (int i = 1; i < 4; i++) begin
      search_symbol(TWO_FSK, 1, -1, LOW);
    end
    weak_rest(TWO_FSK);
    $display("search hold done, %0d checks", checks);

    // ----------------------------------------------------------------
    // Rounds after SYNC, gaps, repeats and the SFD guard
    // ----------------------------------------------------------------

    // The first round after a SYNC exit is taken, after a weak symbol
    // and after the early timeout.
    acquire_at(TWO_FSK, 2);
    alternate(TWO_FSK, 3, 1);
    weak_symbol(TWO_FSK);
    search_round(TWO_FSK, 1, CENTRE_BIN);
    expect_state(TWO_FSK, STATE_SYNC, "first round after a SYNC exit taken");
    for (int i = 9; i >= 0; i--) begin
      shr(TWO_FSK, int'(NO_PATTERN[i]));
    end
    expect_order(LOOP_SEARCH, window_offset(0), START, "early timeout before a round");
    search_round(TWO_FSK, ROUND - 1, 0);
    expect_state(TWO_FSK, STATE_SYNC, "first round after a timeout taken");
    weak_symbol(TWO_FSK);

    // A symbol under the gap level after the best refuses the round,
    // and the next round is taken. One before the best, or one at the
    // gap level, does not. With one window such a symbol also fails the
    // threshold, so the rule shows only with two.
    if (WINDOWS > 1) begin
      search_round(TWO_FSK, 1, CENTRE_BIN, -1, 5);
      expect_state(TWO_FSK, STATE_SEARCH, "absent symbol after the best");
      search_round(TWO_FSK, 2, CENTRE_BIN);
      expect_state(TWO_FSK, STATE_SYNC, "round after a gap taken");
      weak_symbol(TWO_FSK);
      search_round(TWO_FSK, 6, 1, -1, 5);
      expect_state(TWO_FSK, STATE_SYNC, "absent symbol before the best");
      weak_symbol(TWO_FSK);
      search_round(TWO_FSK, 3, 1, -1, ROUND - 1, 0, GAP_LEVEL);
      expect_state(TWO_FSK, STATE_SYNC, "symbol at the gap level after the best");
      weak_symbol(TWO_FSK);
      search_round(FOUR_FSK, 0, 1, -1, 4, 0, 0);
      expect_state(FOUR_FSK, STATE_SEARCH, "4-FSK round with a silent symbol after the best");
      search_round(FOUR_FSK, 5, 2, -1, 4, 0, 0);
      expect_state(FOUR_FSK, STATE_SYNC, "4-FSK round with a silent symbol before the best");
      weak_symbol(FOUR_FSK);
    end

    // After a match the third repeat ends SYNC, and each match starts
    // the count again.
    acquire_at(TWO_FSK, 1);
    alternate(TWO_FSK, 8, 1);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    shr(TWO_FSK, 1);
    expect_order(LOOP_TRACK, 0, 8, "two repeats after a match");
    shr(TWO_FSK, 1);
    expect_order(LOOP_SEARCH, window_offset(0), START, "third repeat after a match");

    acquire_at(FOUR_FSK, 0);
    alternate(FOUR_FSK, 8, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 1);
    shr(FOUR_FSK, 1);
    alternate(FOUR_FSK, 7, 0);
    shr(FOUR_FSK, 0);
    shr(FOUR_FSK, 0);
    expect_order(LOOP_TRACK, 0, 8, "repeats counted again from the match");
    shr(FOUR_FSK, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "third repeat after the second match");

    // An SFD after the preamble's last five bits (0 1 0 1 0) is
    // received, as the guard holds the early timeout and then the
    // second repeat.
    acquire_at(TWO_FSK, -1);
    alternate(TWO_FSK, 5, 0);
    frame_bits[TWO_FSK]  = 0;
    frame_coded[TWO_FSK] = 0;
    for (int i = 15; i >= 0; i--) begin
      shr(TWO_FSK, int'(SFD_UNCODED[i]));
      if (i == 11) begin
        expect_order(LOOP_TRACK, 0, 8, "early timeout held by the guard");
      end
      if (i == 10) begin
        expect_order(LOOP_TRACK, 0, 8, "second repeat held by the guard");
      end
    end
    expect_state(TWO_FSK, STATE_PHR, "SFD after a late acquisition");
    bits = {};
    data_symbols(TWO_FSK, 16, 0, sent, sent_bits);
    outcome(TWO_FSK, PHR_BAD, 0, 0, 0, 0);
    expect_order(LOOP_SEARCH, window_offset(0), START, "bad PHR after a late acquisition");
    bits = {};

    acquire_at(FOUR_FSK, 1);
    alternate(FOUR_FSK, 4, 1);
    frame_bits[FOUR_FSK]  = 0;
    frame_coded[FOUR_FSK] = 1;
    for (int i = 15; i >= 0; i--) begin
      shr(FOUR_FSK, int'(SFD_CODED[i]));
    end
    expect_state(FOUR_FSK, STATE_PHR, "coded SFD after a late acquisition");
    channel_reset[FOUR_FSK] = 1'b1;
    repeat (3) @(negedge clk);
    channel_reset[FOUR_FSK] = 1'b0;
    length_now[FOUR_FSK]    = 6;
    end_now[FOUR_FSK]       = 0;
    repeat (2) @(negedge clk);
    bits = {};

    // Register bits from before the acquisition are no preamble, so a
    // coded SFD whose leading 0 came before it ends SYNC at the second
    // repeat (1 1 0 1 1).
    acquire_at(TWO_FSK, 3);
    for (int i = 14; i >= 10; i--) begin
      shr(TWO_FSK, int'(SFD_CODED[i]));
    end
    expect_order(LOOP_SEARCH, window_offset(0), START, "coded SFD begun before the acquisition");

    // Three preamble bits (0 1 0) are too few, so an uncoded SFD's first
    // bits after them end SYNC at the second repeat (1 0 0 1 0 0).
    acquire_at(TWO_FSK, -2);
    alternate(TWO_FSK, 3, 0);
    for (int i = 15; i >= 10; i--) begin
      shr(TWO_FSK, int'(SFD_UNCODED[i]));
      if (i == 13) begin
        expect_order(LOOP_TRACK, 0, 8, "first repeat after three preamble bits");
      end
    end
    expect_order(LOOP_SEARCH, window_offset(0), START, "SFD prefix after three preamble bits");

    // A timeout reached under the guard ends SYNC at the first symbol
    // outside it. The count holds at the limit meanwhile. The trims
    // leave 25 counted symbols, and the 32nd is an SFD's third bit.
    acquire_at(TWO_FSK, 0);
    alternate(TWO_FSK, 8, 1);
    trim_stream(TWO_FSK, 6, 1);
    alternate(TWO_FSK, 4, 1);
    for (int i = 15; i >= 11; i--) begin
      shr(TWO_FSK, int'(SFD_UNCODED[i]));
      if (i == 13) begin
        expect_order(LOOP_TRACK, 0, 8, "timeout deferred by the guard");
      end
    end
    shr(TWO_FSK, 1);
    expect_order(LOOP_SEARCH, window_offset(0), START, "deferred timeout outside the guard");
    $display("acquisition rules done, %0d checks", checks);

    check(rules_seen[RULE_TIMING] > 0 && rules_seen[RULE_BIN] > 0 && rules_seen[RULE_HALF] > 0
          && rules_seen[RULE_TRIM] > 0
          && holds[LOOP_ACQUIRE][0] > 0 && holds[LOOP_ACQUIRE][1] > 0
          && holds[LOOP_TRACK][0] > 0 && holds[LOOP_TRACK][1] > 0
          && holds[LOOP_SEARCH][0] > 0 && holds[LOOP_SEARCH][1] > 0 && edge_moves > 0,
          $sformatf("weak stimulus: %0d timing, %0d bin, %0d half-cycle steps, %0d trims, %0d search holds, %0d edge moves",
                    rules_seen[RULE_TIMING], rules_seen[RULE_BIN], rules_seen[RULE_HALF],
                    rules_seen[RULE_TRIM], holds[LOOP_SEARCH][1], edge_moves));
    check(refused == 0, $sformatf("%0d frames refused with the back end out of reset", refused));

    repeat (10) @(negedge clk);
    check(orders.size() == 0, $sformatf("%0d commands left over", orders.size()));
    $display("frame_control_tb OFFSET_BINS=%0d: %0d checks, %0d timing, %0d bin, %0d half-cycle steps, %0d trims, hold on %0d ACQUIRE, %0d TRACK and %0d of %0d SEARCH commands",
             OFFSET_BINS, checks, rules_seen[RULE_TIMING], rules_seen[RULE_BIN], rules_seen[RULE_HALF],
             rules_seen[RULE_TRIM], holds[LOOP_ACQUIRE][1], holds[LOOP_TRACK][1],
             holds[LOOP_SEARCH][1], holds[LOOP_SEARCH][0] + holds[LOOP_SEARCH][1]);
    if (errors != 0) begin
      $fatal(1, "frame_control_tb FAILED with %0d errors", errors);
    end
    $display("frame_control_tb PASSED");
    $finish;
  end

endmodule
