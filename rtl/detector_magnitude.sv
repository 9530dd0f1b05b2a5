// ------------------------------------------------------------------
// detector_magnitude.sv    Three-stage max plus half min magnitude
// ------------------------------------------------------------------

module detector_magnitude
  import oneonta_pkg::*;
(
  input  logic                  clk,
  input  logic [CORR_BITS-1:0]  re,
  input  logic [CORR_BITS-1:0]  im,
  output logic [MAG_BITS-1:0]   magnitude
);

  logic [CORR_BITS-1:0] absolute_re;
  logic [CORR_BITS-1:0] absolute_im;
  logic [CORR_BITS-1:0] larger;
  logic [CORR_BITS-1:0] smaller;

  // Absolute values
  always_ff @(posedge clk) begin
    absolute_re <= re[CORR_BITS-1] ? -re : re;
    absolute_im <= im[CORR_BITS-1] ? -im : im;
  end

  // Ordering
  always_ff @(posedge clk) begin
    if (absolute_re >= absolute_im) begin
      larger  <= absolute_re;
      smaller <= absolute_im;
    end else begin
      larger  <= absolute_im;
      smaller <= absolute_re;
    end
  end

  // Sum
  always_ff @(posedge clk) begin
    magnitude <= MAG_BITS'(larger) + MAG_BITS'(smaller >> 1);
  end

endmodule
