// ------------------------------------------------------------------
// sg13g2_latch_cells.v    Latch and clock gate models for netlists
// ------------------------------------------------------------------

// The Liberty reader leaves the clock gates out and turns each latch
// into two, so these cells are modelled by hand. Their pins follow the
// kit's Liberty.

// ==================================================================
// Clock gates
// ==================================================================

module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // open while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ==================================================================
// Latches open while GATE is high
// ==================================================================

module sg13g2_dlhq_1 (
  input  D,
  input  GATE,
  output Q
);

  reg state;

  always @(*) begin
    if (GATE) begin
      state = D;
    end
  end

  assign Q = state;

endmodule

module sg13g2_dlhrq_1 (
  input  D,
  input  RESET_B,
  input  GATE,
  output Q
);

  reg state;

  always @(*) begin
    if (!RESET_B) begin
      state = 1'b0;
    end else if (GATE) begin
      state = D;
    end
  end

  assign Q = state;

endmodule

module sg13g2_dlhr_1 (
  input  D,
  input  RESET_B,
  input  GATE,
  output Q,
  output Q_N
);

  reg state;

  always @(*) begin
    if (!RESET_B) begin
      state = 1'b0;
    end else if (GATE) begin
      state = D;
    end
  end

  assign Q   = state;
  assign Q_N = ~state;

endmodule

// ==================================================================
// Latches open while GATE_N is low
// ==================================================================

module sg13g2_dllrq_1 (
  input  D,
  input  RESET_B,
  input  GATE_N,
  output Q
);

  reg state;

  always @(*) begin
    if (!RESET_B) begin
      state = 1'b0;
    end else if (!GATE_N) begin
      state = D;
    end
  end

  assign Q = state;

endmodule

module sg13g2_dllr_1 (
  input  D,
  input  RESET_B,
  input  GATE_N,
  output Q,
  output Q_N
);

  reg state;

  always @(*) begin
    if (!RESET_B) begin
      state = 1'b0;
    end else if (!GATE_N) begin
      state = D;
    end
  end

  assign Q   = state;
  assign Q_N = ~state;

endmodule
