// ------------------------------------------------------------------
// tb_frame.sv    Back end and frame store unit testbench
// ------------------------------------------------------------------

module tb_frame;
  import oneonta_pkg::*;

  // ================================================================
  // Frames
  // ================================================================

  class Frame;
    int   channel;
    bit   coded;
    bit   mode_switch;
    bit   fcs16;
    bit   whitened;
    int   length;
    bit   [15:0] header;
    bit   bits[$];          // as sent, PHR first
    byte  octets[$];        // PSDU as stored, FCS included
    bit   fcs_good;
    int   status;           // PHR outcome reported, -1 before
    int   expected_status;  // -1 when the scenario does not fix it
    bit   truncated;        // cut short by the next frame
  endclass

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

  logic [31:0]      memory [CHANNELS][512];
  logic [CHANNELS-1:0][31:0] macro_data;
  logic [CHANNELS-1:0][31:0] capture;
  int               read_write_clash = 0;

  // Host reads held back by a back-end write to the same macro
  always @(posedge clk) begin
    if (rst_n && u_store.reading && (u_store.requests != 0 || read_request)
        && u_store.channel_write[u_store.read_channel]) begin
      read_write_clash++;
    end
  end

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
  // Frame builder
  // ================================================================

  function automatic bit [31:0] crc_step(bit [31:0] crc, bit data, bit fcs16);
    bit feedback;
    feedback = crc[0] ^ data;
    crc = crc >> 1;
    if (feedback) crc ^= fcs16 ? 32'h0000_8408 : 32'hEDB8_8320;
    return crc;
  endfunction

  int errors = 0;

  function automatic Frame data_frame(int channel, int length, bit fcs16, bit whitened,
                                      bit coded, bit corrupt);
    Frame f;
    bit [31:0] crc;
    bit [8:0]  whitening;
    int        fcs_octets;
    bit        psdu[$];

    f = new();
    f.channel         = channel;
    f.coded           = coded;
    f.mode_switch     = 0;
    f.fcs16           = fcs16;
    f.whitened        = whitened;
    f.length          = length;
    f.status          = -1;
    f.expected_status = -1;
    f.fcs_good        = !corrupt;

    f.header = data_header(1'b0, 1'b0, fcs16, whitened, length);

    fcs_octets = fcs16 ? 2 : 4;
    crc = fcs16 ? 32'd0 : 32'hFFFF_FFFF;
    for (int i = 0; i < length - fcs_octets; i++) begin
      byte value;
      value = byte'($urandom);
      f.octets.push_back(value);
      for (int b = 0; b < 8; b++) crc = crc_step(crc, value[b], fcs16);
    end
    if (!fcs16) crc = ~crc;
    for (int i = 0; i < fcs_octets; i++) f.octets.push_back(crc[8 * i +: 8]);

    // The generator's own residue over the whole PSDU
    crc = fcs16 ? 32'd0 : 32'hFFFF_FFFF;
    foreach (f.octets[i]) for (int b = 0; b < 8; b++) crc = crc_step(crc, f.octets[i][b], fcs16);
    if (crc != (fcs16 ? 32'd0 : 32'hDEBB_20E3)) begin
      $display("ERROR generator residue %h", crc);
      errors++;
    end

    if (corrupt) f.octets[0] ^= 8'h10;

    for (int i = 0; i < 16; i++) f.bits.push_back(f.header[i]);
    whitening = 9'h1FF;
    foreach (f.octets[i]) begin
      for (int b = 0; b < 8; b++) begin
        f.bits.push_back(f.octets[i][b] ^ (whitened & whitening[0]));
        whitening = {whitening[0] ^ whitening[5], whitening[8:1]};
      end
    end
    return f;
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

  function automatic Frame header_frame(int channel, bit [15:0] header, bit coded);
    Frame f;
    f = new();
    f.channel         = channel;
    f.coded           = coded;
    f.mode_switch     = header[0];
    f.header          = header;
    f.status          = -1;
    f.expected_status = -1;
    f.length          = 0;
    for (int i = 0; i < 11; i++) f.length[i] = header[15 - i];
    for (int i = 0; i < 16; i++) f.bits.push_back(header[i]);
    return f;
  endfunction

  // ================================================================
  // Bit sources
  // ================================================================

  Frame stream[CHANNELS][$];     // frames waiting, per channel
  int   sent[CHANNELS];          // bits of the head frame already sent
  Frame in_backend[CHANNELS];    // frame whose PHR the back end parses
  Frame commit_order[$];
  bit   plain_enable = 1;
  int   plain_gap = 2;
  bit   decoded_enable = 1;
  int   decoded_channel_now = -1;

  function automatic void bit_taken(int c);
    Frame f;
    f = stream[c][0];
    if (sent[c] == 0) in_backend[c] = f;
    sent[c]++;
    if (sent[c] == f.bits.size()) begin
      if (!f.mode_switch && f.bits.size() > 16 && !f.truncated) commit_order.push_back(f);
      void'(stream[c].pop_front());
      sent[c] = 0;
    end
  endfunction

  // Plain bits are never stalled; a decoded bit moves when ready is high.
  // Decoded bits stay with one channel for a while, as the decoder's
  // turns do.
  always @(posedge clk) begin
    int  candidates[$];
    bit  decoded_moved;
    bit  change;

    candidates.delete();
    decoded_moved = rst_n && decoded_valid && decoded_ready;
    if (rst_n && plain_valid) bit_taken(int'(plain_channel));
    if (decoded_moved) bit_taken(int'(decoded_channel));

    plain_valid <= 1'b0;
    if (plain_enable && $urandom_range(0, plain_gap) == 0) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (stream[k].size() > 0 && !stream[k][0].coded) candidates.push_back(k);
      end
      if (candidates.size() > 0) begin
        int c;
        c = candidates[$urandom_range(0, candidates.size() - 1)];
        plain_valid   <= 1'b1;
        plain_channel <= 3'(c);
        plain_value   <= stream[c][0].bits[sent[c]];
        plain_first   <= (sent[c] == 0);
      end
    end

    if (!decoded_valid || decoded_moved) begin
      decoded_valid <= 1'b0;
      change = (decoded_channel_now < 0) || ($urandom_range(0, 15) == 0);
      if (!change) change = (stream[decoded_channel_now].size() == 0);
      if (!change) change = !stream[decoded_channel_now][0].coded;
      if (change) begin
        candidates.delete();
        for (int k = 0; k < CHANNELS; k++) begin
          if (stream[k].size() > 0 && stream[k][0].coded) candidates.push_back(k);
        end
        decoded_channel_now = (candidates.size() > 0)
                            ? candidates[$urandom_range(0, candidates.size() - 1)] : -1;
      end
      if (decoded_enable && decoded_channel_now >= 0 && $urandom_range(0, 3) != 0) begin
        int c;
        c = decoded_channel_now;
        decoded_valid   <= 1'b1;
        decoded_channel <= 3'(c);
        decoded_value   <= stream[c][0].bits[sent[c]];
        decoded_first   <= (sent[c] == 0);
      end
    end
  end

  // ================================================================
  // PHR monitor
  // ================================================================

  int phr_reports = 0;

  always @(posedge clk) begin
    if (rst_n && phr_valid) begin
      Frame f;
      int   expected;
      f = in_backend[int'(phr_channel)];
      phr_reports++;
      if (f == null) begin
        $display("ERROR PHR report for channel %0d with no frame", phr_channel);
        errors++;
      end else begin
        f.status = int'(phr_status);
        if (f.expected_status >= 0 && f.status != f.expected_status) begin
          $display("ERROR channel %0d PHR status %0d, expected %0d", phr_channel, phr_status,
                   f.expected_status);
          errors++;
        end
        if (phr_coded != f.coded) begin
          $display("ERROR channel %0d phr_coded %0b", phr_channel, phr_coded);
          errors++;
        end
        if (f.mode_switch && phr_status == PHR_SWITCH
            && (phr_switch_entry != {f.header[2], f.header[1]} || phr_switch_rsc != f.header[3])) begin
          $display("ERROR channel %0d switch entry %0d rsc %0b", phr_channel, phr_switch_entry,
                   phr_switch_rsc);
          errors++;
        end
        if (!f.mode_switch && phr_length != 11'(f.length)) begin
          $display("ERROR channel %0d PHR length %0d", phr_channel, phr_length);
          errors++;
        end
      end
    end
  end

  // ================================================================
  // Host model
  // ================================================================

  bit   host_enable = 0;
  bit   host_busy = 0;
  int   frames_checked = 0;
  int   frames_lost = 0;
  Frame expected_host[$];

  // Accepted frames reach the host in commit order
  function automatic void refresh_expected();
    while (commit_order.size() > 0) begin
      Frame f;
      f = commit_order.pop_front();
      if (f.status == int'(PHR_ACCEPTED)) expected_host.push_back(f);
    end
  endfunction

  task automatic host_read_frame(output bit completed, input int stop_after);
    Frame f;
    int   words;
    int   received;
    byte  octets[$];

    completed = 0;
    refresh_expected();
    if (expected_host.size() == 0) begin
      $display("ERROR host sees a frame that was not expected (channel %0d)", frame_channel);
      errors++;
      f = null;
    end else begin
      f = expected_host[0];
    end

    if (f != null) begin
      if (frame_channel != 3'(f.channel) || frame_length != 11'(f.length)
          || frame_fcs_type != f.fcs16 || frame_whitened != f.whitened
          || frame_fcs_good != f.fcs_good) begin
        $display("ERROR host header channel %0d length %0d type %0b good %0b white %0b, expected %0d %0d %0b %0b %0b",
                 frame_channel, frame_length, frame_fcs_type, frame_fcs_good, frame_whitened,
                 f.channel, f.length, f.fcs16, f.fcs_good, f.whitened);
        errors++;
      end
    end

    words = (int'(frame_length) + 3) / 4;
    frame_taken <= 1'b1;
    @(posedge clk);
    frame_taken <= 1'b0;

    received = 0;
    while (received < words) begin
      repeat ($urandom_range(0, 6)) @(posedge clk);
      if (stop_after >= 0 && received >= stop_after) begin
        return;
      end
      read_request <= 1'b1;
      @(posedge clk);
      read_request <= 1'b0;
      while (!read_valid) @(posedge clk);
      for (int b = 0; b < 4; b++) octets.push_back(read_data[8 * b +: 8]);
      received++;
      @(posedge clk);
    end
    frame_done <= 1'b1;
    @(posedge clk);
    frame_done <= 1'b0;

    if (f != null) begin
      for (int i = 0; i < f.length; i++) begin
        if (octets[i] != f.octets[i]) begin
          $display("ERROR channel %0d octet %0d is %h, expected %h", f.channel, i, octets[i],
                   f.octets[i]);
          errors++;
          break;
        end
      end
      void'(expected_host.pop_front());
      frames_checked++;
    end
    completed = 1;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (host_enable && frame_ready) begin
        bit completed;
        host_busy = 1;
        host_read_frame(completed, -1);
        host_busy = 0;
      end
    end
  end

  // ================================================================
  // Scenario helpers
  // ================================================================

  task automatic send(Frame f);
    stream[f.channel].push_back(f);
  endtask

  task automatic drain();
    bit pending;
    do begin
      @(posedge clk);
      pending = 0;
      for (int k = 0; k < CHANNELS; k++) if (stream[k].size() > 0) pending = 1;
    end while (pending);
    repeat (10) @(posedge clk);
  endtask

  task automatic host_drain();
    host_enable = 1;
    do begin
      repeat (20) @(posedge clk);
      refresh_expected();
    end while (expected_host.size() > 0 || host_busy || frame_ready);
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  function automatic int used_words(int c);
    case (c)
      0: return 512 - int'(u_store.channel[0].u_channel.free);
      1: return 512 - int'(u_store.channel[1].u_channel.free);
      2: return 512 - int'(u_store.channel[2].u_channel.free);
      3: return 512 - int'(u_store.channel[3].u_channel.free);
      4: return 512 - int'(u_store.channel[4].u_channel.free);
      5: return 512 - int'(u_store.channel[5].u_channel.free);
      6: return 512 - int'(u_store.channel[6].u_channel.free);
      default: return 512 - int'(u_store.channel[7].u_channel.free);
    endcase
  endfunction

  // ================================================================
  // Scenarios
  // ================================================================

  initial begin
    int seed;
    Frame f;
    int phase_errors;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Mixed traffic on all channels, both sources, both FCS types
    host_enable = 1;
    for (int i = 0; i < 24; i++) begin
      f = data_frame(i % CHANNELS, int'($urandom_range(4, 60)), i[0], i[1], i[2], (i % 7 == 5));
      f.expected_status = PHR_ACCEPTED;
      send(f);
    end
    drain();
    host_drain();
    check(frames_checked == 24, $sformatf("mixed traffic: %0d frames of 24 checked", frames_checked));
    $display("mixed traffic: %0d frames checked", frames_checked);

    // Bad PHRs and mode switches
    f = header_frame(1, data_header(1'b1, 1'b0, 1'b1, 1'b0, 20), 1'b0);
    f.expected_status = PHR_BAD;
    send(f);
    f = header_frame(2, data_header(1'b0, 1'b0, 1'b0, 1'b0, 3), 1'b1);
    f.expected_status = PHR_BAD;
    send(f);
    f = header_frame(3, switch_header(1, 1'b0, 1'b0), 1'b0);
    f.expected_status = PHR_BAD;
    send(f);
    f = header_frame(4, switch_header(2, 1'b1, 1'b1), 1'b0);
    f.expected_status = PHR_SWITCH;
    send(f);
    f = header_frame(5, switch_header(1, 1'b0, 1'b1), 1'b0);
    f.expected_status = PHR_SWITCH;
    send(f);
    f = header_frame(0, switch_header(3, 1'b1, 1'b1), 1'b0);
    f.expected_status = PHR_SWITCH;
    send(f);
    drain();
    check(phr_errors[1] == 8'd1 && phr_errors[2] == 8'd1 && phr_errors[3] == 8'd1,
          "PHR errors not counted");
    check(phr_errors[4] == 8'd0 && phr_errors[5] == 8'd0 && phr_errors[0] == 8'd0,
          "mode switch counted as an error");

    // No descriptor: the host stalls, four frames queue, the fifth is dropped
    host_enable = 0;
    repeat (50) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      f = data_frame(2, 8, 1'b1, 1'b0, 1'b0, 1'b0);
      f.expected_status = (i < 4) ? PHR_ACCEPTED : PHR_DROPPED;
      send(f);
      drain();
    end
    check(frames_dropped[2] == 16'd1, $sformatf("channel 2 drops %0d", frames_dropped[2]));

    // No room: a 2047-octet frame fills the ring
    f = data_frame(3, 2047, 1'b0, 1'b1, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    check(used_words(3) == 512, $sformatf("channel 3 uses %0d words", used_words(3)));
    f = data_frame(3, 2, 1'b1, 1'b0, 1'b1, 1'b0);
    f.expected_status = PHR_DROPPED;
    send(f);
    drain();
    check(frames_dropped[3] == 16'd1, $sformatf("channel 3 drops %0d", frames_dropped[3]));

    // Channel reset: a committed frame stays, the partial one is freed
    f = data_frame(1, 20, 1'b1, 1'b1, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    f = data_frame(1, 200, 1'b0, 1'b0, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    wait (sent[1] > 400);
    @(posedge clk);
    check(used_words(1) == 5 + 50, $sformatf("channel 1 uses %0d words before the reset", used_words(1)));
    plain_enable = 0;
    @(posedge clk);
    channel_reset[1] <= 1'b1;
    void'(stream[1].pop_front());
    sent[1] = 0;
    repeat (3) @(posedge clk);
    channel_reset[1] <= 1'b0;
    plain_enable = 1;
    @(posedge clk);
    check(used_words(1) == 5, $sformatf("channel 1 uses %0d words after the reset", used_words(1)));

    // A new frame in the middle of a frame abandons the old one
    f = data_frame(6, 100, 1'b0, 1'b1, 1'b1, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    f.bits = f.bits[0:299];
    f.truncated = 1;
    send(f);
    f = data_frame(6, 10, 1'b1, 1'b1, 1'b1, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    check(used_words(6) == 3, $sformatf("channel 6 uses %0d words after the abort", used_words(6)));

    // Release the host: every queued frame arrives in commit order
    host_drain();
    check(used_words(2) == 0 && used_words(3) == 0 && used_words(1) == 0,
          "words not released after reading");
    $display("after drops and resets: %0d frames checked", frames_checked);

    // Host reset while a frame is read: that frame is lost, the next stays
    host_enable = 0;
    f = data_frame(0, 40, 1'b1, 1'b0, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    f = data_frame(7, 30, 1'b0, 1'b1, 1'b1, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    wait (frame_ready);
    @(posedge clk);
    begin
      bit completed;
      host_read_frame(completed, 3);
      check(!completed, "host reset frame completed");
    end
    host_reset <= 1'b1;
    repeat (4) @(posedge clk);
    host_reset <= 1'b0;
    void'(expected_host.pop_front());
    frames_lost++;
    @(posedge clk);
    check(frame_ready, "queued frame not offered after the host reset");
    host_drain();
    check(used_words(0) == 0 && used_words(7) == 0, "words not released after the host reset");

    // Host reads a long frame while the next one of its channel is written
    host_enable = 0;
    f = data_frame(5, 600, 1'b0, 1'b1, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    plain_gap = 0;
    f = data_frame(5, 500, 1'b1, 1'b0, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    wait (sent[5] > 100);
    host_drain();
    drain();
    host_drain();
    plain_gap = 2;
    check(read_write_clash > 0, "no host read was held by a write");

    // Back-end reset drops every stored frame and clears the counters
    host_enable = 0;
    f = data_frame(4, 12, 1'b1, 1'b1, 1'b0, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    soft_reset <= 1'b1;
    repeat (3) @(posedge clk);
    soft_reset <= 1'b0;
    refresh_expected();
    expected_host.delete();
    @(posedge clk);
    check(!frame_ready, "frame offered after the back-end reset");
    // Drop and PHR error counters are cleared by rst_n only
    check(frames_dropped[2] != 16'd0 && phr_errors[1] != 8'd0, "counters cleared by the back-end reset");

    // First frame after the reset, in the first cycle it can start
    f = data_frame(4, 9, 1'b0, 1'b0, 1'b1, 1'b0);
    f.expected_status = PHR_ACCEPTED;
    send(f);
    drain();
    host_drain();

    repeat (20) @(posedge clk);
    $display("frames checked %0d, lost to the host reset %0d, PHR reports %0d, reads held by a write %0d",
             frames_checked, frames_lost, phr_reports, read_write_clash);
    if (errors == 0 && frames_checked == 24 + 7 + 1 + 2 + 1) begin
      $display("PASS tb_frame");
    end else begin
      $fatal(1, "FAIL tb_frame: %0d errors, %0d frames checked", errors, frames_checked);
    end
    $finish;
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $fatal(1, "FAIL tb_frame: timeout");
  end

endmodule
