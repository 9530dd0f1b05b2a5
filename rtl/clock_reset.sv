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

  logic divide_phase;
  logic divide_output;
  logic fe_reset_request_n;
  logic host_reset_request_n;

  // ==================================================================
  // Shift-group clocks
  // ==================================================================

  // Both groups leave through the same cell type so that their
  // insertion delays match. Group B inverts in test mode only.
  sg13g2_xor2_1 u_group_a_cell (
    .A (core_clk),
    .B (1'b0),
    .X (clk_group_a)
  );

  sg13g2_xor2_1 u_group_b_cell (
    .A (core_clk),
    .B (test_mode),
    .X (clk_group_b)
  );

  // ==================================================================
  // Boundary clocks
  // ==================================================================

  sg13g2_mux2_1 u_fe_clock_mux (
    .A0 (fe_clk_in),
    .A1 (clk_group_a),
    .S  (test_mode),
    .X  (fe_clk)
  );

  // In test mode the ring registers shift with group A, on the rising
  // edge, because ring_do is a functional output that the tester strobes
  // in capture mode: launched by group B on the falling edge it came 3.4 ns
  // late into the 10 pF load after extraction.
  sg13g2_mux2_1 u_ring_clock_mux (
    .A0 (ring_clk_in),
    .A1 (clk_group_a),
    .S  (test_mode),
    .X  (ring_clk)
  );

  // divide by 4
  always_ff @(posedge clk_group_a or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_phase  <= 1'b0;
      divide_output <= 1'b0;
    end else begin
      divide_phase  <= ~divide_phase;
      divide_output <= divide_output ^ divide_phase;
    end
  end

  sg13g2_mux2_1 u_host_clock_mux (
    .A0 (divide_output),
    .A1 (clk_group_a),
    .S  (test_mode),
    .X  (host_div)
  );

  sg13g2_buf_4 u_host_clock_buffer (
    .A (host_div),
    .X (host_clk_out)
  );

  // ==================================================================
  // Reset synchronizers
  // ==================================================================

  // Soft resets drop out in test mode, so that every asynchronous
  // clear follows the rst_n pin alone.
  assign fe_reset_request_n   = rst_n_in & (test_mode | ~intake_reset);
  assign host_reset_request_n = rst_n_in & (test_mode | ~host_reset);

  reset_synchronizer u_core_reset (
    .clk       (clk_group_a),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_fe_reset (
    .clk       (fe_clk),
    .rst_n_in  (fe_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_synchronizer u_host_reset (
    .clk       (host_div),
    .rst_n_in  (host_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

endmodule
