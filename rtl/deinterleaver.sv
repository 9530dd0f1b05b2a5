// ------------------------------------------------------------------
// deinterleaver.sv    Soft-bit writes in deinterleaved order
// ------------------------------------------------------------------

module deinterleaver
  import oneonta_pkg::*;
(
  input  logic                        clk_a,
  input  logic                        clk_b,
  input  logic                        rst_n,
  input  logic                        soft_reset,
  input  logic [CHANNELS-1:0]         channel_reset,

  input  logic                        code_valid,
  input  logic [2:0]                  code_channel,
  input  logic [SOFT_BITS-1:0]        code_soft,
  input  logic                        code_first,
  input  logic                        code_interleaved,
  input  logic                        code_end_valid,
  input  logic [2:0]                  code_end_channel,
  input  logic [15:0]                 code_end_count,

  // soft-bit buffer writes, one port per macro; a write always wins its cycle
  output logic [3:0]                  ram_write,
  output logic [3:0][7:0]             ram_write_address,
  output logic [3:0][31:0]            ram_write_data,
  output logic [3:0][31:0]            ram_write_mask,

  // progress per channel, in decoder steps (two code bits)
  output logic [CHANNELS-1:0]         frame_start,      // pulse: a coded frame begins
  output logic [CHANNELS-1:0]         frame_rsc,
  output logic [CHANNELS-1:0][14:0]   steps_written,    // whole blocks only
  output logic [CHANNELS-1:0]         end_known,
  output logic [CHANNELS-1:0][14:0]   end_steps,
  input  logic [CHANNELS-1:0][14:0]   steps_consumed
);

  // ================================================================
  // Code bit position
  // ================================================================

  logic [CHANNELS-1:0][15:0] bit_count;
  logic [CHANNELS-1:0]       receiving;
  logic [15:0]               code_index;
  logic                      interleave;
  logic [3:0]                block_position;
  logic [15:0]               position;
  logic                      accept;

  assign code_index = code_first ? 16'd0 : bit_count[code_channel];
  assign interleave = code_first ? code_interleaved : frame_rsc[code_channel];

  // Received bit j of a block lands at 4 * (j mod 4) + j div 4
  assign block_position = interleave ? {code_index[1:0], code_index[3:2]} : code_index[3:0];
  assign position       = {code_index[15:4], block_position};

  assign accept = code_valid
                & !soft_reset
                & !channel_reset[code_channel]
                & (code_first | receiving[code_channel]);

  // ================================================================
  // Write stage
  // ================================================================

  logic [1:0] write_select_a;
  logic [1:0] write_select_b;
  logic [3:0] write_select;
  logic [7:0] write_address;
  logic [2:0] write_nibble;
  logic [3:0] write_soft;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      write_select_a <= '0;
    end else begin
      write_select_a[0] <= accept & (code_channel[2:1] == 2'd0);
      write_select_a[1] <= accept & (code_channel[2:1] == 2'd1);
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      write_select_b <= '0;
    end else begin
      write_select_b[0] <= accept & (code_channel[2:1] == 2'd2);
      write_select_b[1] <= accept & (code_channel[2:1] == 2'd3);
    end
  end

  assign write_select = {write_select_b, write_select_a};

  always_ff @(posedge clk_a) begin
    if (accept) begin
      write_address <= {code_channel[0], position[9:3]};
    end
  end

  always_ff @(posedge clk_b) begin
    if (accept) begin
      write_nibble <= position[2:0];
      write_soft   <= code_soft;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : macro
    assign ram_write[k]         = write_select[k];
    assign ram_write_address[k] = write_address;
    assign ram_write_data[k]    = {8{write_soft}};
    assign ram_write_mask[k]    = 32'hF << {write_nibble, 2'b00};
  end

  // ================================================================
  // Block completion
  // ================================================================

  // The step count moves one cycle after the block's last write is
  // registered, so it never runs ahead of the buffer contents.
  logic        block_done;
  logic [2:0]  block_channel;
  logic [14:0] block_steps;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= accept & (code_index[3:0] == 4'd15);
    end
  end

  always_ff @(posedge clk_a) begin
    if (accept) begin
      block_channel <= code_channel;
      block_steps   <= {code_index[15:4] + 12'd1, 3'b000};
    end
  end

  // ================================================================
  // Channel state
  // ================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic        clk;
    logic        clear;
    logic        take_bit;
    logic        take_end;
    logic        take_block;
    logic        receiving_q;
    logic [15:0] count_q;
    logic        start_q;
    logic        rsc_q;
    logic [14:0] written_q;
    logic        end_known_q;
    logic [14:0] end_steps_q;

    if (c % 2 == 0) begin : even
      assign clk = clk_a;
    end else begin : odd
      assign clk = clk_b;
    end

    assign clear      = soft_reset | channel_reset[c];
    assign take_bit   = accept & (code_channel == c);
    assign take_end   = code_end_valid & (code_end_channel == c);
    assign take_block = block_done & (block_channel == c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        receiving_q <= 1'b0;
        count_q     <= '0;
        start_q     <= 1'b0;
        rsc_q       <= 1'b0;
        written_q   <= '0;
        end_known_q <= 1'b0;
        end_steps_q <= '0;
      end else if (clear) begin
        receiving_q <= 1'b0;
        count_q     <= '0;
        start_q     <= 1'b0;
        rsc_q       <= 1'b0;
        written_q   <= '0;
        end_known_q <= 1'b0;
        end_steps_q <= '0;
      end else begin
        start_q <= take_bit & code_first;

        if (take_bit) begin
          receiving_q <= 1'b1;
          count_q     <= code_index + 16'd1;
        end

        // A new frame overrides the end and block updates of the old one
        if (take_bit && code_first) begin
          rsc_q       <= code_interleaved;
          written_q   <= '0;
          end_known_q <= 1'b0;
        end else begin
          if (take_block) begin
            written_q <= block_steps;
          end
          if (take_end) begin
            end_known_q <= 1'b1;
            end_steps_q <= code_end_count[15:1];
          end
        end
      end
    end

    assign receiving[c]     = receiving_q;
    assign bit_count[c]     = count_q;
    assign frame_start[c]   = start_q;
    assign frame_rsc[c]     = rsc_q;
    assign steps_written[c] = written_q;
    assign end_known[c]     = end_known_q;
    assign end_steps[c]     = end_steps_q;
  end

  // ================================================================
  // Checks
  // ================================================================

  // A block must not reach ring words whose steps are still undecided
  logic [16:0] block_last_step;
  logic [16:0] ring_limit;

  assign block_last_step = {2'b00, code_index[15:4], 3'b111};
  assign ring_limit      = {2'b00, steps_consumed[code_channel]} + 17'd512;

  overwrite_guard : assert property (@(posedge clk_a) disable iff (!rst_n)
    !accept || (block_last_step < ring_limit));

endmodule
