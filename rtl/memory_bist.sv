// ------------------------------------------------------------------
// memory_bist.sv    March C- sequencer and SRAM collars
// ------------------------------------------------------------------

module memory_bist
  import oneonta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        start,
  input  logic                        start_allowed,    // every user of the SRAMs in soft reset

  output logic                        running,
  output logic                        done,
  output logic                        fail,
  output logic                        refused,
  output logic [11:0]                 fail_map,         // 0-7 frame buffers, 8-11 soft-bit buffers

  // BIST ports of the twelve wrappers: frame buffers 0-7, soft-bit buffers 8-11
  output logic [11:0]                 bist_enable,
  output logic [11:0]                 bist_memory_enable,
  output logic [11:0]                 bist_write,
  output logic [11:0]                 bist_read,
  output logic [11:0][8:0]            bist_address,
  output logic [11:0][1:0]            bist_background,
  input  logic [11:0][31:0]           bist_read_data
);
endmodule
