// ------------------------------------------------------------------
// viterbi_channel.sv    Saved decoder state of one channel
// ------------------------------------------------------------------

module viterbi_channel (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 start,
  input  logic                 save,
  input  logic [7:0][7:0]      save_metrics,
  input  logic                 advance,
  output logic                 active,
  output logic [14:0]          decided,
  output logic [7:0][7:0]      metrics
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      decided <= '0;
    end else if (clear) begin
      active  <= 1'b0;
      decided <= '0;
    end else if (start) begin
      active  <= 1'b1;
      decided <= '0;
    end else if (advance) begin
      decided <= decided + 15'd16;
    end
  end

  // Every state but 0 starts 64 behind
  always_ff @(posedge clk) begin
    if (start) begin
      metrics <= {{7{8'd64}}, 8'd0};
    end else if (save) begin
      metrics <= save_metrics;
    end
  end

endmodule
