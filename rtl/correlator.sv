// ------------------------------------------------------------------
// correlator.sv    Tone and offset-bin correlator bank
// ------------------------------------------------------------------

module correlator
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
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
endmodule
