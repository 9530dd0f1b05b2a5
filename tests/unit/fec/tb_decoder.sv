// ------------------------------------------------------------------
// tb_decoder.sv    Deinterleaver and decoder unit testbench
// ------------------------------------------------------------------

module tb_decoder;
  import oneonta_pkg::*;

  // ================================================================
  // Frames
  // ================================================================

  class Frame;
    int channel;
    bit rsc;
    int length;
    bit noisy;
    bit early_end;
    bit info[$];
    int position_soft[$];   // soft value at each code bit position
    int sent_soft[$];       // in the order sent
    int code_count;
  endclass

  // ================================================================
  // Clock, reset and units
  // ================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                       soft_reset = 1'b0;
  logic [CHANNELS-1:0]        channel_reset = '0;
  logic                       code_valid = 1'b0;
  logic [2:0]                 code_channel = '0;
  logic [SOFT_BITS-1:0]       code_soft = '0;
  logic                       code_first = 1'b0;
  logic                       code_interleaved = 1'b0;
  logic                       code_end_valid = 1'b0;
  logic [2:0]                 code_end_channel = '0;
  logic [15:0]                code_end_count = '0;
  logic [3:0]                 ram_write;
  logic [3:0][7:0]            ram_write_address;
  logic [3:0][31:0]           ram_write_data;
  logic [3:0][31:0]           ram_write_mask;
  logic [CHANNELS-1:0]        frame_start;
  logic [CHANNELS-1:0]        frame_rsc;
  logic [CHANNELS-1:0][14:0]  steps_written;
  logic [CHANNELS-1:0]        end_known;
  logic [CHANNELS-1:0][14:0]  end_steps;
  logic [CHANNELS-1:0][14:0]  steps_consumed;
  logic [3:0]                 ram_read;
  logic [3:0][7:0]            ram_read_address;
  logic [3:0]                 ram_read_grant;
  logic [3:0][31:0]           ram_read_data;
  logic                       bit_valid;
  logic [2:0]                 bit_channel;
  logic                       bit_value;
  logic                       bit_first;
  logic                       bit_ready = 1'b1;

  deinterleaver u_deinterleaver (
    .clk_a            (clk),
    .clk_b            (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .channel_reset    (channel_reset),
    .code_valid       (code_valid),
    .code_channel     (code_channel),
    .code_soft        (code_soft),
    .code_first       (code_first),
    .code_interleaved (code_interleaved),
    .code_end_valid   (code_end_valid),
    .code_end_channel (code_end_channel),
    .code_end_count   (code_end_count),
    .ram_write        (ram_write),
    .ram_write_address(ram_write_address),
    .ram_write_data   (ram_write_data),
    .ram_write_mask   (ram_write_mask),
    .frame_start      (frame_start),
    .frame_rsc        (frame_rsc),
    .steps_written    (steps_written),
    .end_known        (end_known),
    .end_steps        (end_steps),
    .steps_consumed   (steps_consumed)
  );

  viterbi_decoder u_decoder (
    .clk_a            (clk),
    .clk_b            (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .channel_reset    (channel_reset),
    .frame_start      (frame_start),
    .frame_rsc        (frame_rsc),
    .steps_written    (steps_written),
    .end_known        (end_known),
    .end_steps        (end_steps),
    .steps_consumed   (steps_consumed),
    .ram_read         (ram_read),
    .ram_read_address (ram_read_address),
    .ram_read_grant   (ram_read_grant),
    .ram_read_data    (ram_read_data),
    .bit_valid        (bit_valid),
    .bit_channel      (bit_channel),
    .bit_value        (bit_value),
    .bit_first        (bit_first),
    .bit_ready        (bit_ready)
  );

  // ================================================================
  // Soft-bit buffer model
  // ================================================================

  // Macro output after the clock edge, then the capture register: a
  // read returns two cycles after its address. A write wins the cycle.
  logic [31:0]      memory [4][256];
  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] capture;

  assign ram_read_grant = ~ram_write;
  assign ram_read_data  = capture;

  for (genvar k = 0; k < 4; k++) begin : macro
    always @(posedge clk) begin
      if (ram_write[k]) begin
        memory[k][ram_write_address[k]] <= (memory[k][ram_write_address[k]] & ~ram_write_mask[k])
                                         | (ram_write_data[k] & ram_write_mask[k]);
      end else if (ram_read[k]) begin
        macro_data[k] <= memory[k][ram_read_address[k]];
      end
      capture[k] <= macro_data[k];
    end
  end

  // ================================================================
  // Encoder and reference
  // ================================================================

  function automatic void encode(Frame f);
    bit m1;
    bit m2;
    bit m3;
    bit u;
    bit w;
    int steps;
    bit code[$];

    m1 = 0;
    m2 = 0;
    m3 = 0;
    steps = f.info.size() + 3;
    for (int s = 0; s < steps; s++) begin
      if (s < f.info.size()) begin
        u = f.info[s];
      end else begin
        u = f.rsc ? (m2 ^ m3) : 1'b0;
      end
      if (f.rsc) begin
        w = u ^ m2 ^ m3;
        code.push_back(u);
        code.push_back(w ^ m1 ^ m3);
      end else begin
        w = u;
        code.push_back(u ^ m1 ^ m3);
        code.push_back(u ^ m1 ^ m2 ^ m3);
      end
      m3 = m2;
      m2 = m1;
      m1 = w;
    end
    if (m1 || m2 || m3) begin
      $display("ERROR encoder not terminated");
    end

    // Pad code bits are random, since the decoder must ignore them
    while (code.size() % 16 != 0) begin
      code.push_back(1'($urandom));
    end
    f.code_count = code.size();

    foreach (code[q]) begin
      int amplitude;
      int noise;
      int value;
      amplitude = f.noisy ? 3 : 5;
      if (f.noisy) begin
        noise = int'($urandom_range(0, 4)) + int'($urandom_range(0, 4)) - 4;
      end else begin
        noise = int'($urandom_range(0, 2)) - 1;
      end
      value = (code[q] ? amplitude : -amplitude) + noise;
      if (value > 7) value = 7;
      if (value < -7) value = -7;

      // Erasures in noisy frames give equal branch costs, so ties occur
      if (f.noisy && $urandom_range(0, 7) == 0) value = 0;
      f.position_soft.push_back(value);
      if ((value > 0) != code[q]) hard_errors++;
    end

    // Received bit j of a block goes to 4 * (j mod 4) + j div 4
    for (int j = 0; j < f.code_count; j++) begin
      int block;
      int offset;
      block  = j / 16;
      offset = j % 16;
      if (f.rsc) begin
        f.sent_soft.push_back(f.position_soft[16 * block + 4 * (offset % 4) + offset / 4]);
      end else begin
        f.sent_soft.push_back(f.position_soft[j]);
      end
    end
  endfunction

  function automatic int branch_cost(int s0, int s1, bit c0, bit c1);
    return ((c0 ? 7 - s0 : 7 + s0) + (c1 ? 7 - s1 : 7 + s1)) & 255;
  endfunction

  // Windowed decoder as the specification states it, end known from the start
  function automatic void reference(Frame f, ref bit result[$]);
    int metric[8];
    int next[8];
    int saved[8];
    bit decision[40][8];
    bit window_bits[40];
    int decided;
    int total;
    int last_step;
    int limit;
    bit final_window;
    int window;
    int state;
    int count;

    total     = f.code_count / 2;
    last_step = total - 5;
    limit     = total - 8;
    decided   = 0;
    metric[0] = 0;
    for (int n = 1; n < 8; n++) metric[n] = 64;

    while (decided < limit) begin
      final_window = (decided + 40 >= last_step);
      window = final_window ? last_step - decided : 40;
      for (int i = 0; i < window; i++) begin
        int s0;
        int s1;
        s0 = f.position_soft[2 * (decided + i)];
        s1 = f.position_soft[2 * (decided + i) + 1];
        for (int n = 0; n < 8; n++) begin
          bit n1;
          bit n2;
          bit n3;
          bit l0;
          bit l1;
          int p0;
          int p1;
          int sum0;
          int sum1;
          n1 = n[2];
          n2 = n[1];
          n3 = n[0];
          if (f.rsc) begin
            l0 = n1 ^ n3;
            l1 = n1 ^ n2;
          end else begin
            l0 = n1 ^ n2;
            l1 = n1 ^ n2 ^ n3;
          end
          p0 = (n % 4) * 2;
          p1 = p0 + 1;
          sum0 = (metric[p0] + branch_cost(s0, s1, l0, l1)) & 255;
          sum1 = (metric[p1] + branch_cost(s0, s1, !l0, !l1)) & 255;
          decision[i][n] = (((sum1 - sum0) & 255) >= 128);
          next[n] = decision[i][n] ? sum1 : sum0;
        end
        metric = next;
        if (i == 15) saved = metric;
      end
      state = 0;
      if (!final_window) begin
        for (int n = 1; n < 8; n++) begin
          if (((metric[n] - metric[state]) & 255) >= 128) state = n;
        end
      end
      for (int t = window - 1; t >= 0; t--) begin
        bit d;
        d = decision[t][state];
        window_bits[t] = f.rsc ? (state[2] ^ state[0] ^ d) : state[2];
        state = ((state % 4) * 2) + int'(d);
      end
      count = (limit - decided < 16) ? limit - decided : 16;
      for (int k = 0; k < count; k++) result.push_back(window_bits[k]);
      metric = saved;
      decided += 16;
    end
  endfunction

  // ================================================================
  // Scoreboard
  // ================================================================

  Frame plan[CHANNELS][$];
  Frame current[CHANNELS];
  bit   expected[CHANNELS][$];
  bit   exact[CHANNELS][$];
  int   received[CHANNELS];
  int   errors = 0;
  int   checked_bits = 0;
  int   exact_bits = 0;
  int   information_errors = 0;
  int   frames_done = 0;
  int   frames_total = 0;
  int   hard_errors = 0;
  int   denied_reads = 0;
  int   queued_turns = 0;
  int   ties = 0;

  // Coverage of the conflicts that matter
  always @(posedge clk) begin
    if (rst_n && (ram_read & ~ram_read_grant) != 0) denied_reads++;
    if (rst_n && u_decoder.step_valid && u_decoder.u_acs.state[0].difference == 8'd0) ties++;
    if (rst_n && u_decoder.waiting != 0 && u_decoder.phase != 0) queued_turns++;
  end

  always @(posedge clk) begin
    bit ready_now;
    ready_now = bit_ready;
    if (rst_n && bit_valid && ready_now) begin
      int c;
      c = int'(bit_channel);
      if (current[c] == null) begin
        $display("ERROR bit for channel %0d with no frame", c);
        errors++;
      end else begin
        if (bit_first != (received[c] == 0)) begin
          $display("ERROR channel %0d bit %0d: bit_first %0b", c, received[c], bit_first);
          errors++;
        end
        if (received[c] >= expected[c].size()) begin
          $display("ERROR channel %0d: extra bit", c);
          errors++;
        end else begin
          if (exact[c].size() > 0) begin
            if (bit_value != exact[c][received[c]]) begin
              $display("ERROR channel %0d bit %0d differs from the reference", c, received[c]);
              errors++;
            end
            exact_bits++;
          end else if (bit_value != expected[c][received[c]]) begin
            $display("ERROR channel %0d bit %0d differs from the information bit", c, received[c]);
            errors++;
          end
          if (bit_value != expected[c][received[c]]) begin
            information_errors++;
          end
          checked_bits++;
        end
        received[c]++;
      end
    end
    bit_ready <= ($urandom_range(0, 3) != 0);
  end

  // ================================================================
  // Stimulus
  // ================================================================

  int  position[CHANNELS];
  int  due[CHANNELS];
  bit  end_sent[CHANNELS];
  bit  busy[CHANNELS];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic Frame make_frame(int channel, int length, bit rsc, bit noisy, bit early_end);
    Frame f;
    f = new();
    f.channel   = channel;
    f.rsc       = rsc;
    f.length    = length;
    f.noisy     = noisy;
    f.early_end = early_end;
    for (int i = 0; i < 16 + 8 * length; i++) begin
      f.info.push_back(1'($urandom));
    end
    encode(f);
    return f;
  endfunction

  task automatic feed();
    bit pending;
    pending = 1;
    while (pending) begin
      int candidates[$];
      int c;
      @(posedge clk);
      code_valid     <= 1'b0;
      code_first     <= 1'b0;
      code_end_valid <= 1'b0;

      pending = 0;
      for (int k = 0; k < CHANNELS; k++) begin
        if (busy[k] || plan[k].size() > 0) pending = 1;
      end

      // Start frames once the previous one on the channel is decoded
      for (int k = 0; k < CHANNELS; k++) begin
        if (busy[k] && received[k] == expected[k].size()) begin
          busy[k] = 0;
          frames_done++;
          due[k] = int'(cycle) + int'($urandom_range(20, 400));
        end
        if (!busy[k] && plan[k].size() > 0 && int'(cycle) >= due[k]) begin
          current[k] = plan[k].pop_front();
          expected[k] = current[k].info;
          exact[k].delete();
          if (current[k].early_end) begin
            reference(current[k], exact[k]);
            if (exact[k].size() != expected[k].size()) begin
              $display("ERROR reference gives %0d bits, expected %0d", exact[k].size(), expected[k].size());
              errors++;
            end
          end
          received[k] = 0;
          position[k] = 0;
          end_sent[k] = 0;
          busy[k] = 1;
        end
      end

      // One code bit per cycle, from a channel whose spacing has passed
      for (int k = 0; k < CHANNELS; k++) begin
        if (busy[k] && position[k] < current[k].code_count && int'(cycle) >= due[k]) begin
          candidates.push_back(k);
        end
      end
      if (candidates.size() > 0) begin
        c = candidates[$urandom_range(0, candidates.size() - 1)];
        code_valid       <= 1'b1;
        code_channel     <= 3'(c);
        code_soft        <= 4'(current[c].sent_soft[position[c]]);
        code_first       <= (position[c] == 0);
        code_interleaved <= current[c].rsc;
        position[c]++;
        due[c] = int'(cycle) + int'($urandom_range(16, 112));
      end

      // The end count follows the PHR, or comes with the first bit
      for (int k = 0; k < CHANNELS; k++) begin
        if (busy[k] && !end_sent[k] && position[k] > 1
            && (current[k].early_end || received[k] >= 16)) begin
          code_end_valid   <= 1'b1;
          code_end_channel <= 3'(k);
          code_end_count   <= 16'(current[k].code_count);
          end_sent[k] = 1;
          break;
        end
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Short frames of both codes on every channel, clean and noisy, one
    // long frame that wraps the ring several times
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < 4; i++) begin
        bit rsc;
        bit noisy;
        bit early;
        rsc   = ((i + k) % 2 == 1);
        noisy = (i >= 2);
        early = noisy | (i == 0);
        plan[k].push_back(make_frame(k, int'($urandom_range(2, 24)), rsc, noisy, early));
        frames_total++;
      end
    end
    plan[3].push_back(make_frame(3, 150, 1'b1, 1'b1, 1'b1));
    plan[4].push_back(make_frame(4, 150, 1'b0, 1'b1, 1'b1));
    plan[5].push_back(make_frame(5, 120, 1'b1, 1'b0, 1'b0));
    frames_total += 3;

    for (int k = 0; k < CHANNELS; k++) begin
      due[k] = int'($urandom_range(0, 200));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    fork
      feed();
      begin
        repeat (3000000) @(posedge clk);
        $display("ERROR timeout");
        errors++;
      end
    join_any
    disable fork;

    repeat (20) @(posedge clk);
    $display("frames %0d of %0d, bits checked %0d, against the reference %0d",
             frames_done, frames_total, checked_bits, exact_bits);
    $display("code bits with the wrong sign %0d, decoded information errors %0d",
             hard_errors, information_errors);
    $display("denied reads %0d, cycles with a channel waiting for the decoder %0d, metric ties %0d",
             denied_reads, queued_turns, ties);
    if (errors == 0 && frames_done == frames_total) begin
      $display("PASS tb_decoder");
    end else begin
      $fatal(1, "FAIL tb_decoder: %0d errors", errors);
    end
    $finish;
  end

endmodule
