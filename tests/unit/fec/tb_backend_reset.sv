// ------------------------------------------------------------------
// tb_backend_reset.sv    PHRs around a back-end reset
// ------------------------------------------------------------------

module tb_backend_reset;
  import oneonta_pkg::*;

  // ================================================================
  // Clock, reset and units
  // ================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                       soft_reset = 1'b0;
  logic [CHANNELS-1:0]        channel_reset = '0;
  logic                       plain_valid = 1'b0;
  logic [2:0]                 plain_channel = '0;
  logic                       plain_value = 1'b0;
  logic                       plain_first = 1'b0;
  logic                       decoded_valid = 1'b0;
  logic [2:0]                 decoded_channel = '0;
  logic                       decoded_value = 1'b0;
  logic                       decoded_first = 1'b0;
  logic                       decoded_ready;
  logic                       phr_valid;
  logic [2:0]                 phr_channel;
  logic [1:0]                 phr_status;
  logic [10:0]                phr_length;
  logic                       phr_coded;
  logic [1:0]                 phr_switch_entry;
  logic                       phr_switch_rsc;
  logic                       store_reserve;
  logic [2:0]                 store_reserve_channel;
  logic [9:0]                 store_reserve_words;
  logic                       store_reserve_ok;
  logic                       store_write;
  logic [2:0]                 store_write_channel;
  logic [31:0]                store_write_data;
  logic                       store_write_ready;
  logic                       store_commit;
  logic [2:0]                 store_commit_channel;
  logic [10:0]                store_commit_length;
  logic                       store_commit_fcs_type;
  logic                       store_commit_fcs_good;
  logic                       store_commit_whitened;
  logic                       store_abort;
  logic [2:0]                 store_abort_channel;
  logic [CHANNELS-1:0][15:0]  frames_dropped;
  logic [CHANNELS-1:0][7:0]   phr_errors;
  logic                       frame_ready;
  logic [2:0]                 frame_channel;
  logic [10:0]                frame_length;
  logic                       frame_fcs_type;
  logic                       frame_fcs_good;
  logic                       frame_whitened;
  logic                       frame_taken = 1'b0;
  logic                       host_reset = 1'b0;
  logic                       read_request = 1'b0;
  logic                       read_valid;
  logic [31:0]                read_data;
  logic                       frame_done = 1'b0;
  logic [CHANNELS-1:0]        ram_enable;
  logic [CHANNELS-1:0]        ram_write;
  logic [CHANNELS-1:0][8:0]   ram_address;
  logic [CHANNELS-1:0][31:0]  ram_write_data;
  logic [CHANNELS-1:0][31:0]  ram_read_data;

  frame_backend u_backend (
    .clk_a                 (clk),
    .clk_b                 (clk),
    .rst_n                 (rst_n),
    .soft_reset            (soft_reset),
    .channel_reset         (channel_reset),
    .plain_valid           (plain_valid),
    .plain_channel         (plain_channel),
    .plain_value           (plain_value),
    .plain_first           (plain_first),
    .decoded_valid         (decoded_valid),
    .decoded_channel       (decoded_channel),
    .decoded_value         (decoded_value),
    .decoded_first         (decoded_first),
    .decoded_ready         (decoded_ready),
    .phr_valid             (phr_valid),
    .phr_channel           (phr_channel),
    .phr_status            (phr_status),
    .phr_length            (phr_length),
    .phr_coded             (phr_coded),
    .phr_switch_entry      (phr_switch_entry),
    .phr_switch_rsc        (phr_switch_rsc),
    .store_reserve         (store_reserve),
    .store_reserve_channel (store_reserve_channel),
    .store_reserve_words   (store_reserve_words),
    .store_reserve_ok      (store_reserve_ok),
    .store_write           (store_write),
    .store_write_channel   (store_write_channel),
    .store_write_data      (store_write_data),
    .store_write_ready     (store_write_ready),
    .store_commit          (store_commit),
    .store_commit_channel  (store_commit_channel),
    .store_commit_length   (store_commit_length),
    .store_commit_fcs_type (store_commit_fcs_type),
    .store_commit_fcs_good (store_commit_fcs_good),
    .store_commit_whitened (store_commit_whitened),
    .store_abort           (store_abort),
    .store_abort_channel   (store_abort_channel),
    .frames_dropped        (frames_dropped),
    .phr_errors            (phr_errors)
  );

  frame_store u_store (
    .clk_a           (clk),
    .clk_b           (clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .channel_reset   (channel_reset),
    .reserve         (store_reserve),
    .reserve_channel (store_reserve_channel),
    .reserve_words   (store_reserve_words),
    .reserve_ok      (store_reserve_ok),
    .write           (store_write),
    .write_channel   (store_write_channel),
    .write_data      (store_write_data),
    .write_ready     (store_write_ready),
    .commit          (store_commit),
    .commit_channel  (store_commit_channel),
    .commit_length   (store_commit_length),
    .commit_fcs_type (store_commit_fcs_type),
    .commit_fcs_good (store_commit_fcs_good),
    .commit_whitened (store_commit_whitened),
    .abort           (store_abort),
    .abort_channel   (store_abort_channel),
    .frame_ready     (frame_ready),
    .frame_channel   (frame_channel),
    .frame_length    (frame_length),
    .frame_fcs_type  (frame_fcs_type),
    .frame_fcs_good  (frame_fcs_good),
    .frame_whitened  (frame_whitened),
    .frame_taken     (frame_taken),
    .host_reset      (host_reset),
    .read_request    (read_request),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .frame_done      (frame_done),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_read_data   (ram_read_data)
  );

  // ================================================================
  // Frame buffer model
  // ================================================================

  logic [31:0]               memory [CHANNELS][512];
  logic [CHANNELS-1:0][31:0] macro_data;
  logic [CHANNELS-1:0][31:0] capture;

  assign ram_read_data = capture;

  for (genvar k = 0; k < CHANNELS; k++) begin : macro
    always @(posedge clk) begin
      if (ram_enable[k] && ram_write[k]) begin
        memory[k][ram_address[k]] <= ram_write_data[k];
      end else if (ram_enable[k]) begin
        macro_data[k] <= memory[k][ram_address[k]];
      end
      capture[k] <= macro_data[k];
    end
  end

  // ================================================================
  // Monitors
  // ================================================================

  typedef struct {
    int       channel;
    int       status;
    int       length;
    bit       coded;
    int       entry;
    bit       rsc;
  } report_t;

  report_t reports[$];
  int      reserves = 0;
  int      writes = 0;
  int      commits = 0;
  int      aborts = 0;
  int      starts_on_edge = 0;
  int      checks_on_edge = 0;
  int      errors = 0;

  always @(posedge clk) begin
    if (rst_n && phr_valid) begin
      report_t r;
      r.channel = int'(phr_channel);
      r.status  = int'(phr_status);
      r.length  = int'(phr_length);
      r.coded   = phr_coded;
      r.entry   = int'(phr_switch_entry);
      r.rsc     = phr_switch_rsc;
      reports.push_back(r);
    end
    if (rst_n && store_reserve) reserves++;
    if (rst_n && store_write) writes++;
    if (rst_n && store_commit) commits++;
    if (rst_n && store_abort) aborts++;
    if (rst_n && u_backend.reset_start && u_backend.take_bit && u_backend.in_first) starts_on_edge++;
    if (rst_n && u_backend.reset_start && u_backend.check_valid) checks_on_edge++;
  end

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ================================================================
  // Frames
  // ================================================================

  function automatic bit [31:0] crc_step(bit [31:0] crc, bit data, bit fcs16);
    bit feedback;
    feedback = crc[0] ^ data;
    crc = crc >> 1;
    if (feedback) crc ^= fcs16 ? 32'h0000_8408 : 32'hEDB8_8320;
    return crc;
  endfunction

  function automatic bit [15:0] data_header(bit b1, bit b2, bit fcs16, bit whitened, int length);
    bit [15:0] header;
    header[0] = 1'b0;
    header[1] = b1;
    header[2] = b2;
    header[3] = fcs16;
    header[4] = whitened;
    for (int i = 0; i < 11; i++) header[15 - i] = length[i];
    return header;
  endfunction

  function automatic bit [15:0] switch_header(int entry, bit rsc, bit parity_good);
    bit [15:0] header;
    header = '0;
    header[0] = 1'b1;
    header[1] = entry[0];
    header[2] = entry[1];
    header[3] = rsc;
    header[15] = (^header[14:0]) ^ !parity_good;
    return header;
  endfunction

  // PHR, then a whitened PSDU with a good FCS
  function automatic void data_frame(int length, bit fcs16, bit whitened,
                                     ref bit frame_bits[$], ref byte octets[$]);
    bit [31:0] crc;
    bit [8:0]  whitening;
    bit [15:0] header;
    int        fcs_octets;

    frame_bits.delete();
    octets.delete();
    fcs_octets = fcs16 ? 2 : 4;
    crc = fcs16 ? 32'd0 : 32'hFFFF_FFFF;
    for (int i = 0; i < length - fcs_octets; i++) begin
      byte value;
      value = byte'($urandom);
      octets.push_back(value);
      for (int b = 0; b < 8; b++) crc = crc_step(crc, value[b], fcs16);
    end
    if (!fcs16) crc = ~crc;
    for (int i = 0; i < fcs_octets; i++) octets.push_back(crc[8 * i +: 8]);

    header = data_header(1'b0, 1'b0, fcs16, whitened, length);
    for (int i = 0; i < 16; i++) frame_bits.push_back(header[i]);
    whitening = 9'h1FF;
    foreach (octets[i]) begin
      for (int b = 0; b < 8; b++) begin
        frame_bits.push_back(octets[i][b] ^ (whitened & whitening[0]));
        whitening = {whitening[0] ^ whitening[5], whitening[8:1]};
      end
    end
  endfunction

  function automatic void header_bits(bit [15:0] header, ref bit frame_bits[$]);
    frame_bits.delete();
    for (int i = 0; i < 16; i++) frame_bits.push_back(header[i]);
  endfunction

  // ================================================================
  // Bit drivers
  // ================================================================

  // Bits first through last of a frame, one a cycle, from either source
  task automatic send(int channel, bit coded, ref bit frame_bits[$], input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if (coded) begin
        decoded_valid   <= 1'b1;
        decoded_channel <= 3'(channel);
        decoded_value   <= frame_bits[i];
        decoded_first   <= (i == 0);
        @(posedge clk);
        while (!decoded_ready) @(posedge clk);
        decoded_valid <= 1'b0;
      end else begin
        plain_valid   <= 1'b1;
        plain_channel <= 3'(channel);
        plain_value   <= frame_bits[i];
        plain_first   <= (i == 0);
        @(posedge clk);
        plain_valid <= 1'b0;
      end
    end
  endtask

  task automatic send_all(int channel, bit coded, ref bit frame_bits[$]);
    send(channel, coded, frame_bits, 0, frame_bits.size() - 1);
  endtask

  // ================================================================
  // Report checks
  // ================================================================

  // A length below zero is not checked
  task automatic expect_report(string what, int channel, int status, int length, bit coded);
    repeat (6) @(posedge clk);
    if (reports.size() != 1) begin
      $display("ERROR %s: %0d PHR reports, expected 1", what, reports.size());
      errors++;
    end else if (reports[0].channel != channel || reports[0].status != status
                 || reports[0].coded != coded
                 || (length >= 0 && reports[0].length != length)) begin
      $display("ERROR %s: channel %0d status %0d length %0d coded %0b, expected %0d %0d %0d %0b",
               what, reports[0].channel, reports[0].status, reports[0].length, reports[0].coded,
               channel, status, length, coded);
      errors++;
    end
    $display("%s: status %0d", what, (reports.size() > 0) ? reports[0].status : -1);
  endtask

  task automatic expect_switch(string what, int channel, int entry, bit rsc);
    expect_report(what, channel, int'(PHR_SWITCH), -1, 1'b0);
    if (reports.size() == 1) begin
      check(reports[0].entry == entry && reports[0].rsc == rsc,
            $sformatf("%s: entry %0d rsc %0b", what, reports[0].entry, reports[0].rsc));
    end
  endtask

  task automatic expect_silence(string what);
    repeat (6) @(posedge clk);
    check(reports.size() == 0, $sformatf("%s: %0d PHR reports, expected none", what, reports.size()));
    $display("%s: no report", what);
  endtask

  // Nothing of a discarded frame reaches the store or the counters
  task automatic expect_untouched(string what, int reserves_before, int writes_before,
                                  int commits_before);
    check(reserves == reserves_before && writes == writes_before && commits == commits_before
          && aborts == 0,
          $sformatf("%s: reserves %0d writes %0d commits %0d aborts %0d, expected %0d %0d %0d 0",
                    what, reserves, writes, commits, aborts, reserves_before, writes_before,
                    commits_before));
    for (int c = 0; c < CHANNELS; c++) begin
      check(frames_dropped[c] == 16'd0, $sformatf("%s: channel %0d drops %0d", what, c,
                                                  frames_dropped[c]));
    end
  endtask

  // ================================================================
  // Scenario
  // ================================================================

  initial begin
    int  seed;
    bit  frame_bits[$];
    byte octets[$];
    byte kept_octets[$];
    byte received[$];
    bit  long_bits[$];
    bit  pending_bits[$];
    int  reserves_before;
    int  writes_before;
    int  commits_before;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Counted bad PHR out of reset
    header_bits(data_header(1'b1, 1'b0, 1'b1, 1'b0, 20), frame_bits);
    send_all(1, 1'b0, frame_bits);
    expect_report("bad PHR before the reset", 1, int'(PHR_BAD), 20, 1'b0);
    reports.delete();
    check(phr_errors[1] == 8'd1, $sformatf("channel 1 PHR errors %0d before the reset", phr_errors[1]));

    // Frames in progress when the reset starts
    data_frame(40, 1'b0, 1'b1, long_bits, octets);
    send(3, 1'b0, long_bits, 0, 115);
    expect_report("accepted PHR before the reset", 3, int'(PHR_ACCEPTED), 40, 1'b0);
    reports.delete();
    check(reserves == 1 && writes == 3, $sformatf("before the reset: reserves %0d writes %0d",
                                                  reserves, writes));
    data_frame(12, 1'b1, 1'b0, pending_bits, octets);
    send(4, 1'b0, pending_bits, 0, 7);
    soft_reset <= 1'b1;
    @(posedge clk);
    send(4, 1'b0, pending_bits, 8, pending_bits.size() - 1);
    send(3, 1'b0, long_bits, 116, long_bits.size() - 1);
    expect_silence("PHR cut by the reset");
    check(commits == 0 && writes == 3 && aborts == 0,
          $sformatf("frame cut by the reset: writes %0d commits %0d aborts %0d", writes, commits, aborts));
    reserves_before = reserves;
    writes_before   = writes;
    commits_before  = commits;

    // PHRs while the back end is held in reset
    data_frame(20, 1'b1, 1'b1, frame_bits, octets);
    send(0, 1'b0, frame_bits, 0, 15);
    expect_report("data PHR in reset", 0, int'(PHR_DROPPED), 20, 1'b0);
    reports.delete();
    send(0, 1'b0, frame_bits, 16, frame_bits.size() - 1);
    expect_silence("PSDU in reset");

    header_bits(data_header(1'b0, 1'b1, 1'b0, 1'b0, 30), frame_bits);
    send_all(1, 1'b0, frame_bits);
    expect_report("bad PHR in reset", 1, int'(PHR_BAD), 30, 1'b0);
    reports.delete();

    header_bits(switch_header(2, 1'b1, 1'b1), frame_bits);
    send_all(2, 1'b0, frame_bits);
    expect_switch("mode switch PHR in reset", 2, 2, 1'b1);
    reports.delete();

    header_bits(switch_header(1, 1'b0, 1'b0), frame_bits);
    send_all(5, 1'b0, frame_bits);
    expect_report("mode switch PHR with bad parity in reset", 5, int'(PHR_BAD), -1, 1'b0);
    reports.delete();

    header_bits(data_header(1'b0, 1'b0, 1'b0, 1'b0, 3), frame_bits);
    send_all(6, 1'b1, frame_bits);
    expect_report("short coded PHR in reset", 6, int'(PHR_BAD), 3, 1'b1);
    reports.delete();

    data_frame(9, 1'b0, 1'b0, frame_bits, octets);
    send_all(7, 1'b1, frame_bits);
    expect_report("coded data PHR in reset", 7, int'(PHR_DROPPED), 9, 1'b1);
    reports.delete();

    expect_untouched("in reset", reserves_before, writes_before, commits_before);
    check(phr_errors == {8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd1, 8'd0},
          "PHR errors counted in reset");

    // PHRs begun in reset and finished after it
    data_frame(24, 1'b0, 1'b1, pending_bits, octets);
    send(0, 1'b0, pending_bits, 0, 4);
    header_bits(data_header(1'b1, 1'b1, 1'b1, 1'b0, 8), long_bits);
    send(1, 1'b0, long_bits, 0, 9);
    header_bits(switch_header(3, 1'b0, 1'b1), frame_bits);
    send(2, 1'b0, frame_bits, 0, 0);
    @(posedge clk);
    soft_reset <= 1'b0;
    send(2, 1'b0, frame_bits, 1, 15);
    expect_switch("mode switch PHR after the reset", 2, 3, 1'b0);
    reports.delete();
    send(1, 1'b0, long_bits, 10, 15);
    expect_report("bad PHR after the reset", 1, int'(PHR_BAD), 8, 1'b0);
    reports.delete();
    send(0, 1'b0, pending_bits, 5, 15);
    expect_report("data PHR after the reset", 0, int'(PHR_DROPPED), 24, 1'b0);
    reports.delete();
    send(0, 1'b0, pending_bits, 16, pending_bits.size() - 1);
    expect_silence("PSDU after the reset");
    expect_untouched("after the reset", reserves_before, writes_before, commits_before);
    check(phr_errors[1] == 8'd1, $sformatf("channel 1 PHR errors %0d after the reset", phr_errors[1]));

    // A second reset cuts a discarded PHR
    header_bits(data_header(1'b0, 1'b0, 1'b1, 1'b0, 16), pending_bits);
    soft_reset <= 1'b1;
    repeat (2) @(posedge clk);
    send(5, 1'b0, pending_bits, 0, 5);
    soft_reset <= 1'b0;
    repeat (2) @(posedge clk);
    soft_reset <= 1'b1;
    send(5, 1'b0, pending_bits, 6, 15);
    expect_silence("discarded PHR cut by a second reset");

    // A second reset in the cycle a discarded PHR is checked
    data_frame(10, 1'b1, 1'b0, pending_bits, octets);
    send(7, 1'b0, pending_bits, 0, 3);
    soft_reset <= 1'b0;
    send(7, 1'b0, pending_bits, 4, 15);
    @(posedge clk);
    soft_reset <= 1'b1;
    expect_silence("discarded PHR checked as a second reset starts");
    check(checks_on_edge == 1, $sformatf("%0d PHR checks on the reset edge", checks_on_edge));

    // A frame that starts with the reset is discarded. The first bit spends
    // a cycle in the input register, so soft_reset rises a cycle later.
    header_bits(switch_header(0, 1'b1, 1'b1), frame_bits);
    soft_reset <= 1'b0;
    repeat (3) @(posedge clk);
    plain_valid   <= 1'b1;
    plain_channel <= 3'd6;
    plain_value   <= frame_bits[0];
    plain_first   <= 1'b1;
    @(posedge clk);
    plain_valid <= 1'b0;
    soft_reset  <= 1'b1;
    send(6, 1'b0, frame_bits, 1, 15);
    soft_reset <= 1'b0;
    expect_switch("mode switch PHR begun with the reset", 6, 0, 1'b1);
    check(starts_on_edge == 1, $sformatf("%0d frame starts on the reset edge", starts_on_edge));
    reports.delete();
    expect_untouched("second reset", reserves_before, writes_before, commits_before);

    // Normal service in the first cycle after the reset
    soft_reset <= 1'b1;
    repeat (3) @(posedge clk);
    data_frame(14, 1'b1, 1'b1, frame_bits, kept_octets);
    soft_reset <= 1'b0;
    send(3, 1'b0, frame_bits, 0, 15);
    expect_report("data PHR in the first cycle after the reset", 3, int'(PHR_ACCEPTED), 14, 1'b0);
    reports.delete();
    send(3, 1'b0, frame_bits, 16, frame_bits.size() - 1);
    header_bits(data_header(1'b0, 1'b1, 1'b1, 1'b0, 5), frame_bits);
    send_all(4, 1'b0, frame_bits);
    expect_report("bad PHR after the reset, counted", 4, int'(PHR_BAD), 5, 1'b0);
    reports.delete();
    repeat (4) @(posedge clk);
    check(reserves == reserves_before + 1 && commits == 1,
          $sformatf("frame after the reset: reserves %0d commits %0d", reserves, commits));
    check(phr_errors == {8'd0, 8'd0, 8'd0, 8'd1, 8'd0, 8'd0, 8'd1, 8'd0},
          "PHR errors after the reset");
    check(frames_dropped == '0, "frames dropped after the reset");

    // The host gets exactly that frame
    check(frame_ready && frame_channel == 3'd3 && frame_length == 11'd14 && frame_fcs_good
          && frame_fcs_type && frame_whitened, "stored frame after the reset");
    frame_taken <= 1'b1;
    @(posedge clk);
    frame_taken <= 1'b0;
    for (int w = 0; w < 4; w++) begin
      read_request <= 1'b1;
      @(posedge clk);
      read_request <= 1'b0;
      while (!read_valid) @(posedge clk);
      for (int b = 0; b < 4; b++) received.push_back(read_data[8 * b +: 8]);
      @(posedge clk);
    end
    frame_done <= 1'b1;
    @(posedge clk);
    frame_done <= 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 14; i++) begin
      check(received[i] == kept_octets[i], $sformatf("octet %0d is %h, expected %h", i,
                                                      received[i], kept_octets[i]));
    end
    check(!frame_ready, "second frame offered after the reset");
    for (int c = 0; c < CHANNELS; c++) begin
      check(u_store.free[c] == 10'd512, $sformatf("channel %0d has %0d free words", c,
                                                  u_store.free[c]));
    end

    $display("reserves %0d, writes %0d, commits %0d, aborts %0d", reserves, writes, commits, aborts);
    if (errors == 0) begin
      $display("PASS tb_backend_reset");
    end else begin
      $fatal(1, "FAIL tb_backend_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $fatal(1, "FAIL tb_backend_reset: timeout");
  end

endmodule
