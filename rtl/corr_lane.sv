// ------------------------------------------------------------------
// corr_lane.sv    One tone and bin accumulator of the bank
// ------------------------------------------------------------------

module corr_lane
  import oneonta_pkg::*;
#(
  parameter int TONE         = 0,
  parameter int BIN          = 0,
  parameter int PRODUCT_BITS = 15
)
(
  input  logic                              clk,          // sums, gated with the tone
  input  logic                              term_clk,     // terms, gated with the tone
  input  logic [7:0]                        select,       // one-hot sample number
  input  logic [15:0][PRODUCT_BITS-1:0]     product_re,
  input  logic [15:0][PRODUCT_BITS-1:0]     product_im,
  output logic [CORR_BITS-1:0]              acc_re,
  output logic [CORR_BITS-1:0]              acc_im
);

  // Reference frequency in 1/64 cycle per sample
  localparam int FREQUENCY = 8 * TONE - 12 + BIN - CENTRE_BIN;

  logic [7:0][PRODUCT_BITS-1:0] re_choice;
  logic [7:0][PRODUCT_BITS-1:0] im_choice;
  logic [7:0]                   re_negate;
  logic [7:0]                   im_negate;

  logic [PRODUCT_BITS-1:0]      re_term;
  logic [PRODUCT_BITS-1:0]      im_term;
  logic                         re_negate_now;
  logic                         im_negate_now;
  logic [CORR_BITS-1:0]         re_addend;
  logic [CORR_BITS-1:0]         im_addend;
  logic [CORR_BITS-1:0]         re_base;
  logic [CORR_BITS-1:0]         im_base;

  // ==================================================================
  // Reference per sample
  // ==================================================================

  // Phase p = 16 * quarter + k. A quarter turn of the reference turns
  // the shared product s * conj(ref(k)) by -j, so the lane only picks
  // and negates parts of the sixteen shared products.
  for (genvar n = 0; n < 8; n++) begin : g_sample
    localparam int PHASE   = ((n * FREQUENCY) % 64 + 64) % 64;
    localparam int K       = PHASE % 16;
    localparam int QUARTER = PHASE / 16;

    if (QUARTER % 2 == 0) begin : g_straight
      assign re_choice[n] = product_re[K];
      assign im_choice[n] = product_im[K];
    end else begin : g_turned
      assign re_choice[n] = product_im[K];
      assign im_choice[n] = product_re[K];
    end

    assign re_negate[n] = (QUARTER == 2) || (QUARTER == 3);
    assign im_negate[n] = (QUARTER == 1) || (QUARTER == 2);
  end

  always_comb begin
    re_term       = '0;
    im_term       = '0;
    re_negate_now = 1'b0;
    im_negate_now = 1'b0;
    for (int n = 0; n < 8; n++) begin
      re_term       = re_term | (re_choice[n] & {PRODUCT_BITS{select[n]}});
      im_term       = im_term | (im_choice[n] & {PRODUCT_BITS{select[n]}});
      re_negate_now = re_negate_now | (re_negate[n] & select[n]);
      im_negate_now = im_negate_now | (im_negate[n] & select[n]);
    end
  end

  // ==================================================================
  // Term
  // ==================================================================

  // The chosen term is registered, so the wide select fan-out and the
  // sum each get a cycle of their own.
  logic [PRODUCT_BITS-1:0] re_held;
  logic [PRODUCT_BITS-1:0] im_held;
  logic                    re_negate_held;
  logic                    im_negate_held;
  logic                    first_held;

  always_ff @(posedge term_clk) begin
    first_held     <= select[0];
    re_held        <= re_term;
    im_held        <= im_term;
    re_negate_held <= re_negate_now;
    im_negate_held <= im_negate_now;
  end

  // ==================================================================
  // Accumulate
  // ==================================================================

  // The first sample loads the sum, so a symbol can follow the last
  // one in the very next cycle.
  assign re_addend = {{(CORR_BITS - PRODUCT_BITS){re_held[PRODUCT_BITS-1]}}, re_held}
                   ^ {CORR_BITS{re_negate_held}};
  assign im_addend = {{(CORR_BITS - PRODUCT_BITS){im_held[PRODUCT_BITS-1]}}, im_held}
                   ^ {CORR_BITS{im_negate_held}};

  assign re_base = first_held ? '0 : acc_re;
  assign im_base = first_held ? '0 : acc_im;

  always_ff @(posedge clk) begin
    acc_re <= re_base + re_addend + CORR_BITS'(re_negate_held);
    acc_im <= im_base + im_addend + CORR_BITS'(im_negate_held);
  end

endmodule
