// ------------------------------------------------------------------
// reset_synchronizer.sv    Asynchronous assert, synchronous release
// ------------------------------------------------------------------

module reset_synchronizer (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,        // bypass: rst_n_in straight through
  output logic  rst_n_out
);
endmodule
