// ------------------------------------------------------------------
// correlator.sv    Tone and offset-bin correlator bank
// ------------------------------------------------------------------

module correlator
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [CHANNELS-1:0]         channel_reset,
  input  logic [CHANNELS-1:0]         channel_four_fsk,

  // completed symbols
  input  logic                        symbol_done,
  input  logic [2:0]                  symbol_channel,
  input  logic [3:0]                  symbol_end_index,

  // sample buffer read
  output logic [2:0]                  read_channel,
  output logic [3:0]                  read_index,
  input  logic [9:0]                  read_i,
  input  logic [9:0]                  read_q,

  // results, one cycle per symbol
  output logic                        corr_valid,
  output logic [2:0]                  corr_channel,
  output logic [STAMP_BITS-1:0]       corr_stamp,
  output logic [LANES-1:0][CORR_BITS-1:0] corr_re,
  output logic [LANES-1:0][CORR_BITS-1:0] corr_im,
  output logic [3:0][CORR_BITS-1:0]   half_re,    // first half, tone t at the centre bin
  output logic [3:0][CORR_BITS-1:0]   half_im,

  // free-running cycle count, for latency stamps
  output logic [STAMP_BITS-1:0]       cycle_count,
  output logic                        latency_valid,
  output logic [STAMP_BITS-1:0]       latency
);

  localparam int QUEUE_DEPTH  = 8;
  localparam int PRODUCT_BITS = 15;

  // Quarter wave of the 5-bit reference, k = 0 to 16
  localparam int REFERENCE [17] = '{15, 15, 15, 14, 14, 13, 12, 12, 11, 10, 8, 7, 6, 4, 3, 1, 0};

  // ==================================================================
  // Symbol queue
  // ==================================================================

  logic [QUEUE_DEPTH-1:0][2:0]            queue_channel;
  logic [QUEUE_DEPTH-1:0][3:0]            queue_end;
  logic [QUEUE_DEPTH-1:0][STAMP_BITS-1:0] queue_stamp;
  logic [2:0]                             queue_head;
  logic [2:0]                             queue_tail;
  logic [3:0]                             queue_count;

  logic       queue_pop;
  logic       launch;
  logic [2:0] head_channel;

  logic                  sequence_active;
  logic [2:0]            sequence_step;
  logic [STAMP_BITS-1:0] sequence_stamp;
  logic                  sequence_four_fsk;

  assign head_channel = queue_channel[queue_head];
  assign queue_pop    = queue_count != 4'd0 && (!sequence_active || sequence_step == 3'd7);
  assign launch       = queue_pop && !channel_reset[head_channel];

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clk_a) begin
    if (symbol_done) begin
      queue_channel[queue_tail] <= symbol_channel;
      queue_end[queue_tail]     <= symbol_end_index;
      queue_stamp[queue_tail]   <= cycle_count;
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (symbol_done) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 4'(symbol_done) - 4'(queue_pop);
    end
  end

  // ==================================================================
  // Read sequence
  // ==================================================================

  // A symbol is read from the oldest of its eight entries, which lies
  // eight entries before its end index.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active   <= 1'b0;
      sequence_step     <= '0;
      sequence_stamp    <= '0;
      sequence_four_fsk <= 1'b0;
      read_channel      <= '0;
      read_index        <= '0;
    end else if (launch) begin
      sequence_active   <= 1'b1;
      sequence_step     <= '0;
      sequence_stamp    <= queue_stamp[queue_head];
      sequence_four_fsk <= channel_four_fsk[head_channel];
      read_channel      <= head_channel;
      read_index        <= queue_end[queue_head] ^ 4'd8;
    end else if (sequence_active) begin
      sequence_active   <= sequence_step != 3'd7;
      sequence_step     <= sequence_step + 1'b1;
      read_index        <= read_index + 1'b1;
    end
  end

  // ==================================================================
  // Pipeline control
  // ==================================================================

  // A sample passes the buffer read (data), the reference multiples
  // (scaled), the shared products, the lane terms and the lane sums.
  logic                  data_valid;
  logic [2:0]            data_step;
  logic [2:0]            data_channel;
  logic [STAMP_BITS-1:0] data_stamp;
  logic                  data_four_fsk;

  logic                  scaled_valid;
  logic [2:0]            scaled_step;
  logic [2:0]            scaled_channel;
  logic [STAMP_BITS-1:0] scaled_stamp;
  logic                  scaled_four_fsk;

  logic                  product_valid;
  logic [2:0]            product_step;
  logic [2:0]            product_channel;
  logic [STAMP_BITS-1:0] product_stamp;
  logic                  product_four_fsk;

  logic                  term_valid;
  logic [2:0]            term_step;
  logic [2:0]            term_channel;
  logic [STAMP_BITS-1:0] term_stamp;
  logic                  term_four_fsk;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      data_valid       <= 1'b0;
      data_step        <= '0;
      data_channel     <= '0;
      data_stamp       <= '0;
      data_four_fsk    <= 1'b0;
      scaled_valid     <= 1'b0;
      scaled_step      <= '0;
      scaled_channel   <= '0;
      scaled_stamp     <= '0;
      scaled_four_fsk  <= 1'b0;
      product_valid    <= 1'b0;
      product_step     <= '0;
      product_channel  <= '0;
      product_stamp    <= '0;
      product_four_fsk <= 1'b0;
      term_valid       <= 1'b0;
      term_step        <= '0;
      term_channel     <= '0;
      term_stamp       <= '0;
      term_four_fsk    <= 1'b0;
    end else begin
      data_valid       <= sequence_active;
      data_step        <= sequence_step;
      data_channel     <= read_channel;
      data_stamp       <= sequence_stamp;
      data_four_fsk    <= sequence_four_fsk;
      scaled_valid     <= data_valid;
      scaled_step      <= data_step;
      scaled_channel   <= data_channel;
      scaled_stamp     <= data_stamp;
      scaled_four_fsk  <= data_four_fsk;
      product_valid    <= scaled_valid;
      product_step     <= scaled_step;
      product_channel  <= scaled_channel;
      product_stamp    <= scaled_stamp;
      product_four_fsk <= scaled_four_fsk;
      term_valid       <= product_valid;
      term_step        <= product_step;
      term_channel     <= product_channel;
      term_stamp       <= product_stamp;
      term_four_fsk    <= product_four_fsk;
    end
  end

  // ==================================================================
  // Reference multiples
  // ==================================================================

  // Every reference value is an odd multiple shifted left, so the
  // sample is multiplied by the odd factors alone in the first stage.
  localparam int ODD_COUNT = 6;
  localparam int ODD [ODD_COUNT] = '{3, 5, 7, 11, 13, 15};
  localparam int SCALED_BITS = 14;

  function automatic int twos_in(int value);
    int count;
    count = 0;
    while (value != 0 && value % 2 == 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  function automatic int odd_index(int value);
    int odd;
    odd = value >> twos_in(value);
    for (int m = 0; m < ODD_COUNT; m++) begin
      if (ODD[m] == odd) begin
        return m;
      end
    end
    return -1;
  endfunction

  logic signed [9:0]              read_i_signed;
  logic signed [9:0]              read_q_signed;
  logic signed [SCALED_BITS-1:0]  scaled_i [ODD_COUNT];
  logic signed [SCALED_BITS-1:0]  scaled_q [ODD_COUNT];
  logic signed [9:0]              plain_i;
  logic signed [9:0]              plain_q;
  logic                           scaled_clock_a;
  logic                           scaled_clock_b;

  assign read_i_signed = read_i;
  assign read_q_signed = read_q;

  clock_gate u_scaled_gate_a (
    .clk       (clk_a),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clock_a)
  );

  clock_gate u_scaled_gate_b (
    .clk       (clk_b),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clock_b)
  );

  always_ff @(posedge scaled_clock_a) begin
    plain_i <= read_i_signed;
    for (int m = 0; m < ODD_COUNT; m++) begin
      scaled_i[m] <= SCALED_BITS'(read_i_signed) * SCALED_BITS'(ODD[m]);
    end
  end

  always_ff @(posedge scaled_clock_b) begin
    plain_q <= read_q_signed;
    for (int m = 0; m < ODD_COUNT; m++) begin
      scaled_q[m] <= SCALED_BITS'(read_q_signed) * SCALED_BITS'(ODD[m]);
    end
  end

  // ==================================================================
  // Shared products
  // ==================================================================

  // s * conj(ref(k)) for k = 0 to 15
  logic [15:0][PRODUCT_BITS-1:0] product_re_next;
  logic [15:0][PRODUCT_BITS-1:0] product_im_next;
  logic [15:0][PRODUCT_BITS-1:0] product_re;
  logic [15:0][PRODUCT_BITS-1:0] product_im;
  logic                          product_clock_a;
  logic                          product_clock_b;

  for (genvar k = 0; k < 16; k++) begin : g_product
    localparam int COSINE       = REFERENCE[k];
    localparam int SINE         = REFERENCE[16 - k];
    localparam int COSINE_SHIFT = twos_in(COSINE);
    localparam int SINE_SHIFT   = twos_in(SINE);
    localparam int COSINE_INDEX = odd_index(COSINE);
    localparam int SINE_INDEX   = odd_index(SINE);

    logic signed [PRODUCT_BITS-1:0] cosine_i;
    logic signed [PRODUCT_BITS-1:0] cosine_q;
    logic signed [PRODUCT_BITS-1:0] sine_i;
    logic signed [PRODUCT_BITS-1:0] sine_q;

    if (COSINE == 0) begin : g_cosine_zero
      assign cosine_i = '0;
      assign cosine_q = '0;
    end else if (COSINE_INDEX < 0) begin : g_cosine_power
      assign cosine_i = PRODUCT_BITS'(plain_i) <<< COSINE_SHIFT;
      assign cosine_q = PRODUCT_BITS'(plain_q) <<< COSINE_SHIFT;
    end else begin : g_cosine_odd
      assign cosine_i = PRODUCT_BITS'(scaled_i[COSINE_INDEX]) <<< COSINE_SHIFT;
      assign cosine_q = PRODUCT_BITS'(scaled_q[COSINE_INDEX]) <<< COSINE_SHIFT;
    end

    if (SINE == 0) begin : g_sine_zero
      assign sine_i = '0;
      assign sine_q = '0;
    end else if (SINE_INDEX < 0) begin : g_sine_power
      assign sine_i = PRODUCT_BITS'(plain_i) <<< SINE_SHIFT;
      assign sine_q = PRODUCT_BITS'(plain_q) <<< SINE_SHIFT;
    end else begin : g_sine_odd
      assign sine_i = PRODUCT_BITS'(scaled_i[SINE_INDEX]) <<< SINE_SHIFT;
      assign sine_q = PRODUCT_BITS'(scaled_q[SINE_INDEX]) <<< SINE_SHIFT;
    end

    assign product_re_next[k] = cosine_i + sine_q;
    assign product_im_next[k] = cosine_q - sine_i;
  end

  clock_gate u_product_gate_a (
    .clk       (clk_a),
    .enable    (scaled_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock_a)
  );

  clock_gate u_product_gate_b (
    .clk       (clk_b),
    .enable    (scaled_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock_b)
  );

  always_ff @(posedge product_clock_a) begin
    product_re <= product_re_next;
  end

  always_ff @(posedge product_clock_b) begin
    product_im <= product_im_next;
  end

  // ==================================================================
  // Lanes
  // ==================================================================

  // Tones 0 and 1 run on clk_a, tones 2 and 3 on clk_b. The outer
  // tones stop for 2-FSK symbols and then hold stale sums, which the
  // detector never reads.
  logic [3:0]      tone_enable;
  logic [3:0]      tone_clock;
  logic [3:0]      term_enable;
  logic [3:0]      term_clock;
  logic [3:0][7:0] sample_select;
  logic            half_load;

  // One-hot sample number, one copy for each tone, so no lane decodes
  // the step itself
  for (genvar t = 0; t < 4; t++) begin : g_select
    if (t < 2) begin : g_select_a
      always_ff @(posedge clk_a or negedge rst_n) begin
        if (!rst_n) begin
          sample_select[t] <= '0;
        end else begin
          sample_select[t] <= 8'b1 << scaled_step;
        end
      end
    end else begin : g_select_b
      always_ff @(posedge clk_b or negedge rst_n) begin
        if (!rst_n) begin
          sample_select[t] <= '0;
        end else begin
          sample_select[t] <= 8'b1 << scaled_step;
        end
      end
    end
  end

  assign tone_enable[0] = term_valid && term_four_fsk;
  assign tone_enable[1] = term_valid;
  assign tone_enable[2] = term_valid;
  assign tone_enable[3] = term_valid && term_four_fsk;
  assign term_enable[0] = product_valid && product_four_fsk;
  assign term_enable[1] = product_valid;
  assign term_enable[2] = product_valid;
  assign term_enable[3] = product_valid && product_four_fsk;
  assign half_load      = term_valid && term_step == 3'd4;

  for (genvar t = 0; t < 4; t++) begin : g_tone

    clock_gate u_tone_gate (
      .clk       (t < 2 ? clk_a : clk_b),
      .enable    (tone_enable[t]),
      .scan_en   (scan_en),
      .gated_clk (tone_clock[t])
    );

    clock_gate u_term_gate (
      .clk       (t < 2 ? clk_a : clk_b),
      .enable    (term_enable[t]),
      .scan_en   (scan_en),
      .gated_clk (term_clock[t])
    );

    for (genvar b = 0; b < OFFSET_BINS; b++) begin : g_bin
      corr_lane #(
        .TONE         (t),
        .BIN          (b),
        .PRODUCT_BITS (PRODUCT_BITS)
      ) u_lane (
        .clk        (tone_clock[t]),
        .term_clk   (term_clock[t]),
        .select     (sample_select[t]),
        .product_re (product_re),
        .product_im (product_im),
        .acc_re     (corr_re[t * OFFSET_BINS + b]),
        .acc_im     (corr_im[t * OFFSET_BINS + b])
      );
    end

  end

  // The sums after sample 3 are held while the second half runs
  logic [1:0][CORR_BITS-1:0] half_re_a;
  logic [1:0][CORR_BITS-1:0] half_im_a;
  logic [1:0][CORR_BITS-1:0] half_re_b;
  logic [1:0][CORR_BITS-1:0] half_im_b;

  always_ff @(posedge clk_a) begin
    if (half_load) begin
      half_re_a <= {corr_re[OFFSET_BINS + CENTRE_BIN], corr_re[CENTRE_BIN]};
      half_im_a <= {corr_im[OFFSET_BINS + CENTRE_BIN], corr_im[CENTRE_BIN]};
    end
  end

  always_ff @(posedge clk_b) begin
    if (half_load) begin
      half_re_b <= {corr_re[3 * OFFSET_BINS + CENTRE_BIN], corr_re[2 * OFFSET_BINS + CENTRE_BIN]};
      half_im_b <= {corr_im[3 * OFFSET_BINS + CENTRE_BIN], corr_im[2 * OFFSET_BINS + CENTRE_BIN]};
    end
  end

  assign half_re = {half_re_b, half_re_a};
  assign half_im = {half_im_b, half_im_a};

  // ==================================================================
  // Result and latency
  // ==================================================================

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid    <= 1'b0;
      corr_channel  <= '0;
      corr_stamp    <= '0;
      latency_valid <= 1'b0;
      latency       <= '0;
    end else begin
      corr_valid    <= term_valid && term_step == 3'd7 && !channel_reset[term_channel];
      latency_valid <= term_valid && term_step == 3'd7 && !channel_reset[term_channel];
      if (term_valid && term_step == 3'd7) begin
        corr_channel <= term_channel;
        corr_stamp   <= term_stamp;
        latency      <= cycle_count + 1'b1 - term_stamp;
      end
    end
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  // Every symbol, not only the worst, meets the corr_cycles bound
  latency_bound : assert property (
    @(posedge clk_a) disable iff (!rst_n)
    !latency_valid || latency <= STAMP_BITS'(72)
  );

  queue_room : assert property (
    @(posedge clk_a) disable iff (!rst_n)
    !symbol_done || queue_count != 4'(QUEUE_DEPTH) || queue_pop
  );

endmodule
