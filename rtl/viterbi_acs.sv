// ------------------------------------------------------------------
// viterbi_acs.sv    Eight-state add-compare-select with path metrics
// ------------------------------------------------------------------

module viterbi_acs (
  input  logic                 clk_a,
  input  logic                 clk_b,
  input  logic                 load,
  input  logic [7:0][7:0]      load_metrics,
  input  logic                 step,
  input  logic                 rsc,
  input  logic [3:0][7:0]      branch,          // cost of label {c0, c1}
  input  logic [3:0][7:0]      branch_gap,      // branch[~label] - branch[label]
  output logic [7:0][7:0]      metrics,
  output logic [7:0]           decision
);

  // State index is {m1, m2, m3}; the predecessors of {n1, n2, n3} are
  // {n2, n3, 0} and {n2, n3, 1}, and their branch labels are complements.
  logic [7:0][7:0] metrics_next;

  for (genvar n = 0; n < 8; n++) begin : state
    localparam logic N1 = n[2];
    localparam logic N2 = n[1];
    localparam logic N3 = n[0];
    localparam logic [1:0] LABEL_NRNSC = {N1 ^ N2, N1 ^ N2 ^ N3};
    localparam logic [1:0] LABEL_RSC   = {N1 ^ N3, N1 ^ N2};

    logic [1:0] label;
    logic [7:0] metric_zero;
    logic [7:0] metric_one;
    logic [7:0] difference;

    assign label       = rsc ? LABEL_RSC : LABEL_NRNSC;
    assign metric_zero = metrics[{n[1:0], 1'b0}];
    assign metric_one  = metrics[{n[1:0], 1'b1}];

    // Compare the two sums through their difference, which saves an
    // adder in the loop; ties keep the predecessor with m3 = 0.
    assign difference  = metric_one - metric_zero + branch_gap[label];
    assign decision[n] = difference[7];

    assign metrics_next[n] = decision[n] ? metric_one + branch[~label]
                                         : metric_zero + branch[label];
  end

  // States 0 to 3 on group A, 4 to 7 on group B
  logic [3:0][7:0] metrics_low;
  logic [3:0][7:0] metrics_high;

  always_ff @(posedge clk_a) begin
    if (load) begin
      metrics_low <= load_metrics[3:0];
    end else if (step) begin
      metrics_low <= metrics_next[3:0];
    end
  end

  always_ff @(posedge clk_b) begin
    if (load) begin
      metrics_high <= load_metrics[7:4];
    end else if (step) begin
      metrics_high <= metrics_next[7:4];
    end
  end

  assign metrics = {metrics_high, metrics_low};

endmodule
