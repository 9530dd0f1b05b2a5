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

  logic                    bist_request;
  logic                    access;
  logic                    bist_selected;
  logic [1:0]              guard_count;
  logic                    guard;
  logic                    macro_bist_enable;
  logic                    macro_enable;
  logic                    macro_bist_memory_enable;
  logic                    macro_read;
  logic [31:0]             macro_mask;
  logic [31:0]             macro_bist_data;
  logic [31:0]             macro_read_data;

  // ==================================================================
  // BIST switch-over guard
  // ==================================================================

  // The macro allows no access in the cycle before and the cycle after
  // A_BIST_EN changes. Both enables are therefore held low for two
  // cycles before the switch and two cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request  <= 1'b0;
      bist_selected <= 1'b0;
      guard_count   <= 2'd0;
    end else begin
      bist_request <= bist_enable & ~test_mode;
      if (guard_count != 2'd0) begin
        guard_count <= guard_count - 2'd1;
      end else if (bist_request != bist_selected) begin
        guard_count <= 2'd3;
      end
      if (guard_count == 2'd3) begin
        bist_selected <= bist_request;
      end
    end
  end

  assign guard = (guard_count != 2'd0) | (bist_request != bist_selected);

  // ==================================================================
  // Macro pins
  // ==================================================================

  assign macro_bist_enable        = bist_selected & ~test_mode;
  assign macro_enable             = enable & ~guard & ~(test_mode & scan_en);
  assign macro_bist_memory_enable = bist_memory_enable & macro_bist_enable & ~guard;
  assign macro_read               = enable & ~write;
  assign macro_mask               = BIT_MASK ? write_mask : '1;
  assign macro_bist_data          = {16{bist_background[1], bist_background[0]}};

  if (WORDS == 512) begin : g_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write),
      .A_REN       (macro_read),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable),
      .A_BIST_MEN  (macro_bist_memory_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (macro_bist_data),
      .A_BIST_BM   ('1)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write),
      .A_REN       (macro_read),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable),
      .A_BIST_MEN  (macro_bist_memory_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (macro_bist_data),
      .A_BIST_BM   ('1)
    );
  end

  // ==================================================================
  // Read capture
  // ==================================================================

  // Nothing may sit between A_DOUT and this register, because the
  // macro's clock-to-output leaves about 2 ns of the cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // ==================================================================
  // Checks
  // ==================================================================

  assign access = macro_enable | macro_bist_memory_enable;

  // no access in the cycle before or after an A_BIST_EN change
  assert property (@(posedge clk) disable iff (!rst_n)
    !((macro_bist_enable != $past(macro_bist_enable)) && (access || $past(access))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(($past(macro_bist_enable) != $past(macro_bist_enable, 2)) && access));

endmodule
