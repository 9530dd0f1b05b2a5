// ------------------------------------------------------------------
// bist_collar.sv    March address counter and compare per SRAM
// ------------------------------------------------------------------

module bist_collar #(
  parameter int WORDS = 512
) (
  input  logic          clk,
  input  logic          rst_n,

  // sequencer commands
  input  logic          command_enable,
  input  logic          command_clear,
  input  logic          command_load,
  input  logic          command_down,
  input  logic          command_valid,
  input  logic          command_write,
  input  logic          command_data,
  input  logic          command_step,
  input  logic          command_checkerboard,

  // wrapper BIST port
  output logic          bist_enable,
  output logic          bist_memory_enable,
  output logic          bist_write,
  output logic          bist_read,
  output logic [8:0]    bist_address,
  output logic [1:0]    bist_background,
  input  logic [31:0]   bist_read_data,

  output logic          fail
);

  localparam logic [8:0] LAST_ADDRESS = 9'(WORDS - 1);

  logic          down;
  logic          finished;
  logic          step_pending;
  logic          at_end;
  logic          issue;
  logic          data;
  logic          checkerboard;
  logic          check_first;
  logic          check_second;
  logic [1:0]    expected_first;
  logic [1:0]    expected_second;
  logic [31:0]   expected_word;

  assign at_end = step_pending & (bist_address == (down ? 9'd0 : LAST_ADDRESS));
  assign issue  = command_valid & ~finished & ~at_end;

  // ==================================================================
  // Address counter and access
  // ==================================================================

  // The counter is itself the address output, so a step is applied
  // one cycle after the access that ends the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable        <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      bist_address       <= 9'd0;
      down               <= 1'b0;
      finished           <= 1'b0;
      step_pending       <= 1'b0;
      data               <= 1'b0;
      checkerboard       <= 1'b0;
    end else begin
      bist_enable        <= command_enable;
      bist_memory_enable <= issue;
      bist_write         <= issue & command_write;
      bist_read          <= issue & ~command_write;
      checkerboard       <= command_checkerboard;
      if (issue) begin
        data <= command_data;
      end

      if (command_load) begin
        bist_address <= command_down ? LAST_ADDRESS : 9'd0;
        down         <= command_down;
        finished     <= 1'b0;
        step_pending <= 1'b0;
      end else begin
        step_pending <= issue & command_step;
        if (at_end) begin
          finished <= 1'b1;
        end else if (step_pending & down) begin
          bist_address <= bist_address - 9'd1;
        end else if (step_pending) begin
          bist_address <= bist_address + 9'd1;
        end
      end
    end
  end

  // even bits take background 0, odd bits background 1
  assign bist_background[0] = data ^ (checkerboard & bist_address[0]);
  assign bist_background[1] = data ^ (checkerboard & ~bist_address[0]);

  // ==================================================================
  // Compare
  // ==================================================================

  // The wrapper's capture register holds the word two cycles after
  // the read was presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first     <= 1'b0;
      check_second    <= 1'b0;
      expected_first  <= 2'b00;
      expected_second <= 2'b00;
      fail            <= 1'b0;
    end else begin
      check_first     <= bist_read;
      check_second    <= check_first;
      expected_first  <= bist_background;
      expected_second <= expected_first;
      if (command_clear) begin
        fail <= 1'b0;
      end else if (check_second && (bist_read_data != expected_word)) begin
        fail <= 1'b1;
      end
    end
  end

  assign expected_word = {16{expected_second[1], expected_second[0]}};

endmodule
