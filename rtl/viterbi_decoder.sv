// ------------------------------------------------------------------
// viterbi_decoder.sv    Shared K=4 rate-1/2 soft decoder
// ------------------------------------------------------------------

module viterbi_decoder
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic [CHANNELS-1:0]         channel_reset,

  input  logic [CHANNELS-1:0]         frame_start,
  input  logic [CHANNELS-1:0]         frame_rsc,
  input  logic [CHANNELS-1:0][14:0]   steps_written,
  input  logic [CHANNELS-1:0]         end_known,
  input  logic [CHANNELS-1:0][14:0]   end_steps,
  output logic [CHANNELS-1:0][14:0]   steps_consumed,

  // soft-bit buffer reads; data returns two cycles after a granted request
  output logic [3:0]                  ram_read,
  output logic [3:0][7:0]             ram_read_address,
  input  logic [3:0]                  ram_read_grant,
  input  logic [3:0][31:0]            ram_read_data,

  // decided bits to the back end
  output logic                        bit_valid,
  output logic [2:0]                  bit_channel,
  output logic                        bit_value,
  output logic                        bit_first,        // first PHR bit of the frame
  input  logic                        bit_ready
);

  localparam int WINDOW = 40;
  localparam int DECIDE = 16;
  localparam int TAIL   = 3;
  localparam int PAD    = 5;

  localparam logic signed [16:0] WINDOW_STEPS = 17'(WINDOW);
  localparam logic signed [16:0] PAD_STEPS    = 17'(PAD);
  localparam logic signed [16:0] END_STEPS    = 17'(PAD + TAIL);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FORWARD,
    BEST,
    TRACE,
    OUTPUT,
    ADVANCE
  } phase_t;

  phase_t          phase;
  logic [2:0]      channel;
  logic [CHANNELS-1:0] serving;
  logic            abort;
  logic            save_pending;

  // ================================================================
  // Channel state and readiness
  // ================================================================

  logic [CHANNELS-1:0]           active;
  logic [CHANNELS-1:0][14:0]     decided;
  logic [CHANNELS-1:0][7:0][7:0] saved_metrics;
  logic [CHANNELS-1:0]           ready;
  logic [CHANNELS-1:0]           final_window;
  logic [CHANNELS-1:0][16:0]     final_length;
  logic                          save;
  logic                          advance;
  logic [7:0][7:0]               metrics;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_state
    logic               clear;
    logic signed [16:0] decided_steps;
    logic signed [16:0] window_end;
    logic signed [16:0] last_step;      // trellis back in state 0 after the tail
    logic signed [16:0] output_limit;   // information steps, tail and pad excluded
    logic signed [16:0] written;
    logic               in_service;

    assign clear = soft_reset | channel_reset[c];

    viterbi_channel u_channel (
      .clk          ((c % 2 == 0) ? clk_a : clk_b),
      .rst_n        (rst_n),
      .clear        (clear),
      .start        (frame_start[c]),
      .save         (save & serving[c]),
      .save_metrics (metrics),
      .advance      (advance & serving[c]),
      .active       (active[c]),
      .decided      (decided[c]),
      .metrics      (saved_metrics[c])
    );

    assign steps_consumed[c] = decided[c];

    // Signed arithmetic, so a short or missing end gives no output
    assign decided_steps = {2'b00, decided[c]};
    assign window_end    = decided_steps + WINDOW_STEPS;
    assign last_step     = {2'b00, end_steps[c]} - PAD_STEPS;
    assign output_limit  = {2'b00, end_steps[c]} - END_STEPS;
    assign written       = {2'b00, steps_written[c]};
    assign in_service    = (phase != IDLE) & serving[c];

    assign final_window[c] = end_known[c] & (window_end >= last_step);
    assign final_length[c] = last_step - decided_steps;

    assign ready[c] = active[c]
                    & !in_service
                    & !frame_start[c]
                    & (!end_known[c] | (decided_steps < output_limit))
                    & (final_window[c] ? (written >= last_step) : (written >= window_end));
  end

  // ================================================================
  // Service order
  // ================================================================

  // older[i][j]: channel i has waited longer than channel j. Channels
  // that become ready together are ordered by number.
  logic [CHANNELS-1:0]                waiting;
  logic [CHANNELS-1:0]                rising;
  logic [CHANNELS-1:0][CHANNELS-1:0]  older;
  logic [CHANNELS-1:0]                grant;
  logic [2:0]                         grant_channel;

  assign rising = ready & ~waiting;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (soft_reset) begin
      waiting <= '0;
    end else begin
      waiting <= ready;
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        for (int j = 0; j < CHANNELS; j++) begin
          if (i != j) begin
            if (rising[i]) begin
              older[i][j] <= rising[j] & (i < j);
            end else if (rising[j]) begin
              older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    grant_channel = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      grant[i] = waiting[i] & ready[i];
      for (int j = 0; j < CHANNELS; j++) begin
        if (i != j && waiting[j] && older[j][i]) begin
          grant[i] = 1'b0;
        end
      end
    end
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (grant[i]) begin
        grant_channel = 3'(i);
      end
    end
  end

  // ================================================================
  // Turn control
  // ================================================================

  logic        rsc;
  logic        from_zero;
  logic        first_turn;
  logic [5:0]  window;
  logic [4:0]  output_count;
  logic [1:0]  macro;
  logic        half;
  logic [6:0]  word_address;
  logic [3:0]  words_needed;
  logic [3:0]  words_issued;
  logic [5:0]  feed_index;
  logic        step_valid;
  logic [5:0]  step_index;
  logic [1:0]  best_wait;
  logic [5:0]  trace_index;
  logic [2:0]  trace_state;
  logic [15:0] decoded;
  logic [4:0]  output_left;
  logic        forward_done;
  logic        trace_done;
  logic        output_done;
  logic [2:0]  best_state;

  assign abort = (phase != IDLE)
               & (soft_reset | channel_reset[channel] | frame_start[channel]);

  assign forward_done = step_valid & (step_index == window - 6'd1);
  assign trace_done   = (trace_index == 6'd0);
  assign output_done  = bit_valid & bit_ready & (output_left == 5'd1);

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (abort) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    if (|grant) phase <= LOAD;
        LOAD:    phase <= FORWARD;
        FORWARD: if (forward_done) phase <= BEST;
        BEST:    if (best_wait == 2'd2) phase <= TRACE;
        TRACE:   if (trace_done) phase <= OUTPUT;
        OUTPUT:  if (output_done) phase <= ADVANCE;
        default: phase <= IDLE;
      endcase
    end
  end

  // Turn parameters
  logic [16:0] load_length;

  assign load_length = final_length[channel];

  always_ff @(posedge clk_a) begin
    if (phase == IDLE) begin
      channel <= grant_channel;
      serving <= grant;
    end
    if (phase == LOAD) begin
      rsc          <= frame_rsc[channel];
      from_zero    <= final_window[channel];
      first_turn   <= (decided[channel] == 15'd0);
      macro        <= channel[2:1];
      half         <= channel[0];
      if (final_window[channel]) begin
        window       <= load_length[5:0];
        words_needed <= 4'((load_length[5:0] + 6'd3) >> 2);
        output_count <= (load_length[5:0] - 6'(TAIL) > 6'(DECIDE)) ? 5'(DECIDE)
                                                                  : 5'(load_length[5:0] - 6'(TAIL));
      end else begin
        window       <= 6'(WINDOW);
        words_needed <= 4'(WINDOW / 4);
        output_count <= 5'(DECIDE);
      end
    end
  end

  assign save    = save_pending & !abort;
  assign advance = (phase == ADVANCE);

  // ================================================================
  // Soft-bit fetch
  // ================================================================

  // Two words in flight or queued keep the add-compare-select busy,
  // since a word lasts four steps and a read returns in two cycles.
  logic [1:0]       outstanding;
  logic             issue;
  logic             granted;
  logic [1:0]       return_valid;
  logic [1:0][31:0] queue;
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;
  logic             pop;
  logic             feed;
  logic [31:0]      head_word;

  assign issue   = (phase == FORWARD) & (words_issued != words_needed) & (outstanding != 2'd2);
  assign granted = issue & ram_read_grant[macro];

  for (genvar k = 0; k < 4; k++) begin : read_port
    assign ram_read[k]         = issue & (macro == k);
    assign ram_read_address[k] = {half, word_address};
  end

  assign head_word = queue[queue_read];
  assign feed      = (phase == FORWARD) & (queue_count != 2'd0) & (feed_index != window);
  assign pop       = feed & ((feed_index[1:0] == 2'd3) | (feed_index == window - 6'd1));

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      outstanding  <= '0;
      return_valid <= '0;
      queue_write  <= 1'b0;
      queue_read   <= 1'b0;
      queue_count  <= '0;
      words_issued <= '0;
      feed_index   <= '0;
    end else if (phase != FORWARD || abort) begin
      outstanding  <= '0;
      return_valid <= '0;
      queue_write  <= 1'b0;
      queue_read   <= 1'b0;
      queue_count  <= '0;
      words_issued <= '0;
      feed_index   <= '0;
    end else begin
      outstanding  <= outstanding + 2'(granted) - 2'(pop);
      return_valid <= {return_valid[0], granted};
      queue_count  <= queue_count + 2'(return_valid[1]) - 2'(pop);
      if (granted) begin
        words_issued <= words_issued + 4'd1;
      end
      if (return_valid[1]) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      if (feed) begin
        feed_index <= feed_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (phase == LOAD) begin
      word_address <= decided[channel][8:2];
    end else if (granted) begin
      word_address <= word_address + 7'd1;
    end
  end

  always_ff @(posedge clk_b) begin
    if (return_valid[1]) begin
      queue[queue_write] <= ram_read_data[macro];
    end
  end

  // ================================================================
  // Branch costs
  // ================================================================

  // Step s holds c0 in nibble 2 * (s mod 4) and c1 in the next one
  logic signed [3:0] soft_zero;
  logic signed [3:0] soft_one;
  logic        [7:0] cost_zero [2];
  logic        [7:0] cost_one  [2];
  logic [3:0][7:0]   branch;
  logic [3:0][7:0]   branch_gap;

  assign soft_zero = head_word[{feed_index[1:0], 3'd0} +: 4];
  assign soft_one  = head_word[{feed_index[1:0], 3'd4} +: 4];

  // Cost of a code bit: 7 + s when the bit is 0, 7 - s when it is 1
  assign cost_zero[0] = 8'(7 + soft_zero);
  assign cost_zero[1] = 8'(7 - soft_zero);
  assign cost_one[0]  = 8'(7 + soft_one);
  assign cost_one[1]  = 8'(7 - soft_one);

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= feed & !abort;
    end
  end

  always_ff @(posedge clk_b) begin
    if (feed) begin
      step_index <= feed_index;
      for (int label = 0; label < 4; label++) begin
        branch[label]     <= cost_zero[label >> 1] + cost_one[label & 1];
        branch_gap[label] <= cost_zero[(label >> 1) ^ 1] + cost_one[(label & 1) ^ 1]
                           - cost_zero[label >> 1] - cost_one[label & 1];
      end
    end
  end

  // ================================================================
  // Add-compare-select and survivors
  // ================================================================

  logic [7:0]             decision;
  logic [WINDOW-1:0][3:0] survivor_low;
  logic [WINDOW-1:0][3:0] survivor_high;
  logic [WINDOW-1:0][7:0] survivor;

  viterbi_acs u_acs (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .load         (phase == LOAD),
    .load_metrics (saved_metrics[channel]),
    .step         (step_valid),
    .rsc          (rsc),
    .branch       (branch),
    .branch_gap   (branch_gap),
    .metrics      (metrics),
    .decision     (decision)
  );

  always_ff @(posedge clk_a) begin
    if (step_valid) begin
      survivor_low[step_index] <= decision[3:0];
    end
  end

  always_ff @(posedge clk_b) begin
    if (step_valid) begin
      survivor_high[step_index] <= decision[7:4];
    end
  end

  for (genvar t = 0; t < WINDOW; t++) begin : survivor_step
    assign survivor[t] = {survivor_high[t], survivor_low[t]};
  end

  // The metrics after the sixteenth step are saved in the next cycle,
  // while the register still holds them.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      save_pending <= 1'b0;
    end else begin
      save_pending <= step_valid & (step_index == 6'(DECIDE - 1)) & (phase == FORWARD) & !abort;
    end
  end

  // ================================================================
  // Trace back
  // ================================================================

  viterbi_best u_best (
    .clk        (clk_b),
    .metrics    (metrics),
    .best_state (best_state)
  );

  logic       survivor_bit;
  logic       decoded_bit;

  // The trace index never passes the window; the guard keeps the read
  // inside the array for synthesis and the equivalence proof.
  assign survivor_bit = (trace_index < 6'(WINDOW)) ? survivor[trace_index][trace_state] : 1'b0;
  assign decoded_bit  = rsc ? (trace_state[2] ^ trace_state[0] ^ survivor_bit) : trace_state[2];

  // The best state is registered two cycles after the last step
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      best_wait <= '0;
    end else if (phase == BEST) begin
      best_wait <= best_wait + 2'd1;
    end else begin
      best_wait <= '0;
    end
  end

  always_ff @(posedge clk_b) begin
    if (phase == BEST) begin
      trace_index <= window - 6'd1;
      trace_state <= from_zero ? 3'd0 : best_state;
    end else if (phase == TRACE) begin
      trace_index <= trace_index - 6'd1;
      trace_state <= {trace_state[1:0], survivor_bit};
      if (trace_index < 6'(DECIDE)) begin
        decoded[trace_index[3:0]] <= decoded_bit;
      end
    end else if (phase == OUTPUT && bit_valid && bit_ready) begin
      decoded <= {1'b0, decoded[15:1]};
    end
  end

  // ================================================================
  // Output
  // ================================================================

  assign bit_channel = channel;
  assign bit_value   = decoded[0];

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid   <= 1'b0;
      bit_first   <= 1'b0;
      output_left <= '0;
    end else if (abort) begin
      bit_valid   <= 1'b0;
      bit_first   <= 1'b0;
      output_left <= '0;
    end else if (phase == TRACE && trace_done) begin
      bit_valid   <= 1'b1;
      bit_first   <= first_turn;
      output_left <= output_count;
    end else if (bit_valid && bit_ready) begin
      bit_valid   <= (output_left != 5'd1);
      bit_first   <= 1'b0;
      output_left <= output_left - 5'd1;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  read_latency : assert property (@(posedge clk_a) disable iff (!rst_n)
    !return_valid[1] || (queue_count != 2'd2));

  one_grant : assert property (@(posedge clk_a) disable iff (!rst_n)
    (grant & (grant - 1'b1)) == '0);

endmodule
