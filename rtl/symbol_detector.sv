// ------------------------------------------------------------------
// symbol_detector.sv    Magnitudes, lane maximum and soft symbols
// ------------------------------------------------------------------

module symbol_detector
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         channel_four_fsk,
  input  logic [CHANNELS-1:0]         channel_data_mode,   // 1 in PHR and PSDU

  input  logic                        corr_valid,
  input  logic [2:0]                  corr_channel,
  input  logic [STAMP_BITS-1:0]       corr_stamp,
  input  logic [LANES-1:0][CORR_BITS-1:0] corr_re,
  input  logic [LANES-1:0][CORR_BITS-1:0] corr_im,
  input  logic [3:0][CORR_BITS-1:0]   half_re,
  input  logic [3:0][CORR_BITS-1:0]   half_im,

  output logic                        det_valid,
  output logic [2:0]                  det_channel,
  output logic [STAMP_BITS-1:0]       det_stamp,
  output logic [1:0]                  det_best_tone,       // t*
  output logic [3:0]                  det_best_bin,        // b*
  output logic [MAG_BITS-1:0]         det_best_mag,        // M*
  output logic [1:0]                  det_decision,        // t^ at the centre bin
  output logic [MAG_BITS-1:0]         det_centre_mag,      // Mc
  output logic [MAG_BITS-1:0]         det_lower_mag,       // M(t^, B0-1)
  output logic [MAG_BITS-1:0]         det_upper_mag,       // M(t^, B0+1)
  output logic [MAG_BITS-1:0]         det_first_half_mag,  // |H1| of (t^, B0)
  output logic [MAG_BITS-1:0]         det_second_half_mag, // |H2| of (t^, B0)
  output logic [SOFT_BITS-1:0]        det_soft0,
  output logic [SOFT_BITS-1:0]        det_soft1,
  output logic                        det_hard0,
  output logic                        det_hard1
);
endmodule
