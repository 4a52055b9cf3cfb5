diff -ruN a/rtl/pcx_config.sv b/rtl/pcx_config.sv
--- a/rtl/pcx_config.sv
+++ b/rtl/pcx_config.sv
@@ -80,6 +80,19 @@
     .q   (update_ack)
   );
 
+  // Clamp busy times at four
+  // The PHY sequencer's bank turnaround takes four core cycles, so a smaller
+  // ring value would let two commands reach one bank too close together.
+  localparam logic [7:0] LEAST_BUSY = 8'd4;
+
+  logic [7:0] ring_read_busy;
+  logic [7:0] ring_write_busy;
+  logic [7:0] ring_refresh_busy;
+
+  assign ring_read_busy = (ring[279:272] < LEAST_BUSY) ? LEAST_BUSY : ring[279:272];
+  assign ring_write_busy = (ring[287:280] < LEAST_BUSY) ? LEAST_BUSY : ring[287:280];
+  assign ring_refresh_busy = (ring[295:288] < LEAST_BUSY) ? LEAST_BUSY : ring[295:288];
+
   // Applied settings
   logic applied_clk;
 
@@ -96,7 +109,7 @@
     if (rst) begin
       {clock_select, refresh_interval, refresh_busy, write_busy, read_busy, bank_mask, channel_mask} <= RING_DEFAULT;
     end else begin
-      {clock_select, refresh_interval, refresh_busy, write_busy, read_busy, bank_mask, channel_mask} <= ring;
+      {clock_select, refresh_interval, refresh_busy, write_busy, read_busy, bank_mask, channel_mask} <= {ring[308:296], ring_refresh_busy, ring_write_busy, ring_read_busy, ring[271:0]};
     end
   end
 
diff -ruN a/model/pcx_reference_pkg.sv b/model/pcx_reference_pkg.sv
--- a/model/pcx_reference_pkg.sv
+++ b/model/pcx_reference_pkg.sv
@@ -13,7 +13,7 @@
   localparam int PHY_SKID = 4;
   localparam int PHY_RESUME = 4;
   localparam int GRANT_WAIT = 8;
-  localparam int MIN_BUSY = 2;
+  localparam int MIN_BUSY = 4;
   localparam int RESTART_BUSY = 255;
   localparam int RESTART_QUIET = 250;
   localparam int SWITCH_LIMIT_CLK_B = 6;
diff -ruN a/tb/adour_pcx_tb.sv b/tb/adour_pcx_tb.sv
--- a/tb/adour_pcx_tb.sv
+++ b/tb/adour_pcx_tb.sv
@@ -14,6 +14,7 @@
   localparam int PICK_TO_LAUNCH = 2;
   localparam real SETTLE_NS = 17.9;
   localparam int SCAN_PULSES = 3;
+  localparam int TIMING_BITS = RING_BITS - RING_READ_BUSY;
 
   typedef enum int {TRAFFIC_OFF, TRAFFIC_DISTINCT, TRAFFIC_RANDOM} traffic_t;
 
@@ -792,6 +793,17 @@
     phase("ring read back as expected");
   endtask
 
+  // Shift in the busy times, the refresh interval and the clock select alone. The masks then take the ring bits
+  // that stood above them, so the caller drains before applying, as for a new mapping.
+  task automatic ring_load_timing(pcx_settings next);
+    ring_t old_bits;
+    ring_t expected = ring_mirror;
+    phase("ring load of the timing fields");
+    ring_shift_bits(TIMING_BITS, next.pack() >> RING_READ_BUSY, old_bits);
+    if (old_bits[TIMING_BITS-1:0] !== expected[TIMING_BITS-1:0])
+      fail($sformatf("ring read back %h, expected %h", old_bits[TIMING_BITS-1:0], expected[TIMING_BITS-1:0]));
+  endtask
+
   // Resets
 
   longint reset_asserted;
@@ -951,6 +963,61 @@
                      channel, bank, list[0].launched - refreshed, effective_busy(busy)));
   endtask
 
+  // Queue same-bank requests across the next refresh raise of their bank. The refresh takes the bank when the
+  // request before it allows, and the request after it follows exactly the refresh busy time later.
+  task automatic refresh_queue_check(int port, int channel, bit write, pcx_settings settings);
+    pcx_channel_model m = channels[channel];
+    pcx_request list [$];
+    longint start = edge_count;
+    longint refreshed;
+    longint earlier_edge = -1;
+    bit earlier_refresh = 0;
+    int bank;
+    int request_busy = effective_busy(write ? settings.write_busy : settings.read_busy);
+    int refresh_busy = effective_busy(settings.refresh_busy);
+    int met = 0;
+
+    // Wait for a refresh, then queue requests to the bank of the next one
+    while (last_refresh(channel) <= start) begin
+      cycles(1);
+      if (edge_count > start + 3 * settings.refresh_interval)
+        fail($sformatf("channel %0d gave no refresh at interval %0d", channel, settings.refresh_interval));
+    end
+    refreshed = last_refresh(channel);
+    bank = m.next_refresh_bank;
+    while (edge_count < refreshed + settings.refresh_interval - 40) cycles(1);
+    phase($sformatf("%0s queued on channel %0d bank %0d across its refresh, expecting %0d cycles apart and %0d after the refresh",
+                    write ? "writes" : "reads", channel, bank, request_busy, refresh_busy));
+    for (int i = 0; i < 16; i++) begin
+      pcx_request r = make_request(port, channel, bank, write, 15'(i * 131 + random_below(120)), random_next());
+      list.push_back(r);
+      push(port, r);
+    end
+    wait_launched(list);
+
+    // Walk the bank's commands from the first request to the last
+    foreach (m.history_edge[i]) begin
+      longint now = m.history_edge[i];
+      bit refresh = m.history_refresh[i];
+      int low = earlier_refresh ? refresh_busy : request_busy;
+      int high = (refresh && !earlier_refresh) ? request_busy + 2 : low;
+      if (m.history_bank[i] != bank || now < list[0].launched || now > list[list.size() - 1].launched) continue;
+      if (earlier_edge >= 0 && (now - earlier_edge < low || now - earlier_edge > high))
+        fail($sformatf("channel %0d bank %0d %0s %0d cycles after the %0s before it, expected %0d to %0d",
+                       channel, bank, refresh ? "refresh" : kind(write), now - earlier_edge,
+                       earlier_refresh ? "refresh" : kind(write), low, high));
+      if (refresh) begin
+        met++;
+        phase($sformatf("refresh of channel %0d bank %0d came %0d cycles after the %0s before it",
+                        channel, bank, now - earlier_edge, kind(write)));
+      end
+      earlier_edge = now;
+      earlier_refresh = refresh;
+    end
+    if (met != 1)
+      fail($sformatf("channel %0d bank %0d met %0d refreshes inside its queue, expected one", channel, bank, met));
+  endtask
+
   function automatic pcx_settings random_settings(int read_busy, int write_busy, int refresh_busy,
                                                   int interval, bit slow);
     pcx_settings s = new();
@@ -1645,14 +1712,31 @@
     bank_spacing_check(1, 9, 4, 6, 1, first.write_busy);
     bank_spacing_check(2, 12, 0, 6, 0, first.read_busy);
 
-    phase("load again, reading back the first settings");
+    // Load each busy time from 0 to 5 once for every kind: the read at step + 1, the write at step + 2 and the
+    // refresh at step, modulo 6. Values below four must act as four.
+    for (int step = 0; step < 6; step++) begin
+      pcx_settings short_busy = random_settings((step + 1) % 6, (step + 2) % 6, step, 120, 0);
+      phase($sformatf("load read, write and refresh busy times of %0d, %0d and %0d",
+                      short_busy.read_busy, short_busy.write_busy, short_busy.refresh_busy));
+      random_traffic(50);
+      ring_load_timing(short_busy);
+      drain();
+      ring_apply();
+      fork
+        bank_spacing_check(1, 1 + step, 4 + step, 6, 0, short_busy.read_busy);
+        bank_spacing_check(2, 7 + step, 10 - step, 6, 1, short_busy.write_busy);
+        refresh_queue_check(3, (13 + step) % CHANNELS, step % 2, short_busy);
+      join
+    end
+
+    phase("load again, reading back the last short busy times");
     random_traffic(50);
     ring_load(second);
     drain();
     ring_apply();
     applied_edge = edge_count;
 
-    phase("busy times below two and refresh stopped");
+    phase("busy times below four and refresh stopped");
     random_traffic(50);
     cycles(600);
     drain();
