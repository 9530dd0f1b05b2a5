// ------------------------------------------------------------------
// acquisition_tb.sv    Directed acquisition cases at the chip pins
// ------------------------------------------------------------------

`timescale 1ns/1ps

module acquisition_tb;

  localparam real         CORE_HALF_NS   = 4.34;
  localparam real         FE_HALF_NS     = 17.36;
  localparam real         RING_HALF_NS   = 50.0;
  localparam real         FE_DRIVE_NS    = 8.68;
  localparam real         SETTLE_NS      = 1000.0;
  localparam real         DRAIN_NS       = 100000.0;

  // The status readings bracket the acquisition; the model's time may lie
  // a little outside them, since a reading is timed when it is asked
  localparam real         ACQUIRED_SLACK = 0.5;

  localparam logic [6:0]  ADDRESS_ID     = 7'h00;
  localparam logic [6:0]  ADDRESS_NOP    = 7'h7F;
  localparam logic [6:0]  ADDRESS_STATUS = 7'h12;
  localparam logic [31:0] CHIP_ID        = 32'h4F4E0001;

  localparam int          STATE_SEARCH   = 1;
  localparam int          STATE_SYNC     = 2;
  localparam int          STATE_PHR      = 3;

  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        fe_clk     = 1'b0;
  logic        fe_strobe  = 1'b0;
  logic [2:0]  fe_tag     = '0;
  logic [9:0]  fe_i       = '0;
  logic [9:0]  fe_q       = '0;
  wire         host_clk;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_last;
  logic        host_ready = 1'b1;
  logic        ring_clk   = 1'b0;
  logic        ring_frame = 1'b0;
  logic        ring_di    = 1'b0;
  wire         ring_do;

  oneonta dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fe_clk     (fe_clk),
    .fe_strobe  (fe_strobe),
    .fe_tag     (fe_tag),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_ready (host_ready),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_di    (ring_di),
    .ring_do    (ring_do)
  );

  // ================================================================
  // Clocks
  // ================================================================

  // fe_clk edges fall on falling edges of core_clk, as in the chip
  // testbench, so they cost the simulator no time step of their own.
  initial begin
    #1.3;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(FE_HALF_NS) fe_clk = ~fe_clk;
  end

  initial begin
    #7.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ================================================================
  // Case
  // ================================================================

  string       stem;
  int          channel = 0;
  real         preamble_sample = 0.0;
  real         symbol_samples = 8.0;
  real         bound = -1.0;
  real         model_acquired = -1.0e9;
  int          timed_frame = 0;
  logic [6:0]  write_address [$];
  logic [31:0] write_data [$];

  int          stimulus_gap [$];
  int          stimulus_tag [$];
  int          stimulus_i [$];
  int          stimulus_q [$];

  logic [7:0]  expected_octets [$];
  int          expected_start [$];
  int          expected_length [$];

  // The verdict line is read by run.sh, the last line by the sign-off
  // command, which runs the cases as an extra bench.
  task automatic report(input bit passed, input string text);
    $display("VERDICT %s %s", passed ? "PASS" : "FAIL", text);
    $display("BENCH %s", passed ? "PASS" : "FAIL");
  endtask

  task automatic fatal(input string reason);
    report(1'b0, reason);
    $finish;
  endtask

  function automatic bit skipped(input string line);
    for (int index = 0; index < line.len(); index++) begin
      if (line.getc(index) == "#") begin
        return 1'b1;
      end
      if (line.getc(index) != " " && line.getc(index) != "\t" && line.getc(index) != "\n") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_config(input string path);
    int    file;
    string line;
    string op;
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
    end
    while ($fgets(line, file) != 0) begin
      logic [31:0] address;
      logic [31:0] data;
      if (skipped(line)) begin
        continue;
      end
      void'($sscanf(line, "%s", op));
      if (op == "W") begin
        void'($sscanf(line, "%s %h %h", op, address, data));
        write_address.push_back(address[6:0]);
        write_data.push_back(data);
      end else if (op == "CHANNEL") begin
        void'($sscanf(line, "%s %d", op, channel));
      end else if (op == "PREAMBLE") begin
        void'($sscanf(line, "%s %f", op, preamble_sample));
      end else if (op == "SYMBOL") begin
        void'($sscanf(line, "%s %f", op, symbol_samples));
      end else if (op == "FRAME") begin
        void'($sscanf(line, "%s %d", op, timed_frame));
      end else if (op == "BOUND") begin
        void'($sscanf(line, "%s %f", op, bound));
      end else if (op == "ACQUIRED") begin
        void'($sscanf(line, "%s %f", op, model_acquired));
      end else begin
        fatal($sformatf("%s: unknown line '%s'", path, line));
      end
    end
    $fclose(file);
  endtask

  task automatic load_stimulus(input string path);
    int    file;
    string line;
    int    gap;
    int    tag;
    int    in_phase;
    int    quadrature;
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
    end
    while ($fgets(line, file) != 0) begin
      if (skipped(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", gap, tag, in_phase, quadrature) != 4) begin
        fatal($sformatf("%s: cannot read '%s'", path, line));
      end
      stimulus_gap.push_back(gap);
      stimulus_tag.push_back(tag);
      stimulus_i.push_back(in_phase);
      stimulus_q.push_back(quadrature);
    end
    $fclose(file);
  endtask

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") begin
      return character - "0";
    end
    if (character >= "a" && character <= "f") begin
      return character - "a" + 10;
    end
    if (character >= "A" && character <= "F") begin
      return character - "A" + 10;
    end
    return -1;
  endfunction

  task automatic load_expected(input string path);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
    end
    while ($fgets(line, file) != 0) begin
      int value;
      int digits;
      if (skipped(line)) begin
        continue;
      end
      expected_start.push_back(expected_octets.size());
      value = 0;
      digits = 0;
      for (int index = 0; index <= line.len(); index++) begin
        int digit;
        digit = (index < line.len()) ? hex_digit(line.getc(index)) : -1;
        if (digit >= 0) begin
          value = 16 * value + digit;
          digits++;
        end else if (digits > 0) begin
          expected_octets.push_back(8'(value));
          value = 0;
          digits = 0;
        end
      end
      expected_length.push_back(expected_octets.size() - expected_start[$]);
      frame_seen.push_back(1'b0);
    end
    $fclose(file);
  endtask

  // ================================================================
  // Front-end bus
  // ================================================================

  int          strobes_sent = 0;

  // Outputs change 8.68 ns after the rising edge, inside the bus window.
  // Idle cycles carry random data.
  task automatic drive_stimulus();
    @(posedge fe_clk);
    for (int line = 0; line < stimulus_gap.size(); line++) begin
      repeat (stimulus_gap[line]) begin
        #(FE_DRIVE_NS);
        fe_strobe = 1'b0;
        fe_tag    = 3'($urandom());
        fe_i      = 10'($urandom());
        fe_q      = 10'($urandom());
        @(posedge fe_clk);
      end
      #(FE_DRIVE_NS);
      fe_strobe = 1'b1;
      fe_tag    = 3'(stimulus_tag[line]);
      fe_i      = 10'(stimulus_i[line]);
      fe_q      = 10'(stimulus_q[line]);
      strobes_sent++;
      @(posedge fe_clk);
    end
    #(FE_DRIVE_NS);
    fe_strobe = 1'b0;
  endtask

  // ================================================================
  // Register ring
  // ================================================================

  int          executed_strobes = 0;

  // Data changes at the falling edge and ring_do is taken there too.
  // The frame executes at the first rising edge with ring_frame low,
  // where the channel's sample count is noted.
  task automatic ring_transfer(input logic [39:0] sent, output logic [39:0] received);
    for (int index = 39; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_frame      = 1'b1;
      ring_di         = sent[index];
      received[index] = ring_do;
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_di    = 1'b0;
    @(posedge ring_clk);
    executed_strobes = strobes_sent;
    repeat (8) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] received;
    ring_transfer({1'b1, address, data}, received);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    logic [39:0] received;
    ring_transfer({1'b0, address, 32'd0}, received);
    ring_transfer({1'b0, ADDRESS_NOP, 32'd0}, received);
    if (received[39:32] !== {1'b0, address}) begin
      fatal($sformatf("ring read of %02h returned header %02h", address, received[39:32]));
    end
    data = received[31:0];
  endtask

  // ================================================================
  // Channel state
  // ================================================================

  // CH_STATUS is read back to back, each frame collecting the one
  // before, so the state is seen about once every 4.9 us.
  int          state_strobes [$];
  int          state_seen [$];
  logic [31:0] last_status = '0;
  bit          polling = 1'b0;

  task automatic poll_state();
    logic [6:0]  address;
    logic [39:0] received;
    int          asked_at;
    address = ADDRESS_STATUS + 7'(4 * channel);
    ring_transfer({1'b0, address, 32'd0}, received);
    asked_at = executed_strobes;
    while (polling) begin
      ring_transfer({1'b0, address, 32'd0}, received);
      if (received[39:32] !== {1'b0, address}) begin
        fatal($sformatf("ring read of %02h returned header %02h", address, received[39:32]));
      end
      state_strobes.push_back(asked_at);
      state_seen.push_back(int'(received[26:24]));
      last_status = received[31:0];
      asked_at = executed_strobes;
    end
  endtask

  function automatic real periods(input int strobes);
    return (real'(strobes) - preamble_sample) / symbol_samples;
  endfunction

  function automatic string state_name(input int state);
    case (state)
      0:       return "RESET";
      1:       return "SEARCH";
      2:       return "SYNC";
      3:       return "PHR";
      4:       return "PSDU";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  // State changes from 20 symbol periods before the preamble, each at
  // the first reading that shows it, and the channel's counters
  function automatic string state_history(input int most);
    string text;
    int    shown;
    text = "";
    shown = 0;
    for (int index = 1; index < state_seen.size(); index++) begin
      if (state_seen[index] != state_seen[index - 1] && periods(state_strobes[index]) > -20.0) begin
        if (shown == most) begin
          text = {text, ", ..."};
          break;
        end
        text = {text, (text == "") ? "" : ", ", $sformatf("%s at %0.1f", state_name(state_seen[index]),
                                                           periods(state_strobes[index]))};
        shown++;
      end
    end
    if (last_status[23:16] != 0) begin
      text = {text, $sformatf("; PHR_ERRORS %0d", last_status[23:16])};
    end
    if (last_status[15:0] != 0) begin
      text = {text, $sformatf("; FRAMES_DROPPED %0d", last_status[15:0])};
    end
    return text;
  endfunction

  // ================================================================
  // Host bus
  // ================================================================

  logic [7:0]  octets [$];
  int          next_frame = 0;
  bit          frame_seen [$];
  string       frame_problem = "";

  // Outputs are stable from just after the rising edge and host_ready
  // is always high, so every falling edge with host_valid is one octet.
  always @(negedge host_clk) begin
    if (rst_n && host_valid === 1'b1) begin
      octets.push_back(host_data);
      if (host_last === 1'b1) begin
        frame_received();
      end
    end
  end

  function automatic bit frame_matches(input int frame);
    if (octets.size() != expected_length[frame]) begin
      return 1'b0;
    end
    for (int index = 0; index < octets.size(); index++) begin
      if (octets[index] !== expected_octets[expected_start[frame] + index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Frames come in order, so one that matches a later expected frame
  // leaves the frames before it missing.
  task automatic frame_received();
    int found;
    found = -1;
    for (int frame = next_frame; frame < expected_start.size() && found < 0; frame++) begin
      if (frame_matches(frame)) begin
        found = frame;
      end
    end
    $display("frame of %0d octets, header %02h, at %0.1f symbol periods: %s", octets.size(), octets[0],
             periods(strobes_sent), (found >= 0) ? $sformatf("expected frame %0d", found + 1) : "not expected");
    if (found >= 0) begin
      frame_seen[found] = 1'b1;
      next_frame = found + 1;
    end else if (frame_problem == "" && next_frame >= expected_start.size()) begin
      frame_problem = $sformatf("unexpected frame (%0d octets, header %02h)", octets.size(), octets[0]);
    end else if (frame_problem == "") begin
      frame_problem = $sformatf("frame contents differ (%0d octets, header %02h)", octets.size(), octets[0]);
    end
    octets.delete();
  endtask

  // ================================================================
  // Verdict
  // ================================================================

  // The acquisition that leads to the frame lies between the last
  // SEARCH reading before its PHR and the reading after that one.
  task automatic verdict();
    int    phr;
    int    search;
    real   earliest;
    real   latest;
    string history;

    $display("states from the status register: %s", state_history(1000));
    history = state_history(6);

    if (frame_problem != "") begin
      report(1'b0, $sformatf("%s; %s", frame_problem, history));
      return;
    end
    if (!frame_seen[timed_frame]) begin
      report(1'b0, $sformatf("frame missing; %s", history));
      return;
    end
    for (int frame = 0; frame < expected_start.size(); frame++) begin
      if (!frame_seen[frame]) begin
        report(1'b0, $sformatf("frame %0d of %0d missing; %s", frame + 1, expected_start.size(), history));
        return;
      end
    end

    phr = -1;
    for (int index = 0; index < state_seen.size() && phr < 0; index++) begin
      if (state_seen[index] >= STATE_PHR && periods(state_strobes[index]) > 0.0) begin
        phr = index;
      end
    end
    search = -1;
    for (int index = 0; index < phr; index++) begin
      if (state_seen[index] == STATE_SEARCH) begin
        search = index;
      end
    end
    if (phr < 0 || search < 0 || state_seen[search + 1] != STATE_SYNC) begin
      report(1'b0, $sformatf("acquisition of the frame not seen; %s", history));
      return;
    end
    earliest = periods(state_strobes[search]);
    latest = periods(state_strobes[search + 1]);
    if (model_acquired > -1.0e6 && (model_acquired < earliest - ACQUIRED_SLACK
                                     || model_acquired > latest + ACQUIRED_SLACK)) begin
      report(1'b0, $sformatf("acquired at %0.1f to %0.1f symbol periods, the model at %0.2f; %s", earliest,
                             latest, model_acquired, history));
      return;
    end
    if (bound >= 0.0 && earliest > bound) begin
      report(1'b0, $sformatf("acquired late at %0.1f to %0.1f symbol periods, bound %0.1f; %s", earliest,
                             latest, bound, history));
      return;
    end
    report(1'b1, $sformatf("acquired at %0.1f to %0.1f symbol periods%s", earliest, latest,
                           (bound >= 0.0) ? $sformatf(", bound %0.1f", bound) : ""));
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    realtime     limit;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", stem)) begin
      fatal("no +case=STEM given");
    end
    load_config({stem, ".cfg"});
    load_stimulus({stem, ".fe"});
    load_expected({stem, ".exp"});
    if (timed_frame >= expected_start.size()) begin
      fatal($sformatf("FRAME %0d, but %0d frames expected", timed_frame, expected_start.size()));
    end
    $display("case %s: channel %0d, %0d samples, %0d frames, preamble at sample %0.1f, %0.3f samples a symbol",
             stem, channel, stimulus_gap.size(), expected_start.size(), preamble_sample, symbol_samples);

    // A falling edge is needed for the simulator to clear the
    // asynchronous-reset registers.
    #1;
    rst_n = 1'b0;
    #317;
    rst_n = 1'b1;
    @(posedge ring_clk);
    ring_read(ADDRESS_ID, value);
    if (value !== CHIP_ID) begin
      fatal($sformatf("ID reads %08h", value));
    end

    for (int index = 0; index < write_address.size(); index++) begin
      ring_write(write_address[index], write_data[index]);
    end
    #(SETTLE_NS);
    repeat (4) begin
      @(posedge fe_clk);
    end

    polling = 1'b1;
    fork
      poll_state();
    join_none
    drive_stimulus();

    limit = $realtime + DRAIN_NS;
    while ($realtime < limit && next_frame < expected_start.size() && frame_problem == "") begin
      #1000;
    end
    polling = 1'b0;
    #10000;
    verdict();
    $finish;
  end

endmodule
