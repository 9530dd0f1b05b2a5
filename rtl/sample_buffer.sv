// ------------------------------------------------------------------
// sample_buffer.sv    Sixteen-entry sample store per channel
// ------------------------------------------------------------------

module sample_buffer
  import oneonta_pkg::*;
(
  input  logic                clk_a,
  input  logic                clk_b,
  input  logic                rst_n,

  input  logic                write_enable,
  input  logic [2:0]          write_channel,
  input  logic [3:0]          write_index,
  input  logic [9:0]          write_i,
  input  logic [9:0]          write_q,

  // registered read, one cycle
  input  logic [2:0]          read_channel,
  input  logic [3:0]          read_index,
  output logic [9:0]          read_i,
  output logic [9:0]          read_q
);
endmodule
