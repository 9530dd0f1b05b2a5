// ------------------------------------------------------------------
// sample_buffer.sv    Sixteen-entry sample store per channel
// ------------------------------------------------------------------

module sample_buffer
  import oneonta_pkg::*;
(
  input  logic                clk_a,
  input  logic                clk_b,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [CHANNELS-1:0] channel_reset,

  input  logic                write_enable,
  input  logic [2:0]          write_channel,
  input  logic [3:0]          write_index,
  input  logic [9:0]          write_i,
  input  logic [9:0]          write_q,

  // registered read, one cycle
  input  logic [2:0]          read_channel,
  input  logic [3:0]          read_index,
  output logic [9:0]          read_i,
  output logic [9:0]          read_q
);

  localparam int ENTRIES = 16;

  logic [CHANNELS-1:0]                   channel_clock;
  logic [CHANNELS-1:0][ENTRIES-1:0]      entry_enable;
  logic [CHANNELS-1:0][ENTRIES-1:0]      entry_clock;
  logic [CHANNELS-1:0][ENTRIES-1:0]      entry_written;
  logic [9:0]                            store_i [CHANNELS][ENTRIES];
  logic [9:0]                            store_q [CHANNELS][ENTRIES];

  // ==================================================================
  // Storage
  // ==================================================================

  // Every entry has its own clock gate, so the store needs no hold
  // multiplexer in front of its 2,560 flip-flops.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    if (c % 2 == 0) begin : g_even
      assign channel_clock[c] = clk_a;
    end else begin : g_odd
      assign channel_clock[c] = clk_b;
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

      assign entry_enable[c][e] = write_enable
                                && write_channel == 3'(c)
                                && write_index == 4'(e);

      clock_gate u_gate (
        .clk       (channel_clock[c]),
        .enable    (entry_enable[c][e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clock[c][e])
      );

      logic [9:0] entry_i;
      logic [9:0] entry_q;

      always_ff @(posedge entry_clock[c][e]) begin
        entry_i <= write_i;
        entry_q <= write_q;
      end

      assign store_i[c][e] = entry_i;
      assign store_q[c][e] = entry_q;

    end

    // The entries themselves have no reset, so an entry not written
    // since the channel's last reset reads as zero through this flag.
    always_ff @(posedge channel_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        entry_written[c] <= '0;
      end else if (channel_reset[c]) begin
        entry_written[c] <= '0;
      end else begin
        entry_written[c] <= entry_written[c] | entry_enable[c];
      end
    end
  end

  // ==================================================================
  // Read port
  // ==================================================================

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      read_i <= '0;
    end else begin
      read_i <= entry_written[read_channel][read_index] ? store_i[read_channel][read_index] : '0;
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= entry_written[read_channel][read_index] ? store_q[read_channel][read_index] : '0;
    end
  end

endmodule
