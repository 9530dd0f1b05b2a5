// ------------------------------------------------------------------
// clock_reset.sv    Test clock selection, divider, groups, resets
// ------------------------------------------------------------------

module clock_reset (
  input  logic  core_clk,
  input  logic  fe_clk_in,
  input  logic  ring_clk_in,
  input  logic  rst_n_in,
  input  logic  test_mode,

  input  logic  intake_reset,     // soft resets from the core domain
  input  logic  host_reset,

  output logic  clk_group_a,
  output logic  clk_group_b,
  output logic  fe_clk,
  output logic  ring_clk,
  output logic  host_div,
  output logic  host_clk_out,

  output logic  core_rst_n,
  output logic  fe_rst_n,
  output logic  ring_rst_n,
  output logic  host_rst_n
);
endmodule
