// ------------------------------------------------------------------
// sram_wrapper.sv    Kit SRAM with capture register and BIST guard
// ------------------------------------------------------------------

module sram_wrapper #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = 9,
  parameter bit BIT_MASK = 1'b0       // 0: whole-word writes, A_BM tied high
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  // functional port
  input  logic                        enable,
  input  logic                        write,
  input  logic [ADDRESS_BITS-1:0]     address,
  input  logic [31:0]                 write_data,
  input  logic [31:0]                 write_mask,
  output logic [31:0]                 read_data,        // captured, two cycles after the address

  // BIST port from the collar
  input  logic                        bist_enable,
  input  logic                        bist_memory_enable,
  input  logic                        bist_write,
  input  logic                        bist_read,
  input  logic [ADDRESS_BITS-1:0]     bist_address,
  input  logic [1:0]                  bist_background
);
endmodule
