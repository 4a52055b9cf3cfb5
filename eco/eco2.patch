diff -ruN a/rtl/adour_pcx.sv b/rtl/adour_pcx.sv
--- a/rtl/adour_pcx.sv
+++ b/rtl/adour_pcx.sv
@@ -246,6 +246,7 @@
       .clk               (clk_core),
       .rst               (rst),
       .scan_en           (scan_en),
+      .scan_mode         (scan_mode),
       .deliver_valid     (deliver_valid[c]),
       .deliver_entry     (deliver_entry[c]),
       .read_busy         (read_busy),
diff -ruN a/rtl/pcx_channel.sv b/rtl/pcx_channel.sv
--- a/rtl/pcx_channel.sv
+++ b/rtl/pcx_channel.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        scan_mode,
   input  logic        deliver_valid,
   input  logic [45:0] deliver_entry,
   input  logic [7:0]  read_busy,
@@ -55,6 +56,7 @@
     .clk               (clk),
     .rst               (rst),
     .scan_en           (scan_en),
+    .scan_mode         (scan_mode),
     .arrival_valid     (deliver_valid),
     .arrival_slot      (write_slot),
     .arrival_bank      (deliver_entry[23:20]),
@@ -104,8 +106,10 @@
   end
 
   // check slot use
+  // Scan shift and capture load every register with tester data, so the
+  // checks hold in functional mode only.
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !scan_mode) begin
       assert (!(deliver_valid && read_enable && write_slot == pick_slot));
       assert (!(deliver_valid && free_q == '0));
     end
diff -ruN a/rtl/pcx_reset_sync.sv b/rtl/pcx_reset_sync.sv
--- a/rtl/pcx_reset_sync.sv
+++ b/rtl/pcx_reset_sync.sv
@@ -17,7 +17,44 @@
     held <= meta;
   end
 
+  // Hold the reset from the exit of scan mode until the flops have taken it
+  // A tester leaves scan mode with the reset port low and the clock stopped,
+  // so the flops still hold what they took at the last test clock pulse,
+  // while the port was high. A set-reset latch of two gates is set by the
+  // low port while scan_mode is high and cleared once the flops' output is
+  // high. In functional mode nothing sets it, so the reset still rises and
+  // falls on clock edges only. Kit cells name the latch's gates, so that the
+  // netlists and the layout share them.
+  logic scan_mode_n;
+  logic held_n;
+  logic exit_hold;
+  logic exit_hold_n;
+
+  assign scan_mode_n = ~scan_mode;
+  assign held_n = ~held;
+
+  OAI21x1_ASAP7_75t_R u_exit_set (
+    .A1 (scan_mode_n),
+    .A2 (reset_n_in),
+    .B  (exit_hold_n),
+    .Y  (exit_hold)
+  );
+
+  NAND2x1_ASAP7_75t_R u_exit_clear (
+    .A (held_n),
+    .B (exit_hold),
+    .Y (exit_hold_n)
+  );
+
+  // Check that the latch changes only with the flops' output high
+  // The timing constraints cut the latch on this ground.
+  always_ff @(posedge clk) begin
+    if (!scan_mode && !$past(scan_mode)) begin
+      assert (exit_hold == $past(exit_hold) || held);
+    end
+  end
+
   // Bypass in scan mode so the tester controls the reset directly
-  assign reset = scan_mode ? ~reset_n_in : held;
+  assign reset = scan_mode ? ~reset_n_in : (held | exit_hold);
 
 endmodule
diff -ruN a/rtl/pcx_scheduler.sv b/rtl/pcx_scheduler.sv
--- a/rtl/pcx_scheduler.sv
+++ b/rtl/pcx_scheduler.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        scan_mode,
   input  logic        arrival_valid,
   input  logic [4:0]  arrival_slot,
   input  logic [3:0]  arrival_bank,
@@ -132,8 +133,10 @@
   end
 
   // check overflow bound
+  // Scan shift and capture load every register with tester data, so the
+  // check holds in functional mode only.
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !scan_mode) begin
       assert (!(push && overflow_full));
     end
   end
diff -ruN a/tb/adour_pcx_tb.sv b/tb/adour_pcx_tb.sv
--- a/tb/adour_pcx_tb.sv
+++ b/tb/adour_pcx_tb.sv
@@ -241,6 +241,39 @@
   // Core edge that loads the last update, where a test has fixed it
   longint known_load_edge = -1;
 
+  // Scan sessions and the exit from test mode
+  bit tester_drives = 0;
+  bit exit_guard = 0;
+  realtime scan_mode_fell = -1;
+  int scan_exits = 0;
+  wire [15:0] command_valid;
+
+  for (genvar c = 0; c < CHANNELS; c++) begin : g_command_valid
+    assign command_valid[c] = phy_cmd[c][0];
+  end
+
+  // Watch the ports between edges from a core reset asserted in test mode
+  // The reset reaches host ready and command valid without a clock edge, and
+  // the edge checks alone would miss a rise while the clock is stopped. A
+  // rise is confirmed 1 ps later, because zero-delay gates can pass a glitch
+  // of one delta cycle.
+  always @(host_ready or command_valid) begin
+    if (exit_guard && !finished && (host_ready !== '0 || command_valid !== '0)) begin
+      realtime rose;
+      string moment;
+      rose = $realtime;
+      moment = (scan_mode !== 1'b0) ? "with scan_mode still high" :
+               $sformatf("%0.3f ns after scan_mode fell", rose - scan_mode_fell);
+      #0.001;
+      if (exit_guard && host_ready !== '0)
+        fail($sformatf("host ready %b rose at %0.3f ns, %s, inside the core reset asserted in test mode",
+                       host_ready, rose, moment));
+      if (exit_guard && command_valid !== '0)
+        fail($sformatf("command valid %b rose at %0.3f ns, %s, inside the core reset asserted in test mode",
+                       command_valid, rose, moment));
+    end
+  end
+
   // PHY ready, as launched at each edge; bit k was launched k + 2 edges before the edge being checked
   logic [7:0] phy_history [CHANNELS];
   int phy_hold [CHANNELS];
@@ -440,6 +473,9 @@
     pcx_request found;
     string message;
 
+    // Skip the edges of a scan session, whose inputs the tester drives
+    if (tester_drives) return;
+
     // Take the transfers of this edge
     for (int p = 0; p < PORTS; p++) begin
       if (presented[p] != null && ready_seen[p]) begin
@@ -482,6 +518,9 @@
         fail($sformatf("host%0d_ready is low with nothing outstanding from the port", p));
     end
 
+    // End the watch between edges with the core reset
+    if (exit_guard && now_edge >= reset_to) exit_guard = 0;
+
     // Check commands
     older = (now_edge <= unsettled_until) ? previous : applied;
     for (int c = 0; c < CHANNELS; c++) begin
@@ -1952,6 +1991,13 @@
       wait_restart();
     end
     scan_clock_held = 0;
+
+    phase("scan session with shift and capture under traffic, then the exit from test mode");
+    random_traffic(90);
+    phy_drop_percent = 1;
+    cycles(100 + random_below(200));
+    scan_session_exit(20 + random_below(41), 2 + random_below(3));
+    scan_exit_resume();
   endtask
 
   // Raise scan_mode some time after the core edge that loads a select of clk_b, then leave test mode
@@ -2033,6 +2079,124 @@
     @(posedge clk_ring);
   endtask
 
+  // Drive host and PHY inputs at random, as a tester does at each falling edge
+  function automatic void tester_inputs();
+    host_valid = 8'(random_next());
+    for (int p = 0; p < PORTS; p++) host_data[p] = random_word();
+    phy_ready = 16'(random_next());
+  endfunction
+
+  // Run a scan session with the given shift count, one capture pulse and a few more shifts, then leave test mode
+  task automatic scan_session_exit(int shifts, int tail);
+    int pulses = shifts + 1 + tail;
+    real lead = 8.0 + 0.001 * random_below(4001);
+    real gap = 2.0 + 0.001 * random_below(18001);
+    real hold = 45.0 + 0.001 * random_below(40001);
+    pcx_settings defaults = new();
+    realtime first_rise;
+
+    // Raise scan_mode with clk_scan low, so that the first pulse comes 2.5 ns after scan_en rises
+    scan_exits++;
+    scan_clock_held = 1;
+    @(sampled);
+    first_rise = 2.0 + PERIOD_SCAN * $ceil(($realtime + 1.0 + lead + 2.5 - 2.0) / PERIOD_SCAN);
+    #(first_rise - 2.5 - lead - $realtime);
+    scan_mode = 1;
+    phase($sformatf("scan session %0d: scan_mode raised, %0d shift pulses, one capture and %0d more shifts",
+                    scan_exits, shifts, tail));
+
+    // Shift, capture and shift with random inputs
+    #(lead);
+    tester_drives = 1;
+    scan_en = 1;
+    tester_inputs();
+    scan_clock_held = 0;
+    for (int k = 0; k < pulses; k++) begin
+      @(posedge clk_scan);
+      @(negedge clk_scan);
+      tester_inputs();
+      scan_en = (k + 1 != shifts);
+      if (k + 1 == pulses) scan_clock_held = 1;
+    end
+    phase($sformatf("scan session %0d: %0d clk_scan pulses given, clk_scan stopped low", scan_exits, pulses));
+
+    // Assert both resets with clk_scan low, and offer a request on every port
+    #(PERIOD_SCAN / 2);
+    scan_en = 0;
+    ring_rst_n = 0;
+    scan_exit_reset();
+
+    // Leave test mode, then hold the core reset
+    #(gap);
+    scan_mode = 0;
+    scan_mode_fell = $realtime;
+    settle_from = $realtime + SETTLE_NS;
+    settle_tail = 3;
+    phase($sformatf("scan_mode lowered %0.3f ns after the resets, core_rst_n held %0.3f ns more", gap, hold));
+    #(hold);
+    ring_rst_n = 1;
+    ring_mirror = defaults.pack();
+    core_reset_release();
+  endtask
+
+  // Assert the core reset in test mode. Everything not issued is dropped at once, because no edge passes before
+  // scan_mode falls.
+  task automatic scan_exit_reset();
+    core_reset_now();
+    settle_from = -1;
+    reset_from = reset_asserted + 1;
+    discard_edge = -1;
+    for (int c = 0; c < CHANNELS; c++) begin
+      channels[c].discard();
+      phy_hold[c] = 0;
+      phy_ready[c] = 1'b1;
+    end
+    applied = new();
+    previous = applied;
+    unsettled_until = -1;
+    known_load_edge = -1;
+    for (int p = 0; p < PORTS; p++) begin
+      port_pending[p] = 0;
+      ready_seen[p] = 0;
+      if (port_queue[p].size() == 0) push(p, random_request(p, random_below(CHANNELS)));
+      port_queue[p][0].gap = 0;
+      presented[p] = port_queue[p][0];
+      host_valid[p] = 1'b1;
+      host_data[p] = presented[p].word;
+    end
+    tester_drives = 0;
+    exit_guard = 1;
+
+    // Check the ports just after the reset port falls
+    #(SAMPLE_DELAY);
+    if (host_ready !== '0) fail($sformatf("host ready %b after core_rst_n fell in test mode", host_ready));
+    if (command_valid !== '0) fail($sformatf("command valid %b after core_rst_n fell in test mode", command_valid));
+    phase("both resets asserted in test mode, every port offering a request");
+  endtask
+
+  // Check the first transfer after the exit, then run traffic through the restart and drain
+  task automatic scan_exit_resume();
+    longint released = reset_to;
+    cycles(30);
+    if (first_transfer_after_reset != ready_rise_edge + 1)
+      fail($sformatf("first transfer after the exit from test mode at edge %0d, expected %0d",
+                     first_transfer_after_reset, ready_rise_edge + 1));
+    cycles(320);
+    drain();
+    phase($sformatf("traffic resumed after the exit, %0d commands since the core reset ended at edge %0d",
+                    channels_issued_since(released), released));
+  endtask
+
+  function automatic int channels_issued_since(longint from_edge);
+    int count = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      pcx_channel_model m = channels[c];
+      foreach (m.history_edge[i])
+        if (m.history_edge[i] > from_edge && !m.history_refresh[i]) count++;
+    end
+    return count;
+  endfunction
+
   // Pulse the update, then the core reset just after the select may have loaded
   task automatic reset_after_select_load();
     realtime sampled_at;
@@ -2154,6 +2318,32 @@
     repeat (9) @(posedge clk_ring);
     cycles(300);
     bank_spacing_check(5, 6, 3, 4, 0, defaults.read_busy);
+
+    phase("apply the programmed settings before the scan sessions");
+    ring_apply();
+    for (int session = 0; session < 4; session++) begin
+      int shifts = (session == 0) ? 3 : (session == 1) ? 60 : 4 + random_below(57);
+      phase("traffic on every port before a scan session");
+      random_traffic(90);
+      phy_drop_percent = 1;
+      cycles(100 + random_below(200));
+
+      // Start the first session short and from a drained block, so that a
+      // design whose slot checks run in scan mode still reaches the exit.
+      // Shift with requests in flight loads every window entry on each
+      // pulse, and such a design stops within a few pulses.
+      if (session == 0) drain();
+      scan_session_exit(shifts, (session == 0) ? 2 : 2 + random_below(3));
+      scan_exit_resume();
+      if (session > 0) continue;
+
+      // Check that both resets return the settings and the ring to their defaults
+      phase("default timings after the exit from test mode");
+      bank_spacing_check(6, 11, 5, 6, 0, defaults.read_busy);
+      phase("apply the ring, which the ring reset returned to its defaults");
+      ring_apply();
+      bank_spacing_check(7, 3, 14, 6, 0, defaults.read_busy);
+    end
   endtask
 
   task automatic test_random();
