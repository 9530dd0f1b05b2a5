// ------------------------------------------------------------------
// loop_queue.sv    Two-entry in-order queue
// ------------------------------------------------------------------

module loop_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic             head_filled;
  logic             tail_filled;
  logic [WIDTH-1:0] head_slot;
  logic [WIDTH-1:0] tail_slot;

  assign head_valid = head_filled;
  assign head_data  = head_slot;
  assign full       = tail_filled;

  // ==================================================================
  // Occupancy
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_filled <= 1'b0;
      tail_filled <= 1'b0;
    end else if (pop && push) begin
      head_filled <= 1'b1;
    end else if (pop) begin
      head_filled <= tail_filled;
      tail_filled <= 1'b0;
    end else if (push) begin
      head_filled <= 1'b1;
      tail_filled <= head_filled;
    end
  end

  // ==================================================================
  // Slots
  // ==================================================================

  always_ff @(posedge clk) begin
    if (pop && push && tail_filled) begin
      head_slot <= tail_slot;
      tail_slot <= push_data;
    end else if (pop && push) begin
      head_slot <= push_data;
    end else if (pop) begin
      head_slot <= tail_slot;
    end else if (push && head_filled) begin
      tail_slot <= push_data;
    end else if (push) begin
      head_slot <= push_data;
    end
  end

  // ==================================================================
  // Checks
  // ==================================================================

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !push || pop || !tail_filled);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !pop || head_filled);

endmodule
