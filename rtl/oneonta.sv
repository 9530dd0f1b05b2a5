// ------------------------------------------------------------------
// oneonta.sv    Chip top: pad ring, test multiplexers and core
// ------------------------------------------------------------------

module oneonta (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        fe_clk,
  input  logic        fe_strobe,
  input  logic [2:0]  fe_tag,
  input  logic [9:0]  fe_i,
  input  logic [9:0]  fe_q,

  output logic        host_clk,
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  input  logic        ring_clk,
  input  logic        ring_frame,
  input  logic        ring_di,
  output logic        ring_do
);
endmodule
