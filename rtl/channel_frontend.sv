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
endmodule
