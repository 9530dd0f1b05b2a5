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
  input  logic                        update_hold,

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

  // Limiter scale for a level of 64k to 64k + 63: 4088 / (k + 1), at
  // most 511. Levels below 448 never reach the limiter.
  function automatic logic [127:0][8:0] limiter_table();
    logic [127:0][8:0] table_value;
    for (int k = 0; k < 128; k++) begin
      table_value[k] = (4088 / (k + 1) > 511) ? 9'd511 : 9'(4088 / (k + 1));
    end
    return table_value;
  endfunction

  localparam logic [127:0][8:0] LIMIT_SCALE = limiter_table();

  function automatic logic [10:0] magnitude11(logic signed [10:0] value);
    return value[10] ? 11'(-value) : 11'(value);
  endfunction

  // A product beyond the 10-bit range is scaled down whole, so that it
  // keeps its phase; clipping I and Q apart would add a tone at -3 times
  // the frequency.
  function automatic logic signed [19:0] limited(logic signed [19:0] product, logic clip, logic [8:0] scale);
    logic signed [19:0] word;
    logic signed [29:0] scaled;
    word   = product >>> 6;
    scaled = 30'(word) * 30'(signed'({1'b0, scale}));
    return clip ? 20'(scaled >>> 9) : word;
  endfunction

  function automatic logic [19:0] saturate20(logic signed [20:0] value);
    if (value > 21'sd524287) begin
      return 20'h7FFFF;
    end else if (value < -21'sd524288) begin
      return 20'h80000;
    end else begin
      return value[19:0];
    end
  endfunction

  // ==================================================================
  // Channel state
  // ==================================================================

  typedef struct packed {
    logic [19:0]          dc_i;
    logic [19:0]          dc_q;
    logic [15:0]          phase;
    logic [15:0]          freq;
    logic [15:0]          tphase;
    logic [STEP_BITS-1:0] step;
    logic                 step_held;        // a corrected word set the step
    logic [12:0]          acc_i;
    logic [12:0]          acc_q;
    logic [3:0]           write_index;
    logic [3:0]           count;
    logic [3:0]           length;
    logic                 hold;             // DC estimate held, from the last word applied
    logic                 pending;          // symbol done, its word not yet applied
    logic                 settled;          // one sample taken since then
    logic                 shadow_valid;
    logic [FREQ_BITS-1:0] shadow_freq;
    logic [1:0]           shadow_adjust;
    logic [3:0]           shadow_length;
    logic [STEP_BITS-1:0] shadow_step;
    logic                 shadow_hold;
  } channel_t;

  channel_t state [CHANNELS];

  // ==================================================================
  // Sample take
  // ==================================================================

  // A sample is taken at most once per 8 cycles. The sample two after
  // a symbol's last sample waits until that symbol's corrected word
  // has arrived. The symbol count is settled in stage 7, so the next
  // take of the channel, 8 cycles on, already sees it.
  logic [6:0]          busy;
  logic [CHANNELS-1:0] blocked;
  logic [CHANNELS-1:0] apply;
  logic [CHANNELS-1:0] take_channel;
  logic                head_apply;
  logic                accept;
  channel_t            head;

  // Each channel decides for itself, so the intake's tag only selects
  // one bit on its way to the take.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_ready
    assign apply[c]        = state[c].pending && state[c].settled;
    assign blocked[c]      = apply[c] && !state[c].shadow_valid && !channel_reset[c];
    assign take_channel[c] = sample_avail && busy == '0 && sample_tag == 3'(c) && !blocked[c] && !channel_reset[c];
  end

  assign head        = state[sample_tag];
  assign head_apply  = apply[sample_tag];
  assign sample_take = sample_avail && busy == '0 && !blocked[sample_tag];
  assign accept      = take_channel != '0;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[5:0], sample_take};
    end
  end

  // ==================================================================
  // Stage 1: DC removal, NCO phase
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

  channel_t           state1;
  logic signed [19:0] dc_i1;
  logic signed [19:0] dc_q1;
  logic signed [10:0] removed_i1;
  logic signed [10:0] removed_q1;
  logic [5:0]         angle1;

  assign state1     = state[channel1];
  assign dc_i1      = state1.dc_i;
  assign dc_q1      = state1.dc_q;
  assign removed_i1 = 11'(input_i1) - 11'(dc_i1 >>> 10);
  assign removed_q1 = 11'(input_q1) - 11'(dc_q1 >>> 10);
  assign angle1     = state1.phase[15:10];

  // ==================================================================
  // Stage 2: partial gain products, low DC sum, NCO step
  // ==================================================================

  logic                    valid2;
  logic [2:0]              channel2;
  logic [1:0]              adjust2;
  logic signed [10:0]      removed_i2;
  logic signed [10:0]      removed_q2;
  logic signed [19:0]      dc_i2;
  logic signed [19:0]      dc_q2;
  logic signed [7:0]       cosine2;
  logic signed [7:0]       sine2;
  logic [7:0]              gain_i2;
  logic [7:0]              gain_q2;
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
    gain_i2    <= channel_gain[channel1];
    phase2     <= state1.phase;
    freq2      <= state1.freq;
  end

  always_ff @(posedge clk_b) begin
    removed_q2 <= removed_q1;
    dc_q2      <= dc_q1;
    sine2      <= cosine64(angle1 + 6'd48);
    gain_q2    <= channel_gain[channel1];
  end

  // The gain product is split at gain bit 4 and the DC sum at bit 10,
  // each half a stage.
  logic signed [15:0] low_product_i2;
  logic signed [15:0] low_product_q2;
  logic signed [15:0] high_product_i2;
  logic signed [15:0] high_product_q2;
  logic [10:0]        dc_low_i2;
  logic [10:0]        dc_low_q2;

  assign low_product_i2  = 16'(removed_i2) * 16'(signed'({1'b0, gain_i2[3:0]}));
  assign low_product_q2  = 16'(removed_q2) * 16'(signed'({1'b0, gain_q2[3:0]}));
  assign high_product_i2 = 16'(removed_i2) * 16'(signed'({1'b0, gain_i2[7:4]}));
  assign high_product_q2 = 16'(removed_q2) * 16'(signed'({1'b0, gain_q2[7:4]}));
  assign dc_low_i2       = 11'(dc_i2[9:0]) + 11'(removed_i2[9:0]);
  assign dc_low_q2       = 11'(dc_q2[9:0]) + 11'(removed_q2[9:0]);

  // Level of the DC-free sample, max + min / 2
  logic [10:0] size_i2;
  logic [10:0] size_q2;
  logic [10:0] level2;

  assign size_i2 = magnitude11(removed_i2);
  assign size_q2 = magnitude11(removed_q2);
  assign level2  = size_i2 > size_q2 ? size_i2 + (size_q2 >> 1) : size_q2 + (size_i2 >> 1);

  // ==================================================================
  // Stage 3: gain product, DC estimate
  // ==================================================================

  logic                    valid3;
  logic [2:0]              channel3;
  logic [1:0]              adjust3;
  logic signed [15:0]      low_product_i3;
  logic signed [15:0]      low_product_q3;
  logic signed [15:0]      high_product_i3;
  logic signed [15:0]      high_product_q3;
  logic [10:0]             dc_low_i3;
  logic [10:0]             dc_low_q3;
  logic signed [9:0]       dc_high_i3;
  logic signed [9:0]       dc_high_q3;
  logic                    removed_sign_i3;
  logic                    removed_sign_q3;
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

  logic [10:0]             level3;
  logic [7:0]              gain3;

  always_ff @(posedge clk_a) begin
    level3          <= level2;
    gain3           <= gain_i2;
    low_product_i3  <= low_product_i2;
    high_product_i3 <= high_product_i2;
    dc_low_i3       <= dc_low_i2;
    dc_high_i3      <= dc_i2[19:10];
    removed_sign_i3 <= removed_i2[10];
    cosine3         <= cosine2;
  end

  always_ff @(posedge clk_b) begin
    low_product_q3  <= low_product_q2;
    high_product_q3 <= high_product_q2;
    dc_low_q3       <= dc_low_q2;
    dc_high_q3      <= dc_q2[19:10];
    removed_sign_q3 <= removed_q2[10];
    sine3           <= sine2;
  end

  logic signed [19:0] product_i3;
  logic signed [19:0] product_q3;
  logic signed [10:0] dc_high_sum_i3;
  logic signed [10:0] dc_high_sum_q3;
  logic [19:0]        dc_next_i3;
  logic [19:0]        dc_next_q3;

  assign product_i3     = 20'(low_product_i3) + (20'(high_product_i3) <<< 4);
  assign product_q3     = 20'(low_product_q3) + (20'(high_product_q3) <<< 4);
  assign dc_high_sum_i3 = 11'(dc_high_i3) - 11'(removed_sign_i3) + 11'(dc_low_i3[10]);
  assign dc_high_sum_q3 = 11'(dc_high_q3) - 11'(removed_sign_q3) + 11'(dc_low_q3[10]);
  assign dc_next_i3     = saturate20({dc_high_sum_i3, dc_low_i3[9:0]});
  assign dc_next_q3     = saturate20({dc_high_sum_q3, dc_low_q3[9:0]});

  // Limiter scale from the level after the gain
  logic [18:0] gained_level3;
  logic [8:0]  scale3;

  assign gained_level3 = 19'(level3) * 19'(gain3);
  assign scale3        = LIMIT_SCALE[gained_level3[18:12]];

  // ==================================================================
  // Stage 4: gain saturation
  // ==================================================================

  logic                    valid4;
  logic [2:0]              channel4;
  logic [1:0]              adjust4;
  logic signed [19:0]      product_i4;
  logic signed [19:0]      product_q4;
  logic signed [7:0]       cosine4;
  logic signed [7:0]       sine4;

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

  logic [8:0]              scale4;
  logic [8:0]              scale4_b;

  always_ff @(posedge clk_a) begin
    product_i4 <= product_i3;
    scale4     <= scale3;
    cosine4    <= cosine3;
  end

  always_ff @(posedge clk_b) begin
    product_q4 <= product_q3;
    scale4_b   <= scale3;
    sine4      <= sine3;
  end

  // The limiter acts when either part leaves the 10-bit range
  logic clip4;

  assign clip4 = (product_i4 >>> 6) > 20'sd511 || (product_i4 >>> 6) < -20'sd512
              || (product_q4 >>> 6) > 20'sd511 || (product_q4 >>> 6) < -20'sd512;

  // ==================================================================
  // Stage 5: derotation products, rate word
  // ==================================================================

  logic                    valid5;
  logic [2:0]              channel5;
  logic [1:0]              adjust5;
  logic signed [9:0]       gained_i5;
  logic signed [9:0]       gained_q5;
  logic signed [9:0]       gained_i5_b;
  logic signed [9:0]       gained_q5_a;
  logic signed [7:0]       cosine5;
  logic signed [7:0]       sine5;
  logic signed [7:0]       cosine5_b;
  logic signed [7:0]       sine5_a;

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
    gained_i5   <= saturate10(limited(product_i4, clip4, scale4));
    gained_q5_a <= saturate10(limited(product_q4, clip4, scale4));
    cosine5     <= cosine4;
    sine5_a     <= sine4;
  end

  always_ff @(posedge clk_b) begin
    gained_q5   <= saturate10(limited(product_q4, clip4, scale4_b));
    gained_i5_b <= saturate10(limited(product_i4, clip4, scale4_b));
    cosine5_b   <= cosine4;
    sine5       <= sine4;
  end

  logic signed [17:0] i_cosine5;
  logic signed [17:0] q_sine5;
  logic signed [17:0] q_cosine5;
  logic signed [17:0] i_sine5;
  logic signed [18:0] adjust_value5;
  channel_t           state5;

  assign i_cosine5 = 18'(gained_i5) * 18'(cosine5);
  assign q_sine5   = 18'(gained_q5_a) * 18'(sine5_a);
  assign q_cosine5 = 18'(gained_q5) * 18'(cosine5_b);
  assign i_sine5   = 18'(gained_i5_b) * 18'(sine5);
  assign state5    = state[channel5];

  always_comb begin
    case (adjust5)
      2'b01:   adjust_value5 = 19'sd8192;
      2'b11:   adjust_value5 = -19'sd8192;
      default: adjust_value5 = 19'sd0;
    endcase
  end

  // ==================================================================
  // Stage 6: derotation sums, channel read
  // ==================================================================

  // The channel's timing phase, sums and count are read a stage early
  // to keep the channel multiplexer out of stage 7. The timing sum is
  // split at bit 8, with both upper sums ready for the carry.
  logic                    valid6;
  logic [2:0]              channel6;
  logic signed [17:0]      i_cosine6;
  logic signed [17:0]      q_sine6;
  logic signed [17:0]      q_cosine6;
  logic signed [17:0]      i_sine6;
  logic signed [18:0]      advance6;
  logic [1:0]              dump_shift6;
  channel_t                state6;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid6   <= 1'b0;
      channel6 <= '0;
    end else begin
      valid6   <= valid5;
      channel6 <= channel5;
    end
  end

  always_ff @(posedge clk_a) begin
    i_cosine6 <= i_cosine5;
    q_sine6   <= q_sine5;
    advance6  <= 19'(state5.step) + adjust_value5;
    if (state5.step >= STEP_BITS'(49152)) begin
      dump_shift6 <= 2'd0;
    end else if (state5.step >= STEP_BITS'(24576)) begin
      dump_shift6 <= 2'd1;
    end else begin
      dump_shift6 <= 2'd2;
    end
  end

  always_ff @(posedge clk_b) begin
    q_cosine6 <= q_cosine5;
    i_sine6   <= i_sine5;
  end

  logic signed [18:0] rotated_i6;
  logic signed [18:0] rotated_q6;
  logic [8:0]         timing_low6;
  logic signed [11:0] timing_high6;

  assign rotated_i6   = 19'(i_cosine6) + 19'(q_sine6);
  assign rotated_q6   = 19'(q_cosine6) - 19'(i_sine6);
  assign state6       = state[channel6];
  assign timing_low6  = 9'(state6.tphase[7:0]) + 9'(advance6[7:0]);
  assign timing_high6 = 12'(state6.tphase[15:8]) + 12'(signed'(advance6[18:8]));

  // ==================================================================
  // Stage 7: integrate, timing NCO, symbol count
  // ==================================================================

  logic                    valid7;
  logic [2:0]              channel7;
  logic signed [9:0]       derotated_i7;
  logic signed [9:0]       derotated_q7;
  logic [8:0]              timing_low7;
  logic signed [11:0]      timing_high7;
  logic signed [11:0]      timing_high_carry7;
  logic [12:0]             acc_i7;
  logic [12:0]             acc_q7;
  logic [3:0]              index7;
  logic [3:0]              count7;
  logic                    one_done7;
  logic                    two_done7;
  logic [1:0]              dump_shift7;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid7   <= 1'b0;
      channel7 <= '0;
    end else begin
      valid7   <= valid6;
      channel7 <= channel6;
    end
  end

  always_ff @(posedge clk_a) begin
    derotated_i7       <= saturate10(20'(rotated_i6 >>> 7));
    timing_low7        <= timing_low6;
    timing_high7       <= timing_high6;
    timing_high_carry7 <= timing_high6 + 12'sd1;
    acc_i7             <= state6.acc_i;
    index7             <= state6.write_index;
    count7             <= state6.count;
    one_done7          <= state6.count + 4'd1 >= state6.length;
    two_done7          <= state6.count + 4'd2 >= state6.length;
    dump_shift7        <= dump_shift6;
  end

  always_ff @(posedge clk_b) begin
    derotated_q7 <= saturate10(20'(rotated_q6 >>> 7));
    acc_q7       <= state6.acc_q;
  end

  logic [12:0]        sum_i7;
  logic [12:0]        sum_q7;
  logic signed [19:0] timing7;
  logic               cross_once7;
  logic               cross_twice7;
  logic [15:0]        tphase_next7;
  logic               first_done7;
  logic               second_done7;
  logic [3:0]         count_next7;
  logic [3:0]         index_next7;

  assign sum_i7       = acc_i7 + 13'(derotated_i7);
  assign sum_q7       = acc_q7 + 13'(derotated_q7);
  assign timing7      = {timing_low7[8] ? timing_high_carry7 : timing_high7, timing_low7[7:0]};
  assign cross_once7  = !timing7[19] && timing7[18:16] != 3'd0;
  assign cross_twice7 = !timing7[19] && timing7[18:17] != 2'd0;
  assign tphase_next7 = timing7[19] ? 16'd0 : timing7[15:0];

  // A double write that completes a symbol counts its second write as
  // the first eighth of the next symbol.
  assign first_done7  = cross_once7 && one_done7;
  assign second_done7 = cross_twice7 && !one_done7 && two_done7;

  always_comb begin
    if (!cross_once7) begin
      count_next7 = count7;
      index_next7 = index7;
    end else if (!cross_twice7) begin
      count_next7 = first_done7 ? 4'd0 : count7 + 4'd1;
      index_next7 = index7 + 4'd1;
    end else begin
      count_next7 = first_done7 ? 4'd1 : second_done7 ? 4'd0 : count7 + 4'd2;
      index_next7 = index7 + 4'd2;
    end
  end

  // ==================================================================
  // Stage 8 and 9: eighth writes
  // ==================================================================

  // An input sample that passes two eighth boundaries writes its value
  // a second time in stage 9.
  logic                    valid8;
  logic [2:0]              channel8;
  logic                    cross_twice8;
  logic                    first_done8;
  logic                    second_done8;
  logic [3:0]              index8;
  logic [1:0]              dump_shift8;
  logic signed [12:0]      sum_i8;
  logic signed [12:0]      sum_q8;

  logic                    valid9;
  logic [2:0]              channel9;
  logic                    second_done9;
  logic [3:0]              index9;
  logic [9:0]              value_i9;
  logic [9:0]              value_q9;

  logic [9:0]              value_i8;
  logic [9:0]              value_q8;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      valid8       <= 1'b0;
      channel8     <= '0;
      cross_twice8 <= 1'b0;
      first_done8  <= 1'b0;
      second_done8 <= 1'b0;
      index8       <= '0;
      dump_shift8  <= '0;
      valid9       <= 1'b0;
      channel9     <= '0;
      second_done9 <= 1'b0;
      index9       <= '0;
    end else begin
      valid8       <= valid7 && cross_once7;
      channel8     <= channel7;
      cross_twice8 <= cross_twice7;
      first_done8  <= first_done7;
      second_done8 <= second_done7;
      index8       <= index7;
      dump_shift8  <= dump_shift7;
      valid9       <= valid8 && cross_twice8;
      channel9     <= channel8;
      second_done9 <= second_done8;
      index9       <= index8 + 4'd1;
    end
  end

  always_ff @(posedge clk_a) begin
    sum_i8   <= sum_i7;
    value_i9 <= value_i8;
  end

  always_ff @(posedge clk_b) begin
    sum_q8   <= sum_q7;
    value_q9 <= value_q8;
  end

  assign value_i8 = saturate10(20'(sum_i8 >>> dump_shift8));
  assign value_q8 = saturate10(20'(sum_q8 >>> dump_shift8));

  logic       event_valid;
  logic [2:0] event_channel;
  logic [3:0] event_index;
  logic       event_done;

  assign event_channel = valid9 ? channel9 : channel8;
  assign event_valid   = (valid8 || valid9) && !channel_reset[event_channel];
  assign event_index   = valid9 ? index9 : index8;
  assign event_done    = valid9 ? second_done9 : first_done8;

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
        write_index      <= event_index;
        symbol_channel   <= event_channel;
        symbol_end_index <= event_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (event_valid) begin
      write_i <= valid9 ? value_i9 : value_i8;
    end
  end

  always_ff @(posedge clk_b) begin
    if (event_valid) begin
      write_q <= valid9 ? value_q9 : value_q8;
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

    // The rate word in effect follows the setting from reset until the
    // first corrected word, and then changes only with a word.
    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        current        <= '0;
        current.length <= SEARCH_LENGTH;
      end else if (channel_reset[c]) begin
        current        <= '0;
        current.length <= SEARCH_LENGTH;
        current.step   <= channel_step[c];
      end else begin

        if (!current.step_held) begin
          current.step <= channel_step[c];
        end

        // Corrected word, applied from the second sample after the
        // symbol's last sample
        if (take_channel[c]) begin
          if (apply[c]) begin
            current.freq         <= current.shadow_freq;
            current.length       <= current.shadow_length;
            current.step         <= current.shadow_step;
            current.step_held    <= 1'b1;
            current.pending      <= 1'b0;
            current.settled      <= 1'b0;
            current.shadow_valid <= 1'b0;
            current.hold         <= current.shadow_hold;
          end else if (current.pending) begin
            current.settled <= 1'b1;
          end
        end

        if (update_valid && update_channel == 3'(c) && current.pending && !current.shadow_valid) begin
          current.shadow_valid  <= 1'b1;
          current.shadow_freq   <= update_freq;
          current.shadow_adjust <= update_adjust;
          current.shadow_length <= update_length;
          current.shadow_step   <= channel_step[c];
          current.shadow_hold   <= update_hold;
        end

        // NCO phase
        if (valid2 && channel2 == 3'(c)) begin
          current.phase <= phase2 + freq2;
        end

        // DC estimate. A frame acquired near the lower span edge has a
        // tone within a bin of the channel centre, which the estimate
        // would learn and give back after the frame, so it is held
        // from the sample that applies a word with the hold flag.
        if (valid3 && channel3 == 3'(c) && !current.hold) begin
          current.dc_i <= dc_next_i3;
          current.dc_q <= dc_next_q3;
        end

        // Integrate and dump, timing phase, symbol count
        if (valid7 && channel7 == 3'(c)) begin
          current.acc_i       <= cross_once7 ? '0 : sum_i7;
          current.acc_q       <= cross_once7 ? '0 : sum_q7;
          current.tphase      <= tphase_next7;
          current.count       <= count_next7;
          current.write_index <= index_next7;
          if (first_done7 || second_done7) begin
            current.pending <= 1'b1;
            current.settled <= 1'b0;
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
    !(valid7 && (first_done7 || second_done7)) || channel_reset[channel7] || !state[channel7].pending
  );

  // The count of a sample is settled before the channel's next take
  count_settled : assert property (
    @(posedge clk_a) disable iff (!rst_n)
    !accept || !((valid1 && channel1 == sample_tag) || (valid2 && channel2 == sample_tag)
                 || (valid3 && channel3 == sample_tag) || (valid4 && channel4 == sample_tag)
                 || (valid5 && channel5 == sample_tag) || (valid6 && channel6 == sample_tag)
                 || (valid7 && channel7 == sample_tag))
  );

endmodule
