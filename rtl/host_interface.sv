// ------------------------------------------------------------------
// host_interface.sv    Frame header and host bus handshake
// ------------------------------------------------------------------

module host_interface
  import oneonta_pkg::*;
(
  input  logic                        clk,              // core clock of its group
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic                        host_div,         // boundary clock
  input  logic                        host_rst_n,

  // frame store
  input  logic                        frame_ready,
  input  logic [2:0]                  frame_channel,
  input  logic [10:0]                 frame_length,
  input  logic                        frame_fcs_type,
  input  logic                        frame_fcs_good,
  input  logic                        frame_whitened,
  output logic                        frame_taken,
  output logic                        read_request,
  input  logic                        read_valid,
  input  logic [31:0]                 read_data,
  output logic                        frame_done,

  // pads
  output logic [7:0]                  host_data,
  output logic                        host_valid,
  output logic                        host_last,
  input  logic                        host_ready
);

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_REQUEST,
    SEND_WAIT,
    SEND_UNPACK,
    SEND_DONE
  } send_state_t;

  send_state_t  state;
  logic [7:0]   header [3];
  logic [7:0]   header_octet;
  logic [1:0]   octet_index;
  logic [10:0]  remaining;
  logic [31:0]  word;

  // octet FIFO, written on clk and read on host_div
  logic [8:0]   octets [8];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         octet_full;
  logic         octet_empty;
  logic         octet_push;
  logic [8:0]   octet_in;
  logic [7:0]   word_octet;
  logic         take_octet;

  // ==================================================================
  // Frame sequencer
  // ==================================================================

  assign word_octet = word[8*octet_index +: 8];
  assign octet_full = (write_pointer[3] != read_pointer[3]) && (write_pointer[2:0] == read_pointer[2:0]);
  assign octet_push = !octet_full && ((state == SEND_HEADER) || (state == SEND_UNPACK));
  assign header_octet = (octet_index == 2'd0) ? header[0] : ((octet_index == 2'd1) ? header[1] : header[2]);
  assign octet_in     = (state == SEND_HEADER) ? {1'b0, header_octet} : {remaining == 11'd1, word_octet};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SEND_IDLE;
      octet_index  <= 2'd0;
      remaining    <= 11'd0;
      frame_taken  <= 1'b0;
      read_request <= 1'b0;
      frame_done   <= 1'b0;
    end else if (soft_reset) begin
      state        <= SEND_IDLE;
      octet_index  <= 2'd0;
      remaining    <= 11'd0;
      frame_taken  <= 1'b0;
      read_request <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      frame_taken  <= 1'b0;
      read_request <= 1'b0;
      frame_done   <= 1'b0;

      case (state)
        SEND_IDLE: begin
          if (frame_ready) begin
            state       <= SEND_HEADER;
            octet_index <= 2'd0;
            remaining   <= frame_length;
            frame_taken <= 1'b1;
          end
        end

        SEND_HEADER: begin
          if (octet_push && (octet_index == 2'd2)) begin
            state <= SEND_REQUEST;
          end else if (octet_push) begin
            octet_index <= octet_index + 2'd1;
          end
        end

        SEND_REQUEST: begin
          state        <= SEND_WAIT;
          read_request <= 1'b1;
        end

        SEND_WAIT: begin
          if (read_valid) begin
            state       <= SEND_UNPACK;
            octet_index <= 2'd0;
          end
        end

        SEND_UNPACK: begin
          if (octet_push) begin
            remaining   <= remaining - 11'd1;
            octet_index <= octet_index + 2'd1;
          end
          if (octet_push && (remaining == 11'd1)) begin
            state <= SEND_DONE;
          end else if (octet_push && (octet_index == 2'd3)) begin
            state <= SEND_REQUEST;
          end
        end

        // The frame stays held in the store until the host has taken its
        // last octet, so a frame waiting in the octet FIFO keeps its descriptor.
        SEND_DONE: begin
          if (octet_empty && !host_valid) begin
            state      <= SEND_IDLE;
            frame_done <= 1'b1;
          end
        end

        default: begin
          state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Header and word registers
  always_ff @(posedge clk) begin
    if ((state == SEND_IDLE) && frame_ready) begin
      header[0] <= {2'b00, frame_whitened, frame_fcs_good, frame_fcs_type, frame_channel};
      header[1] <= frame_length[7:0];
      header[2] <= {5'b00000, frame_length[10:8]};
    end
    if ((state == SEND_WAIT) && read_valid) begin
      word <= read_data;
    end
  end

  // ==================================================================
  // Octet FIFO
  // ==================================================================

  // host_div is divided from the core clock and timed with it, so the
  // pointers cross between the two without synchronizers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
    end else if (soft_reset) begin
      write_pointer <= 4'd0;
    end else if (octet_push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (octet_push) begin
      octets[write_pointer[2:0]] <= octet_in;
    end
  end

  // ==================================================================
  // Host bus registers
  // ==================================================================

  assign octet_empty = (write_pointer == read_pointer);
  assign take_octet  = !octet_empty && (!host_valid || host_ready);

  always_ff @(posedge host_div or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_pointer <= 4'd0;
      host_data    <= 8'd0;
      host_valid   <= 1'b0;
      host_last    <= 1'b0;
    end else if (take_octet) begin
      read_pointer <= read_pointer + 4'd1;
      host_data    <= octets[read_pointer[2:0]][7:0];
      host_valid   <= 1'b1;
      host_last    <= octets[read_pointer[2:0]][8];
    end else if (host_ready) begin
      host_valid <= 1'b0;
      host_last  <= 1'b0;
    end
  end

endmodule
