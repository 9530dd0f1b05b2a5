// ------------------------------------------------------------------
// frame_store.sv    Frame buffer pointers, descriptors, arbitration
// ------------------------------------------------------------------

module frame_store
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic [CHANNELS-1:0]         channel_reset,

  // back end
  input  logic                        reserve,
  input  logic [2:0]                  reserve_channel,
  input  logic [9:0]                  reserve_words,
  output logic                        reserve_ok,
  input  logic                        write,
  input  logic [2:0]                  write_channel,
  input  logic [31:0]                 write_data,
  output logic                        write_ready,
  input  logic                        commit,
  input  logic [2:0]                  commit_channel,
  input  logic [10:0]                 commit_length,
  input  logic                        commit_fcs_type,
  input  logic                        commit_fcs_good,
  input  logic                        commit_whitened,
  input  logic                        abort,
  input  logic [2:0]                  abort_channel,

  // host interface: next frame in commit order
  output logic                        frame_ready,
  output logic [2:0]                  frame_channel,
  output logic [10:0]                 frame_length,
  output logic                        frame_fcs_type,
  output logic                        frame_fcs_good,
  output logic                        frame_whitened,
  input  logic                        frame_taken,      // header sent, reads may start
  input  logic                        host_reset,       // the frame being read is lost
  input  logic                        read_request,     // next word of the frame being sent
  output logic                        read_valid,       // word below is valid
  output logic [31:0]                 read_data,
  input  logic                        frame_done,       // last word used; release the rest

  // frame buffer macros, through their wrappers
  output logic [CHANNELS-1:0]         ram_enable,
  output logic [CHANNELS-1:0]         ram_write,
  output logic [CHANNELS-1:0][8:0]    ram_address,
  output logic [CHANNELS-1:0][31:0]   ram_write_data,
  input  logic [CHANNELS-1:0][31:0]   ram_read_data
);
endmodule
