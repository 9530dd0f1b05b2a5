// ------------------------------------------------------------------
// host_interface.sv    Frame header and host bus handshake
// ------------------------------------------------------------------

module host_interface
  import oneonta_pkg::*;
(
  input  logic                        clk,              // core clock of its group
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic                        host_div,         // boundary clock
  input  logic                        host_rst_n,

  // frame store
  input  logic                        frame_ready,
  input  logic [2:0]                  frame_channel,
  input  logic [10:0]                 frame_length,
  input  logic                        frame_fcs_type,
  input  logic                        frame_fcs_good,
  input  logic                        frame_whitened,
  output logic                        frame_taken,
  output logic                        read_request,
  input  logic                        read_valid,
  input  logic [31:0]                 read_data,
  output logic                        frame_done,

  // pads
  output logic [7:0]                  host_data,
  output logic                        host_valid,
  output logic                        host_last,
  input  logic                        host_ready
);
endmodule
