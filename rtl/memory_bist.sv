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

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_SETTLE_ON,
    SEQUENCE_LOAD,
    SEQUENCE_RUN,
    SEQUENCE_DRAIN,
    SEQUENCE_SETTLE_OFF
  } sequence_state_t;

  // Settling covers the wrapper's request register and its three
  // guard cycles, and the drain covers the compare pipeline.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;
  localparam logic [3:0] DRAIN_CYCLES  = 4'd7;

  sequence_state_t state;
  logic [2:0]      element;
  logic            checkerboard;
  logic [8:0]      address_count;
  logic            second_operation;
  logic [3:0]      wait_count;
  logic            enable;

  logic            two_operations;
  logic            read_value;
  logic            write_value;
  logic            element_down;
  logic            last_operation;
  logic            last_address;

  logic            command_clear;
  logic            command_load;
  logic            command_down;
  logic            command_valid;
  logic            command_write;
  logic            command_data;
  logic            command_step;

  // ==================================================================
  // March C- elements
  // ==================================================================

  // 0 (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 (r0)
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign last_operation = second_operation || !two_operations;
  assign last_address   = (address_count == 9'd511);

  // ==================================================================
  // Sequencer
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= SEQUENCE_IDLE;
      element          <= 3'd0;
      checkerboard     <= 1'b0;
      address_count    <= 9'd0;
      second_operation <= 1'b0;
      wait_count       <= 4'd0;
      enable           <= 1'b0;
      running          <= 1'b0;
      done             <= 1'b0;
      refused          <= 1'b0;
      command_clear    <= 1'b0;
      command_load     <= 1'b0;
      command_down     <= 1'b0;
      command_valid    <= 1'b0;
      command_write    <= 1'b0;
      command_data     <= 1'b0;
      command_step     <= 1'b0;
    end else begin
      command_clear <= 1'b0;
      command_load  <= 1'b0;
      command_valid <= 1'b0;
      command_step  <= 1'b0;

      case (state)
        SEQUENCE_IDLE: begin
          if (start && start_allowed && !test_mode) begin
            state         <= SEQUENCE_SETTLE_ON;
            element       <= 3'd0;
            checkerboard  <= 1'b0;
            wait_count    <= SETTLE_CYCLES;
            enable        <= 1'b1;
            running       <= 1'b1;
            done          <= 1'b0;
            refused       <= 1'b0;
            command_clear <= 1'b1;
          end else if (start) begin
            refused <= 1'b1;
          end
        end

        SEQUENCE_SETTLE_ON: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= SEQUENCE_LOAD;
          end
        end

        SEQUENCE_LOAD: begin
          state            <= SEQUENCE_RUN;
          address_count    <= 9'd0;
          second_operation <= 1'b0;
          command_load     <= 1'b1;
          command_down     <= element_down;
        end

        SEQUENCE_RUN: begin
          command_valid    <= 1'b1;
          command_write    <= second_operation || (element == 3'd0);
          command_data     <= second_operation ? write_value : read_value;
          command_step     <= last_operation;
          second_operation <= two_operations && !second_operation;
          if (last_operation) begin
            address_count <= address_count + 9'd1;
          end
          if (last_operation && last_address && (element == 3'd5)) begin
            state      <= SEQUENCE_DRAIN;
            wait_count <= DRAIN_CYCLES;
          end else if (last_operation && last_address) begin
            state   <= SEQUENCE_LOAD;
            element <= element + 3'd1;
          end
        end

        SEQUENCE_DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0 && !checkerboard) begin
            state        <= SEQUENCE_LOAD;
            element      <= 3'd0;
            checkerboard <= 1'b1;
          end else if (wait_count == 4'd0) begin
            state      <= SEQUENCE_SETTLE_OFF;
            wait_count <= SETTLE_CYCLES;
            enable     <= 1'b0;
          end
        end

        SEQUENCE_SETTLE_OFF: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state   <= SEQUENCE_IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end

        default: begin
          state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  // ==================================================================
  // Collars
  // ==================================================================

  for (genvar m = 0; m < 12; m++) begin : g_collar
    bist_collar #(
      .WORDS (m < 8 ? 512 : 256)
    ) u_collar (
      .clk                  (clk),
      .rst_n                (rst_n),
      .command_enable       (enable),
      .command_clear        (command_clear),
      .command_load         (command_load),
      .command_down         (command_down),
      .command_valid        (command_valid),
      .command_write        (command_write),
      .command_data         (command_data),
      .command_step         (command_step),
      .command_checkerboard (checkerboard),
      .bist_enable          (bist_enable[m]),
      .bist_memory_enable   (bist_memory_enable[m]),
      .bist_write           (bist_write[m]),
      .bist_read            (bist_read[m]),
      .bist_address         (bist_address[m]),
      .bist_background      (bist_background[m]),
      .bist_read_data       (bist_read_data[m]),
      .fail                 (fail_map[m])
    );
  end

  assign fail = |fail_map;

endmodule
