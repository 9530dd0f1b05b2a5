diff --git a/rtl/frame_control.sv b/rtl/frame_control.sv
index 28b5a26..6cbf6bc 100644
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -302,6 +302,32 @@ module frame_control
   assign outcome_event = event_valid && event_kind == EVENT_OUTCOME;
   assign expiry_event  = event_valid && event_kind == EVENT_EXPIRY;
 
+  // ==================================================================
+  // Back-end reset memory
+  // ==================================================================
+
+  // A channel in PHR or PSDU while the back-end reset is high keeps it
+  // until its next symbol or expiry, so that a pulse between two symbols
+  // still ends the frame. An SFD is refused on the bit alone.
+  logic [CHANNELS-1:0] reset_pending;
+  logic                reset_held;
+
+  always_ff @(posedge clk_a or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_pending <= '0;
+    end else begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (backend_reset && channel_data_mode[c]) begin
+          reset_pending[c] <= 1'b1;
+        end else if ((symbol_event || expiry_event) && event_channel == 3'(c)) begin
+          reset_pending[c] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign reset_held = backend_reset || reset_pending[event_channel];
+
   // ==================================================================
   // Event channel, read
   // ==================================================================
@@ -707,7 +733,9 @@ module frame_control
 
     // No bit goes to a back end in reset. The frame in progress, or the
     // one whose SFD was just found, is refused and counted as dropped.
-    if (backend_reset && !now_reset) begin
+    // A frame that was in progress during a reset pulse ends at its
+    // channel's next symbol or expiry, however short the pulse.
+    if (reset_held && !now_reset) begin
       if (symbol_event && (in_frame || (now_state == STATE_SYNC && (sfd_uncoded || sfd_coded)))) begin
         refuse = 1'b1;
       end
diff --git a/rtl/oneonta_core.sv b/rtl/oneonta_core.sv
index 8d0cd9b..19cec2c 100644
--- a/rtl/oneonta_core.sv
+++ b/rtl/oneonta_core.sv
@@ -51,6 +51,7 @@ module oneonta_core
   logic                                intake_reset;
   logic                                host_reset;
   logic                                backend_reset;
+  logic                                host_send_reset;
   logic [CHANNELS-1:0]                 channel_reset;
   logic                                bist_start;
   logic                                monitor_clear;
@@ -242,6 +243,10 @@ module oneonta_core
   // Clocks and resets
   // ==================================================================
 
+  // The host bus side is held in the back-end reset too, since the
+  // frame it is sending leaves the store with that reset.
+  assign host_send_reset = host_reset | backend_reset;
+
   clock_reset u_clock_reset (
     .core_clk     (core_clk),
     .fe_clk_in    (fe_clk),
@@ -249,7 +254,7 @@ module oneonta_core
     .rst_n_in     (rst_n),
     .test_mode    (test_mode),
     .intake_reset (intake_reset),
-    .host_reset   (host_reset),
+    .host_reset   (host_send_reset),
     .clk_group_a  (clk_group_a),
     .clk_group_b  (clk_group_b),
     .fe_clk       (fe_capture_clk),
@@ -622,7 +627,7 @@ module oneonta_core
   host_interface u_host_interface (
     .clk            (clk_group_a),
     .rst_n          (core_rst_n),
-    .soft_reset     (host_reset),
+    .soft_reset     (host_send_reset),
     .host_div       (host_div),
     .host_rst_n     (host_rst_n),
     .frame_ready    (frame_ready),
