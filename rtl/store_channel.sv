// ------------------------------------------------------------------
// store_channel.sv    Frame buffer ring and descriptors of a channel
// ------------------------------------------------------------------

module store_channel (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,

  input  logic [9:0]    reserve_words,
  input  logic          reserve,
  input  logic          write,
  input  logic          commit,
  input  logic [13:0]   commit_descriptor,  // {length, fcs type, fcs good, whitened}
  input  logic          drop,               // partial frame given up
  input  logic          release_frame,      // oldest frame read or lost
  input  logic [9:0]    release_words,

  output logic [9:0]    free,
  output logic          queue_full,
  output logic          reserving,
  output logic [8:0]    write_pointer,
  output logic [8:0]    release_pointer,
  output logic [13:0]   head_descriptor
);

  logic [9:0]       reserved;
  logic [8:0]       frame_start;
  logic [3:0][13:0] descriptor;
  logic [1:0]       head;
  logic [2:0]       count;
  logic [9:0]       taken;
  logic [9:0]       returned;

  assign head_descriptor = descriptor[head];
  assign reserving       = (reserved != 10'd0);
  assign queue_full      = (count == 3'd4);

  // A reservation only starts with none open, so a reserve and a drop
  // never both move the count.
  assign taken    = reserve ? reserve_words : 10'd0;
  assign returned = (release_frame ? release_words : 10'd0) + (drop ? reserved : 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free            <= 10'd512;
      reserved        <= '0;
      frame_start     <= '0;
      write_pointer   <= '0;
      release_pointer <= '0;
      head            <= '0;
      count           <= '0;
    end else if (clear) begin
      free            <= 10'd512;
      reserved        <= '0;
      frame_start     <= '0;
      write_pointer   <= '0;
      release_pointer <= '0;
      head            <= '0;
      count           <= '0;
    end else begin
      free <= free - taken + returned;

      if (reserve) begin
        reserved <= reserve_words;
      end else if (commit) begin
        reserved      <= '0;
        frame_start   <= frame_start + reserved[8:0];
        write_pointer <= frame_start + reserved[8:0];
      end else if (drop) begin
        reserved      <= '0;
        write_pointer <= frame_start;
      end else if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end

      if (release_frame) begin
        head            <= head + 2'd1;
        release_pointer <= release_pointer + release_words[8:0];
      end
      count <= count + 3'(commit) - 3'(release_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      descriptor[head + count[1:0]] <= commit_descriptor;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // Writes stay inside the reservation, so no unread word is reached
  logic [8:0] written;

  assign written = write_pointer - frame_start;

  write_reserved : assert property (@(posedge clk) disable iff (!rst_n || clear)
    !write || (reserving && {1'b0, written} < reserved));

  commit_reserved : assert property (@(posedge clk) disable iff (!rst_n || clear)
    !commit || reserving);

  single_reservation : assert property (@(posedge clk) disable iff (!rst_n || clear)
    !reserve || !reserving);

endmodule
