// ------------------------------------------------------------------
// tb_backend_reset.sv    PHRs and drop counts around a back-end reset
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
  logic                       refused_valid = 1'b0;
  logic [2:0]                 refused_channel = '0;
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
    .refused_valid         (refused_valid),
    .refused_channel       (refused_channel),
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
  int      reserves = 0;         // room checks, granted or not
  int      writes = 0;
  int      commits = 0;
  int      aborts = 0;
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
    if (rst_n && u_backend.reset_start && u_backend.check_valid) checks_on_edge++;
  end

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ================================================================
  // Counters
  // ================================================================

  int dropped_expected [CHANNELS];
  int errors_expected [CHANNELS];

  task automatic expect_counters(string what);
    repeat (2) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      check(int'(frames_dropped[c]) == dropped_expected[c],
            $sformatf("%s: channel %0d drops %0d, expected %0d", what, c, frames_dropped[c],
                      dropped_expected[c]));
      check(int'(phr_errors[c]) == errors_expected[c],
            $sformatf("%s: channel %0d PHR errors %0d, expected %0d", what, c, phr_errors[c],
                      errors_expected[c]));
    end
  endtask

  // One strobe a cycle from frame control, each a refused frame
  task automatic refuse(int channel, int strobes);
    refused_valid   <= 1'b1;
    refused_channel <= 3'(channel);
    repeat (strobes) @(posedge clk);
    refused_valid <= 1'b0;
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

  // PHR, then a PSDU with a good FCS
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

  // PHR followed by random PSDU bits
  function automatic void header_bits(bit [15:0] header, int payload, ref bit frame_bits[$]);
    frame_bits.delete();
    for (int i = 0; i < 16; i++) frame_bits.push_back(header[i]);
    repeat (payload) frame_bits.push_back(1'($urandom));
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
    reports.delete();
  endtask

  task automatic expect_switch(string what, int channel, int entry, bit rsc);
    repeat (6) @(posedge clk);
    check(reports.size() == 1 && reports[0].channel == channel
          && reports[0].status == int'(PHR_SWITCH)
          && reports[0].entry == entry && reports[0].rsc == rsc,
          $sformatf("%s: %0d reports, expected a switch to entry %0d rsc %0b on channel %0d",
                    what, reports.size(), entry, rsc, channel));
    $display("%s: status %0d", what, (reports.size() > 0) ? reports[0].status : -1);
    reports.delete();
  endtask

  task automatic expect_silence(string what);
    repeat (6) @(posedge clk);
    check(reports.size() == 0, $sformatf("%s: %0d PHR reports, expected none", what, reports.size()));
    $display("%s: no report", what);
    reports.delete();
  endtask

  task automatic expect_store(string what, int reserves_wanted, int writes_wanted,
                              int commits_wanted);
    check(reserves == reserves_wanted && writes == writes_wanted && commits == commits_wanted
          && aborts == 0,
          $sformatf("%s: reserves %0d writes %0d commits %0d aborts %0d, expected %0d %0d %0d 0",
                    what, reserves, writes, commits, aborts, reserves_wanted, writes_wanted,
                    commits_wanted));
  endtask

  task automatic expect_empty_store(string what);
    check(!frame_ready, $sformatf("%s: a frame is offered", what));
    for (int c = 0; c < CHANNELS; c++) begin
      check(u_store.free[c] == 10'd512, $sformatf("%s: channel %0d has %0d free words", what, c,
                                                  u_store.free[c]));
    end
  endtask

  // ================================================================
  // Host read
  // ================================================================

  task automatic read_frame(int channel, int length, ref byte octets[$]);
    byte received[$];
    check(frame_ready && frame_channel == 3'(channel) && frame_length == 11'(length)
          && frame_fcs_good, $sformatf("channel %0d frame of %0d octets not offered", channel, length));
    frame_taken <= 1'b1;
    @(posedge clk);
    frame_taken <= 1'b0;
    for (int w = 0; w < (length + 3) / 4; w++) begin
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
    for (int i = 0; i < length; i++) begin
      check(received[i] == octets[i], $sformatf("channel %0d octet %0d is %h, expected %h", channel,
                                                i, received[i], octets[i]));
    end
  endtask

  // ================================================================
  // Scenario
  // ================================================================

  initial begin
    int  seed;
    bit  frame_bits[$];
    bit  cut_bits[$];
    bit  plain_pending[$];
    bit  coded_pending[$];
    bit  held_bits[$];
    byte octets[$];
    byte lost_octets[$];
    byte kept_octets[$];
    int  reserves_before;
    int  writes_before;
    int  commits_before;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Traffic before the reset
    header_bits(data_header(1'b1, 1'b0, 1'b1, 1'b0, 20), 0, frame_bits);
    send_all(1, 1'b0, frame_bits);
    expect_report("bad PHR before the reset", 1, int'(PHR_BAD), 20, 1'b0);
    errors_expected[1]++;

    data_frame(8, 1'b1, 1'b0, frame_bits, lost_octets);
    send_all(2, 1'b0, frame_bits);
    expect_report("frame left unread", 2, int'(PHR_ACCEPTED), 8, 1'b0);

    // 511 words do not fit beside the unread frame
    header_bits(data_header(1'b0, 1'b0, 1'b1, 1'b0, 2044), 40, frame_bits);
    send_all(2, 1'b0, frame_bits);
    expect_report("PHR without room", 2, int'(PHR_DROPPED), 2044, 1'b0);
    dropped_expected[2]++;
    expect_counters("before the reset");
    expect_store("before the reset", 2, 2, 1);
    check(frame_ready && frame_channel == 3'd2, "unread frame not offered before the reset");

    // Frames in progress when the reset starts
    data_frame(40, 1'b0, 1'b1, cut_bits, octets);
    send(3, 1'b0, cut_bits, 0, 115);
    expect_report("PHR accepted before the reset", 3, int'(PHR_ACCEPTED), 40, 1'b0);
    expect_store("frame cut later", 3, 5, 1);
    data_frame(12, 1'b1, 1'b0, plain_pending, octets);
    send(4, 1'b0, plain_pending, 0, 7);
    data_frame(9, 1'b0, 1'b0, coded_pending, octets);
    send(7, 1'b1, coded_pending, 0, 9);

    // PHR checked in the cycle the reset starts
    header_bits(data_header(1'b1, 1'b1, 1'b0, 1'b0, 6), 0, frame_bits);
    send_all(5, 1'b0, frame_bits);
    @(posedge clk);
    soft_reset <= 1'b1;
    expect_silence("PHR checked as the reset starts");
    check(checks_on_edge == 1, $sformatf("%0d PHR checks on the reset edge", checks_on_edge));
    reserves_before = reserves;
    writes_before   = writes;
    commits_before  = commits;

    // Bits sent in reset reach no report, counter or store
    data_frame(20, 1'b1, 1'b1, held_bits, octets);
    send(0, 1'b0, held_bits, 0, 40);
    header_bits(data_header(1'b0, 1'b1, 1'b0, 1'b0, 30), 0, frame_bits);
    send_all(1, 1'b0, frame_bits);
    header_bits(switch_header(2, 1'b1, 1'b1), 0, frame_bits);
    send_all(6, 1'b1, frame_bits);
    expect_silence("PHRs in reset");
    expect_store("in reset", reserves_before, writes_before, commits_before);
    expect_counters("PHRs in reset");

    // Refused frames, one count a strobe
    refuse(3, 1);
    refuse(4, 1);
    refuse(7, 1);
    dropped_expected[3]++;
    dropped_expected[4]++;
    dropped_expected[7]++;
    expect_counters("single strobes");
    refuse(6, 3);
    dropped_expected[6] += 3;
    expect_counters("three strobes");
    refuse(2, 1);
    dropped_expected[2]++;
    expect_counters("strobe on a channel already counted");

    // The last strobe may come a cycle after the release
    refused_valid   <= 1'b1;
    refused_channel <= 3'd5;
    soft_reset      <= 1'b0;
    @(posedge clk);
    refused_valid <= 1'b0;
    dropped_expected[5]++;
    expect_counters("strobe in the first cycle after the release");

    // Unread and partial frames are gone, uncounted
    expect_empty_store("after the release");
    expect_store("after the release", reserves_before, writes_before, commits_before);

    // Bits of frames begun before the release are ignored
    send(3, 1'b0, cut_bits, 116, cut_bits.size() - 1);
    send(4, 1'b0, plain_pending, 8, plain_pending.size() - 1);
    send(7, 1'b1, coded_pending, 10, coded_pending.size() - 1);
    send(0, 1'b0, held_bits, 41, held_bits.size() - 1);
    expect_silence("frames begun before the release");
    expect_store("frames begun before the release", reserves_before, writes_before, commits_before);
    expect_counters("frames begun before the release");

    // Frames begun after the release are parsed as usual
    data_frame(14, 1'b1, 1'b1, frame_bits, kept_octets);
    send(3, 1'b0, frame_bits, 0, 15);
    expect_report("data PHR after the release", 3, int'(PHR_ACCEPTED), 14, 1'b0);
    send(3, 1'b0, frame_bits, 16, frame_bits.size() - 1);
    repeat (4) @(posedge clk);
    expect_store("frame after the release", reserves_before + 1, writes_before + 4,
                 commits_before + 1);

    header_bits(data_header(1'b0, 1'b0, 1'b1, 1'b0, 2044), 24, frame_bits);
    send_all(3, 1'b0, frame_bits);
    expect_report("PHR without room after the release", 3, int'(PHR_DROPPED), 2044, 1'b0);
    dropped_expected[3]++;

    header_bits(data_header(1'b0, 1'b1, 1'b1, 1'b0, 5), 0, frame_bits);
    send_all(4, 1'b0, frame_bits);
    expect_report("bad PHR after the release", 4, int'(PHR_BAD), 5, 1'b0);
    errors_expected[4]++;

    header_bits(data_header(1'b0, 1'b0, 1'b0, 1'b0, 3), 0, frame_bits);
    send_all(7, 1'b1, frame_bits);
    expect_report("short coded PHR after the release", 7, int'(PHR_BAD), 3, 1'b1);
    errors_expected[7]++;

    header_bits(switch_header(3, 1'b0, 1'b1), 0, frame_bits);
    send_all(6, 1'b0, frame_bits);
    expect_switch("mode switch PHR after the release", 6, 3, 1'b0);
    expect_counters("after the release");

    read_frame(3, 14, kept_octets);
    expect_empty_store("after the read");

    // Saturation
    refuse(0, 65540);
    dropped_expected[0] = 16'hFFFF;
    expect_counters("saturated drops");

    // Only rst_n clears the counters
    soft_reset <= 1'b1;
    repeat (4) @(posedge clk);
    soft_reset <= 1'b0;
    expect_counters("after a second reset");
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    dropped_expected = '{default: 0};
    errors_expected  = '{default: 0};
    expect_counters("after rst_n");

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
