// ------------------------------------------------------------------
// bank_tb.sv    Sample buffer, correlator and detector against the model
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bank_tb;
  import oneonta_pkg::*;

  localparam int FIELDS   = 1 + 2 * LANES + 8 + 2 + 18;
  localparam int MAXIMUM  = 4096;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ==================================================================
  // Units under test
  // ==================================================================

  logic [CHANNELS-1:0] channel_four_fsk;
  logic [CHANNELS-1:0] channel_data_mode;
  logic [CHANNELS-1:0] channel_search;
  logic [CHANNELS-1:0] channel_window;

  logic        write_enable;
  logic [2:0]  write_channel;
  logic [3:0]  write_index;
  logic [9:0]  write_i;
  logic [9:0]  write_q;
  logic        symbol_done;
  logic [2:0]  symbol_channel;
  logic [3:0]  symbol_end_index;

  logic [2:0]  read_channel;
  logic [3:0]  read_index;
  logic [9:0]  read_i;
  logic [9:0]  read_q;

  logic                                   corr_valid;
  logic [2:0]                             corr_channel;
  logic [STAMP_BITS-1:0]                  corr_stamp;
  logic [LANES-1:0][CORR_BITS-1:0]        corr_re;
  logic [LANES-1:0][CORR_BITS-1:0]        corr_im;
  logic [3:0][CORR_BITS-1:0]              half_re;
  logic [3:0][CORR_BITS-1:0]              half_im;
  logic [STAMP_BITS-1:0]                  cycle_count;
  logic                                   latency_valid;
  logic [STAMP_BITS-1:0]                  latency;

  logic                  det_valid;
  logic [2:0]            det_channel;
  logic [STAMP_BITS-1:0] det_stamp;
  logic [1:0]            det_best_tone;
  logic [3:0]            det_best_bin;
  logic [MAG_BITS-1:0]   det_best_mag;
  logic [MAG_BITS-1:0]   det_best_rank;
  logic [1:0]            det_decision;
  logic [MAG_BITS-1:0]   det_centre_mag;
  logic [MAG_BITS-1:0]   det_lower_mag;
  logic [MAG_BITS-1:0]   det_upper_mag;
  logic [MAG_BITS-1:0]   det_first_half_mag;
  logic [MAG_BITS-1:0]   det_second_half_mag;
  logic [SOFT_BITS-1:0]  det_soft0;
  logic [SOFT_BITS-1:0]  det_soft1;
  logic                  det_hard0;
  logic                  det_hard1;
  logic [7:0]            det_edge_low;
  logic [7:0]            det_edge_high;
  logic                  det_straddle;
  logic                  det_slope_up;
  logic                  det_slope_down;

  sample_buffer u_buffer (
    .clk_a         (clk),
    .clk_b         (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write_enable  (write_enable),
    .write_channel (write_channel),
    .write_index   (write_index),
    .write_i       (write_i),
    .write_q       (write_q),
    .read_channel  (read_channel),
    .read_index    (read_index),
    .read_i        (read_i),
    .read_q        (read_q)
  );

  correlator u_correlator (
    .clk_a            (clk),
    .clk_b            (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .channel_reset    ('0),
    .channel_four_fsk (channel_four_fsk),
    .symbol_done      (symbol_done),
    .symbol_channel   (symbol_channel),
    .symbol_end_index (symbol_end_index),
    .read_channel     (read_channel),
    .read_index       (read_index),
    .read_i           (read_i),
    .read_q           (read_q),
    .corr_valid       (corr_valid),
    .corr_channel     (corr_channel),
    .corr_stamp       (corr_stamp),
    .corr_re          (corr_re),
    .corr_im          (corr_im),
    .half_re          (half_re),
    .half_im          (half_im),
    .cycle_count      (cycle_count),
    .latency_valid    (latency_valid),
    .latency          (latency)
  );

  symbol_detector u_detector (
    .clk_a               (clk),
    .clk_b               (clk),
    .rst_n               (rst_n),
    .channel_four_fsk    (channel_four_fsk),
    .channel_data_mode   (channel_data_mode),
    .channel_search      (channel_search),
    .channel_window      (channel_window),
    .corr_valid          (corr_valid),
    .corr_channel        (corr_channel),
    .corr_stamp          (corr_stamp),
    .corr_re             (corr_re),
    .corr_im             (corr_im),
    .half_re             (half_re),
    .half_im             (half_im),
    .det_valid           (det_valid),
    .det_channel         (det_channel),
    .det_stamp           (det_stamp),
    .det_best_tone       (det_best_tone),
    .det_best_bin        (det_best_bin),
    .det_best_mag        (det_best_mag),
    .det_best_rank       (det_best_rank),
    .det_decision        (det_decision),
    .det_centre_mag      (det_centre_mag),
    .det_lower_mag       (det_lower_mag),
    .det_upper_mag       (det_upper_mag),
    .det_first_half_mag  (det_first_half_mag),
    .det_second_half_mag (det_second_half_mag),
    .det_soft0           (det_soft0),
    .det_soft1           (det_soft1),
    .det_hard0           (det_hard0),
    .det_hard1           (det_hard1),
    .det_edge_low        (det_edge_low),
    .det_edge_high       (det_edge_high),
    .det_straddle        (det_straddle),
    .det_slope_up        (det_slope_up),
    .det_slope_down      (det_slope_down)
  );

  // ==================================================================
  // Expected results
  // ==================================================================

  int expected [MAXIMUM][FIELDS];
  int expected_count;
  int errors;

  initial begin
    int handle;
    int status;
    expected_count = 0;
    handle = $fopen("bank_expected.txt", "r");
    if (handle == 0) begin
      $fatal(1, "bank_expected.txt not found");
    end
    while (!$feof(handle) && expected_count < MAXIMUM) begin
      status = 0;
      for (int f = 0; f < FIELDS; f++) begin
        status += $fscanf(handle, "%d", expected[expected_count][f]);
      end
      if (status == FIELDS) begin
        expected_count++;
      end
    end
    $fclose(handle);
  end

  // ==================================================================
  // Stimulus
  // ==================================================================

  // Search flags of each channel's symbols, in order. The flags of the
  // oldest symbol not yet correlated are presented, as frame control
  // does.
  int flags [CHANNELS][$];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_search[c] = flags[c].size() > 0 ? flags[c][0][0] : 1'b0;
      channel_window[c] = flags[c].size() > 0 ? flags[c][0][1] : 1'b0;
    end
  end

  // The detector samples the flags at the rising edge. They move on
  // 2 ns after it, as frame control's registered flags do, and away
  // from both edges, since logic on the falling edge reads them too.
  int pops [$];

  always @(posedge clk) begin
    #2;
    while (pops.size() > 0) begin
      void'(flags[pops.pop_front()].pop_front());
    end
  end

  int stamps [$];
  int driver_done;
  int largest_latency;
  int burst_symbols;

  task automatic idle();
    write_enable = 1'b0;
    symbol_done  = 1'b0;
  endtask

  initial begin
    int handle;
    int status;
    int kind;
    int channel;
    int end_index;
    int gap;
    int count;
    int search;
    int window;
    int values [16];
    int mode [16];

    driver_done   = 0;
    burst_symbols = 0;
    rst_n = 1'b0;
    idle();
    write_channel    = '0;
    write_index      = '0;
    write_i          = '0;
    write_q          = '0;
    symbol_channel   = '0;
    symbol_end_index = '0;

    handle = $fopen("bank_stimulus.txt", "r");
    if (handle == 0) begin
      $fatal(1, "bank_stimulus.txt not found");
    end
    for (int c = 0; c < 16; c++) begin
      status = $fscanf(handle, "%d", mode[c]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_four_fsk[c]  = mode[2 * c][0];
      channel_data_mode[c] = mode[2 * c + 1][0];
    end

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    forever begin
      status = $fscanf(handle, "%d %d %d %d %d %d %d", kind, channel, end_index, gap, count, search, window);
      if (status != 7) begin
        break;
      end
      for (int v = 0; v < 16; v++) begin
        status = $fscanf(handle, "%d", values[v]);
      end

      if (kind == 2) begin
        @(posedge clk);
        #1;
        idle();
        symbol_done      = 1'b1;
        symbol_channel   = 3'(channel);
        symbol_end_index = 4'(end_index);
        flags[channel].push_back(search + 2 * window);
        burst_symbols++;
      end else begin
        // A streamed symbol takes 8 cycles however few eighths it
        // writes, because completions are at least 8 cycles apart
        if (kind == 0) begin
          for (int g = count; g < 8; g++) begin
            @(posedge clk);
            #1;
            idle();
          end
        end
        for (int n = 0; n < count; n++) begin
          @(posedge clk);
          #1;
          idle();
          write_enable  = 1'b1;
          write_channel = 3'(channel);
          write_index   = 4'(end_index - count + n);
          write_i       = 10'(values[2 * n]);
          write_q       = 10'(values[2 * n + 1]);
          if (kind == 0 && n == count - 1) begin
            symbol_done      = 1'b1;
            symbol_channel   = 3'(channel);
            symbol_end_index = 4'(end_index);
            flags[channel].push_back(search + 2 * window);
          end
        end
      end

      for (int g = 0; g < gap; g++) begin
        @(posedge clk);
        #1;
        idle();
      end
    end

    @(posedge clk);
    #1;
    idle();
    $fclose(handle);
    repeat (200) @(posedge clk);
    driver_done = 1;
  end

  // ==================================================================
  // Checks
  // ==================================================================

  int corr_index;
  int det_index;
  int corr_cycles [$];
  int largest_detector_delay;
  int search_symbols;
  int shr_symbols [2];

  function automatic int signed_field(logic [CORR_BITS-1:0] value);
    return int'(signed'(value));
  endfunction

  task automatic check(string name, int index, int actual, int wanted);
    if (actual != wanted) begin
      if (errors < 20) begin
        $display("symbol %0d: %s is %0d, expected %0d", index, name, actual, wanted);
      end
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && symbol_done) begin
      stamps.push_back(int'(cycle_count));
    end

    if (rst_n && corr_valid) begin
      int wanted_channel;
      int four_fsk;
      int stamp;
      wanted_channel = expected[corr_index][0];
      four_fsk       = int'(channel_four_fsk[wanted_channel]);
      stamp          = stamps.pop_front();
      check("corr_channel", corr_index, int'(corr_channel), wanted_channel);
      check("corr_stamp", corr_index, int'(corr_stamp), stamp);
      check("latency", corr_index, int'(latency), (int'(cycle_count) - stamp) & 16'hFFFF);
      if (!latency_valid) begin
        check("latency_valid", corr_index, 0, 1);
      end
      corr_cycles.push_back(int'(cycle_count));
      pops.push_back(wanted_channel);
      if (int'(latency) > largest_latency) begin
        largest_latency = int'(latency);
      end
      for (int t = 0; t < 4; t++) begin
        if (four_fsk == 1 || t == 1 || t == 2) begin
          for (int b = 0; b < OFFSET_BINS; b++) begin
            check($sformatf("re lane %0d", t * OFFSET_BINS + b), corr_index,
                  signed_field(corr_re[t * OFFSET_BINS + b]), expected[corr_index][1 + 2 * (t * OFFSET_BINS + b)]);
            check($sformatf("im lane %0d", t * OFFSET_BINS + b), corr_index,
                  signed_field(corr_im[t * OFFSET_BINS + b]), expected[corr_index][2 + 2 * (t * OFFSET_BINS + b)]);
          end
          check($sformatf("half re %0d", t), corr_index, signed_field(half_re[t]), expected[corr_index][1 + 2 * LANES + 2 * t]);
          check($sformatf("half im %0d", t), corr_index, signed_field(half_im[t]), expected[corr_index][2 + 2 * LANES + 2 * t]);
        end
      end
      corr_index++;
    end

    if (rst_n && det_valid) begin
      int base;
      int delay;
      base  = 1 + 2 * LANES + 8 + 2;
      delay = (int'(cycle_count) - corr_cycles.pop_front()) & 16'hFFFF;
      if (delay > largest_detector_delay) begin
        largest_detector_delay = delay;
      end
      if (expected[det_index][base - 2] != 0) begin
        search_symbols++;
      end
      check("det_channel", det_index, int'(det_channel), expected[det_index][0]);
      check("best tone", det_index, int'(det_best_tone), expected[det_index][base]);
      check("best bin", det_index, int'(det_best_bin), expected[det_index][base + 1]);
      check("best magnitude", det_index, int'(det_best_mag), expected[det_index][base + 2]);
      check("best rank", det_index, int'(det_best_rank), expected[det_index][base + 3]);
      check("decision", det_index, int'(det_decision), expected[det_index][base + 4]);
      check("centre", det_index, int'(det_centre_mag), expected[det_index][base + 5]);
      check("lower", det_index, int'(det_lower_mag), expected[det_index][base + 6]);
      check("upper", det_index, int'(det_upper_mag), expected[det_index][base + 7]);
      check("first half", det_index, int'(det_first_half_mag), expected[det_index][base + 8]);
      check("second half", det_index, int'(det_second_half_mag), expected[det_index][base + 9]);
      check("soft0", det_index, int'(signed'(det_soft0)), expected[det_index][base + 10]);
      check("soft1", det_index, int'(signed'(det_soft1)), expected[det_index][base + 11]);
      check("hard0", det_index, int'(det_hard0), expected[det_index][base + 12]);
      check("hard1", det_index, int'(det_hard1), expected[det_index][base + 13]);

      // SHR evidence, on the symbols that SYNC reads it from
      if (expected[det_index][base + 17] != 0) begin
        check("straddle", det_index, int'(det_straddle), expected[det_index][base + 14]);
        check("slope up", det_index, int'(det_slope_up), expected[det_index][base + 15]);
        check("slope down", det_index, int'(det_slope_down), expected[det_index][base + 16]);
        shr_symbols[channel_four_fsk[det_channel]]++;
      end
      det_index++;
    end

    if (driver_done == 1) begin
      check("symbols correlated", -1, corr_index, expected_count);
      check("symbols detected", -1, det_index, expected_count);
      if (burst_symbols == 0) begin
        check("queued symbols", -1, 0, 1);
      end
      if (search_symbols == 0) begin
        check("search symbols", -1, 0, 1);
      end
      if (shr_symbols[0] == 0 || shr_symbols[1] == 0) begin
        check("SHR symbols of both modulations", -1, 0, 1);
      end
      $display("bank: %0d bins, %0d symbols (%0d search, %0d 2-FSK and %0d 4-FSK SHR), %0d queued in bursts, largest latency %0d cycles, detector %0d cycles, %0d errors",
               OFFSET_BINS, det_index, search_symbols, shr_symbols[0], shr_symbols[1], burst_symbols,
               largest_latency, largest_detector_delay, errors);
      if (errors != 0) begin
        $fatal(1, "bank test failed");
      end
      $finish;
    end
  end

  initial begin
    errors          = 0;
    corr_index      = 0;
    det_index       = 0;
    largest_latency = 0;
    largest_detector_delay = 0;
    search_symbols  = 0;
    shr_symbols     = '{0, 0};
  end

endmodule
