// ------------------------------------------------------------------
// carrier_loop.sv    Frequency and timing loop per channel
// ------------------------------------------------------------------

module carrier_loop
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_reset,
  input  logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step,

  // detector
  input  logic                        det_valid,
  input  logic [2:0]                  det_channel,
  input  logic [STAMP_BITS-1:0]       det_stamp,
  input  logic [1:0]                  det_decision,
  input  logic [MAG_BITS-1:0]         det_centre_mag,
  input  logic [MAG_BITS-1:0]         det_lower_mag,
  input  logic [MAG_BITS-1:0]         det_upper_mag,
  input  logic [MAG_BITS-1:0]         det_first_half_mag,
  input  logic [MAG_BITS-1:0]         det_second_half_mag,

  // frame control's command for the same symbol
  input  logic                        command_valid,
  input  logic [2:0]                  command_channel,
  input  logic [1:0]                  command,          // LOOP_SEARCH, LOOP_ACQUIRE, LOOP_TRACK
  input  logic signed [5:0]           command_offset,   // bins, k
  input  logic [3:0]                  command_length,   // eighths of the next symbol

  // corrected words to the front end
  output logic                        update_valid,
  output logic [2:0]                  update_channel,
  output logic [FREQ_BITS-1:0]        update_freq,
  output logic [1:0]                  update_adjust,
  output logic [3:0]                  update_length,

  input  logic [STAMP_BITS-1:0]       cycle_count,
  output logic                        latency_valid,
  output logic [STAMP_BITS-1:0]       latency
);
endmodule
