// ------------------------------------------------------------------
// sample_intake.sv    Front-end capture and FIFO into the core
// ------------------------------------------------------------------

module sample_intake
  import oneonta_pkg::*;
(
  // front-end side
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [9:0]  fe_i,
  input  logic [9:0]  fe_q,
  input  logic [2:0]  fe_tag,
  input  logic        fe_strobe,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  output logic        sample_avail,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  output logic [2:0]  sample_tag,
  input  logic        sample_take,

  // monitor
  input  logic        monitor_clear,
  output logic [31:0] samples_taken,
  output logic [15:0] samples_dropped
);

  localparam int DEPTH         = 16;
  localparam int POINTER_BITS  = 5;
  localparam int ENTRY_BITS    = 23;

  // front-end side
  logic [9:0]                    capture_i;
  logic [9:0]                    capture_q;
  logic [2:0]                    capture_tag;
  logic                          capture_strobe;
  logic [ENTRY_BITS-1:0]         entries [DEPTH];
  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       write_pointer_next;
  logic [POINTER_BITS-1:0]       write_gray;
  logic [POINTER_BITS-1:0]       read_gray_synced;
  logic                          full;
  logic                          drop_toggle;

  // core side
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [POINTER_BITS-1:0]       read_pointer_next;
  logic [POINTER_BITS-1:0]       read_gray;
  logic [POINTER_BITS-1:0]       write_gray_synced;
  logic                          empty;
  logic [ENTRY_BITS-1:0]         head;
  logic                          drop_synced;
  logic                          drop_seen;

  // ==================================================================
  // Pad capture
  // ==================================================================

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      capture_strobe <= 1'b0;
    end else begin
      capture_strobe <= fe_strobe;
    end
  end

  always_ff @(posedge fe_clk) begin
    capture_i   <= fe_i;
    capture_q   <= fe_q;
    capture_tag <= fe_tag;
  end

  // ==================================================================
  // FIFO write side
  // ==================================================================

  assign write_pointer_next = write_pointer + POINTER_BITS'(1);
  assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      drop_toggle   <= 1'b0;
    end else if (capture_strobe && full) begin
      drop_toggle <= ~drop_toggle;
    end else if (capture_strobe) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (capture_strobe && !full) begin
      entries[write_pointer[3:0]] <= {capture_tag, capture_q, capture_i};
    end
  end

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_read_gray_sync
    synchronizer u_sync (
      .clk   (fe_clk),
      .rst_n (fe_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_synced[b])
    );
  end

  // ==================================================================
  // FIFO read side
  // ==================================================================

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_write_gray_sync
    synchronizer u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_synced[b])
    );
  end

  assign read_pointer_next = read_pointer + POINTER_BITS'(1);
  assign empty = (read_gray == write_gray_synced);

  // The write pointer clears at once in an intake reset but reaches
  // this side two cycles later, so the FIFO reads as empty throughout.
  assign sample_avail = ~empty & ~soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (soft_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (sample_take && sample_avail) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign head       = entries[read_pointer[3:0]];
  assign sample_i   = head[9:0];
  assign sample_q   = head[19:10];
  assign sample_tag = head[22:20];

  // ==================================================================
  // Monitor counters
  // ==================================================================

  synchronizer u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_toggle),
    .q     (drop_synced)
  );

  // A drop toggle cleared by the intake reset is not a drop, so the
  // comparison register only follows it while the reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen       <= 1'b0;
      samples_taken   <= 32'd0;
      samples_dropped <= 16'd0;
    end else begin
      drop_seen <= drop_synced;
      if (monitor_clear) begin
        samples_taken   <= 32'd0;
        samples_dropped <= 16'd0;
      end else begin
        if (sample_take && sample_avail) begin
          samples_taken <= samples_taken + 32'd1;
        end
        if ((drop_synced != drop_seen) && !soft_reset && (samples_dropped != 16'hFFFF)) begin
          samples_dropped <= samples_dropped + 16'd1;
        end
      end
    end
  end

endmodule
