// ------------------------------------------------------------------
// carrier_loop_tb.sv    Carrier loop against a plain model
// ------------------------------------------------------------------

`timescale 1ns/1ps

module carrier_loop_tb;
  import oneonta_pkg::*;

  localparam int SYMBOLS = 6000;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic [CHANNELS-1:0]                 channel_reset;
  logic [CHANNELS-1:0][STEP_BITS-1:0]  channel_step;
  logic                                det_valid;
  logic [2:0]                          det_channel;
  logic [STAMP_BITS-1:0]               det_stamp;
  logic [1:0]                          det_decision;
  logic [MAG_BITS-1:0]                 det_centre_mag;
  logic [MAG_BITS-1:0]                 det_lower_mag;
  logic [MAG_BITS-1:0]                 det_upper_mag;
  logic [MAG_BITS-1:0]                 det_first_half_mag;
  logic [MAG_BITS-1:0]                 det_second_half_mag;
  logic                                command_valid;
  logic [2:0]                          command_channel;
  logic [1:0]                          command;
  logic signed [5:0]                   command_offset;
  logic [3:0]                          command_length;
  logic                                command_hold;
  logic                                update_valid;
  logic [2:0]                          update_channel;
  logic [FREQ_BITS-1:0]                update_freq;
  logic [1:0]                          update_adjust;
  logic [3:0]                          update_length;
  logic                                update_hold;
  logic [STAMP_BITS-1:0]               cycle_count;
  logic                                latency_valid;
  logic [STAMP_BITS-1:0]               latency;

  carrier_loop dut (
    .clk_a              (clk),
    .clk_b              (clk),
    .rst_n              (rst_n),
    .channel_reset      (channel_reset),
    .channel_step       (channel_step),
    .det_valid          (det_valid),
    .det_channel        (det_channel),
    .det_stamp          (det_stamp),
    .det_decision       (det_decision),
    .det_centre_mag     (det_centre_mag),
    .det_lower_mag      (det_lower_mag),
    .det_upper_mag      (det_upper_mag),
    .det_first_half_mag (det_first_half_mag),
    .det_second_half_mag(det_second_half_mag),
    .command_valid      (command_valid),
    .command_channel    (command_channel),
    .command            (command),
    .command_offset     (command_offset),
    .command_length     (command_length),
    .command_hold       (command_hold),
    .update_valid       (update_valid),
    .update_channel     (update_channel),
    .update_freq        (update_freq),
    .update_adjust      (update_adjust),
    .update_length      (update_length),
    .update_hold        (update_hold),
    .cycle_count        (cycle_count),
    .latency_valid      (latency_valid),
    .latency            (latency)
  );

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign cycle_count = STAMP_BITS'(cycle);

  // ==================================================================
  // Reference model
  // ==================================================================

  typedef struct {
    int ch;
    int freq;
    int adjust;
    int length;
    int hold;
    int stamp;
    int det_cycle;
  } word_t;

  typedef struct {
    int due;
    int det_cycle;
    int stamp;
    int ch;
    int order;
    int offset;
    int length;
    int hold;
    int decision;
    int centre;
    int lower;
    int upper;
    int first_half;
    int second_half;
  } symbol_t;

  word_t expected[$];

  int model_integral [CHANNELS];
  int model_base     [CHANNELS];
  int model_count    [CHANNELS];
  int model_decision [CHANNELS];
  int model_half     [CHANNELS];

  int clamps   = 0;
  int retards  = 0;
  int advances = 0;
  int wraps    = 0;
  int late     = 0;
  int holds [3][2];

  function automatic int sign(input int value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic void model_clear(input int ch);
    model_integral[ch] = 0;
    model_base[ch]     = 0;
    model_count[ch]    = 0;
    model_decision[ch] = 0;
    model_half[ch]     = 0;
  endfunction

  function automatic word_t model_step(input symbol_t symbol);
    word_t word;
    int    ch;
    int    step;
    int    ef;
    int    limit;
    int    sum;
    int    et;
    ch          = symbol.ch;
    step        = int'(channel_step[ch]);
    word.ch     = ch;
    word.adjust = 0;
    word.length = symbol.length;
    word.hold   = symbol.hold;
    holds[symbol.order][symbol.hold]++;
    if (symbol.order == LOOP_TRACK) begin
      ef    = sign(symbol.upper - symbol.lower);
      limit = step >>> 4;
      sum   = model_integral[ch] + ef * (step >>> 11);
      if (sum > limit) begin
        sum = limit;
        clamps++;
      end
      if (sum < -limit) begin
        sum = -limit;
        clamps++;
      end
      model_integral[ch] = sum;
      sum = model_base[ch] + model_integral[ch] + ef * (step >>> 9);
      if (sum < 0 || sum > 65535) begin
        wraps++;
      end
      word.freq = sum & 16'hFFFF;
      if (model_decision[ch] != symbol.decision) begin
        et = model_half[ch] - symbol.first_half;
        if ((et < 0 ? -et : et) > (symbol.centre >>> 3)) begin
          model_count[ch] += sign(et);
        end
      end
      if (model_count[ch] == 4) begin
        word.adjust     = 3;
        model_count[ch] = 0;
        retards++;
      end else if (model_count[ch] == -4) begin
        word.adjust     = 1;
        model_count[ch] = 0;
        advances++;
      end
      word.length = 8;
    end else begin
      word.freq = ((symbol.offset * step) >>> 6) & 16'hFFFF;
      if (symbol.order == LOOP_ACQUIRE) begin
        model_base[ch]     = word.freq;
        model_integral[ch] = 0;
        model_count[ch]    = 0;
      end
    end
    model_decision[ch] = symbol.decision;
    model_half[ch]     = symbol.second_half;
    word.stamp         = symbol.stamp & 16'hFFFF;
    word.det_cycle     = symbol.det_cycle;
    return word;
  endfunction

  // ==================================================================
  // Command driver
  // ==================================================================

  // Commands leave in the order they fall due, so a late one lets
  // others pass it. The model runs in command order.
  symbol_t pending[$];

  always @(negedge clk) begin
    int pick;
    command_valid <= 1'b0;
    pick = -1;
    foreach (pending[i]) begin
      if (pick < 0 && pending[i].due <= cycle) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      if (pick > 0) begin
        late++;
      end
      command_valid   <= 1'b1;
      command_channel <= 3'(pending[pick].ch);
      command         <= 2'(pending[pick].order);
      command_offset  <= 6'(pending[pick].offset);
      command_length  <= 4'(pending[pick].length);
      command_hold    <= 1'(pending[pick].hold);
      expected.push_back(model_step(pending[pick]));
      pending.delete(pick);
    end
  end

  // ==================================================================
  // Checker
  // ==================================================================

  int checked     = 0;
  int errors      = 0;
  int reported[$];
  int worst_loop  = 0;
  int worst_total = 0;

  always @(negedge clk) begin
    word_t want;
    int    measured;
    if (latency_valid) begin
      reported.push_back(int'(latency));
    end
    if (update_valid) begin
      if (expected.size() == 0 || reported.size() == 0) begin
        $error("update with nothing expected at cycle %0d", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        if (int'(update_channel) != want.ch || int'(update_freq) != want.freq
            || int'(update_adjust) != want.adjust || int'(update_length) != want.length
            || int'(update_hold) != want.hold) begin
          $error("cycle %0d: got ch %0d freq %0d adj %0d len %0d hold %0d, want ch %0d freq %0d adj %0d len %0d hold %0d",
                 cycle, update_channel, update_freq, update_adjust, update_length, update_hold,
                 want.ch, want.freq, want.adjust, want.length, want.hold);
          errors++;
        end
        measured = reported.pop_front();
        if (measured != ((cycle - want.stamp) & 16'hFFFF)) begin
          $error("latency %0d reported, update at cycle %0d is %0d after its stamp",
                 measured, cycle, (cycle - want.stamp) & 16'hFFFF);
          errors++;
        end
        if (measured > worst_total) begin
          worst_total = measured;
        end
        if (cycle - want.det_cycle > worst_loop) begin
          worst_loop = cycle - want.det_cycle;
        end
        checked++;
      end
    end
  end

  // ==================================================================
  // Stimulus
  // ==================================================================

  int phase [CHANNELS];

  function automatic int next_order(input int ch, output int offset, output int length);
    offset = $urandom_range(0, 63) - 32;
    length = $urandom_range(0, 1) == 0 ? 6 : 8;
    phase[ch]++;
    if (phase[ch] < 4) begin
      return LOOP_SEARCH;
    end
    if (phase[ch] == 4) begin
      length = $urandom_range(4, 11);
      return LOOP_ACQUIRE;
    end
    if (phase[ch] > 200 && $urandom_range(0, 99) == 0) begin
      phase[ch] = 0;
    end
    length = 8;
    return LOOP_TRACK;
  endfunction

  function automatic int magnitude(input int limit);
    return $urandom_range(0, limit);
  endfunction

  task automatic send_symbol(input int ch, input int delay);
    symbol_t symbol;
    symbol.ch          = ch;
    symbol.decision    = $urandom_range(0, 3);
    symbol.centre      = magnitude((1 << MAG_BITS) - 1);
    symbol.lower       = magnitude(4000);
    symbol.upper       = magnitude(4000);
    if ($urandom_range(0, 9) < 7) begin
      symbol.upper = ch % 2 == 0 ? symbol.lower + magnitude(100)
                                 : symbol.lower - magnitude(symbol.lower);
    end
    if ($urandom_range(0, 7) == 0) begin
      symbol.upper = symbol.lower;
    end
    symbol.first_half  = magnitude(30000);
    symbol.second_half = magnitude(30000);
    if ($urandom_range(0, 1) == 1) begin
      symbol.centre = magnitude(20000);
    end

    // timing error exactly at its threshold
    if ($urandom_range(0, 9) == 0) begin
      symbol.first_half = model_half[ch] >= (symbol.centre >>> 3)
                        ? model_half[ch] - (symbol.centre >>> 3)
                        : model_half[ch] + (symbol.centre >>> 3);
    end
    symbol.stamp     = cycle - $urandom_range(20, 30);
    symbol.det_cycle = cycle;
    symbol.due       = cycle + delay;
    symbol.order     = next_order(ch, symbol.offset, symbol.length);

    // The loop carries the DC hold flag of every command, whatever
    // the command.
    symbol.hold = $urandom_range(0, 1);

    det_valid           <= 1'b1;
    det_channel         <= 3'(ch);
    det_stamp           <= STAMP_BITS'(symbol.stamp);
    det_decision        <= 2'(symbol.decision);
    det_centre_mag      <= MAG_BITS'(symbol.centre);
    det_lower_mag       <= MAG_BITS'(symbol.lower);
    det_upper_mag       <= MAG_BITS'(symbol.upper);
    det_first_half_mag  <= MAG_BITS'(symbol.first_half);
    det_second_half_mag <= MAG_BITS'(symbol.second_half);
    pending.push_back(symbol);
    @(negedge clk);
    det_valid <= 1'b0;
  endtask

  int busy_until [CHANNELS];

  initial begin
    rst_n         = 1'b0;
    det_valid     = 1'b0;
    channel_reset = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_step[c] = STEP_BITS'($urandom_range(16384, 65536));
      model_clear(c);
      phase[c]      = 0;
      busy_until[c] = 0;
    end
    channel_step[5] = STEP_BITS'((1 << STEP_BITS) - 1);

    // (STEP >>> 4) + 1 is a multiple of STEP >>> 11, so the integral
    // can land one past its limit
    channel_step[0] = STEP_BITS'(16496);
    channel_step[1] = STEP_BITS'(16496);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    channel_reset = '0;
    @(negedge clk);

    // Symbols of random channels, 2 to 12 cycles apart. The command
    // follows 2 to 5 cycles after its symbol, and now and then up to
    // 40 cycles, as when an uncoded PHR waits for the back end.
    for (int n = 0; n < SYMBOLS; n++) begin
      int ch;
      int gap;
      int delay;
      ch = $urandom_range(0, CHANNELS - 1);
      for (int tries = 0; busy_until[ch] > cycle; tries++) begin
        ch = (ch + 1) % CHANNELS;
        if (tries % CHANNELS == CHANNELS - 1) begin
          @(negedge clk);
        end
      end
      gap   = n % 50 < 6 ? 2 : $urandom_range(8, 12);
      delay = $urandom_range(0, 19) == 0 ? $urandom_range(6, 40) : $urandom_range(2, 5);
      send_symbol(ch, delay);
      busy_until[ch] = cycle + 60;
      repeat (gap - 1) @(negedge clk);

      // occasional channel reset with the channel idle
      if (n % 997 == 500) begin
        repeat (60) @(negedge clk);
        channel_reset[ch] = 1'b1;
        repeat (5) @(negedge clk);
        channel_reset[ch] = 1'b0;
        model_clear(ch);
        phase[ch] = 0;
      end
    end
    repeat (80) @(negedge clk);

    if (expected.size() != 0 || pending.size() != 0) begin
      $error("%0d updates never came", expected.size() + pending.size());
      errors++;
    end
    if (retards < 5 || advances < 5 || clamps < 5 || wraps < 1 || late < 5) begin
      $error("weak stimulus: %0d retards, %0d advances, %0d clamps, %0d wraps, %0d late",
             retards, advances, clamps, wraps, late);
      errors++;
    end
    for (int order = 0; order < 3; order++) begin
      if (holds[order][0] < 5 || holds[order][1] < 5) begin
        $error("weak stimulus: command %0d sent %0d words without hold, %0d with", order,
               holds[order][0], holds[order][1]);
        errors++;
      end
    end
    $display("carrier_loop_tb OFFSET_BINS=%0d: %0d updates checked, %0d retards, %0d advances, %0d clamps, %0d wraps, %0d passed, worst latency %0d, %0d with hold",
             OFFSET_BINS, checked, retards, advances, clamps, wraps, late, worst_total,
             holds[0][1] + holds[1][1] + holds[2][1]);
    if (errors != 0) begin
      $fatal(1, "carrier_loop_tb FAILED with %0d errors", errors);
    end
    $display("carrier_loop_tb PASSED");
    $finish;
  end

endmodule
