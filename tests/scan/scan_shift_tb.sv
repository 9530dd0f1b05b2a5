// ------------------------------------------------------------------
// scan_shift_tb.sv    Scan load, capture and unload at the pins
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int  LOAD_CYCLES     = 2400,
  parameter int  UNLOAD_CYCLES   = 4800,
  parameter real PERIOD_NS       = 40.0,
  parameter real INPUT_DELAY_NS  = 6.0,
  parameter real ENABLE_FALL_NS  = 2.0,
  parameter real ENABLE_RISE_NS  = 10.0,
  parameter real STROBE_NS       = 39.0
);

  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [9:0]  fe_i       = '0;

  wire         host_clk;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_last;
  wire         ring_do;

  oneonta dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fe_clk     (1'b0),
    .fe_strobe  (1'b0),
    .fe_tag     (3'b000),
    .fe_i       (fe_i),
    .fe_q       (10'd0),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_ready (1'b0),
    .ring_clk   (1'b0),
    .ring_frame (1'b0),
    .ring_di    (1'b0),
    .ring_do    (ring_do)
  );

  // ================================================================
  // Clock pins under watch
  // ================================================================

  // The generated file assigns probe_clock[0 to PROBES-1] from clock
  // pins inside the netlist and sets PROBES.
  `include "scan_probes.svh"

  int probe_edges [PROBES];

  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    always @(posedge probe_clock[probe]) begin
      probe_edges[probe]++;
    end
  end

  int core_rising  = 0;
  int core_falling = 0;

  always @(posedge core_clk) begin
    core_rising++;
  end

  always @(negedge core_clk) begin
    core_falling++;
  end

  // ================================================================
  // Sequence
  // ================================================================

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES  = 4;
  localparam int LOAD_START   = RESET_CYCLES + IDLE_CYCLES;
  localparam int CAPTURE      = LOAD_START + LOAD_CYCLES;
  localparam int LAST         = CAPTURE + UNLOAD_CYCLES;

  // rising edges at whole periods
  initial begin
    forever begin
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Phase codes in the log: 0 reset, 1 idle, 2 load, 3 capture, 4 unload
  function automatic int phase_of(input int cycle);
    if (cycle < RESET_CYCLES) begin
      return 0;
    end else if (cycle < LOAD_START) begin
      return 1;
    end else if (cycle < CAPTURE) begin
      return 2;
    end else if (cycle == CAPTURE) begin
      return 3;
    end
    return 4;
  endfunction

  task automatic wait_until(input real time_ns);
    #(time_ns - $realtime);
  endtask

  // Cycle n runs from the rising edge at n periods. Edges are counted
  // from half a nanosecond after it, so that the cycle's own falling
  // edge and the next rising edge fall into it. Inputs and scan_en
  // change inside the tester window after the rising edge.
  initial begin
    logic [7:0] scan_bits;
    logic [7:0] scan_seen;
    int         edges_before [PROBES];
    int         rising_before;
    int         falling_before;
    real        start;
    string      counts;

    wait_until(0.5);
    for (int cycle = 0; cycle <= LAST; cycle++) begin
      start = cycle * PERIOD_NS;
      for (int probe = 0; probe < PROBES; probe++) begin
        edges_before[probe] = probe_edges[probe];
      end
      rising_before  = core_rising;
      falling_before = core_falling;

      wait_until(start + ENABLE_FALL_NS);
      if (cycle == CAPTURE) begin
        scan_en = 1'b0;
      end

      wait_until(start + INPUT_DELAY_NS);
      scan_bits = 8'($urandom());
      fe_i[7:0] = scan_bits;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end

      wait_until(start + ENABLE_RISE_NS);
      if (cycle == CAPTURE + 1) begin
        scan_en = 1'b1;
      end

      wait_until(start + STROBE_NS);
      scan_seen = host_data;

      wait_until(start + PERIOD_NS + 0.5);
      counts = "";
      for (int probe = 0; probe < PROBES; probe++) begin
        counts = {counts, $sformatf(" %0d", probe_edges[probe] - edges_before[probe])};
      end
      $display("C %0d %0d %02h %02h %0d %0d%s", cycle, phase_of(cycle), scan_bits, scan_seen,
               core_rising - rising_before, core_falling - falling_before, counts);
    end
    $display("SCAN BENCH DONE");
    $finish;
  end

endmodule
