// ------------------------------------------------------------------
// tb_frame_hold.sv    Stored frames held until the host takes them
// ------------------------------------------------------------------

module tb_frame_hold;
  import oneonta_pkg::*;

  // ================================================================
  // Clocks, reset and units
  // ================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] divider = '0;
  logic host_div;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    divider <= divider + 2'd1;
  end

  assign host_div = divider[1];

  logic                       reserve = 1'b0;
  logic [2:0]                 reserve_channel = '0;
  logic [9:0]                 reserve_words = '0;
  logic                       reserve_ok;
  logic                       write = 1'b0;
  logic [2:0]                 write_channel = '0;
  logic [31:0]                write_data = '0;
  logic                       write_ready;
  logic                       commit = 1'b0;
  logic [2:0]                 commit_channel = '0;
  logic [10:0]                commit_length = '0;
  logic                       commit_fcs_type = 1'b0;
  logic                       commit_fcs_good = 1'b0;
  logic                       commit_whitened = 1'b0;
  logic                       frame_ready;
  logic [2:0]                 frame_channel;
  logic [10:0]                frame_length;
  logic                       frame_fcs_type;
  logic                       frame_fcs_good;
  logic                       frame_whitened;
  logic                       frame_taken;
  logic                       read_request;
  logic                       read_valid;
  logic [31:0]                read_data;
  logic                       frame_done;
  logic [CHANNELS-1:0]        ram_enable;
  logic [CHANNELS-1:0]        ram_write;
  logic [CHANNELS-1:0][8:0]   ram_address;
  logic [CHANNELS-1:0][31:0]  ram_write_data;
  logic [CHANNELS-1:0][31:0]  ram_read_data;
  logic [7:0]                 host_data;
  logic                       host_valid;
  logic                       host_last;
  logic                       host_ready = 1'b0;

  frame_store u_store (
    .clk_a           (clk),
    .clk_b           (clk),
    .rst_n           (rst_n),
    .soft_reset      (1'b0),
    .channel_reset   ('0),
    .reserve         (reserve),
    .reserve_channel (reserve_channel),
    .reserve_words   (reserve_words),
    .reserve_ok      (reserve_ok),
    .write           (write),
    .write_channel   (write_channel),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .commit          (commit),
    .commit_channel  (commit_channel),
    .commit_length   (commit_length),
    .commit_fcs_type (commit_fcs_type),
    .commit_fcs_good (commit_fcs_good),
    .commit_whitened (commit_whitened),
    .abort           (1'b0),
    .abort_channel   (3'd0),
    .frame_ready     (frame_ready),
    .frame_channel   (frame_channel),
    .frame_length    (frame_length),
    .frame_fcs_type  (frame_fcs_type),
    .frame_fcs_good  (frame_fcs_good),
    .frame_whitened  (frame_whitened),
    .frame_taken     (frame_taken),
    .host_reset      (1'b0),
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

  host_interface u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (1'b0),
    .host_div       (host_div),
    .host_rst_n     (rst_n),
    .frame_ready    (frame_ready),
    .frame_channel  (frame_channel),
    .frame_length   (frame_length),
    .frame_fcs_type (frame_fcs_type),
    .frame_fcs_good (frame_fcs_good),
    .frame_whitened (frame_whitened),
    .frame_taken    (frame_taken),
    .read_request   (read_request),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .frame_done     (frame_done),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (host_ready)
  );

  // ================================================================
  // Frame buffers
  // ================================================================

  // Read data is captured at the macro, two cycles after the address
  logic [31:0] memory [CHANNELS][512];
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
  // Host bus
  // ================================================================

  logic [7:0] received [$];
  int         last_marks [$];

  always @(posedge host_div) begin
    if (rst_n && host_valid && host_ready) begin
      received.push_back(host_data);
      if (host_last) begin
        last_marks.push_back(received.size() - 1);
      end
    end
  end

  // ================================================================
  // Checks and frame writer
  // ================================================================

  int errors = 0;
  logic [7:0] expected [$];
  int         expected_lasts [$];
  int         serial = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Reserve, write and commit one frame as the back end would. Inputs
  // change at the falling edge, so reserve_ok is read before the rising one.
  task automatic store_frame(input int channel, input int length, input int words,
                             input logic fcs_type, output logic accepted);
    logic [7:0] octets [$];

    reserve         = 1'b1;
    reserve_channel = 3'(channel);
    reserve_words   = 10'(words);
    #1;
    accepted = reserve_ok;
    @(negedge clk);
    reserve = 1'b0;
    @(negedge clk);
    if (!accepted) begin
      return;
    end

    for (int i = 0; i < length; i++) begin
      octets.push_back(8'(serial * 37 + i * 11 + channel));
    end
    serial++;

    for (int w = 0; w < (length + 3) / 4; w++) begin
      logic [31:0] data;
      data = '0;
      for (int b = 0; b < 4; b++) begin
        if (4 * w + b < length) begin
          data[8 * b +: 8] = octets[4 * w + b];
        end
      end
      write         = 1'b1;
      write_channel = 3'(channel);
      write_data    = data;
      @(negedge clk);
      write = 1'b0;
      repeat (3) @(negedge clk);
    end

    commit          = 1'b1;
    commit_channel  = 3'(channel);
    commit_length   = 11'(length);
    commit_fcs_type = fcs_type;
    commit_fcs_good = 1'b1;
    commit_whitened = 1'b0;
    @(negedge clk);
    commit = 1'b0;

    expected.push_back({3'b000, 1'b1, fcs_type, 3'(channel)});
    expected.push_back(8'(length));
    expected.push_back(8'(length >> 8));
    foreach (octets[i]) begin
      expected.push_back(octets[i]);
    end
    expected_lasts.push_back(expected.size() - 1);
  endtask

  task automatic drain();
    @(posedge host_div);
    host_ready <= 1'b1;
    for (int t = 0; t < 20000 && received.size() < expected.size(); t++) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    @(posedge host_div);
    host_ready <= 1'b0;
    @(negedge clk);
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  logic accepted;
  int   delivered;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Descriptors with the host stalled
    // Every short frame fits the octet FIFO and output register whole, but
    // its descriptor must stay taken while the host has not read it.
    for (int length = 4; length <= 6; length++) begin
      delivered = received.size();
      for (int k = 0; k < 4; k++) begin
        store_frame(1, length, (length + 3) / 4, k % 2 == 0, accepted);
        check(accepted, $sformatf("%0d-octet frame %0d of channel 1 refused", length, k));
        repeat (200) @(negedge clk);
      end
      check(u_store.channel[1].u_channel.count == 3'd4,
            $sformatf("channel 1 holds %0d descriptors, expected 4",
                      u_store.channel[1].u_channel.count));
      store_frame(1, length, (length + 3) / 4, 1'b1, accepted);
      check(!accepted, $sformatf("fifth %0d-octet frame of channel 1 taken while four are held",
                                 length));
      check(received.size() == delivered, "octets moved while host_ready is low");

      drain();
      check(u_store.channel[1].u_channel.count == 3'd0, "descriptors left after the host read");
      check(u_store.free[1] == 10'd512, $sformatf("channel 1 has %0d free words after the host read",
                                                  u_store.free[1]));
    end

    // Words with the host stalled
    store_frame(2, 6, 2, 1'b0, accepted);
    check(accepted, "6-octet frame of channel 2 refused");
    repeat (200) @(negedge clk);
    check(u_store.free[2] == 10'd510, $sformatf("channel 2 has %0d free words, expected 510",
                                                u_store.free[2]));
    store_frame(2, 2044, 511, 1'b0, accepted);
    check(!accepted, "511-word frame of channel 2 taken while 2 of 512 words are held");
    drain();
    check(u_store.free[2] == 10'd512, "channel 2 words not returned after the host read");

    // Back-to-back frames with the host ready
    @(posedge host_div);
    host_ready <= 1'b1;
    @(negedge clk);
    for (int k = 0; k < 12; k++) begin
      store_frame(k % 3, 2 + (k * 5) % 9, (2 + (k * 5) % 9 + 3) / 4, k % 2 == 1, accepted);
      check(accepted, $sformatf("frame %0d refused with the host ready", k));
    end
    drain();

    // Everything sent, in order, with host_last on each final octet
    check(received.size() == expected.size(),
          $sformatf("host got %0d octets, expected %0d", received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      check(received[i] == expected[i], $sformatf("host octet %0d is %h, expected %h", i,
                                                  received[i], expected[i]));
    end
    check(last_marks.size() == expected_lasts.size(),
          $sformatf("%0d host_last marks, expected %0d", last_marks.size(), expected_lasts.size()));
    for (int i = 0; i < last_marks.size() && i < expected_lasts.size(); i++) begin
      check(last_marks[i] == expected_lasts[i], $sformatf("host_last %0d on octet %0d, expected %0d",
                                                          i, last_marks[i], expected_lasts[i]));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check(u_store.free[c] == 10'd512, $sformatf("channel %0d has %0d free words at the end", c,
                                                  u_store.free[c]));
    end

    $display("frames %0d, octets %0d", expected_lasts.size(), received.size());
    if (errors == 0) begin
      $display("PASS tb_frame_hold");
    end else begin
      $fatal(1, "FAIL tb_frame_hold: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (500000) @(posedge clk);
    $fatal(1, "FAIL tb_frame_hold: timeout");
  end

endmodule
