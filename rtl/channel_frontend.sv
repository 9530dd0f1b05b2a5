// ------------------------------------------------------------------
// channel_frontend.sv    DC removal, gain, derotation, decimation
// ------------------------------------------------------------------

module channel_frontend
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_reset,

  // intake
  input  logic                        sample_avail,
  input  logic [9:0]                  sample_i,
  input  logic [9:0]                  sample_q,
  input  logic [2:0]                  sample_tag,
  output logic                        sample_take,

  // per-channel settings
  input  logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step,
  input  logic [CHANNELS-1:0][7:0]            channel_gain,

  // corrected words from the loop, one per completed symbol
  input  logic                        update_valid,
  input  logic [2:0]                  update_channel,
  input  logic [FREQ_BITS-1:0]        update_freq,
  input  logic [1:0]                  update_adjust,   // 01 advance, 11 retard, 00 none
  input  logic [3:0]                  update_length,

  // sample buffer write
  output logic                        write_enable,
  output logic [2:0]                  write_channel,
  output logic [3:0]                  write_index,
  output logic [9:0]                  write_i,
  output logic [9:0]                  write_q,

  // symbol complete, in the cycle of its last write
  output logic                        symbol_done,
  output logic [2:0]                  symbol_channel,
  output logic [3:0]                  symbol_end_index
);

  localparam logic [3:0] SEARCH_LENGTH = 4'd6;

  // Derotation quarter wave, Q1.7, k = 0 to 16
  function automatic logic signed [7:0] quarter_cosine(logic [4:0] k);
    case (k)
      5'd0:    return 8'sd127;
      5'd1:    return 8'sd126;
      5'd2:    return 8'sd125;
      5'd3:    return 8'sd122;
      5'd4:    return 8'sd117;
      5'd5:    return 8'sd112;
      5'd6:    return 8'sd106;
      5'd7:    return 8'sd98;
      5'd8:    return 8'sd90;
      5'd9:    return 8'sd81;
      5'd10:   return 8'sd71;
      5'd11:   return 8'sd60;
      5'd12:   return 8'sd49;
      5'd13:   return 8'sd37;
      5'd14:   return 8'sd25;
      5'd15:   return 8'sd12;
      default: return 8'sd0;
    endcase
  endfunction

  function automatic logic signed [7:0] cosine64(logic [5:0] k);
    if (k <= 6'd16) begin
      return quarter_cosine(5'(k));
    end else if (k <= 6'd32) begin
      return -quarter_cosine(5'(6'd32 - k));
    end else if (k <= 6'd48) begin
      return -quarter_cosine(5'(k - 6'd32));
    end else begin
      return quarter_cosine(5'(6'd0 - k));
    end
  endfunction

  function automatic logic [9:0] saturate10(logic signed [19:0] value);
    if (value > 20'sd511) begin
      return 10'h1FF;
    end else if (value < -20'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  // ==================================================================
  // Channel state
  // ==================================================================

  typedef struct packed {
    logic [17:0]          dc_i;
    logic [17:0]          dc_q;
    logic [15:0]          phase;
    logic [15:0]          freq;
    logic [15:0]          tphase;
    logic [12:0]          acc_i;
    logic [12:0]          acc_q;
    logic [3:0]           write_index;
    logic [3:0]           count;
    logic [3:0]           length;
    logic                 pending;          // symbol done, its word not yet applied
    logic                 settled;          // one sample taken since then
    logic                 shadow_valid;
    logic [FREQ_BITS-1:0] shadow_freq;
    logic [1:0]           shadow_adjust;
    logic [3:0]           shadow_length;
  } channel_t;

  channel_t state [CHANNELS];

  // ==================================================================
  // Sample take
  // ==================================================================

  // A sample is taken at most once per 8 cycles, when the previous one
  // has left the last stage. The sample two after a symbol's last
  // sample waits until that symbol's corrected word has arrived.
  logic [6:0] busy;
  logic       head_reset;
  logic       head_apply;
  logic       accept;
  channel_t   head;

  assign head        = state[sample_tag];
  assign head_reset  = channel_reset[sample_tag];
  assign head_apply  = head.pending && head.settled;
  assign sample_take = sample_avail && busy == '0 && (head_reset || !head_apply || head.shadow_valid);
  assign accept      = sample_take && !head_reset;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[5:0], sample_take};
    end
  end

  // ==================================================================
  // Stage 1: DC estimate, NCO phase
  // ==================================================================

  logic                    valid1;
  logic [2:0]              channel1;
  logic [1:0]              adjust1;
  logic signed [9:0]       input_i1;
  logic signed [9:0]       input_q1;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid1   <= 1'b0;
      channel1 <= '0;
      adjust1  <= '0;
    end else begin
      valid1   <= accept;
      channel1 <= sample_tag;
      adjust1  <= head_apply ? head.shadow_adjust : 2'b00;
    end
  end

  always_ff @(posedge clk_a) begin
    input_i1 <= sample_i;
  end

  always_ff @(posedge clk_b) begin
    input_q1 <= sample_q;
  end

  channel_t          state1;
  logic signed [17:0] dc_i1;
  logic signed [17:0] dc_q1;
  logic signed [10:0] removed_i1;
  logic signed [10:0] removed_q1;
  logic [5:0]        angle1;

  assign state1     = state[channel1];
  assign dc_i1      = state1.dc_i;
  assign dc_q1      = state1.dc_q;
  assign removed_i1 = 11'(input_i1) - 11'(dc_i1 >>> 8);
  assign removed_q1 = 11'(input_q1) - 11'(dc_q1 >>> 8);
  assign angle1     = state1.phase[15:10];

  // ==================================================================
  // Stage 2: DC update, gain, NCO step
  // ==================================================================

  logic                    valid2;
  logic [2:0]              channel2;
  logic [1:0]              adjust2;
  logic signed [10:0]      removed_i2;
  logic signed [10:0]      removed_q2;
  logic signed [17:0]      dc_i2;
  logic signed [17:0]      dc_q2;
  logic signed [7:0]       cosine2;
  logic signed [7:0]       sine2;
  logic [7:0]              gain2;
  logic [15:0]             phase2;
  logic [15:0]             freq2;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid2   <= 1'b0;
      channel2 <= '0;
      adjust2  <= '0;
    end else begin
      valid2   <= valid1;
      channel2 <= channel1;
      adjust2  <= adjust1;
    end
  end

  always_ff @(posedge clk_a) begin
    removed_i2 <= removed_i1;
    dc_i2      <= dc_i1;
    cosine2    <= cosine64(angle1);
    gain2      <= channel_gain[channel1];
    phase2     <= state1.phase;
    freq2      <= state1.freq;
  end

  always_ff @(posedge clk_b) begin
    removed_q2 <= removed_q1;
    dc_q2      <= dc_q1;
    sine2      <= cosine64(angle1 + 6'd48);
  end

  logic signed [18:0] dc_sum_i2;
  logic signed [18:0] dc_sum_q2;
  logic [17:0]        dc_next_i2;
  logic [17:0]        dc_next_q2;
  logic signed [8:0]  factor2;
  logic signed [19:0] gained_i2;
  logic signed [19:0] gained_q2;

  assign dc_sum_i2 = 19'(dc_i2) + 19'(removed_i2);
  assign dc_sum_q2 = 19'(dc_q2) + 19'(removed_q2);
  assign factor2   = {1'b0, gain2};
  assign gained_i2 = 20'(removed_i2) * 20'(factor2);
  assign gained_q2 = 20'(removed_q2) * 20'(factor2);

  always_comb begin
    if (dc_sum_i2 > 19'sd131071) begin
      dc_next_i2 = 18'h1FFFF;
    end else if (dc_sum_i2 < -19'sd131072) begin
      dc_next_i2 = 18'h20000;
    end else begin
      dc_next_i2 = dc_sum_i2[17:0];
    end
    if (dc_sum_q2 > 19'sd131071) begin
      dc_next_q2 = 18'h1FFFF;
    end else if (dc_sum_q2 < -19'sd131072) begin
      dc_next_q2 = 18'h20000;
    end else begin
      dc_next_q2 = dc_sum_q2[17:0];
    end
  end

  // ==================================================================
  // Stage 3: derotation products
  // ==================================================================

  logic                    valid3;
  logic [2:0]              channel3;
  logic [1:0]              adjust3;
  logic signed [9:0]       gained_i3;
  logic signed [9:0]       gained_q3;
  logic signed [7:0]       cosine3;
  logic signed [7:0]       sine3;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid3   <= 1'b0;
      channel3 <= '0;
      adjust3  <= '0;
    end else begin
      valid3   <= valid2;
      channel3 <= channel2;
      adjust3  <= adjust2;
    end
  end

  always_ff @(posedge clk_a) begin
    gained_i3 <= saturate10(gained_i2 >>> 6);
    cosine3   <= cosine2;
  end

  always_ff @(posedge clk_b) begin
    gained_q3 <= saturate10(gained_q2 >>> 6);
    sine3     <= sine2;
  end

  // ==================================================================
  // Stage 4: derotation sums
  // ==================================================================

  logic                    valid4;
  logic [2:0]              channel4;
  logic [1:0]              adjust4;
  logic signed [17:0]      i_cosine4;
  logic signed [17:0]      q_sine4;
  logic signed [17:0]      q_cosine4;
  logic signed [17:0]      i_sine4;
  channel_t                state4;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid4   <= 1'b0;
      channel4 <= '0;
      adjust4  <= '0;
    end else begin
      valid4   <= valid3;
      channel4 <= channel3;
      adjust4  <= adjust3;
    end
  end

  always_ff @(posedge clk_a) begin
    i_cosine4 <= 18'(gained_i3) * 18'(cosine3);
    q_sine4   <= 18'(gained_q3) * 18'(sine3);
  end

  always_ff @(posedge clk_b) begin
    q_cosine4 <= 18'(gained_q3) * 18'(cosine3);
    i_sine4   <= 18'(gained_i3) * 18'(sine3);
  end

  logic signed [18:0] rotated_i4;
  logic signed [18:0] rotated_q4;

  assign rotated_i4 = 19'(i_cosine4) + 19'(q_sine4);
  assign rotated_q4 = 19'(q_cosine4) - 19'(i_sine4);
  assign state4     = state[channel4];

  // ==================================================================
  // Stage 5: integrate, timing NCO
  // ==================================================================

  // The channel's timing phase, sums and rate word are read a stage
  // early to keep the channel multiplexer out of the timing sum.
  logic                    valid5;
  logic [2:0]              channel5;
  logic [1:0]              adjust5;
  logic signed [9:0]       derotated_i5;
  logic signed [9:0]       derotated_q5;
  logic [15:0]             tphase5;
  logic [12:0]             acc_i5;
  logic [12:0]             acc_q5;
  logic [STEP_BITS-1:0]    step5;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid5   <= 1'b0;
      channel5 <= '0;
      adjust5  <= '0;
    end else begin
      valid5   <= valid4;
      channel5 <= channel4;
      adjust5  <= adjust4;
    end
  end

  always_ff @(posedge clk_a) begin
    derotated_i5 <= saturate10(20'(rotated_i4 >>> 7));
    tphase5      <= state4.tphase;
    acc_i5       <= state4.acc_i;
    step5        <= channel_step[channel4];
  end

  always_ff @(posedge clk_b) begin
    derotated_q5 <= saturate10(20'(rotated_q4 >>> 7));
    acc_q5       <= state4.acc_q;
  end

  logic signed [19:0] adjust_value5;
  logic signed [19:0] timing5;
  logic [12:0]        sum_i5;
  logic [12:0]        sum_q5;
  logic               cross_once5;
  logic               cross_twice5;
  logic [15:0]        tphase_next5;
  logic [1:0]         dump_shift5;

  assign sum_i5 = acc_i5 + 13'(derotated_i5);
  assign sum_q5 = acc_q5 + 13'(derotated_q5);

  always_comb begin
    case (adjust5)
      2'b01:   adjust_value5 = 20'sd8192;
      2'b11:   adjust_value5 = -20'sd8192;
      default: adjust_value5 = 20'sd0;
    endcase
  end

  assign timing5      = 20'(tphase5) + 20'(step5) + adjust_value5;
  assign cross_once5  = timing5 >= 20'sd65536;
  assign cross_twice5 = timing5 >= 20'sd131072;
  assign tphase_next5 = timing5 < 20'sd0 ? 16'd0 : timing5[15:0];

  always_comb begin
    if (step5 >= STEP_BITS'(49152)) begin
      dump_shift5 = 2'd0;
    end else if (step5 >= STEP_BITS'(24576)) begin
      dump_shift5 = 2'd1;
    end else begin
      dump_shift5 = 2'd2;
    end
  end

  // ==================================================================
  // Stage 6 and 7: eighth writes
  // ==================================================================

  // An input sample that passes two eighth boundaries writes its value
  // a second time in stage 7.
  logic                    valid6;
  logic [2:0]              channel6;
  logic                    cross_once6;
  logic                    cross_twice6;
  logic [1:0]              dump_shift6;
  logic signed [12:0]      sum_i6;
  logic signed [12:0]      sum_q6;

  logic                    valid7;
  logic [2:0]              channel7;
  logic [9:0]              value_i7;
  logic [9:0]              value_q7;

  logic [9:0]              value_i6;
  logic [9:0]              value_q6;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid6       <= 1'b0;
      channel6     <= '0;
      cross_once6  <= 1'b0;
      cross_twice6 <= 1'b0;
      dump_shift6  <= '0;
      valid7       <= 1'b0;
      channel7     <= '0;
    end else begin
      valid6       <= valid5;
      channel6     <= channel5;
      cross_once6  <= cross_once5;
      cross_twice6 <= cross_twice5;
      dump_shift6  <= dump_shift5;
      valid7       <= valid6 && cross_twice6;
      channel7     <= channel6;
    end
  end

  always_ff @(posedge clk_a) begin
    sum_i6   <= sum_i5;
    value_i7 <= value_i6;
  end

  always_ff @(posedge clk_b) begin
    sum_q6   <= sum_q5;
    value_q7 <= value_q6;
  end

  assign value_i6 = saturate10(20'(sum_i6 >>> dump_shift6));
  assign value_q6 = saturate10(20'(sum_q6 >>> dump_shift6));

  logic       event_valid;
  logic [2:0] event_channel;
  channel_t   event_state;
  logic [3:0] event_count;
  logic       event_done;

  assign event_valid   = (valid6 && cross_once6 || valid7) && !channel_reset[event_channel];
  assign event_channel = valid7 ? channel7 : channel6;
  assign event_state   = state[event_channel];
  assign event_count   = event_state.count + 1'b1;
  assign event_done    = event_count >= event_state.length;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      write_enable     <= 1'b0;
      write_channel    <= '0;
      write_index      <= '0;
      symbol_done      <= 1'b0;
      symbol_channel   <= '0;
      symbol_end_index <= '0;
    end else begin
      write_enable <= event_valid;
      symbol_done  <= event_valid && event_done;
      if (event_valid) begin
        write_channel    <= event_channel;
        write_index      <= event_state.write_index;
        symbol_channel   <= event_channel;
        symbol_end_index <= event_state.write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (event_valid) begin
      write_i <= valid7 ? value_i7 : value_i6;
    end
  end

  always_ff @(posedge clk_b) begin
    if (event_valid) begin
      write_q <= valid7 ? value_q7 : value_q6;
    end
  end

  // ==================================================================
  // Per-channel registers
  // ==================================================================

  // Even channels on clk_a, odd channels on clk_b
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic     channel_clock;
    channel_t current;

    if (c % 2 == 0) begin : g_even
      assign channel_clock = clk_a;
    end else begin : g_odd
      assign channel_clock = clk_b;
    end

    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        current        <= '0;
        current.length <= SEARCH_LENGTH;
      end else if (channel_reset[c]) begin
        current        <= '0;
        current.length <= SEARCH_LENGTH;
      end else begin

        // Corrected word, applied from the second sample after the
        // symbol's last sample
        if (accept && sample_tag == 3'(c)) begin
          if (head_apply) begin
            current.freq         <= current.shadow_freq;
            current.length       <= current.shadow_length;
            current.pending      <= 1'b0;
            current.settled      <= 1'b0;
            current.shadow_valid <= 1'b0;
          end else if (current.pending) begin
            current.settled <= 1'b1;
          end
        end

        if (update_valid && update_channel == 3'(c) && current.pending && !current.shadow_valid) begin
          current.shadow_valid  <= 1'b1;
          current.shadow_freq   <= update_freq;
          current.shadow_adjust <= update_adjust;
          current.shadow_length <= update_length;
        end

        // DC and NCO phase
        if (valid2 && channel2 == 3'(c)) begin
          current.dc_i  <= dc_next_i2;
          current.dc_q  <= dc_next_q2;
          current.phase <= phase2 + freq2;
        end

        // Integrate and dump, timing phase
        if (valid5 && channel5 == 3'(c)) begin
          current.acc_i  <= cross_once5 ? '0 : sum_i5;
          current.acc_q  <= cross_once5 ? '0 : sum_q5;
          current.tphase <= tphase_next5;
        end

        // Eighth written, symbol count
        if (event_valid && event_channel == 3'(c)) begin
          current.write_index <= current.write_index + 1'b1;
          if (event_done) begin
            current.count   <= '0;
            current.pending <= 1'b1;
            current.settled <= 1'b0;
          end else begin
            current.count <= event_count;
          end
        end

      end
    end

    assign state[c] = current;
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  // One word per completed symbol, never a second one before the first
  // has been applied
  update_expected : assert property (
    @(posedge clk_a) disable iff (!rst_n)
    !update_valid
      || channel_reset[update_channel]
      || (state[update_channel].pending && !state[update_channel].shadow_valid)
  );

  // A symbol completes only after the previous word was applied
  single_pending : assert property (
    @(posedge clk_a) disable iff (!rst_n)
    !(event_valid && event_done) || !event_state.pending
  );

endmodule
