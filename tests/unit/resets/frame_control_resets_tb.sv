// ------------------------------------------------------------------
// frame_control_resets_tb.sv    Back-end reset marks in frame control
// ------------------------------------------------------------------

`timescale 1ns/1ps

module frame_control_resets_tb;
  import oneonta_pkg::*;

  localparam int ROUND       = 4 * WINDOWS;
  localparam int THRESHOLD   = 100;
  localparam int HIGH        = 8 * THRESHOLD;
  localparam int START       = WINDOWS > 1 ? 8 : 6;
  localparam int ANSWER_WAIT = 31;
  localparam int TIMEOUT     = 100000;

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

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $fatal(1, "frame_control_resets_tb FAILED: no end after %0d cycles", TIMEOUT);
  end

  // ==================================================================
  // Output capture
  // ==================================================================

  typedef struct {
    int cycle;
    int channel;
    int order;
    int offset;
    int length;
  } command_t;

  command_t commands[$];
  command_t last_command;

  // Refused frames are what the back end adds to FRAMES_DROPPED.
  int bits_passed    [CHANNELS];
  int bits_first     [CHANNELS];
  int frames_refused [CHANNELS];

  always @(negedge clk) begin
    if (command_valid) begin
      commands.push_back('{cycle, int'(command_channel), int'(command), int'(command_offset),
                           int'(command_length)});
    end
    if (bit_valid) begin
      bits_passed[bit_channel]++;
      bits_first[bit_channel] += int'(bit_first);
    end
    if (code_valid) begin
      bits_passed[code_channel]++;
      bits_first[code_channel] += int'(code_first);
    end
    if (refused_valid) begin
      frames_refused[refused_channel]++;
    end
  end

  // ==================================================================
  // Drivers and checks
  // ==================================================================

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      $display("FAIL cycle %0d: %s", cycle, what);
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

  function automatic string state_name(input int state);
    case (state)
      STATE_RESET:  return "RESET";
      STATE_SEARCH: return "SEARCH";
      STATE_SYNC:   return "SYNC";
      STATE_PHR:    return "PHR";
      STATE_PSDU:   return "PSDU";
      default:      return $sformatf("%0d", state);
    endcase
  endfunction

  function automatic string order_name(input int order);
    case (order)
      LOOP_SEARCH:  return "SEARCH";
      LOOP_ACQUIRE: return "ACQUIRE";
      LOOP_TRACK:   return "TRACK";
      -1:           return "none";
      default:      return $sformatf("%0d", order);
    endcase
  endfunction

  // cycle in which the last detector output was taken
  int taken_cycle;

  // One detector output. The back-end reset is 1 from cycle pulse_first
  // to pulse_last, where cycle 0 takes the output and cycle 1 handles it.
  // The symbols are clean 2-FSK tones on the centre bin, so the decision
  // is the bit's SHR tone, the SHR tones differ widely, the lanes either
  // side are even and the edge lanes are small.
  task automatic symbol(input int channel, input int hard, input int magnitude = 5000,
                        input int rank = 0, input int pulse_first = 1, input int pulse_last = 0);
    int first_step;
    first_step = pulse_first <= pulse_last && pulse_first < 0 ? pulse_first : 0;
    for (int step = first_step; step < 10; step++) begin
      @(negedge clk);
      if (step == 0) begin
        taken_cycle = cycle;
      end
      det_valid     <= step == 0;
      det_channel   <= 3'(channel);
      det_best_tone <= 2'd0;
      det_best_bin  <= 4'(CENTRE_BIN);
      det_best_mag  <= MAG_BITS'(magnitude);
      det_best_rank <= MAG_BITS'(rank);
      det_hard0     <= 1'(hard);
      det_hard1     <= 1'b0;
      det_soft0     <= hard != 0 ? SOFT_BITS'(5) : SOFT_BITS'(-6);
      det_soft1     <= '0;
      det_decision  <= hard != 0 ? 2'd2 : 2'd1;
      det_straddle  <= 1'b0;
      det_slope_up  <= 1'b0;
      det_slope_down <= 1'b0;
      det_edge_low  <= '0;
      det_edge_high <= '0;
      backend_reset <= step >= pulse_first && step <= pulse_last;
    end
  endtask

  // Takes the channel's single command.
  task automatic take_command(input int channel, input string what);
    int found;
    found        = 0;
    last_command = '{-1, channel, -1, 0, 0};
    for (int i = commands.size() - 1; i >= 0; i--) begin
      if (commands[i].channel == channel) begin
        found++;
        last_command = commands[i];
        commands.delete(i);
      end
    end
    check(found == 1, $sformatf("%s: channel %0d gave %0d commands, want 1", what, channel, found));
  endtask

  task automatic expect_command(input int channel, input int order, input int offset,
                                input int length, input string what);
    take_command(channel, what);
    check(last_command.order == order && last_command.offset == offset
          && last_command.length == length,
          $sformatf("%s: command %s offset %0d length %0d, want %s %0d %0d", what,
                    order_name(last_command.order), last_command.offset, last_command.length,
                    order_name(order), offset, length));
  endtask

  task automatic expect_no_command(input int channel, input string what);
    int found;
    found = 0;
    foreach (commands[i]) begin
      if (commands[i].channel == channel) begin
        found++;
      end
    end
    check(found == 0, $sformatf("%s: channel %0d gave %0d commands, want none", what, channel,
                                found));
  endtask

  task automatic expect_state(input int channel, input int state, input string what);
    check(int'(channel_state[channel]) == state,
          $sformatf("%s: channel %0d in %s, want %s", what, channel,
                    state_name(int'(channel_state[channel])), state_name(state)));
  endtask

  task automatic expect_refused(input int channel, input int count, input string what);
    check(frames_refused[channel] == count,
          $sformatf("%s: channel %0d counted %0d dropped frames, want %0d", what, channel,
                    frames_refused[channel], count));
  endtask

  task automatic expect_bits(input int channel, input int count, input string what);
    check(bits_passed[channel] == count,
          $sformatf("%s: channel %0d passed %0d bits, want %0d", what, channel,
                    bits_passed[channel], count));
  endtask

  task automatic clear_bits(input int channel);
    bits_passed[channel] = 0;
    bits_first[channel]  = 0;
  endtask

  task automatic pulse(input int delay, input int length);
    repeat (delay) @(negedge clk);
    backend_reset <= 1'b1;
    repeat (length) @(negedge clk);
    backend_reset <= 1'b0;
  endtask

  // ==================================================================
  // Frame set-up
  // ==================================================================

  // Search round from first_index, taken at its last symbol, then the
  // preamble, which ends in 0 as 0x55 sent first bit first does, and an
  // uncoded SFD.
  task automatic open_frame(input int channel, input int first_index = 0);
    logic [15:0] sfd;
    sfd = SFD_UNCODED;
    for (int index = first_index; index < ROUND; index++) begin
      symbol(channel, 0, HIGH, index == ROUND - 1 ? 60000 : 1000);
      take_command(channel, $sformatf("search %0d", index));
      check(last_command.order == (index == ROUND - 1 ? LOOP_ACQUIRE : LOOP_SEARCH),
            $sformatf("search %0d: command %s", index, order_name(last_command.order)));
    end
    expect_state(channel, STATE_SYNC, "after the round");

    for (int index = 0; index < 24; index++) begin
      symbol(channel, (index + 1) % 2);
      take_command(channel, "preamble");
    end
    for (int index = 15; index >= 0; index--) begin
      symbol(channel, int'(sfd[index]));
      take_command(channel, "SFD");
    end
    expect_state(channel, STATE_PHR, "after the SFD");
    clear_bits(channel);
  endtask

  task automatic data_symbols(input int channel, input int count);
    for (int index = 0; index < count; index++) begin
      symbol(channel, index % 3 == 0);
      expect_command(channel, LOOP_TRACK, 0, 8, "data symbol");
    end
  endtask

  // The PHR's last symbol waits for its answer, which then sends the
  // symbol's command.
  task automatic accept_phr(input int channel, input int length);
    data_symbols(channel, 15);
    symbol(channel, 1);
    expect_no_command(channel, "last PHR symbol");
    @(negedge clk);
    phr_valid        <= 1'b1;
    phr_channel      <= 3'(channel);
    phr_status       <= PHR_ACCEPTED;
    phr_length       <= 11'(length);
    phr_coded        <= 1'b0;
    phr_switch_entry <= 2'd0;
    phr_switch_rsc   <= 1'b0;
    @(negedge clk);
    phr_valid <= 1'b0;
    repeat (4) @(negedge clk);
    expect_command(channel, LOOP_TRACK, 0, 8, "accepted PHR");
    expect_state(channel, STATE_PSDU, "accepted PHR");
  endtask

  // The symbol after a frame's end is the round's first.
  task automatic expect_new_round(input int channel, input int refused, input string what);
    symbol(channel, 0, HIGH, 1000);
    expect_command(channel, LOOP_SEARCH, window_offset(0), search_length(1), what);
    expect_state(channel, STATE_SEARCH, what);
    expect_refused(channel, refused, what);
    expect_bits(channel, 0, what);
  endtask

  // ==================================================================
  // Cases
  // ==================================================================

  int case_checks;
  int case_errors;

  task automatic case_start();
    case_checks = checks;
    case_errors = errors;
  endtask

  task automatic case_end(input string name);
    check(checks > case_checks, $sformatf("%s ran no checks", name));
    $display("%s: %0d checks, %0d failed", name, checks - case_checks, errors - case_errors);
  endtask

  int handled;

  initial begin
    rst_n               = 1'b0;
    det_valid           = 1'b0;
    phr_valid           = 1'b0;
    backend_reset       = 1'b0;
    channel_reset       = '1;
    config_four_fsk     = '0;
    config_fec_rsc      = '0;
    mode_table_four_fsk = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      config_step[c]      = STEP_BITS'(16384 + 1000 * c);
      config_threshold[c] = 16'(THRESHOLD);
      bits_passed[c]      = 0;
      bits_first[c]       = 0;
      frames_refused[c]   = 0;
    end
    for (int e = 0; e < 4; e++) begin
      mode_table_step[e] = STEP_BITS'(20000 + 7 * e);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    channel_reset = '0;
    repeat (2) @(negedge clk);

    // ----------------------------------------------------------------
    // Case 1: pulse while an uncoded PHR waits for its answer
    // ----------------------------------------------------------------

    case_start();
    open_frame(2);
    data_symbols(2, 15);
    symbol(2, 1);
    handled = taken_cycle + 1;
    expect_no_command(2, "last PHR symbol");
    expect_bits(2, 16, "PHR before the pulse");
    clear_bits(2);

    // The back end never answers, so the wait runs out.
    pulse(2, 2);
    expect_state(2, STATE_PHR, "PHR wait after the pulse");
    expect_refused(2, 0, "PHR wait after the pulse");
    expect_no_command(2, "PHR wait after the pulse");
    for (int i = 0; i < 3 * ANSWER_WAIT && commands.size() == 0; i++) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    expect_command(2, LOOP_SEARCH, window_offset(0), START, "expiry after the pulse");
    check(last_command.cycle - handled > ANSWER_WAIT
          && last_command.cycle - handled <= ANSWER_WAIT + 4,
          $sformatf("expiry command %0d cycles after the PHR's last symbol, want %0d to %0d",
                    last_command.cycle - handled, ANSWER_WAIT + 1, ANSWER_WAIT + 4));
    expect_state(2, STATE_SEARCH, "expiry after the pulse");
    check(!channel_data_mode[2], "data mode after the expiry");
    expect_refused(2, 1, "expiry after the pulse");
    expect_bits(2, 0, "expiry after the pulse");
    expect_new_round(2, 1, "symbol after the expiry");
    case_end("case 1, pulse in an unanswered PHR");

    // ----------------------------------------------------------------
    // Case 2: pulse ending in the cycle of a symbol
    // ----------------------------------------------------------------

    case_start();

    // bit still 1 in the cycle that handles the symbol, inside the PHR
    open_frame(4);
    data_symbols(4, 5);
    expect_bits(4, 5, "PHR before the pulse");
    clear_bits(4);
    symbol(4, 1, 5000, 0, 1, 1);
    expect_command(4, LOOP_SEARCH, window_offset(0), START, "bit 1 at the symbol");
    expect_state(4, STATE_SEARCH, "bit 1 at the symbol");
    expect_refused(4, 1, "bit 1 at the symbol");
    expect_bits(4, 0, "bit 1 at the symbol");
    expect_new_round(4, 1, "symbol after the bit ended the frame");

    // bit 1 in the cycle that takes the symbol, 0 when it is handled
    open_frame(5);
    accept_phr(5, 20);
    data_symbols(5, 4);
    expect_bits(5, 20, "PSDU before the pulse");
    clear_bits(5);
    symbol(5, 1, 5000, 0, 0, 0);
    expect_command(5, LOOP_SEARCH, window_offset(0), START, "bit fell at the symbol");
    expect_state(5, STATE_SEARCH, "bit fell at the symbol");
    expect_refused(5, 1, "bit fell at the symbol");
    expect_bits(5, 0, "bit fell at the symbol");
    expect_new_round(5, 1, "symbol after the mark ended the frame");
    case_end("case 2, pulse ending at a symbol");

    // ----------------------------------------------------------------
    // Case 3: channel reset while the mark is pending
    // ----------------------------------------------------------------

    case_start();

    // mark taken in the PSDU
    open_frame(7);
    accept_phr(7, 10);
    data_symbols(7, 3);
    clear_bits(7);
    pulse(2, 1);
    repeat (2) @(negedge clk);
    expect_state(7, STATE_PSDU, "mark pending");
    expect_refused(7, 0, "mark pending");

    channel_reset[7] = 1'b1;
    repeat (3) @(negedge clk);
    expect_state(7, STATE_RESET, "channel reset");
    channel_reset[7] = 1'b0;
    repeat (2) @(negedge clk);
    expect_state(7, STATE_SEARCH, "after the channel reset");
    expect_no_command(7, "channel reset");
    expect_refused(7, 0, "channel reset");
    expect_bits(7, 0, "channel reset");

    // The first symbol is a search symbol, neither refused nor counted.
    expect_new_round(7, 0, "first symbol after the channel reset");

    // The mark is gone, so the next SFD starts a frame as usual.
    open_frame(7, 1);
    accept_phr(7, 10);
    expect_bits(7, 16, "PHR after the channel reset");
    check(bits_first[7] == 1, $sformatf("PHR after the channel reset: %0d first bits, want 1",
                                        bits_first[7]));
    data_symbols(7, 2);
    expect_bits(7, 18, "PSDU after the channel reset");
    expect_refused(7, 0, "frame after the channel reset");

    // mark taken while an uncoded PHR waits, reset before the expiry
    open_frame(6);
    data_symbols(6, 15);
    symbol(6, 1);
    expect_no_command(6, "last PHR symbol");
    clear_bits(6);
    pulse(2, 1);
    repeat (2) @(negedge clk);
    channel_reset[6] = 1'b1;
    repeat (3) @(negedge clk);
    expect_state(6, STATE_RESET, "channel reset in the PHR wait");
    channel_reset[6] = 1'b0;
    repeat (2 * ANSWER_WAIT) @(negedge clk);
    expect_state(6, STATE_SEARCH, "after the PHR wait's time");
    expect_no_command(6, "after the PHR wait's time");
    expect_refused(6, 0, "after the PHR wait's time");
    expect_bits(6, 0, "after the PHR wait's time");
    expect_new_round(6, 0, "first symbol after the reset in the PHR wait");
    case_end("case 3, channel reset with a pending mark");

    // ----------------------------------------------------------------
    // Summary
    // ----------------------------------------------------------------

    repeat (10) @(negedge clk);
    check(commands.size() == 0, $sformatf("%0d commands left over", commands.size()));
    foreach (frames_refused[c]) begin
      if (c < 2 || c == 3) begin
        expect_refused(c, 0, "idle channel");
      end
    end
    $display("frame_control_resets_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "frame_control_resets_tb FAILED");
    end
    $display("frame_control_resets_tb PASSED");
    $finish;
  end

endmodule
