// ------------------------------------------------------------------
// frame_control.sv    Acquisition, SHR search and frame sequencing
// ------------------------------------------------------------------

module frame_control
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_reset,

  // configured settings
  input  logic [CHANNELS-1:0][STEP_BITS-1:0] config_step,
  input  logic [CHANNELS-1:0]         config_four_fsk,
  input  logic [CHANNELS-1:0]         config_fec_rsc,
  input  logic [CHANNELS-1:0][15:0]   config_threshold,
  input  logic [3:0][STEP_BITS-1:0]   mode_table_step,
  input  logic [3:0]                  mode_table_four_fsk,

  // settings in effect (configured or switched)
  output logic [CHANNELS-1:0][STEP_BITS-1:0] channel_step,
  output logic [CHANNELS-1:0]         channel_four_fsk,
  output logic [CHANNELS-1:0]         channel_data_mode,
  output logic [CHANNELS-1:0][2:0]    channel_state,
  output logic [CHANNELS-1:0]         channel_switched,

  // detector
  input  logic                        det_valid,
  input  logic [2:0]                  det_channel,
  input  logic [1:0]                  det_best_tone,
  input  logic [3:0]                  det_best_bin,
  input  logic [MAG_BITS-1:0]         det_best_mag,
  input  logic [SOFT_BITS-1:0]        det_soft0,
  input  logic [SOFT_BITS-1:0]        det_soft1,
  input  logic                        det_hard0,
  input  logic                        det_hard1,

  // loop command for the same symbol
  output logic                        command_valid,
  output logic [2:0]                  command_channel,
  output logic [1:0]                  command,
  output logic signed [5:0]           command_offset,
  output logic [3:0]                  command_length,

  // uncoded bits to the back end
  output logic                        bit_valid,
  output logic [2:0]                  bit_channel,
  output logic                        bit_value,
  output logic                        bit_first,        // first PHR bit

  // coded soft bits to the deinterleaver
  output logic                        code_valid,
  output logic [2:0]                  code_channel,
  output logic [SOFT_BITS-1:0]        code_soft,
  output logic                        code_first,       // first PHR code bit
  output logic                        code_interleaved, // RSC frame
  output logic                        code_end_valid,   // total code bits, once known
  output logic [2:0]                  code_end_channel,
  output logic [15:0]                 code_end_count,

  // PHR outcome from the back end
  input  logic                        phr_valid,
  input  logic [2:0]                  phr_channel,
  input  logic [1:0]                  phr_status,
  input  logic [10:0]                 phr_length,
  input  logic                        phr_coded,
  input  logic [1:0]                  phr_switch_entry,
  input  logic                        phr_switch_rsc
);
endmodule
