// ------------------------------------------------------------------
// oneonta_sys_tb.sv    Ring, registers and BIST at the pads
// ------------------------------------------------------------------

`timescale 1ns/1ps

module oneonta_sys_tb;

  localparam real CORE_HALF_NS = 4.34;
  localparam real FE_HALF_NS   = 17.36;
  localparam real RING_HALF_NS = 50.0;

  localparam logic [6:0] ADDRESS_ID      = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_BIST    = 7'h02;
  localparam logic [6:0] ADDRESS_TAKEN   = 7'h03;
  localparam logic [6:0] ADDRESS_DROPPED = 7'h04;
  localparam logic [6:0] ADDRESS_CLEAR   = 7'h07;
  localparam logic [6:0] ADDRESS_NOP     = 7'h7F;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        fe_clk;
  logic        fe_strobe;
  logic [2:0]  fe_tag;
  logic [9:0]  fe_i;
  logic [9:0]  fe_q;
  logic        host_clk;
  logic [7:0]  host_data;
  logic        host_valid;
  logic        host_last;
  logic        host_ready;
  logic        ring_clk;
  logic        ring_frame;
  logic        ring_di;
  logic        ring_do;

  int          errors;
  logic        out_of_reset;
  int          core_edges;
  int          host_edges;
  int          host_errors;
  logic [31:0] value;

  oneonta dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fe_clk     (fe_clk),
    .fe_strobe  (fe_strobe),
    .fe_tag     (fe_tag),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_ready (host_ready),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_di    (ring_di),
    .ring_do    (ring_do)
  );

  // ==================================================================
  // Clocks
  // ==================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    fe_clk = 1'b0;
    #3.1;
    forever #(FE_HALF_NS) fe_clk = ~fe_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==================================================================
  // Monitors
  // ==================================================================

  always @(posedge core_clk) begin
    if (out_of_reset) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge host_clk) begin
    if (out_of_reset) begin
      host_edges <= host_edges + 1;
    end
  end

  // Every host port is held in reset throughout this test.
  always @(posedge host_clk) begin
    if (out_of_reset && (host_valid !== 1'b0 || host_last !== 1'b0 || host_data !== 8'd0)) begin
      host_errors <= host_errors + 1;
    end
  end

  initial begin
    #5ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==================================================================
  // Ring access
  // ==================================================================

  // Shifts one 40-bit frame in and returns the 40 bits that came out.
  task automatic ring_frame_shift(input logic [39:0] frame_in, output logic [39:0] frame_out);
    for (int b = 39; b >= 0; b--) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_di    = frame_in[b];
      frame_out[b] = ring_do;
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_di    = 1'b0;
    repeat (10) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] unused_out;
    ring_frame_shift({1'b1, address, data}, unused_out);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    logic [39:0] unused_out;
    logic [39:0] result;
    ring_frame_shift({1'b0, address, 32'd0}, unused_out);
    ring_frame_shift({1'b0, ADDRESS_NOP, 32'd0}, result);
    if (result[39:32] != {1'b0, address}) begin
      $error("read of 0x%02h returned header 0x%02h", address, result[39:32]);
      errors++;
    end
    data = result[31:0];
  endtask

  // One sample every other fe_clk cycle, channels in turn.
  task automatic send_samples(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge fe_clk);
      fe_strobe = 1'b1;
      fe_tag    = 3'(n);
      fe_i      = 10'(n);
      fe_q      = 10'(3 * n);
      @(negedge fe_clk);
      fe_strobe = 1'b0;
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      $error("%s: read 0x%08h, expected 0x%08h", name, data, expected);
      errors++;
    end else begin
      $display("%s = 0x%08h", name, data);
    end
  endtask

  // ==================================================================
  // Test
  // ==================================================================

  initial begin
    errors       = 0;
    out_of_reset = 1'b0;
    core_edges   = 0;
    host_edges   = 0;
    host_errors  = 0;
    rst_n        = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    fe_strobe    = 1'b0;
    fe_tag       = 3'd0;
    fe_i         = 10'd0;
    fe_q         = 10'd0;
    host_ready   = 1'b1;
    ring_frame   = 1'b0;
    ring_di      = 1'b0;

    // A falling edge, and not a low level from time zero, is needed for
    // the simulator to clear the asynchronous-reset registers.
    #1;
    rst_n = 1'b0;
    #500;
    if (ring_do !== 1'b0) begin
      $error("ring_do not low in reset");
      errors++;
    end
    rst_n = 1'b1;
    #500;
    out_of_reset = 1'b1;

    // identification and reset values
    expect_register(ADDRESS_ID, 32'h4F4E0001, "ID");
    expect_register(ADDRESS_CONTROL, 32'h0000FF07, "CONTROL");
    expect_register(7'h1D, 32'h00100040, "CH_GAIN[3] at reset");
    expect_register(7'h10, 32'h00010000, "CH_CONFIG[0] at reset");
    expect_register(ADDRESS_TAKEN, 32'd0, "SAMPLES_TAKEN");

    // write and read back
    ring_write(7'h1D, 32'hABCD55C3);
    expect_register(7'h1D, 32'hABCD00C3, "CH_GAIN[3] written");
    expect_register(7'h11, 32'h00100040, "CH_GAIN[0] unchanged");

    // samples are ignored while the intake is held
    send_samples(20);
    expect_register(ADDRESS_TAKEN, 32'd0, "SAMPLES_TAKEN with the intake held");

    // released, every sample is taken and none is lost
    ring_write(ADDRESS_CONTROL, 32'h0000FF06);
    send_samples(40);
    #1us;
    expect_register(ADDRESS_TAKEN, 32'd40, "SAMPLES_TAKEN after 40 strobes");
    expect_register(ADDRESS_DROPPED, 32'd0, "SAMPLES_DROPPED");
    ring_write(ADDRESS_CLEAR, 32'd0);
    expect_register(ADDRESS_TAKEN, 32'd0, "SAMPLES_TAKEN cleared");

    // a start with channel 0 running is refused
    ring_write(ADDRESS_CONTROL, 32'h0000FE07);
    expect_register(ADDRESS_CONTROL, 32'h0000FE07, "CONTROL with channel 0 released");
    ring_write(ADDRESS_BIST, 32'd1);
    expect_register(ADDRESS_BIST, 32'h00000010, "BIST refused");

    // with every user held, the start is taken and passes
    ring_write(ADDRESS_CONTROL, 32'h0000FF07);
    ring_write(ADDRESS_BIST, 32'd1);
    ring_read(ADDRESS_BIST, value);
    if (value !== 32'h00000002) begin
      $error("BIST after start: 0x%08h, expected RUNNING alone", value);
      errors++;
    end
    for (int poll = 0; poll < 40 && value[1]; poll++) begin
      #10us;
      ring_read(ADDRESS_BIST, value);
    end
    if (value !== 32'h00000004) begin
      $error("BIST at the end: 0x%08h, expected DONE without FAIL", value);
      errors++;
    end else begin
      $display("BIST = 0x%08h", value);
    end

    // host_clk is core_clk divided by 4
    if ((host_edges < core_edges / 4 - 2) || (host_edges > core_edges / 4 + 2)) begin
      $error("host_clk edges %0d against core_clk edges %0d", host_edges, core_edges);
      errors++;
    end

    if (host_errors != 0) begin
      $error("host port active in %0d host_clk cycles while the host interface is in reset", host_errors);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
