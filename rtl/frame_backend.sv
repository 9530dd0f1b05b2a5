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
endmodule
