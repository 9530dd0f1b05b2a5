// ------------------------------------------------------------------
// viterbi_best.sv    Lowest path metric over eight states
// ------------------------------------------------------------------

module viterbi_best (
  input  logic                 clk,
  input  logic [7:0][7:0]      metrics,
  output logic [2:0]           best_state
);

  // Modulo-256 order: b is below a when b - a is negative; ties keep
  // the lower state, which is always on the a side.
  function automatic logic below(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = b - a;
    return difference[7];
  endfunction

  // First level, registered
  logic [3:0][7:0] pair_metric;
  logic [3:0]      pair_odd;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_odd[i]    <= below(metrics[2*i], metrics[2*i+1]);
      pair_metric[i] <= below(metrics[2*i], metrics[2*i+1]) ? metrics[2*i+1] : metrics[2*i];
    end
  end

  // Second and third levels
  logic       upper_low;
  logic       upper_high;
  logic [7:0] quad_low;
  logic [7:0] quad_high;
  logic       take_high;

  assign upper_low  = below(pair_metric[0], pair_metric[1]);
  assign upper_high = below(pair_metric[2], pair_metric[3]);
  assign quad_low   = upper_low ? pair_metric[1] : pair_metric[0];
  assign quad_high  = upper_high ? pair_metric[3] : pair_metric[2];
  assign take_high  = below(quad_low, quad_high);

  always_ff @(posedge clk) begin
    if (take_high) begin
      best_state <= {1'b1, upper_high, upper_high ? pair_odd[3] : pair_odd[2]};
    end else begin
      best_state <= {1'b0, upper_low, upper_low ? pair_odd[1] : pair_odd[0]};
    end
  end

endmodule
