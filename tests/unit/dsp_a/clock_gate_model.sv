// ------------------------------------------------------------------
// clock_gate_model.sv    Behavioural clock gate for unit simulation
// ------------------------------------------------------------------

// Stands in for the kit's gate cell, whose timing-check model the
// simulator does not run.
module clock_gate (
  input  logic  clk,
  input  logic  enable,
  input  logic  scan_en,
  output logic  gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
