// ------------------------------------------------------------------
// sample_intake.sv    Front-end capture and FIFO into the core
// ------------------------------------------------------------------

module sample_intake
  import oneonta_pkg::*;
(
  // front-end side
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [9:0]  fe_i,
  input  logic [9:0]  fe_q,
  input  logic [2:0]  fe_tag,
  input  logic        fe_strobe,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  output logic        sample_avail,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  output logic [2:0]  sample_tag,
  input  logic        sample_take,

  // monitor
  input  logic        monitor_clear,
  output logic [31:0] samples_taken,
  output logic [15:0] samples_dropped
);
endmodule
