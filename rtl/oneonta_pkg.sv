// ------------------------------------------------------------------
// oneonta_pkg.sv    Chip-wide sizes and constants
// ------------------------------------------------------------------

package oneonta_pkg;

  // Size parameter
  localparam int OFFSET_BINS = 4;
  localparam int CENTRE_BIN  = OFFSET_BINS / 2;
  localparam int LANES       = 4 * OFFSET_BINS;
  localparam int WINDOWS     = (OFFSET_BINS >= 8) ? 1 : (8 + OFFSET_BINS - 1) / OFFSET_BINS;

  // Channels and widths
  localparam int CHANNELS    = 8;
  localparam int SAMPLE_BITS = 10;
  localparam int STEP_BITS   = 17;
  localparam int FREQ_BITS   = 16;
  localparam int CORR_BITS   = 18;
  localparam int MAG_BITS    = 19;
  localparam int SOFT_BITS   = 4;
  localparam int STAMP_BITS  = 16;
  localparam int REF_BITS    = 5;

  // Frame control states, as read in CH_STATUS
  localparam logic [2:0] STATE_RESET  = 3'd0;
  localparam logic [2:0] STATE_SEARCH = 3'd1;
  localparam logic [2:0] STATE_SYNC   = 3'd2;
  localparam logic [2:0] STATE_PHR    = 3'd3;
  localparam logic [2:0] STATE_PSDU   = 3'd4;

  // Loop commands from frame control
  localparam logic [1:0] LOOP_SEARCH  = 2'd0;
  localparam logic [1:0] LOOP_ACQUIRE = 2'd1;
  localparam logic [1:0] LOOP_TRACK   = 2'd2;

  // PHR outcome reported by the back end
  localparam logic [1:0] PHR_ACCEPTED = 2'd0;
  localparam logic [1:0] PHR_DROPPED  = 2'd1;
  localparam logic [1:0] PHR_BAD      = 2'd2;
  localparam logic [1:0] PHR_SWITCH   = 2'd3;

  // Start frame delimiters, leftmost bit first
  localparam logic [15:0] SFD_UNCODED = 16'h904E;
  localparam logic [15:0] SFD_CODED   = 16'h6F4E;

endpackage
