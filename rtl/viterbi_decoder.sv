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
endmodule
