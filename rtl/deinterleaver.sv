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
endmodule
