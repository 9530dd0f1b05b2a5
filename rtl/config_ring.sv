// ------------------------------------------------------------------
// config_ring.sv    Register ring and core register file
// ------------------------------------------------------------------

module config_ring
  import oneonta_pkg::*;
(
  // ring side
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_frame,
  input  logic                        ring_di,
  output logic                        ring_do,

  // core side
  input  logic                        clk,
  input  logic                        rst_n,

  // control
  output logic                        intake_reset,
  output logic                        host_reset,
  output logic                        backend_reset,
  output logic [CHANNELS-1:0]         channel_reset,
  output logic                        bist_start,       // pulse
  output logic                        monitor_clear,    // pulse

  // settings
  output logic [CHANNELS-1:0][STEP_BITS-1:0] config_step,
  output logic [CHANNELS-1:0]         config_four_fsk,
  output logic [CHANNELS-1:0]         config_fec_rsc,
  output logic [CHANNELS-1:0][7:0]    config_gain,
  output logic [CHANNELS-1:0][15:0]   config_threshold,
  output logic [3:0][STEP_BITS-1:0]   mode_table_step,
  output logic [3:0]                  mode_table_four_fsk,

  // status
  input  logic                        bist_running,
  input  logic                        bist_done,
  input  logic                        bist_fail,
  input  logic                        bist_refused,
  input  logic [11:0]                 bist_fail_map,
  input  logic [31:0]                 samples_taken,
  input  logic [15:0]                 samples_dropped,
  input  logic                        corr_latency_valid,
  input  logic [STAMP_BITS-1:0]       corr_latency,
  input  logic                        loop_latency_valid,
  input  logic [STAMP_BITS-1:0]       loop_latency,
  input  logic [CHANNELS-1:0][15:0]   frames_dropped,
  input  logic [CHANNELS-1:0][7:0]    phr_errors,
  input  logic [CHANNELS-1:0][2:0]    channel_state,
  input  logic [CHANNELS-1:0]         channel_switched
);

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [31:0] CHIP_ID = 32'h4F4E0001;

  localparam logic [6:0] ADDRESS_ID              = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL         = 7'h01;
  localparam logic [6:0] ADDRESS_BIST            = 7'h02;
  localparam logic [6:0] ADDRESS_SAMPLES_TAKEN   = 7'h03;
  localparam logic [6:0] ADDRESS_SAMPLES_DROPPED = 7'h04;
  localparam logic [6:0] ADDRESS_CORR_MAX        = 7'h05;
  localparam logic [6:0] ADDRESS_LOOP_MAX        = 7'h06;
  localparam logic [6:0] ADDRESS_MONITOR_CLEAR   = 7'h07;
  localparam logic [6:0] ADDRESS_NOP             = 7'h7F;

  localparam logic [STEP_BITS-1:0] STEP_RESET      = 17'd65536;
  localparam logic [7:0]           GAIN_RESET      = 8'h40;
  localparam logic [15:0]          THRESHOLD_RESET = 16'h0010;

  // ring side
  logic [39:0]              shift;
  logic                     frame_last;
  logic                     request;
  logic                     read_pending;
  logic                     acknowledge_synced;
  logic                     acknowledge_seen;

  // core side
  logic                     request_synced;
  logic                     request_seen;
  logic                     command_pending;
  logic                     command_write;
  logic [6:0]               command_address;
  logic [31:0]              command_data;
  logic                     acknowledge;
  logic [31:0]              read_hold;
  logic [31:0]              read_value;
  logic                     channel_space;
  logic [2:0]               channel_index;
  logic                     register_write;
  logic [STAMP_BITS-1:0]    corr_max;
  logic [STAMP_BITS-1:0]    loop_max;

  // ==================================================================
  // Ring shift register
  // ==================================================================

  // The shift register is read by the core while ring_frame is low,
  // and read data is loaded only after the core has acknowledged, so
  // neither crossing needs more than the toggle synchronizers.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift            <= 40'd0;
      frame_last       <= 1'b0;
      request          <= 1'b0;
      read_pending     <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      frame_last <= ring_frame;

      if (ring_frame) begin
        shift <= {shift[38:0], ring_di};
      end else if (acknowledge_synced != acknowledge_seen) begin
        acknowledge_seen <= acknowledge_synced;
        if (read_pending) begin
          shift[31:0] <= read_hold;
        end
      end

      if (!ring_frame && frame_last && (shift[38:32] != ADDRESS_NOP)) begin
        request      <= ~request;
        read_pending <= ~shift[39];
      end
    end
  end

  assign ring_do = shift[39];

  synchronizer u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // ==================================================================
  // Command execution
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen    <= 1'b0;
      command_pending <= 1'b0;
      command_write   <= 1'b0;
      command_address <= 7'd0;
      command_data    <= 32'd0;
      acknowledge     <= 1'b0;
      read_hold       <= 32'd0;
    end else begin
      request_seen    <= request_synced;
      command_pending <= request_synced != request_seen;
      if (request_synced != request_seen) begin
        command_write   <= shift[39];
        command_address <= shift[38:32];
        command_data    <= shift[31:0];
      end
      if (command_pending) begin
        read_hold   <= read_value;
        acknowledge <= ~acknowledge;
      end
    end
  end

  assign register_write = command_pending & command_write;
  assign channel_space  = (command_address >= 7'h10) && (command_address < 7'h30);
  assign channel_index  = {~command_address[4], command_address[3:2]};

  // ==================================================================
  // Control and settings
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_reset  <= 1'b1;
      host_reset    <= 1'b1;
      backend_reset <= 1'b1;
      channel_reset <= '1;
      bist_start    <= 1'b0;
      monitor_clear <= 1'b0;
    end else begin
      bist_start    <= register_write && (command_address == ADDRESS_BIST) && command_data[0];
      monitor_clear <= register_write && (command_address == ADDRESS_MONITOR_CLEAR);
      if (register_write && (command_address == ADDRESS_CONTROL)) begin
        intake_reset  <= command_data[0];
        host_reset    <= command_data[1];
        backend_reset <= command_data[2];
        channel_reset <= command_data[15:8];
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_mode_table
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode_table_step[e]     <= '0;
        mode_table_four_fsk[e] <= 1'b0;
      end else if (register_write && (command_address == 7'(8 + e))) begin
        mode_table_step[e]     <= command_data[STEP_BITS-1:0];
        mode_table_four_fsk[e] <= command_data[17];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        config_step[c]      <= STEP_RESET;
        config_four_fsk[c]  <= 1'b0;
        config_fec_rsc[c]   <= 1'b0;
        config_gain[c]      <= GAIN_RESET;
        config_threshold[c] <= THRESHOLD_RESET;
      end else if (register_write && channel_space && (channel_index == 3'(c))) begin
        if (command_address[1:0] == 2'd0) begin
          config_step[c]     <= command_data[STEP_BITS-1:0];
          config_four_fsk[c] <= command_data[17];
          config_fec_rsc[c]  <= command_data[18];
        end
        if (command_address[1:0] == 2'd1) begin
          config_gain[c]      <= command_data[7:0];
          config_threshold[c] <= command_data[31:16];
        end
      end
    end
  end

  // ==================================================================
  // Latency monitor
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_max <= '0;
      loop_max <= '0;
    end else if (monitor_clear) begin
      corr_max <= '0;
      loop_max <= '0;
    end else begin
      if (corr_latency_valid && (corr_latency > corr_max)) begin
        corr_max <= corr_latency;
      end
      if (loop_latency_valid && (loop_latency > loop_max)) begin
        loop_max <= loop_latency;
      end
    end
  end

  // ==================================================================
  // Read multiplexer
  // ==================================================================

  always_comb begin
    read_value = 32'd0;
    if (channel_space) begin
      case (command_address[1:0])
        2'd0: begin
          read_value[STEP_BITS-1:0] = config_step[channel_index];
          read_value[17]            = config_four_fsk[channel_index];
          read_value[18]            = config_fec_rsc[channel_index];
        end
        2'd1: begin
          read_value[7:0]   = config_gain[channel_index];
          read_value[31:16] = config_threshold[channel_index];
        end
        2'd2: begin
          read_value[15:0]  = frames_dropped[channel_index];
          read_value[23:16] = phr_errors[channel_index];
          read_value[26:24] = channel_state[channel_index];
          read_value[27]    = channel_switched[channel_index];
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end else begin
      case (command_address)
        ADDRESS_ID: begin
          read_value = CHIP_ID;
        end
        ADDRESS_CONTROL: begin
          read_value[0]    = intake_reset;
          read_value[1]    = host_reset;
          read_value[2]    = backend_reset;
          read_value[15:8] = channel_reset;
        end
        ADDRESS_BIST: begin
          read_value[1]     = bist_running;
          read_value[2]     = bist_done;
          read_value[3]     = bist_fail;
          read_value[4]     = bist_refused;
          read_value[23:16] = bist_fail_map[7:0];
          read_value[27:24] = bist_fail_map[11:8];
        end
        ADDRESS_SAMPLES_TAKEN: begin
          read_value = samples_taken;
        end
        ADDRESS_SAMPLES_DROPPED: begin
          read_value[15:0] = samples_dropped;
        end
        ADDRESS_CORR_MAX: begin
          read_value[STAMP_BITS-1:0] = corr_max;
        end
        ADDRESS_LOOP_MAX: begin
          read_value[STAMP_BITS-1:0] = loop_max;
        end
        7'h08, 7'h09, 7'h0A, 7'h0B: begin
          read_value[STEP_BITS-1:0] = mode_table_step[command_address[1:0]];
          read_value[17]            = mode_table_four_fsk[command_address[1:0]];
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

endmodule
