// ------------------------------------------------------------------
// frontend_tb.sv    Channel front end against the model
// ------------------------------------------------------------------

`timescale 1ns/1ps

module frontend_tb;
  import oneonta_pkg::*;

  localparam int MAXIMUM = 20000;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ==================================================================
  // Unit under test
  // ==================================================================

  logic                               sample_avail;
  logic [9:0]                         sample_i;
  logic [9:0]                         sample_q;
  logic [2:0]                         sample_tag;
  logic                               sample_take;
  logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step;
  logic [CHANNELS-1:0][7:0]           channel_gain;
  logic                               update_valid;
  logic [2:0]                         update_channel;
  logic [FREQ_BITS-1:0]               update_freq;
  logic [1:0]                         update_adjust;
  logic [3:0]                         update_length;
  logic                               update_hold;
  logic                               write_enable;
  logic [2:0]                         write_channel;
  logic [3:0]                         write_index;
  logic [9:0]                         write_i;
  logic [9:0]                         write_q;
  logic                               symbol_done;
  logic [2:0]                         symbol_channel;
  logic [3:0]                         symbol_end_index;

  channel_frontend u_frontend (
    .clk_a            (clk),
    .clk_b            (clk),
    .rst_n            (rst_n),
    .channel_reset    (channel_reset),
    .sample_avail     (sample_avail),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_tag       (sample_tag),
    .sample_take      (sample_take),
    .channel_step     (channel_step),
    .channel_gain     (channel_gain),
    .update_valid     (update_valid),
    .update_channel   (update_channel),
    .update_freq      (update_freq),
    .update_adjust    (update_adjust),
    .update_length    (update_length),
    .update_hold      (update_hold),
    .write_enable     (write_enable),
    .write_channel    (write_channel),
    .write_index      (write_index),
    .write_i          (write_i),
    .write_q          (write_q),
    .symbol_done      (symbol_done),
    .symbol_channel   (symbol_channel),
    .symbol_end_index (symbol_end_index)
  );

  // ==================================================================
  // Files
  // ==================================================================

  int sample_count;
  int arrival [MAXIMUM];
  int sample_channel [MAXIMUM];
  int sample_value_i [MAXIMUM];
  int sample_value_q [MAXIMUM];
  int sample_reset [MAXIMUM];
  logic [CHANNELS-1:0] channel_reset;
  int resets;

  int update_words [CHANNELS][$];     // freq, adjust, length, step, hold, delay in turn
  int config_step [CHANNELS];
  int expected_writes [CHANNELS][$];  // index, i, q in turn
  int expected_symbols [CHANNELS][$];

  // model DC estimates when each sample is taken, and at the end
  int dc_expected_i [MAXIMUM];
  int dc_expected_q [MAXIMUM];
  int dc_final_i [CHANNELS];
  int dc_final_q [CHANNELS];

  initial begin
    int handle;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int time_now;

    handle = $fopen("frontend_config.txt", "r");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      void'($fscanf(handle, "%d %d", a, b));
      channel_step[ch] = STEP_BITS'(a);
      config_step[ch]  = a;
      next_step[ch]    = a;
      channel_gain[ch] = 8'(b);
    end
    $fclose(handle);

    sample_count = 0;
    time_now     = 10;
    handle = $fopen("frontend_samples.txt", "r");
    while ($fscanf(handle, "%d %d %d %d %d", a, b, c, d, e) == 5) begin
      time_now += a;
      arrival[sample_count]        = time_now;
      sample_channel[sample_count] = b;
      sample_value_i[sample_count] = c;
      sample_value_q[sample_count] = d;
      sample_reset[sample_count]   = e;
      sample_count++;
    end
    $fclose(handle);

    handle = $fopen("frontend_updates.txt", "r");
    while ($fscanf(handle, "%d %d %d %d %d %d %d", a, b, c, d, f, g, e) == 7) begin
      update_words[a].push_back(b);
      update_words[a].push_back(c);
      update_words[a].push_back(d);
      update_words[a].push_back(f);
      update_words[a].push_back(g);
      update_words[a].push_back(e);
    end
    $fclose(handle);

    handle = $fopen("frontend_writes.txt", "r");
    while ($fscanf(handle, "%d %d %d %d", a, b, c, d) == 4) begin
      expected_writes[a].push_back(b);
      expected_writes[a].push_back(c);
      expected_writes[a].push_back(d);
    end
    $fclose(handle);

    handle = $fopen("frontend_symbols.txt", "r");
    while ($fscanf(handle, "%d %d", a, b) == 2) begin
      expected_symbols[a].push_back(b);
    end
    $fclose(handle);

    handle = $fopen("frontend_dc.txt", "r");
    for (int n = 0; n < sample_count; n++) begin
      void'($fscanf(handle, "%d %d", dc_expected_i[n], dc_expected_q[n]));
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      void'($fscanf(handle, "%d %d", dc_final_i[ch], dc_final_q[ch]));
    end
    $fclose(handle);
  end

  // ==================================================================
  // Intake and loop stand-ins
  // ==================================================================

  int cycle;
  int head;
  int due_time [$];
  int due_word [$];   // channel, freq, adjust, length, hold packed in turn
  int errors;
  int waits;
  int double_writes;
  int last_take;
  int last_write_channel;
  int last_write_cycle;
  int next_step [CHANNELS];
  int dc_checked;

  // DC estimate of a channel, read inside the front end
  function automatic int dc_estimate(int channel, bit quadrature);
    return quadrature ? int'(signed'(u_frontend.state[channel].dc_q))
                      : int'(signed'(u_frontend.state[channel].dc_i));
  endfunction

  task automatic check(string name, int channel, int actual, int wanted);
    if (actual != wanted) begin
      if (errors < 20) begin
        $display("cycle %0d channel %0d: %s is %0d, expected %0d", cycle, channel, name, actual, wanted);
      end
      errors++;
    end
  endtask

  initial begin
    rst_n          = 1'b0;
    cycle          = 0;
    head           = 0;
    errors         = 0;
    waits          = 0;
    double_writes  = 0;
    last_take      = -100;
    last_write_channel = -1;
    last_write_cycle   = -100;
    sample_avail   = 1'b0;
    channel_reset  = '0;
    resets         = 0;
    sample_i       = '0;
    sample_q       = '0;
    sample_tag     = '0;
    update_valid   = 1'b0;
    update_channel = '0;
    update_freq    = '0;
    update_adjust  = '0;
    update_length  = '0;
    update_hold    = 1'b0;
    dc_checked     = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // Intake. The channel's previous sample has updated the DC
      // estimate by the time the next one is taken.
      if (sample_take) begin
        if (sample_reset[head] != 0) begin
          resets++;
        end else begin
          check("dc_i at the take", sample_channel[head], dc_estimate(sample_channel[head], 0),
                dc_expected_i[head]);
          check("dc_q at the take", sample_channel[head], dc_estimate(sample_channel[head], 1),
                dc_expected_q[head]);
          dc_checked++;
        end
        if (cycle - last_take < 8) begin
          check("cycles between takes", sample_channel[head], cycle - last_take, 8);
        end
        last_take = cycle;
        head++;
      end else if (sample_avail && cycle - last_take >= 8) begin
        waits++;
      end

      // Checks of the writes and completions
      if (write_enable) begin
        int ch;
        ch = int'(write_channel);
        if (expected_writes[ch].size() < 3) begin
          check("unexpected write", ch, 1, 0);
        end else begin
          check("write index", ch, int'(write_index), expected_writes[ch].pop_front());
          check("write i", ch, int'(signed'(write_i)), expected_writes[ch].pop_front());
          check("write q", ch, int'(signed'(write_q)), expected_writes[ch].pop_front());
        end
        if (ch == last_write_channel && cycle == last_write_cycle + 1) begin
          double_writes++;
        end
        last_write_channel = ch;
        last_write_cycle   = cycle;
      end

      if (symbol_done) begin
        int ch;
        ch = int'(symbol_channel);
        if (!write_enable || write_channel != symbol_channel) begin
          check("symbol without its last write", ch, 1, 0);
        end
        if (expected_symbols[ch].size() == 0) begin
          check("unexpected symbol", ch, 1, 0);
        end else begin
          check("symbol end index", ch, int'(symbol_end_index), expected_symbols[ch].pop_front());
        end
        // The setting takes its new rate word at once, ahead of the
        // corrected word, as frame control does.
        if (update_words[ch].size() >= 6) begin
          int word;
          due_word.push_back(ch);
          due_word.push_back(update_words[ch].pop_front());
          due_word.push_back(update_words[ch].pop_front());
          due_word.push_back(update_words[ch].pop_front());
          next_step[ch] = update_words[ch].pop_front();
          due_word.push_back(update_words[ch].pop_front());
          word = update_words[ch].pop_front();
          due_time.push_back(cycle + word);
        end
      end

      #1;

      // Next sample, present once it has arrived. A reset sample holds
      // its channel in reset until it is taken, and the words still
      // due to that channel are dropped.
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_step[ch] = STEP_BITS'(next_step[ch]);
      end
      sample_avail  = head < sample_count && cycle >= arrival[head];
      channel_reset = '0;
      if (head < sample_count) begin
        sample_tag = 3'(sample_channel[head]);
        sample_i   = 10'(sample_value_i[head]);
        sample_q   = 10'(sample_value_q[head]);
        if (sample_avail && sample_reset[head] != 0) begin
          channel_reset[sample_channel[head]] = 1'b1;
          next_step[sample_channel[head]]     = config_step[sample_channel[head]];
          channel_step[sample_channel[head]]  = STEP_BITS'(config_step[sample_channel[head]]);
          for (int k = due_time.size() - 1; k >= 0; k--) begin
            if (due_word[5 * k] == sample_channel[head]) begin
              due_time.delete(k);
              for (int r = 0; r < 5; r++) begin
                due_word.delete(5 * k);
              end
            end
          end
        end
      end

      // One corrected word per cycle, the earliest that is due
      update_valid = 1'b0;
      for (int k = 0; k < due_time.size(); k++) begin
        if (due_time[k] <= cycle) begin
          update_valid   = 1'b1;
          update_channel = 3'(due_word[5 * k]);
          update_freq    = FREQ_BITS'(due_word[5 * k + 1]);
          update_adjust  = 2'(due_word[5 * k + 2]);
          update_length  = 4'(due_word[5 * k + 3]);
          update_hold    = 1'(due_word[5 * k + 4]);
          due_time.delete(k);
          for (int r = 0; r < 5; r++) begin
            due_word.delete(5 * k);
          end
          break;
        end
      end

      // A word that never comes would stall the intake for good
      if (head < sample_count && cycle > last_take + 5000) begin
        $display("frontend: intake stalled at sample %0d of %0d, %0d errors", head, sample_count, errors);
        $fatal(1, "front-end test failed");
      end

      if (head == sample_count && cycle > last_take + 40) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          check("writes left", ch, expected_writes[ch].size() / 3, 0);
          check("symbols left", ch, expected_symbols[ch].size(), 0);
          check("dc_i at the end", ch, dc_estimate(ch, 0), dc_final_i[ch]);
          check("dc_q at the end", ch, dc_estimate(ch, 1), dc_final_q[ch]);
        end
        if (double_writes == 0) begin
          check("double writes seen", -1, 0, 1);
        end
        if (waits == 0) begin
          check("waits for a word", -1, 0, 1);
        end
        $display("frontend: %0d samples in %0d cycles, %0d double writes, %0d cycles waiting, %0d channel resets, %0d DC estimates checked, %0d errors",
                 sample_count, cycle, double_writes, waits, resets, dc_checked, errors);
        if (errors != 0) begin
          $fatal(1, "front-end test failed");
        end
        $finish;
      end
    end
  end

endmodule
