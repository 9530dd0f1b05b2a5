// ------------------------------------------------------------------
// reset_synchronizer.sv    Asynchronous assert, synchronous release
// ------------------------------------------------------------------

module reset_synchronizer (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,        // bypass: rst_n_in straight through
  output logic  rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin drives the reset directly in test mode, so that scan
  // controls every asynchronous clear. The bypass is a kit mux so that
  // synthesis cannot merge it into the clear logic of the domain.
  sg13g2_mux2_1 u_bypass_mux (
    .A0 (second_stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
