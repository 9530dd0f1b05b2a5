// ------------------------------------------------------------------
// frame_backend.sv    PHR parsing, dewhitening, FCS check, packing
// ------------------------------------------------------------------

module frame_backend
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic [CHANNELS-1:0]         channel_reset,

  // uncoded bits from frame control (never stalled)
  input  logic                        plain_valid,
  input  logic [2:0]                  plain_channel,
  input  logic                        plain_value,
  input  logic                        plain_first,

  // decoded bits from the decoder
  input  logic                        decoded_valid,
  input  logic [2:0]                  decoded_channel,
  input  logic                        decoded_value,
  input  logic                        decoded_first,
  output logic                        decoded_ready,

  // frames that frame control refused during the reset
  input  logic                        refused_valid,
  input  logic [2:0]                  refused_channel,

  // PHR outcome to frame control
  output logic                        phr_valid,
  output logic [2:0]                  phr_channel,
  output logic [1:0]                  phr_status,
  output logic [10:0]                 phr_length,
  output logic                        phr_coded,
  output logic [1:0]                  phr_switch_entry,
  output logic                        phr_switch_rsc,

  // frame store
  output logic                        store_reserve,    // room check at the PHR
  output logic [2:0]                  store_reserve_channel,
  output logic [9:0]                  store_reserve_words,
  input  logic                        store_reserve_ok, // same cycle
  output logic                        store_write,
  output logic [2:0]                  store_write_channel,
  output logic [31:0]                 store_write_data,
  input  logic                        store_write_ready,
  output logic                        store_commit,
  output logic [2:0]                  store_commit_channel,
  output logic [10:0]                 store_commit_length,
  output logic                        store_commit_fcs_type,
  output logic                        store_commit_fcs_good,
  output logic                        store_commit_whitened,
  output logic                        store_abort,      // partial frame given up
  output logic [2:0]                  store_abort_channel,

  // status
  output logic [CHANNELS-1:0][15:0]   frames_dropped,
  output logic [CHANNELS-1:0][7:0]    phr_errors
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] HEADER  = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;

  localparam logic [31:0] CRC16_POLY    = 32'h0000_8408;
  localparam logic [31:0] CRC32_POLY    = 32'hEDB8_8320;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // ================================================================
  // Input
  // ================================================================

  logic       in_valid;
  logic [2:0] in_channel;
  logic       in_value;
  logic       in_first;
  logic       in_coded;

  assign decoded_ready = !plain_valid;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= plain_valid | decoded_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    if (plain_valid) begin
      in_channel <= plain_channel;
      in_value   <= plain_value;
      in_first   <= plain_first;
      in_coded   <= 1'b0;
    end else begin
      in_channel <= decoded_channel;
      in_value   <= decoded_value;
      in_first   <= decoded_first;
      in_coded   <= 1'b1;
    end
  end

  // ================================================================
  // Back-end reset
  // ================================================================

  // Frame control sends no bits while the back end is in reset and
  // counts the frames that it refuses. The rising edge of soft_reset
  // ends the frames in progress here.
  logic soft_reset_q;
  logic reset_start;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_q <= 1'b1;
    end else begin
      soft_reset_q <= soft_reset;
    end
  end

  assign reset_start = soft_reset & !soft_reset_q;

  // ================================================================
  // Channel state
  // ================================================================

  logic [CHANNELS-1:0][1:0]  phase;
  logic [CHANNELS-1:0]       keep;
  logic [CHANNELS-1:0]       coded;
  logic [CHANNELS-1:0][13:0] count;
  logic [CHANNELS-1:0][31:0] word;
  logic [CHANNELS-1:0][10:0] length;
  logic [CHANNELS-1:0]       fcs16;
  logic [CHANNELS-1:0]       whitened;
  logic [CHANNELS-1:0][8:0]  whitening;
  logic [CHANNELS-1:0][31:0] crc;

  // ================================================================
  // Serving channel
  // ================================================================

  logic        take_bit;
  logic [1:0]  current_phase;
  logic [13:0] current_count;
  logic [31:0] current_word;
  logic [10:0] current_length;
  logic        current_fcs16;
  logic        current_whitened;
  logic [8:0]  current_whitening;
  logic [31:0] current_crc;

  assign take_bit          = in_valid & !channel_reset[in_channel];
  assign current_phase     = phase[in_channel];
  assign current_count     = count[in_channel];
  assign current_word      = word[in_channel];
  assign current_length    = length[in_channel];
  assign current_fcs16     = fcs16[in_channel];
  assign current_whitened  = whitened[in_channel];
  assign current_whitening = whitening[in_channel];
  assign current_crc       = crc[in_channel];

  logic        header_bit;
  logic        header_done;
  logic        payload_bit;
  logic [31:0] header_next;
  logic [15:0] header;
  logic [10:0] header_length;
  logic        data_bit;
  logic        feedback;
  logic [31:0] crc_next;
  logic [31:0] word_next;
  logic [13:0] count_next;
  logic        payload_last;
  logic        word_full;
  logic        crc_good;

  assign header_bit  = take_bit & !in_first & (current_phase == HEADER);
  assign header_done = header_bit & (current_count[3:0] == 4'd15);
  assign payload_bit = take_bit & !in_first & (current_phase == PAYLOAD);

  // PHR bit i sits in word bit i; the length is b5 (MSB) to b15
  always_comb begin
    header_next = current_word;
    header_next[{1'b0, current_count[3:0]}] = in_value;
  end

  assign header = header_next[15:0];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      header_length[i] = header[15 - i];
    end
  end

  // Dewhitening, CRC and packing, all least significant bit first
  assign data_bit   = in_value ^ (current_whitened & current_whitening[0]);
  assign feedback   = current_crc[0] ^ data_bit;
  assign crc_next   = (current_crc >> 1) ^ (feedback ? (current_fcs16 ? CRC16_POLY : CRC32_POLY) : 32'd0);
  assign count_next = current_count + 14'd1;

  always_comb begin
    word_next = (current_count[4:0] == 5'd0) ? 32'd0 : current_word;
    word_next[current_count[4:0]] = data_bit;
  end

  assign payload_last = (count_next == {current_length, 3'b000});

  // Next state of the channel being served, shared by all channels
  logic        coded_next;
  logic [13:0] stored_count;
  logic [31:0] stored_word;
  logic [10:0] length_next;
  logic        fcs16_next;
  logic        whitened_next;
  logic [8:0]  whitening_next;
  logic [31:0] stored_crc;

  always_comb begin
    coded_next     = coded[in_channel];
    stored_count   = count_next;
    stored_word    = current_word;
    length_next    = current_length;
    fcs16_next     = current_fcs16;
    whitened_next  = current_whitened;
    whitening_next = current_whitening;
    stored_crc     = current_crc;
    if (in_first) begin
      coded_next   = in_coded;
      stored_count = 14'd1;
      stored_word  = {31'd0, in_value};
    end else if (header_done) begin
      stored_count   = '0;
      length_next    = header_length;
      fcs16_next     = header[3];
      whitened_next  = header[4];
      whitening_next = 9'h1FF;
      stored_crc     = header[3] ? 32'd0 : 32'hFFFF_FFFF;
    end else if (header_bit) begin
      stored_word = header_next;
    end else if (payload_bit) begin
      stored_word    = word_next;
      whitening_next = {current_whitening[0] ^ current_whitening[5], current_whitening[8:1]};
      stored_crc     = crc_next;
    end
  end
  assign word_full    = (current_count[4:0] == 5'd31);
  assign crc_good     = (crc_next == (current_fcs16 ? 32'd0 : CRC32_RESIDUE));

  // ================================================================
  // PHR check
  // ================================================================

  logic        check_valid;
  logic [2:0]  check_channel;
  logic [15:0] check_header;
  logic [9:0]  check_words;
  logic        check_coded;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= header_done;
    end
  end

  always_ff @(posedge clk_b) begin
    if (header_done) begin
      check_channel <= in_channel;
      check_header  <= header;
      check_words   <= 10'((12'(header_length) + 12'd3) >> 2);
      check_coded   <= coded[in_channel];
    end
  end

  logic        check_live;
  logic        check_switch;
  logic        check_parity;
  logic [10:0] check_length;
  logic        check_fcs16;
  logic        check_bad;
  logic        check_accept;
  logic [1:0]  check_status;

  // A new frame on the same channel in this cycle supersedes the PHR
  assign check_live = check_valid
                    & !soft_reset
                    & !channel_reset[check_channel]
                    & !(take_bit & in_first & (in_channel == check_channel));

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      check_length[i] = check_header[15 - i];
    end
  end

  assign check_switch = check_header[0];
  assign check_parity = ^check_header;
  assign check_fcs16  = check_header[3];
  assign check_bad    = check_switch ? check_parity
                                     : (check_header[1]
                                        | check_header[2]
                                        | (check_length < (check_fcs16 ? 11'd2 : 11'd4)));

  assign store_reserve         = check_live & !check_switch & !check_bad;
  assign store_reserve_channel = check_channel;
  assign store_reserve_words   = check_words;

  assign check_accept = store_reserve & store_reserve_ok;

  always_comb begin
    if (check_bad) begin
      check_status = PHR_BAD;
    end else if (check_switch) begin
      check_status = PHR_SWITCH;
    end else if (store_reserve_ok) begin
      check_status = PHR_ACCEPTED;
    end else begin
      check_status = PHR_DROPPED;
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      phr_valid <= 1'b0;
    end else begin
      phr_valid <= check_live;
    end
  end

  always_ff @(posedge clk_b) begin
    if (check_live) begin
      phr_channel      <= check_channel;
      phr_status       <= check_status;
      phr_length       <= check_length;
      phr_coded        <= check_coded;
      phr_switch_entry <= {check_header[2], check_header[1]};
      phr_switch_rsc   <= check_header[3];
    end
  end

  // ================================================================
  // Frame store events
  // ================================================================

  logic write_event;
  logic commit_event;
  logic abort_event;

  // No event reaches the store in reset, because the store clears itself then
  assign write_event  = payload_bit & keep[in_channel] & (word_full | payload_last)
                      & !soft_reset;
  assign commit_event = payload_bit & keep[in_channel] & payload_last & !soft_reset;
  assign abort_event  = take_bit & in_first & (current_phase == PAYLOAD) & keep[in_channel]
                      & !soft_reset;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      store_write  <= 1'b0;
      store_commit <= 1'b0;
      store_abort  <= 1'b0;
    end else begin
      store_write  <= write_event;
      store_commit <= commit_event;
      store_abort  <= abort_event;
    end
  end

  always_ff @(posedge clk_a) begin
    if (write_event) begin
      store_write_channel <= in_channel;
      store_write_data    <= word_next;
    end
  end

  always_ff @(posedge clk_b) begin
    if (commit_event) begin
      store_commit_channel  <= in_channel;
      store_commit_length   <= current_length;
      store_commit_fcs_type <= current_fcs16;
      store_commit_fcs_good <= crc_good;
      store_commit_whitened <= current_whitened;
    end
    if (abort_event) begin
      store_abort_channel <= in_channel;
    end
  end

  // ================================================================
  // Channel registers
  // ================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic        clk;
    logic        update;
    logic        checked;
    logic        refused;
    logic [1:0]  phase_q;
    logic        keep_q;
    logic        coded_q;
    logic [13:0] count_q;
    logic [31:0] word_q;
    logic [10:0] length_q;
    logic        fcs16_q;
    logic        whitened_q;
    logic [8:0]  whitening_q;
    logic [31:0] crc_q;
    logic [15:0] dropped_q;
    logic [7:0]  errors_q;

    if (c % 2 == 0) begin : even
      assign clk = clk_a;
    end else begin : odd
      assign clk = clk_b;
    end

    assign update  = take_bit & (in_channel == c);
    assign checked = check_live & (check_channel == c);
    assign refused = refused_valid & (refused_channel == c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= IDLE;
        keep_q  <= 1'b0;
      end else if (channel_reset[c]) begin
        phase_q <= IDLE;
        keep_q  <= 1'b0;
      end else begin
        if (update && in_first) begin
          phase_q <= HEADER;
          keep_q  <= 1'b0;
        end else if (reset_start) begin
          phase_q <= IDLE;
          keep_q  <= 1'b0;
        end else if (update && header_done) begin
          phase_q <= PAYLOAD;
          keep_q  <= 1'b0;
        end else if (checked) begin
          keep_q <= check_accept;
          if (!check_accept) begin
            phase_q <= IDLE;
          end
        end else if (update && payload_bit && payload_last) begin
          phase_q <= IDLE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (update) begin
        coded_q     <= coded_next;
        count_q     <= stored_count;
        word_q      <= stored_word;
        length_q    <= length_next;
        fcs16_q     <= fcs16_next;
        whitened_q  <= whitened_next;
        whitening_q <= whitening_next;
        crc_q       <= stored_crc;
      end
    end

    // Saturating counters, cleared by rst_n only
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_q <= '0;
        errors_q  <= '0;
      end else begin
        if (((checked && check_status == PHR_DROPPED) || refused) && dropped_q != 16'hFFFF) begin
          dropped_q <= dropped_q + 16'd1;
        end
        if (checked && check_status == PHR_BAD && errors_q != 8'hFF) begin
          errors_q <= errors_q + 8'd1;
        end
      end
    end

    assign phase[c]          = phase_q;
    assign keep[c]           = keep_q;
    assign coded[c]          = coded_q;
    assign count[c]          = count_q;
    assign word[c]           = word_q;
    assign length[c]         = length_q;
    assign fcs16[c]          = fcs16_q;
    assign whitened[c]       = whitened_q;
    assign whitening[c]      = whitening_q;
    assign crc[c]            = crc_q;
    assign frames_dropped[c] = dropped_q;
    assign phr_errors[c]     = errors_q;
  end

  // ================================================================
  // Checks
  // ================================================================

  // The frame store takes every write, since back-end writes win the RAM
  write_taken : assert property (@(posedge clk_a) disable iff (!rst_n)
    !store_write || store_write_ready);

endmodule
