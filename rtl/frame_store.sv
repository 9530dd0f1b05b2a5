// ------------------------------------------------------------------
// frame_store.sv    Frame buffer pointers, descriptors, arbitration
// ------------------------------------------------------------------

module frame_store
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic [CHANNELS-1:0]         channel_reset,

  // back end
  input  logic                        reserve,
  input  logic [2:0]                  reserve_channel,
  input  logic [9:0]                  reserve_words,
  output logic                        reserve_ok,
  input  logic                        write,
  input  logic [2:0]                  write_channel,
  input  logic [31:0]                 write_data,
  output logic                        write_ready,
  input  logic                        commit,
  input  logic [2:0]                  commit_channel,
  input  logic [10:0]                 commit_length,
  input  logic                        commit_fcs_type,
  input  logic                        commit_fcs_good,
  input  logic                        commit_whitened,
  input  logic                        abort,
  input  logic [2:0]                  abort_channel,

  // host interface: next frame in commit order
  output logic                        frame_ready,
  output logic [2:0]                  frame_channel,
  output logic [10:0]                 frame_length,
  output logic                        frame_fcs_type,
  output logic                        frame_fcs_good,
  output logic                        frame_whitened,
  input  logic                        frame_taken,      // header sent, reads may start
  input  logic                        host_reset,       // the frame being read is lost
  input  logic                        read_request,     // next word of the frame being sent
  output logic                        read_valid,       // word below is valid
  output logic [31:0]                 read_data,
  input  logic                        frame_done,       // last word used; release the rest

  // frame buffer macros, through their wrappers
  output logic [CHANNELS-1:0]         ram_enable,
  output logic [CHANNELS-1:0]         ram_write,
  output logic [CHANNELS-1:0][8:0]    ram_address,
  output logic [CHANNELS-1:0][31:0]   ram_write_data,
  input  logic [CHANNELS-1:0][31:0]   ram_read_data
);

  localparam int QUEUE_DEPTH = 32;

  // Back-end writes always win the macro, so they are never held
  assign write_ready = 1'b1;

  // ================================================================
  // Read state
  // ================================================================

  logic       reading;
  logic [2:0] read_channel;
  logic [8:0] read_pointer;
  logic [2:0] requests;
  logic       issue;
  logic [1:0] returning;
  logic       release_frame;

  // ================================================================
  // Channels
  // ================================================================

  logic [CHANNELS-1:0][9:0]   free;
  logic [CHANNELS-1:0]        queue_full;
  logic [CHANNELS-1:0]        reserving;
  logic [CHANNELS-1:0][8:0]   write_pointer;
  logic [CHANNELS-1:0][8:0]   release_pointer;
  logic [CHANNELS-1:0][13:0]  head_descriptor;
  logic [CHANNELS-1:0]        channel_write;
  logic [CHANNELS-1:0]        channel_read;

  logic [9:0] release_words;

  // A frame needs its whole PSDU in free words and a free descriptor
  assign reserve_ok = !soft_reset
                    & !channel_reset[reserve_channel]
                    & (reserve_words <= free[reserve_channel])
                    & !queue_full[reserve_channel]
                    & !reserving[reserve_channel];

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic reserve_here;
    logic commit_here;
    logic drop_here;
    logic release_here;

    assign reserve_here     = reserve & reserve_ok & (reserve_channel == c);
    assign channel_write[c] = write & (write_channel == c) & !channel_reset[c] & !soft_reset;
    assign commit_here      = commit & (commit_channel == c) & !channel_reset[c];
    assign drop_here        = channel_reset[c] | (abort & (abort_channel == c));
    assign release_here     = release_frame & (read_channel == c);

    store_channel u_channel (
      .clk               ((c % 2 == 0) ? clk_a : clk_b),
      .rst_n             (rst_n),
      .clear             (soft_reset),
      .reserve_words     (reserve_words),
      .reserve           (reserve_here),
      .write             (channel_write[c]),
      .commit            (commit_here),
      .commit_descriptor ({commit_length, commit_fcs_type, commit_fcs_good, commit_whitened}),
      .drop              (drop_here),
      .release_frame     (release_here),
      .release_words     (release_words),
      .free              (free[c]),
      .queue_full        (queue_full[c]),
      .reserving         (reserving[c]),
      .write_pointer     (write_pointer[c]),
      .release_pointer   (release_pointer[c]),
      .head_descriptor   (head_descriptor[c])
    );

    // The host read waits whenever the back end writes this macro
    assign channel_read[c]   = issue & (read_channel == c);
    assign ram_enable[c]     = channel_write[c] | channel_read[c];
    assign ram_write[c]      = channel_write[c];
    assign ram_address[c]    = channel_write[c] ? write_pointer[c] : read_pointer;
    assign ram_write_data[c] = write_data;
  end

  // ================================================================
  // Completion queue
  // ================================================================

  // Entries 0 to 15 on group A, 16 to 31 on group B
  logic [15:0][2:0] queue_low;
  logic [15:0][2:0] queue_high;
  logic [4:0]       queue_head;
  logic [4:0]       queue_tail;
  logic [5:0]       queue_count;
  logic             push;
  logic             pop;
  logic [2:0]       head_channel;
  logic [4:0]       next_head;
  logic             refill;

  assign push = commit & !channel_reset[commit_channel] & !soft_reset;
  assign pop  = frame_taken & frame_ready;

  // The head entry is kept in a register, so the host side starts from
  // a register rather than from the 32-entry read.
  assign next_head = queue_head + 5'(pop);
  assign refill    = (queue_count != 6'(pop));

  always_ff @(posedge clk_b) begin
    if (pop || queue_count == 6'd0) begin
      if (refill) begin
        head_channel <= next_head[4] ? queue_high[next_head[3:0]] : queue_low[next_head[3:0]];
      end else begin
        head_channel <= commit_channel;
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (push && !queue_tail[4]) begin
      queue_low[queue_tail[3:0]] <= commit_channel;
    end
  end

  always_ff @(posedge clk_b) begin
    if (push && queue_tail[4]) begin
      queue_high[queue_tail[3:0]] <= commit_channel;
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (soft_reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + 6'(push) - 6'(pop);
    end
  end

  // ================================================================
  // Host side
  // ================================================================

  logic [13:0] descriptor;

  assign frame_ready   = !reading & (queue_count != 6'd0) & !soft_reset & !host_reset;
  assign frame_channel = reading ? read_channel : head_channel;
  assign descriptor    = head_descriptor[frame_channel];

  assign frame_length   = descriptor[13:3];
  assign frame_fcs_type = descriptor[2];
  assign frame_fcs_good = descriptor[1];
  assign frame_whitened = descriptor[0];

  // A frame is released when it is done or when the host side is reset
  // while sending it; frames still queued stay.
  assign release_frame = reading & (frame_done | host_reset) & !soft_reset;
  assign issue         = reading
                       & !host_reset
                       & ((requests != 3'd0) | read_request)
                       & !channel_write[read_channel];

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      requests  <= '0;
      returning <= '0;
    end else if (soft_reset || host_reset || frame_done) begin
      reading   <= 1'b0;
      requests  <= '0;
      returning <= '0;
    end else begin
      if (pop) begin
        reading <= 1'b1;
      end
      requests  <= requests + 3'(read_request & reading) - 3'(issue);
      returning <= {returning[0], issue};
    end
  end

  // The frame's size in words is kept from the start of its read
  always_ff @(posedge clk_a) begin
    if (pop) begin
      read_channel  <= head_channel;
      read_pointer  <= release_pointer[head_channel];
      release_words <= 10'((12'(frame_length) + 12'd3) >> 2);
    end else if (issue) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  assign read_valid = returning[1];
  assign read_data  = ram_read_data[read_channel];

  // ================================================================
  // Checks
  // ================================================================

  taken_when_ready : assert property (@(posedge clk_a) disable iff (!rst_n)
    !frame_taken || (frame_ready || reading));

  queue_bound : assert property (@(posedge clk_b) disable iff (!rst_n)
    !push || (queue_count != 6'(QUEUE_DEPTH) || pop));

endmodule
