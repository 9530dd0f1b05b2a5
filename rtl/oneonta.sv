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

  // pad side of the core
  logic        core_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        fe_clk_in;
  logic        fe_strobe_in;
  logic [2:0]  fe_tag_in;
  logic [9:0]  fe_i_in;
  logic [9:0]  fe_q_in;
  logic        host_clk_out;
  logic [7:0]  host_data_core;
  logic [7:0]  host_data_out;
  logic        host_valid_out;
  logic        host_last_out;
  logic        host_ready_in;
  logic        ring_clk_in;
  logic        ring_frame_in;
  logic        ring_di_in;
  logic        ring_do_out;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // ==================================================================
  // North edge
  // ==================================================================

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // ==================================================================
  // East edge
  // ==================================================================

  sg13g2_IOPadOut16mA u_pad_host_clk (
    .pad (host_clk),
    .c2p (host_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_host_data_0 (
    .pad (host_data[0]),
    .c2p (host_data_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_1 (
    .pad (host_data[1]),
    .c2p (host_data_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_2 (
    .pad (host_data[2]),
    .c2p (host_data_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_3 (
    .pad (host_data[3]),
    .c2p (host_data_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_4 (
    .pad (host_data[4]),
    .c2p (host_data_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_5 (
    .pad (host_data[5]),
    .c2p (host_data_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_6 (
    .pad (host_data[6]),
    .c2p (host_data_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_7 (
    .pad (host_data[7]),
    .c2p (host_data_out[7])
  );

  sg13g2_IOPadOut16mA u_pad_host_valid (
    .pad (host_valid),
    .c2p (host_valid_out)
  );

  sg13g2_IOPadOut16mA u_pad_host_last (
    .pad (host_last),
    .c2p (host_last_out)
  );

  sg13g2_IOPadIn u_pad_host_ready (
    .pad (host_ready),
    .p2c (host_ready_in)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_in)
  );

  sg13g2_IOPadIn u_pad_ring_frame (
    .pad (ring_frame),
    .p2c (ring_frame_in)
  );

  sg13g2_IOPadIn u_pad_ring_di (
    .pad (ring_di),
    .p2c (ring_di_in)
  );

  sg13g2_IOPadOut16mA u_pad_ring_do (
    .pad (ring_do),
    .c2p (ring_do_out)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // ==================================================================
  // South edge
  // ==================================================================

  sg13g2_IOPadIn u_pad_fe_i_8 (
    .pad (fe_i[8]),
    .p2c (fe_i_in[8])
  );

  sg13g2_IOPadIn u_pad_fe_i_9 (
    .pad (fe_i[9]),
    .p2c (fe_i_in[9])
  );

  sg13g2_IOPadIn u_pad_fe_q_0 (
    .pad (fe_q[0]),
    .p2c (fe_q_in[0])
  );

  sg13g2_IOPadIn u_pad_fe_q_1 (
    .pad (fe_q[1]),
    .p2c (fe_q_in[1])
  );

  sg13g2_IOPadIn u_pad_fe_q_2 (
    .pad (fe_q[2]),
    .p2c (fe_q_in[2])
  );

  sg13g2_IOPadIn u_pad_fe_q_3 (
    .pad (fe_q[3]),
    .p2c (fe_q_in[3])
  );

  sg13g2_IOPadIn u_pad_fe_q_4 (
    .pad (fe_q[4]),
    .p2c (fe_q_in[4])
  );

  sg13g2_IOPadIn u_pad_fe_q_5 (
    .pad (fe_q[5]),
    .p2c (fe_q_in[5])
  );

  sg13g2_IOPadIn u_pad_fe_q_6 (
    .pad (fe_q[6]),
    .p2c (fe_q_in[6])
  );

  sg13g2_IOPadIn u_pad_fe_q_7 (
    .pad (fe_q[7]),
    .p2c (fe_q_in[7])
  );

  sg13g2_IOPadIn u_pad_fe_q_8 (
    .pad (fe_q[8]),
    .p2c (fe_q_in[8])
  );

  sg13g2_IOPadIn u_pad_fe_q_9 (
    .pad (fe_q[9]),
    .p2c (fe_q_in[9])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // ==================================================================
  // West edge
  // ==================================================================

  sg13g2_IOPadIn u_pad_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_in)
  );

  sg13g2_IOPadIn u_pad_fe_strobe (
    .pad (fe_strobe),
    .p2c (fe_strobe_in)
  );

  sg13g2_IOPadIn u_pad_fe_tag_0 (
    .pad (fe_tag[0]),
    .p2c (fe_tag_in[0])
  );

  sg13g2_IOPadIn u_pad_fe_tag_1 (
    .pad (fe_tag[1]),
    .p2c (fe_tag_in[1])
  );

  sg13g2_IOPadIn u_pad_fe_tag_2 (
    .pad (fe_tag[2]),
    .p2c (fe_tag_in[2])
  );

  sg13g2_IOPadIn u_pad_fe_i_0 (
    .pad (fe_i[0]),
    .p2c (fe_i_in[0])
  );

  sg13g2_IOPadIn u_pad_fe_i_1 (
    .pad (fe_i[1]),
    .p2c (fe_i_in[1])
  );

  sg13g2_IOPadIn u_pad_fe_i_2 (
    .pad (fe_i[2]),
    .p2c (fe_i_in[2])
  );

  sg13g2_IOPadIn u_pad_fe_i_3 (
    .pad (fe_i[3]),
    .p2c (fe_i_in[3])
  );

  sg13g2_IOPadIn u_pad_fe_i_4 (
    .pad (fe_i[4]),
    .p2c (fe_i_in[4])
  );

  sg13g2_IOPadIn u_pad_fe_i_5 (
    .pad (fe_i[5]),
    .p2c (fe_i_in[5])
  );

  sg13g2_IOPadIn u_pad_fe_i_6 (
    .pad (fe_i[6]),
    .p2c (fe_i_in[6])
  );

  sg13g2_IOPadIn u_pad_fe_i_7 (
    .pad (fe_i[7]),
    .p2c (fe_i_in[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // ==================================================================
  // Test multiplexers
  // ==================================================================

  // Scan inputs share the fe_i pads, which also feed the core. They are
  // held low in functional mode, so that no front-end pin reaches a scan
  // input of a core-clock register there. Both gates and the output
  // multiplexers are kit cells, so that they survive synthesis while the
  // chains are still unstitched, and the stitching finds them by name.
  for (genvar k = 0; k < 8; k++) begin : g_scan_port
    sg13g2_and2_1 u_scan_in_gate (
      .A (fe_i_in[k]),
      .B (test_mode_in),
      .X (scan_in[k])
    );

    sg13g2_mux2_1 u_scan_out_mux (
      .A0 (host_data_core[k]),
      .A1 (scan_out[k]),
      .S  (test_mode_in),
      .X  (host_data_out[k])
    );
  end

  // ==================================================================
  // Core
  // ==================================================================

  oneonta_core u_core (
    .core_clk   (core_clk_in),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .fe_clk     (fe_clk_in),
    .fe_strobe  (fe_strobe_in),
    .fe_tag     (fe_tag_in),
    .fe_i       (fe_i_in),
    .fe_q       (fe_q_in),
    .host_clk   (host_clk_out),
    .host_data  (host_data_core),
    .host_valid (host_valid_out),
    .host_last  (host_last_out),
    .host_ready (host_ready_in),
    .ring_clk   (ring_clk_in),
    .ring_frame (ring_frame_in),
    .ring_di    (ring_di_in),
    .ring_do    (ring_do_out),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
