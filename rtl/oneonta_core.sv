// ------------------------------------------------------------------
// oneonta_core.sv    Receiver core: units, SRAMs and clocks
// ------------------------------------------------------------------

module oneonta_core
  import oneonta_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        fe_clk,
  input  logic        fe_strobe,
  input  logic [2:0]  fe_tag,
  input  logic [9:0]  fe_i,
  input  logic [9:0]  fe_q,

  output logic        host_clk,
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  input  logic        ring_clk,
  input  logic        ring_frame,
  input  logic        ring_di,
  output logic        ring_do,

  // scan chains, stitched by the flow
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==================================================================
  // Nets
  // ==================================================================

  // clocks and resets
  logic                                clk_group_a;
  logic                                clk_group_b;
  logic                                fe_capture_clk;
  logic                                ring_shift_clk;
  logic                                host_div;
  logic                                core_rst_n;
  logic                                fe_rst_n;
  logic                                ring_rst_n;
  logic                                host_rst_n;

  // control and settings
  logic                                intake_reset;
  logic                                host_reset;
  logic                                backend_reset;
  logic                                host_send_reset;
  logic [CHANNELS-1:0]                 channel_reset;
  logic                                bist_start;
  logic                                monitor_clear;
  logic [CHANNELS-1:0][STEP_BITS-1:0]  config_step;
  logic [CHANNELS-1:0]                 config_four_fsk;
  logic [CHANNELS-1:0]                 config_fec_rsc;
  logic [CHANNELS-1:0][7:0]            config_gain;
  logic [CHANNELS-1:0][15:0]           config_threshold;
  logic [3:0][STEP_BITS-1:0]           mode_table_step;
  logic [3:0]                          mode_table_four_fsk;

  // intake to front end
  logic                                sample_avail;
  logic [9:0]                          sample_i;
  logic [9:0]                          sample_q;
  logic [2:0]                          sample_tag;
  logic                                sample_take;
  logic [31:0]                         samples_taken;
  logic [15:0]                         samples_dropped;

  // front end to sample buffer and correlator
  logic                                buffer_write;
  logic [2:0]                          buffer_write_channel;
  logic [3:0]                          buffer_write_index;
  logic [9:0]                          buffer_write_i;
  logic [9:0]                          buffer_write_q;
  logic                                symbol_done;
  logic [2:0]                          symbol_channel;
  logic [3:0]                          symbol_end_index;
  logic [2:0]                          buffer_read_channel;
  logic [3:0]                          buffer_read_index;
  logic [9:0]                          buffer_read_i;
  logic [9:0]                          buffer_read_q;

  // settings in effect
  logic [CHANNELS-1:0][STEP_BITS-1:0]  channel_step;
  logic [CHANNELS-1:0]                 channel_four_fsk;
  logic [CHANNELS-1:0]                 channel_data_mode;
  logic [CHANNELS-1:0]                 channel_search;
  logic [CHANNELS-1:0]                 channel_window;
  logic [CHANNELS-1:0][2:0]            channel_state;
  logic [CHANNELS-1:0]                 channel_switched;

  // correlator to detector
  logic                                corr_valid;
  logic [2:0]                          corr_channel;
  logic [STAMP_BITS-1:0]               corr_stamp;
  logic [LANES-1:0][CORR_BITS-1:0]     corr_re;
  logic [LANES-1:0][CORR_BITS-1:0]     corr_im;
  logic [3:0][CORR_BITS-1:0]           half_re;
  logic [3:0][CORR_BITS-1:0]           half_im;
  logic [STAMP_BITS-1:0]               cycle_count;
  logic                                corr_latency_valid;
  logic [STAMP_BITS-1:0]               corr_latency;

  // detector outputs
  logic                                det_valid;
  logic [2:0]                          det_channel;
  logic [STAMP_BITS-1:0]               det_stamp;
  logic [1:0]                          det_best_tone;
  logic [3:0]                          det_best_bin;
  logic [MAG_BITS-1:0]                 det_best_mag;
  logic [MAG_BITS-1:0]                 det_best_rank;
  logic [1:0]                          det_decision;
  logic [MAG_BITS-1:0]                 det_centre_mag;
  logic [MAG_BITS-1:0]                 det_lower_mag;
  logic [MAG_BITS-1:0]                 det_upper_mag;
  logic [MAG_BITS-1:0]                 det_first_half_mag;
  logic [MAG_BITS-1:0]                 det_second_half_mag;
  logic [SOFT_BITS-1:0]                det_soft0;
  logic [SOFT_BITS-1:0]                det_soft1;
  logic                                det_hard0;
  logic                                det_hard1;
  logic [7:0]                          det_edge_low;
  logic [7:0]                          det_edge_high;
  logic                                det_straddle;
  logic                                det_slope_up;
  logic                                det_slope_down;
  logic                                det_late;
  logic                                det_early;

  // loop
  logic                                loop_command_valid;
  logic [2:0]                          loop_command_channel;
  logic [1:0]                          loop_command;
  logic signed [5:0]                   loop_command_offset;
  logic [3:0]                          loop_command_length;
  logic                                loop_command_hold;
  logic                                update_valid;
  logic [2:0]                          update_channel;
  logic [FREQ_BITS-1:0]                update_freq;
  logic [1:0]                          update_adjust;
  logic [3:0]                          update_length;
  logic                                update_hold;
  logic                                loop_latency_valid;
  logic [STAMP_BITS-1:0]               loop_latency;

  // frame control to back end and deinterleaver
  logic                                plain_valid;
  logic [2:0]                          plain_channel;
  logic                                plain_value;
  logic                                plain_first;
  logic                                code_valid;
  logic [2:0]                          code_channel;
  logic [SOFT_BITS-1:0]                code_soft;
  logic                                code_first;
  logic                                code_interleaved;
  logic                                code_end_valid;
  logic [2:0]                          code_end_channel;
  logic [15:0]                         code_end_count;
  logic                                phr_valid;
  logic [2:0]                          phr_channel;
  logic [1:0]                          phr_status;
  logic [10:0]                         phr_length;
  logic                                phr_coded;
  logic [1:0]                          phr_switch_entry;
  logic                                phr_switch_rsc;
  logic                                refused_valid;
  logic [2:0]                          refused_channel;

  // deinterleaver and decoder
  logic [3:0]                          softbit_write;
  logic [3:0][7:0]                     softbit_write_address;
  logic [3:0][31:0]                    softbit_write_data;
  logic [3:0][31:0]                    softbit_write_mask;
  logic [3:0]                          softbit_read;
  logic [3:0][7:0]                     softbit_read_address;
  logic [3:0]                          softbit_read_grant;
  logic [3:0][31:0]                    softbit_read_data;
  logic [3:0]                          softbit_enable;
  logic [3:0][7:0]                     softbit_address;
  logic [CHANNELS-1:0]                 decoder_frame_start;
  logic [CHANNELS-1:0]                 decoder_frame_rsc;
  logic [CHANNELS-1:0][14:0]           steps_written;
  logic [CHANNELS-1:0]                 end_known;
  logic [CHANNELS-1:0][14:0]           end_steps;
  logic [CHANNELS-1:0][14:0]           steps_consumed;
  logic                                decoded_valid;
  logic [2:0]                          decoded_channel;
  logic                                decoded_value;
  logic                                decoded_first;
  logic                                decoded_ready;

  // back end and frame store
  logic                                store_reserve;
  logic [2:0]                          store_reserve_channel;
  logic [9:0]                          store_reserve_words;
  logic                                store_reserve_ok;
  logic                                store_write;
  logic [2:0]                          store_write_channel;
  logic [31:0]                         store_write_data;
  logic                                store_write_ready;
  logic                                store_commit;
  logic [2:0]                          store_commit_channel;
  logic [10:0]                         store_commit_length;
  logic                                store_commit_fcs_type;
  logic                                store_commit_fcs_good;
  logic                                store_commit_whitened;
  logic                                store_abort;
  logic [2:0]                          store_abort_channel;
  logic [CHANNELS-1:0][15:0]           frames_dropped;
  logic [CHANNELS-1:0][7:0]            phr_errors;
  logic [CHANNELS-1:0]                 frame_ram_enable;
  logic [CHANNELS-1:0]                 frame_ram_write;
  logic [CHANNELS-1:0][8:0]            frame_ram_address;
  logic [CHANNELS-1:0][31:0]           frame_ram_write_data;
  logic [CHANNELS-1:0][31:0]           frame_ram_read_data;

  // frame store to host interface
  logic                                frame_ready;
  logic [2:0]                          frame_channel;
  logic [10:0]                         frame_length;
  logic                                frame_fcs_type;
  logic                                frame_fcs_good;
  logic                                frame_whitened;
  logic                                frame_taken;
  logic                                frame_read_request;
  logic                                frame_read_valid;
  logic [31:0]                         frame_read_data;
  logic                                frame_done;

  // memory BIST
  logic                                bist_start_allowed;
  logic                                bist_running;
  logic                                bist_done;
  logic                                bist_fail;
  logic                                bist_refused;
  logic [11:0]                         bist_fail_map;
  logic [11:0]                         bist_enable;
  logic [11:0]                         bist_memory_enable;
  logic [11:0]                         bist_write;
  logic [11:0]                         bist_read;
  logic [11:0][8:0]                    bist_address;
  logic [11:0][1:0]                    bist_background;
  logic [11:0][31:0]                   bist_read_data;

  // ==================================================================
  // Clocks and resets
  // ==================================================================

  // The host bus side is held in the back-end reset too, since the
  // frame it is sending leaves the store with that reset.
  assign host_send_reset = host_reset | backend_reset;

  clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .fe_clk_in    (fe_clk),
    .ring_clk_in  (ring_clk),
    .rst_n_in     (rst_n),
    .test_mode    (test_mode),
    .intake_reset (intake_reset),
    .host_reset   (host_send_reset),
    .clk_group_a  (clk_group_a),
    .clk_group_b  (clk_group_b),
    .fe_clk       (fe_capture_clk),
    .ring_clk     (ring_shift_clk),
    .host_div     (host_div),
    .host_clk_out (host_clk),
    .core_rst_n   (core_rst_n),
    .fe_rst_n     (fe_rst_n),
    .ring_rst_n   (ring_rst_n),
    .host_rst_n   (host_rst_n)
  );

  // ==================================================================
  // Receive chain
  // ==================================================================

  sample_intake u_sample_intake (
    .fe_clk          (fe_capture_clk),
    .fe_rst_n        (fe_rst_n),
    .fe_i            (fe_i),
    .fe_q            (fe_q),
    .fe_tag          (fe_tag),
    .fe_strobe       (fe_strobe),
    .clk             (clk_group_b),
    .rst_n           (core_rst_n),
    .soft_reset      (intake_reset),
    .sample_avail    (sample_avail),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_tag      (sample_tag),
    .sample_take     (sample_take),
    .monitor_clear   (monitor_clear),
    .samples_taken   (samples_taken),
    .samples_dropped (samples_dropped)
  );

  channel_frontend u_channel_frontend (
    .clk_a            (clk_group_a),
    .clk_b            (clk_group_b),
    .rst_n            (core_rst_n),
    .channel_reset    (channel_reset),
    .sample_avail     (sample_avail),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_tag       (sample_tag),
    .sample_take      (sample_take),
    .channel_step     (channel_step),
    .channel_gain     (config_gain),
    .update_valid     (update_valid),
    .update_channel   (update_channel),
    .update_freq      (update_freq),
    .update_adjust    (update_adjust),
    .update_length    (update_length),
    .update_hold      (update_hold),
    .write_enable     (buffer_write),
    .write_channel    (buffer_write_channel),
    .write_index      (buffer_write_index),
    .write_i          (buffer_write_i),
    .write_q          (buffer_write_q),
    .symbol_done      (symbol_done),
    .symbol_channel   (symbol_channel),
    .symbol_end_index (symbol_end_index)
  );

  sample_buffer u_sample_buffer (
    .clk_a         (clk_group_a),
    .clk_b         (clk_group_b),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .channel_reset (channel_reset),
    .write_enable  (buffer_write),
    .write_channel (buffer_write_channel),
    .write_index   (buffer_write_index),
    .write_i       (buffer_write_i),
    .write_q       (buffer_write_q),
    .read_channel  (buffer_read_channel),
    .read_index    (buffer_read_index),
    .read_i        (buffer_read_i),
    .read_q        (buffer_read_q)
  );

  correlator u_correlator (
    .clk_a            (clk_group_a),
    .clk_b            (clk_group_b),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .channel_reset    (channel_reset),
    .channel_four_fsk (channel_four_fsk),
    .symbol_done      (symbol_done),
    .symbol_channel   (symbol_channel),
    .symbol_end_index (symbol_end_index),
    .read_channel     (buffer_read_channel),
    .read_index       (buffer_read_index),
    .read_i           (buffer_read_i),
    .read_q           (buffer_read_q),
    .corr_valid       (corr_valid),
    .corr_channel     (corr_channel),
    .corr_stamp       (corr_stamp),
    .corr_re          (corr_re),
    .corr_im          (corr_im),
    .half_re          (half_re),
    .half_im          (half_im),
    .cycle_count      (cycle_count),
    .latency_valid    (corr_latency_valid),
    .latency          (corr_latency)
  );

  symbol_detector u_symbol_detector (
    .clk_a               (clk_group_a),
    .clk_b               (clk_group_b),
    .rst_n               (core_rst_n),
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
    .det_slope_down      (det_slope_down),
    .det_late            (det_late),
    .det_early           (det_early)
  );

  carrier_loop u_carrier_loop (
    .clk_a               (clk_group_a),
    .clk_b               (clk_group_b),
    .rst_n               (core_rst_n),
    .channel_reset       (channel_reset),
    .channel_step        (channel_step),
    .det_valid           (det_valid),
    .det_channel         (det_channel),
    .det_stamp           (det_stamp),
    .det_decision        (det_decision),
    .det_centre_mag      (det_centre_mag),
    .det_lower_mag       (det_lower_mag),
    .det_upper_mag       (det_upper_mag),
    .det_first_half_mag  (det_first_half_mag),
    .det_second_half_mag (det_second_half_mag),
    .command_valid       (loop_command_valid),
    .command_channel     (loop_command_channel),
    .command             (loop_command),
    .command_offset      (loop_command_offset),
    .command_length      (loop_command_length),
    .command_hold        (loop_command_hold),
    .update_valid        (update_valid),
    .update_channel      (update_channel),
    .update_freq         (update_freq),
    .update_adjust       (update_adjust),
    .update_length       (update_length),
    .update_hold         (update_hold),
    .cycle_count         (cycle_count),
    .latency_valid       (loop_latency_valid),
    .latency             (loop_latency)
  );

  frame_control u_frame_control (
    .clk_a               (clk_group_a),
    .clk_b               (clk_group_b),
    .rst_n               (core_rst_n),
    .channel_reset       (channel_reset),
    .backend_reset       (backend_reset),
    .config_step         (config_step),
    .config_four_fsk     (config_four_fsk),
    .config_fec_rsc      (config_fec_rsc),
    .config_threshold    (config_threshold),
    .mode_table_step     (mode_table_step),
    .mode_table_four_fsk (mode_table_four_fsk),
    .channel_step        (channel_step),
    .channel_four_fsk    (channel_four_fsk),
    .channel_data_mode   (channel_data_mode),
    .channel_state       (channel_state),
    .channel_switched    (channel_switched),
    .channel_search      (channel_search),
    .channel_window      (channel_window),
    .det_valid           (det_valid),
    .det_channel         (det_channel),
    .det_best_tone       (det_best_tone),
    .det_best_bin        (det_best_bin),
    .det_best_mag        (det_best_mag),
    .det_best_rank       (det_best_rank),
    .det_decision        (det_decision),
    .det_soft0           (det_soft0),
    .det_soft1           (det_soft1),
    .det_hard0           (det_hard0),
    .det_hard1           (det_hard1),
    .det_edge_low        (det_edge_low),
    .det_edge_high       (det_edge_high),
    .det_straddle        (det_straddle),
    .det_slope_up        (det_slope_up),
    .det_slope_down      (det_slope_down),
    .det_late            (det_late),
    .det_early           (det_early),
    .command_valid       (loop_command_valid),
    .command_channel     (loop_command_channel),
    .command             (loop_command),
    .command_offset      (loop_command_offset),
    .command_length      (loop_command_length),
    .command_hold        (loop_command_hold),
    .bit_valid           (plain_valid),
    .bit_channel         (plain_channel),
    .bit_value           (plain_value),
    .bit_first           (plain_first),
    .code_valid          (code_valid),
    .code_channel        (code_channel),
    .code_soft           (code_soft),
    .code_first          (code_first),
    .code_interleaved    (code_interleaved),
    .code_end_valid      (code_end_valid),
    .code_end_channel    (code_end_channel),
    .code_end_count      (code_end_count),
    .phr_valid           (phr_valid),
    .phr_channel         (phr_channel),
    .phr_status          (phr_status),
    .phr_length          (phr_length),
    .phr_coded           (phr_coded),
    .phr_switch_entry    (phr_switch_entry),
    .phr_switch_rsc      (phr_switch_rsc),
    .refused_valid       (refused_valid),
    .refused_channel     (refused_channel)
  );

  // ==================================================================
  // Decoding and frame storage
  // ==================================================================

  deinterleaver u_deinterleaver (
    .clk_a             (clk_group_a),
    .clk_b             (clk_group_b),
    .rst_n             (core_rst_n),
    .soft_reset        (backend_reset),
    .channel_reset     (channel_reset),
    .code_valid        (code_valid),
    .code_channel      (code_channel),
    .code_soft         (code_soft),
    .code_first        (code_first),
    .code_interleaved  (code_interleaved),
    .code_end_valid    (code_end_valid),
    .code_end_channel  (code_end_channel),
    .code_end_count    (code_end_count),
    .ram_write         (softbit_write),
    .ram_write_address (softbit_write_address),
    .ram_write_data    (softbit_write_data),
    .ram_write_mask    (softbit_write_mask),
    .frame_start       (decoder_frame_start),
    .frame_rsc         (decoder_frame_rsc),
    .steps_written     (steps_written),
    .end_known         (end_known),
    .end_steps         (end_steps),
    .steps_consumed    (steps_consumed)
  );

  viterbi_decoder u_viterbi_decoder (
    .clk_a            (clk_group_a),
    .clk_b            (clk_group_b),
    .rst_n            (core_rst_n),
    .soft_reset       (backend_reset),
    .channel_reset    (channel_reset),
    .frame_start      (decoder_frame_start),
    .frame_rsc        (decoder_frame_rsc),
    .steps_written    (steps_written),
    .end_known        (end_known),
    .end_steps        (end_steps),
    .steps_consumed   (steps_consumed),
    .ram_read         (softbit_read),
    .ram_read_address (softbit_read_address),
    .ram_read_grant   (softbit_read_grant),
    .ram_read_data    (softbit_read_data),
    .bit_valid        (decoded_valid),
    .bit_channel      (decoded_channel),
    .bit_value        (decoded_value),
    .bit_first        (decoded_first),
    .bit_ready        (decoded_ready)
  );

  frame_backend u_frame_backend (
    .clk_a                 (clk_group_a),
    .clk_b                 (clk_group_b),
    .rst_n                 (core_rst_n),
    .soft_reset            (backend_reset),
    .channel_reset         (channel_reset),
    .plain_valid           (plain_valid),
    .plain_channel         (plain_channel),
    .plain_value           (plain_value),
    .plain_first           (plain_first),
    .decoded_valid         (decoded_valid),
    .decoded_channel       (decoded_channel),
    .decoded_value         (decoded_value),
    .decoded_first         (decoded_first),
    .decoded_ready         (decoded_ready),
    .refused_valid         (refused_valid),
    .refused_channel       (refused_channel),
    .phr_valid             (phr_valid),
    .phr_channel           (phr_channel),
    .phr_status            (phr_status),
    .phr_length            (phr_length),
    .phr_coded             (phr_coded),
    .phr_switch_entry      (phr_switch_entry),
    .phr_switch_rsc        (phr_switch_rsc),
    .store_reserve         (store_reserve),
    .store_reserve_channel (store_reserve_channel),
    .store_reserve_words   (store_reserve_words),
    .store_reserve_ok      (store_reserve_ok),
    .store_write           (store_write),
    .store_write_channel   (store_write_channel),
    .store_write_data      (store_write_data),
    .store_write_ready     (store_write_ready),
    .store_commit          (store_commit),
    .store_commit_channel  (store_commit_channel),
    .store_commit_length   (store_commit_length),
    .store_commit_fcs_type (store_commit_fcs_type),
    .store_commit_fcs_good (store_commit_fcs_good),
    .store_commit_whitened (store_commit_whitened),
    .store_abort           (store_abort),
    .store_abort_channel   (store_abort_channel),
    .frames_dropped        (frames_dropped),
    .phr_errors            (phr_errors)
  );

  frame_store u_frame_store (
    .clk_a           (clk_group_a),
    .clk_b           (clk_group_b),
    .rst_n           (core_rst_n),
    .soft_reset      (backend_reset),
    .channel_reset   (channel_reset),
    .reserve         (store_reserve),
    .reserve_channel (store_reserve_channel),
    .reserve_words   (store_reserve_words),
    .reserve_ok      (store_reserve_ok),
    .write           (store_write),
    .write_channel   (store_write_channel),
    .write_data      (store_write_data),
    .write_ready     (store_write_ready),
    .commit          (store_commit),
    .commit_channel  (store_commit_channel),
    .commit_length   (store_commit_length),
    .commit_fcs_type (store_commit_fcs_type),
    .commit_fcs_good (store_commit_fcs_good),
    .commit_whitened (store_commit_whitened),
    .abort           (store_abort),
    .abort_channel   (store_abort_channel),
    .frame_ready     (frame_ready),
    .frame_channel   (frame_channel),
    .frame_length    (frame_length),
    .frame_fcs_type  (frame_fcs_type),
    .frame_fcs_good  (frame_fcs_good),
    .frame_whitened  (frame_whitened),
    .frame_taken     (frame_taken),
    .host_reset      (host_reset),
    .read_request    (frame_read_request),
    .read_valid      (frame_read_valid),
    .read_data       (frame_read_data),
    .frame_done      (frame_done),
    .ram_enable      (frame_ram_enable),
    .ram_write       (frame_ram_write),
    .ram_address     (frame_ram_address),
    .ram_write_data  (frame_ram_write_data),
    .ram_read_data   (frame_ram_read_data)
  );

  // ==================================================================
  // Host bus and register ring
  // ==================================================================

  host_interface u_host_interface (
    .clk            (clk_group_a),
    .rst_n          (core_rst_n),
    .soft_reset     (host_send_reset),
    .host_div       (host_div),
    .host_rst_n     (host_rst_n),
    .frame_ready    (frame_ready),
    .frame_channel  (frame_channel),
    .frame_length   (frame_length),
    .frame_fcs_type (frame_fcs_type),
    .frame_fcs_good (frame_fcs_good),
    .frame_whitened (frame_whitened),
    .frame_taken    (frame_taken),
    .read_request   (frame_read_request),
    .read_valid     (frame_read_valid),
    .read_data      (frame_read_data),
    .frame_done     (frame_done),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (host_ready)
  );

  config_ring u_config_ring (
    .ring_clk            (ring_shift_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_frame          (ring_frame),
    .ring_di             (ring_di),
    .ring_do             (ring_do),
    .clk                 (clk_group_b),
    .rst_n               (core_rst_n),
    .intake_reset        (intake_reset),
    .host_reset          (host_reset),
    .backend_reset       (backend_reset),
    .channel_reset       (channel_reset),
    .bist_start          (bist_start),
    .monitor_clear       (monitor_clear),
    .config_step         (config_step),
    .config_four_fsk     (config_four_fsk),
    .config_fec_rsc      (config_fec_rsc),
    .config_gain         (config_gain),
    .config_threshold    (config_threshold),
    .mode_table_step     (mode_table_step),
    .mode_table_four_fsk (mode_table_four_fsk),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_refused        (bist_refused),
    .bist_fail_map       (bist_fail_map),
    .samples_taken       (samples_taken),
    .samples_dropped     (samples_dropped),
    .corr_latency_valid  (corr_latency_valid),
    .corr_latency        (corr_latency),
    .loop_latency_valid  (loop_latency_valid),
    .loop_latency        (loop_latency),
    .frames_dropped      (frames_dropped),
    .phr_errors          (phr_errors),
    .channel_state       (channel_state),
    .channel_switched    (channel_switched)
  );

  // ==================================================================
  // Memories and BIST
  // ==================================================================

  assign bist_start_allowed = host_reset & backend_reset & (&channel_reset);

  memory_bist u_memory_bist (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .start              (bist_start),
    .start_allowed      (bist_start_allowed),
    .running            (bist_running),
    .done               (bist_done),
    .fail               (bist_fail),
    .refused            (bist_refused),
    .fail_map           (bist_fail_map),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_read_data     (bist_read_data)
  );

  // Even channels' buffers run on group A and odd ones on group B,
  // like the rest of each channel's state.
  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram0 (
    .clk                (clk_group_a),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[0]),
    .write              (frame_ram_write[0]),
    .address            (frame_ram_address[0]),
    .write_data         (frame_ram_write_data[0]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write[0]),
    .bist_read          (bist_read[0]),
    .bist_address       (bist_address[0]),
    .bist_background    (bist_background[0])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram1 (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[1]),
    .write              (frame_ram_write[1]),
    .address            (frame_ram_address[1]),
    .write_data         (frame_ram_write_data[1]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write[1]),
    .bist_read          (bist_read[1]),
    .bist_address       (bist_address[1]),
    .bist_background    (bist_background[1])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram2 (
    .clk                (clk_group_a),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[2]),
    .write              (frame_ram_write[2]),
    .address            (frame_ram_address[2]),
    .write_data         (frame_ram_write_data[2]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[2]),
    .bist_enable        (bist_enable[2]),
    .bist_memory_enable (bist_memory_enable[2]),
    .bist_write         (bist_write[2]),
    .bist_read          (bist_read[2]),
    .bist_address       (bist_address[2]),
    .bist_background    (bist_background[2])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram3 (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[3]),
    .write              (frame_ram_write[3]),
    .address            (frame_ram_address[3]),
    .write_data         (frame_ram_write_data[3]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[3]),
    .bist_enable        (bist_enable[3]),
    .bist_memory_enable (bist_memory_enable[3]),
    .bist_write         (bist_write[3]),
    .bist_read          (bist_read[3]),
    .bist_address       (bist_address[3]),
    .bist_background    (bist_background[3])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram4 (
    .clk                (clk_group_a),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[4]),
    .write              (frame_ram_write[4]),
    .address            (frame_ram_address[4]),
    .write_data         (frame_ram_write_data[4]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[4]),
    .bist_enable        (bist_enable[4]),
    .bist_memory_enable (bist_memory_enable[4]),
    .bist_write         (bist_write[4]),
    .bist_read          (bist_read[4]),
    .bist_address       (bist_address[4]),
    .bist_background    (bist_background[4])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram5 (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[5]),
    .write              (frame_ram_write[5]),
    .address            (frame_ram_address[5]),
    .write_data         (frame_ram_write_data[5]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[5]),
    .bist_enable        (bist_enable[5]),
    .bist_memory_enable (bist_memory_enable[5]),
    .bist_write         (bist_write[5]),
    .bist_read          (bist_read[5]),
    .bist_address       (bist_address[5]),
    .bist_background    (bist_background[5])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram6 (
    .clk                (clk_group_a),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[6]),
    .write              (frame_ram_write[6]),
    .address            (frame_ram_address[6]),
    .write_data         (frame_ram_write_data[6]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[6]),
    .bist_enable        (bist_enable[6]),
    .bist_memory_enable (bist_memory_enable[6]),
    .bist_write         (bist_write[6]),
    .bist_read          (bist_read[6]),
    .bist_address       (bist_address[6]),
    .bist_background    (bist_background[6])
  );

  sram_wrapper #(
    .WORDS        (512),
    .ADDRESS_BITS (9),
    .BIT_MASK     (1'b0)
  ) u_frame_ram7 (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (frame_ram_enable[7]),
    .write              (frame_ram_write[7]),
    .address            (frame_ram_address[7]),
    .write_data         (frame_ram_write_data[7]),
    .write_mask         (32'hFFFFFFFF),
    .read_data          (frame_ram_read_data[7]),
    .bist_enable        (bist_enable[7]),
    .bist_memory_enable (bist_memory_enable[7]),
    .bist_write         (bist_write[7]),
    .bist_read          (bist_read[7]),
    .bist_address       (bist_address[7]),
    .bist_background    (bist_background[7])
  );

  assign bist_read_data[7:0] = frame_ram_read_data;

  // The deinterleaver's write wins the cycle, and the decoder repeats
  // its read in the next one.
  assign softbit_enable     = softbit_write | softbit_read;
  assign softbit_read_grant = ~softbit_write;

  for (genvar k = 0; k < 4; k++) begin : g_softbit_address
    assign softbit_address[k] = softbit_write[k] ? softbit_write_address[k] : softbit_read_address[k];
  end

  sram_wrapper #(
    .WORDS        (256),
    .ADDRESS_BITS (8),
    .BIT_MASK     (1'b1)
  ) u_softbit_ram0 (
    .clk                (clk_group_a),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (softbit_enable[0]),
    .write              (softbit_write[0]),
    .address            (softbit_address[0]),
    .write_data         (softbit_write_data[0]),
    .write_mask         (softbit_write_mask[0]),
    .read_data          (softbit_read_data[0]),
    .bist_enable        (bist_enable[8]),
    .bist_memory_enable (bist_memory_enable[8]),
    .bist_write         (bist_write[8]),
    .bist_read          (bist_read[8]),
    .bist_address       (bist_address[8][7:0]),
    .bist_background    (bist_background[8])
  );

  sram_wrapper #(
    .WORDS        (256),
    .ADDRESS_BITS (8),
    .BIT_MASK     (1'b1)
  ) u_softbit_ram1 (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (softbit_enable[1]),
    .write              (softbit_write[1]),
    .address            (softbit_address[1]),
    .write_data         (softbit_write_data[1]),
    .write_mask         (softbit_write_mask[1]),
    .read_data          (softbit_read_data[1]),
    .bist_enable        (bist_enable[9]),
    .bist_memory_enable (bist_memory_enable[9]),
    .bist_write         (bist_write[9]),
    .bist_read          (bist_read[9]),
    .bist_address       (bist_address[9][7:0]),
    .bist_background    (bist_background[9])
  );

  sram_wrapper #(
    .WORDS        (256),
    .ADDRESS_BITS (8),
    .BIT_MASK     (1'b1)
  ) u_softbit_ram2 (
    .clk                (clk_group_a),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (softbit_enable[2]),
    .write              (softbit_write[2]),
    .address            (softbit_address[2]),
    .write_data         (softbit_write_data[2]),
    .write_mask         (softbit_write_mask[2]),
    .read_data          (softbit_read_data[2]),
    .bist_enable        (bist_enable[10]),
    .bist_memory_enable (bist_memory_enable[10]),
    .bist_write         (bist_write[10]),
    .bist_read          (bist_read[10]),
    .bist_address       (bist_address[10][7:0]),
    .bist_background    (bist_background[10])
  );

  sram_wrapper #(
    .WORDS        (256),
    .ADDRESS_BITS (8),
    .BIT_MASK     (1'b1)
  ) u_softbit_ram3 (
    .clk                (clk_group_b),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .enable             (softbit_enable[3]),
    .write              (softbit_write[3]),
    .address            (softbit_address[3]),
    .write_data         (softbit_write_data[3]),
    .write_mask         (softbit_write_mask[3]),
    .read_data          (softbit_read_data[3]),
    .bist_enable        (bist_enable[11]),
    .bist_memory_enable (bist_memory_enable[11]),
    .bist_write         (bist_write[11]),
    .bist_read          (bist_read[11]),
    .bist_address       (bist_address[11][7:0]),
    .bist_background    (bist_background[11])
  );

  assign bist_read_data[11:8] = softbit_read_data;

  // ==================================================================
  // Scan
  // ==================================================================

  // Chains are stitched after placement, so the ports stay open here.
  assign scan_out = 8'd0;

endmodule
