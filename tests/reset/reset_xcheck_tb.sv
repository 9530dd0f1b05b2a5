// ------------------------------------------------------------------
// reset_xcheck_tb.sv    Outputs known after reset from an X start
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real FE_PERIOD_NS   = 34.72;
  localparam real RING_PERIOD_NS = 100.0;

  // rst_n low for four ring clock cycles, the slowest clock
  localparam real RESET_NS       = 4.0 * RING_PERIOD_NS;

  // Outputs are judged once every synchronizer has seen its two edges
  // (host_div runs at a quarter of core_clk) and for 3 us after.
  localparam real SETTLE_NS      = 4.0 * RING_PERIOD_NS;
  localparam real WATCH_NS       = 3000.0;

  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        fe_clk     = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        clocks_on  = 1'b0;

  wire         host_clk;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_last;
  wire         ring_do;

  oneonta dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .fe_clk     (fe_clk),
    .fe_strobe  (1'b0),
    .fe_tag     (3'b000),
    .fe_i       (10'd0),
    .fe_q       (10'd0),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_ready (1'b1),
    .ring_clk   (ring_clk),
    .ring_frame (1'b0),
    .ring_di    (1'b0),
    .ring_do    (ring_do)
  );

  // ================================================================
  // Clocks
  // ================================================================

  // Clocks start with the reset, so that no assertion samples the
  // unknown state before it.
  initial begin
    wait (clocks_on);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #1.3;
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #2.9;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  wire [11:0] watched = {host_clk, host_valid, host_last, ring_do, host_data};

  int  unknown_before = 0;
  int  checks         = 0;
  int  failures       = 0;
  bit  watching       = 1'b0;

  function automatic string describe(input logic [11:0] value);
    return $sformatf("host_clk %b host_valid %b host_last %b ring_do %b host_data %b",
                     value[11], value[10], value[9], value[8], value[7:0]);
  endfunction

  // Every edge of every clock is a check point
  always @(core_clk or fe_clk or ring_clk) begin
    if (watching) begin
      checks++;
      if ($isunknown(watched)) begin
        failures++;
        if (failures <= 5) begin
          $error("unknown output %0.1f ns after reset: %s", $realtime - RESET_NS - 1.0, describe(watched));
        end
      end
    end
  end

  initial begin
    // The registers start unknown, which shows at the outputs
    #1;
    if ($isunknown(watched)) begin
      unknown_before = 1;
    end
    $display("before reset: %s", describe(watched));

    rst_n     = 1'b0;
    clocks_on = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;

    $display("after reset: %s", describe(watched));
    $display("reset xcheck: %0d checks, %0d with an unknown output", checks, failures);
    if (unknown_before == 0) begin
      $error("no output was unknown before the reset, so the run did not start from X");
    end else if (checks == 0) begin
      $error("no output was checked");
    end else if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
