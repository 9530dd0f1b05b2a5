// ------------------------------------------------------------------
// config_ring.sv    Register ring and core register file
// ------------------------------------------------------------------

module config_ring
  import oneonta_pkg::*;
(
  // ring side
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_frame,
  input  logic                        ring_di,
  output logic                        ring_do,

  // core side
  input  logic                        clk,
  input  logic                        rst_n,

  // control
  output logic                        intake_reset,
  output logic                        host_reset,
  output logic                        backend_reset,
  output logic [CHANNELS-1:0]         channel_reset,
  output logic                        bist_start,       // pulse
  output logic                        monitor_clear,    // pulse

  // settings
  output logic [CHANNELS-1:0][STEP_BITS-1:0] config_step,
  output logic [CHANNELS-1:0]         config_four_fsk,
  output logic [CHANNELS-1:0]         config_fec_rsc,
  output logic [CHANNELS-1:0][7:0]    config_gain,
  output logic [CHANNELS-1:0][15:0]   config_threshold,
  output logic [3:0][STEP_BITS-1:0]   mode_table_step,
  output logic [3:0]                  mode_table_four_fsk,

  // status
  input  logic                        bist_running,
  input  logic                        bist_done,
  input  logic                        bist_fail,
  input  logic                        bist_refused,
  input  logic [11:0]                 bist_fail_map,
  input  logic [31:0]                 samples_taken,
  input  logic [15:0]                 samples_dropped,
  input  logic                        corr_latency_valid,
  input  logic [STAMP_BITS-1:0]       corr_latency,
  input  logic                        loop_latency_valid,
  input  logic [STAMP_BITS-1:0]       loop_latency,
  input  logic [CHANNELS-1:0][15:0]   frames_dropped,
  input  logic [CHANNELS-1:0][7:0]    phr_errors,
  input  logic [CHANNELS-1:0][2:0]    channel_state,
  input  logic [CHANNELS-1:0]         channel_switched
);
endmodule
