--- a/model/irl_model_pkg.sv
+++ b/model/irl_model_pkg.sv
@@ -48,6 +48,7 @@
   localparam bit [11:0] REFILL_SHIFT = 12'h002;
   localparam bit [11:0] STATS_CLEAR = 12'h003;
   localparam bit [11:0] TIME = 12'h004;
+  localparam bit [11:0] VERDICT_CONTROL = 12'h005;
   localparam bit [11:0] CLASSIFIER_MATCH = 12'h010;
   localparam bit [11:0] CLASSIFIER_GROUP = 12'h018;
   localparam bit [11:0] CLASS_BUCKET = 12'h020;
@@ -62,7 +63,7 @@
   localparam bit [11:0] AGG_REFILL_SHIFT = 12'h002;
   localparam bit [11:0] AGG_BUCKET = 12'h010;
   localparam bit [11:0] AGG_LEVEL = 12'h018;
-  localparam bit [31:0] ID_VALUE = 32'h1C1D_0001;
+  localparam bit [31:0] ID_VALUE = 32'h1C1D_0002;
   localparam bit [3:0] BROADCAST = 4'd8;
   localparam bit [3:0] TOP = 4'd15;
 
@@ -309,6 +310,14 @@
     bit [31:0] verdict_count [8];
     bit [31:0] collisions [2];
 
+    // MONITOR MODE
+    bit monitor;
+    bit monitor_before;                  // mode up to the request's slot
+    int switch_low;
+    int switch_high;
+    int first_new;                       // verdict edges seen in the window
+    int last_old;
+
     // MBIST
     bit mbist_active;
     bit mbist_started;
@@ -352,6 +361,12 @@
       end
       collisions[0] = '0;
       collisions[1] = '0;
+      monitor = 0;
+      monitor_before = 0;
+      switch_low = -1;
+      switch_high = -1;
+      first_new = -1;
+      last_old = -1;
       refill.restart(0, 1);
       decay.restart(0, 0);
       time_slack = 0;
@@ -654,6 +669,46 @@
       verdict_count[reason]++;
     endfunction
 
+    // MONITOR MODE
+    // A VERDICT_CONTROL write acts at an edge between the request's slot and its response, which the
+    // bench cannot see. Verdicts up to the slot keep the old mode and those after the response take
+    // the new one. In between, the verdicts shown decide, and the pipe may change mode once.
+    function void monitor_write_begin(bit value, int edge_low);
+      monitor_before = monitor;
+      monitor = value;
+      switch_low = edge_low;
+      switch_high = OPEN;
+      first_new = -1;
+      last_old = -1;
+    endfunction
+
+    function void monitor_write_end(bit value, int edge_low, int edge_high);
+      if (switch_high != OPEN) monitor_write_begin(value, edge_low);
+      switch_low = edge_low;
+      switch_high = edge_high;
+      if (first_new >= 0 && first_new <= edge_low)
+        fail($sformatf("monitor %0d shown at verdict edge %0d, not after the request's slot at %0d",
+                       monitor, first_new, edge_low));
+      if (last_old > edge_high)
+        fail($sformatf("monitor %0d still shown at verdict edge %0d, after the response at %0d",
+                       monitor_before, last_old, edge_high));
+    endfunction
+
+    function bit verdict_allow(int verdict_edge, bit [2:0] reason, verdict_t seen);
+      if (reason == REASON_ALLOW) return 1;
+      if (verdict_edge > switch_high || monitor_before == monitor) return monitor;
+      if (verdict_edge <= switch_low) return monitor_before;
+      if (seen.valid && seen.allow == monitor) begin
+        if (first_new < 0) first_new = verdict_edge;
+        return monitor;
+      end
+      if (first_new >= 0)
+        fail($sformatf("monitor back to %0d at verdict edge %0d after %0d from edge %0d", monitor_before,
+                       verdict_edge, monitor, first_new));
+      last_old = verdict_edge;
+      return monitor_before;
+    endfunction
+
     // REGISTER ACCESS
     function int write_register(bit [11:0] offset, bit [31:0] data, int edge_low, int edge_high);
       bit changed;
@@ -672,6 +727,10 @@
         refill.change(edge_high + 1, refill_shift[4:0], 1);
         time_slack += edge_high - edge_low + 2;
       end
+      else if (offset == VERDICT_CONTROL) begin
+        changed = 0;
+        monitor_write_end(data[0], edge_low, edge_high);
+      end
       else if (offset == STATS_CLEAR) begin
         changed = 0;
         if (data[0]) begin
@@ -722,7 +781,7 @@
     endfunction
 
     function bit writable(bit [11:0] offset);
-      return offset <= STATS_CLEAR
+      return offset <= STATS_CLEAR || offset == VERDICT_CONTROL
           || (offset >= CLASSIFIER_MATCH && offset < CLASS_BUCKET + 8)
           || (offset >= SOURCE_PROFILE && offset < SOURCE_PROFILE + PROFILES)
           || (offset >= DESTINATION_PROFILE && offset < DESTINATION_PROFILE + PROFILES);
@@ -736,6 +795,7 @@
       if (offset == OFFENDER_THRESHOLD) low_value = threshold;
       else if (offset == DECAY_CONTROL) low_value = decay_control;
       else if (offset == REFILL_SHIFT) low_value = refill_shift;
+      else if (offset == VERDICT_CONTROL) low_value = monitor;
       else if (offset == TIME) begin
         low_value = refill.count(0, edge_low - 1) - time_slack;
         high_value = refill.count(0, edge_high + 1) + time_slack;
@@ -883,7 +943,7 @@
         if (d[p].valid) begin
           expected[p].valid = 1;
           expected[p].reason = reason[p];
-          expected[p].allow = reason[p] == REASON_ALLOW;
+          expected[p].allow = pipes[p].verdict_allow(count + LATENCY, reason[p], seen[p]);
           pipes[p].count_verdict(reason[p]);
         end
       end
@@ -915,6 +975,13 @@
     endfunction
 
     // REGISTER ACCESS
+    // Called before the request is sent, for a write whose edge the verdicts may show.
+    function void write_begin(bit [15:0] address, bit [31:0] data, int edge_low);
+      if (address[11:0] != VERDICT_CONTROL) return;
+      for (int p = 0; p < PIPES; p++)
+        if (address[15:12] == BROADCAST || address[15:12] == p) pipes[p].monitor_write_begin(data[0], edge_low);
+    endfunction
+
     function int write_register(bit [15:0] address, bit [31:0] data, int edge_low, int edge_high);
       bit [3:0] target;
       bit [11:0] offset;
--- a/tb/irl_tb_pkg.sv
+++ b/tb/irl_tb_pkg.sv
@@ -155,6 +155,10 @@
 
   // REGISTER CHECKS
   class irl_check;
+    static function void writing(bit [15:0] address, bit [31:0] data);
+      model.write_begin(address, data, core_count);
+    endfunction
+
     static function void written(bit [15:0] address, bit [31:0] data, int status, int low, int high);
       int expected;
       expected = model.write_register(address, data, low, high);
--- a/tb/irl_tb_tests.sv
+++ b/tb/irl_tb_tests.sv
@@ -52,6 +52,7 @@
       int count_request;
       int count_response;
       bit [31:0] unused;
+      irl_check::writing(address, data);
       transact(1, address, data, status, unused, count_request, count_response);
       irl_check::written(address, data, status, count_request, count_response);
     endtask
@@ -60,6 +61,7 @@
     task write_window(input bit [15:0] address, input bit [31:0] data, output int low, output int high);
       int status;
       bit [31:0] unused;
+      irl_check::writing(address, data);
       transact(1, address, data, status, unused, low, high);
       irl_check::written(address, data, status, low, high);
     endtask
@@ -676,6 +678,7 @@
       broadcast(REFILL_SHIFT, 32'd8);
       write(top_address(AGG_REFILL_SHIFT), 32'd2);
       quick_config();
+      for (int p = 1; p < PIPES; p += 2) write(partition_address(p, VERDICT_CONTROL), 32'h0000_0001);
       make_pool(pool);
       random_traffic(pool, 400, 80);
       write(top_address(SCRATCH), 32'hCAFE_0001);
@@ -736,6 +739,7 @@
       end
       for (int p = 0; p < PIPES; p++) begin
         check_read(partition_address(p, OFFENDER_THRESHOLD));
+        check_read(partition_address(p, VERDICT_CONTROL));
         check_read(partition_address(p, (p % 2) ? DECAY_CONTROL : REFILL_SHIFT));
         check_read(partition_address(p, CLASSIFIER_MATCH + 12'(p)));
         check_read(partition_address(p, CLASSIFIER_GROUP + 12'(7 - p)));
@@ -1050,7 +1054,7 @@
     task check_idcode();
       bit [127:0] out;
       scan_dr(32, '0, out);
-      if (out[31:0] != 32'h11C1_D001) report_error($sformatf("IDCODE %h", out[31:0]));
+      if (out[31:0] != 32'h21C1_D001) report_error($sformatf("IDCODE %h", out[31:0]));
     endtask
 
     // start through MBIST_CTRL and tell the model the edges it may start at
@@ -1195,11 +1199,12 @@
       if (fault_row >= 0) defective_word_flood();
       instruction(4'b0001);
       check_idcode();
-      end_run();
     endtask
 
     task test_mbist();
       run_mbist("");
+      monitor_trials();
+      end_run();
     endtask
 
     task test_mbist_fault();
@@ -1213,7 +1218,171 @@
         end_run();
       end
       else if (!defective_word(expected_failures(pattern))) end_run();
-      else run_mbist(pattern);
+      else begin
+        run_mbist(pattern);
+        end_run();
+      end
+    endtask
+
+    // MONITOR MODE
+    // Reason 4 comes from class 7, whose bucket never fills, and reason 5 from the empty aggregate
+    // bucket of class 6. Group 0 takes from both buckets, group 1 fails at the source, group 2 at the
+    // destination, and group 3 has no profile.
+    task monitor_config();
+      broadcast(OFFENDER_THRESHOLD, 32'd6);
+      broadcast(DECAY_CONTROL, 32'h0000_0105);
+      standard_classifier();
+      for (int c = 0; c < 8; c++) begin
+        broadcast(CLASS_BUCKET + 12'(c), (c == 7) ? bucket_value(0, 0) : bucket_value(2, 40));
+        write(top_address(AGG_BUCKET + 12'(c)), (c == 6) ? bucket_value(0, 0) : bucket_value(4, 60));
+      end
+      for (int c = 0; c < 8; c++) begin
+        broadcast(SOURCE_PROFILE + 12'(8 * c), profile_value(30, 300));
+        broadcast(DESTINATION_PROFILE + 12'(8 * c), profile_value(20, 400));
+        broadcast(SOURCE_PROFILE + 12'(8 * c + 1), profile_value(4095, 100));
+        broadcast(DESTINATION_PROFILE + 12'(8 * c + 1), profile_value(0, 100));
+        broadcast(SOURCE_PROFILE + 12'(8 * c + 2), profile_value(0, 100));
+        broadcast(DESTINATION_PROFILE + 12'(8 * c + 2), profile_value(4095, 100));
+      end
+    endtask
+
+    // Every pipe sends in every cycle, so that a profile write must take the port. One key in three
+    // is the pipe's hot key, which soon becomes an offender.
+    function void monitor_script(output group_t script [512]);
+      key_t pool [PIPES][16];
+      key_t hot [PIPES];
+      for (int p = 0; p < PIPES; p++) begin
+        bit [11:0] vrf;
+        vrf = random.next();
+        for (int k = 0; k < 16; k++) pool[p][k] = new_key(vrf, -1, -1);
+        hot[p] = new_key(vrf, -1, -1);
+      end
+      foreach (script[t])
+        for (int p = 0; p < PIPES; p++)
+          script[t][p] = key_descriptor(random.chance(33) ? hot[p] : pool[p][random.below(16)], random.below(8), any_icmp());
+    endfunction
+
+    task monitor_traffic(input group_t script [512], ref bit stop);
+      for (int t = 0; !stop; t++) send(script[t % 512]);
+    endtask
+
+    task read_monitor();
+      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_CONTROL));
+    endtask
+
+    // One pass from a core reset, which must have cleared the bit: the script with a profile port
+    // steal, an offender threshold write, and MBIST over the script again.
+    task monitor_pass(input bit monitor_value, input group_t script [512]);
+      int earlier [8];
+      int issued;
+      int stolen_at [PIPES];
+      int started;
+      bit stop;
+
+      sweep_reset();
+      read_monitor();
+      monitor_config();
+      if (monitor_value) broadcast(VERDICT_CONTROL, 32'hFFFF_FFFF);
+      read_monitor();
+      earlier = reason_seen;
+
+      // profile port steal
+      stop = 0;
+      fork
+        monitor_traffic(script, stop);
+        begin
+          idle(40);
+          steal_write(SOURCE, SOURCE_PROFILE, profile_value(30, 300), issued, stolen_at);
+          idle(420);
+          stop = 1;
+        end
+      join
+      drain();
+
+      // Bit 0 of the threshold is clear, so in the monitor pass a write that reached the bit would
+      // clear it.
+      broadcast(OFFENDER_THRESHOLD, 32'd4);
+      read_monitor();
+
+      // MBIST over the script
+      stop = 0;
+      fork
+        monitor_traffic(script, stop);
+        begin
+          idle(100);
+          mbist_start();
+          started = update_count;
+          instruction(4'b1000);
+          mbist_wait(started);
+          idle(30);
+          stop = 1;
+        end
+      join
+      drain();
+
+      // statistics and levels
+      read_monitor();
+      for (int p = 0; p < PIPES; p++) begin
+        for (int k = 0; k < 8; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));
+        check_read(partition_address(p, SOURCE_COLLISIONS));
+        check_read(partition_address(p, DESTINATION_COLLISIONS));
+      end
+      for (int c = 0; c < 8; c++) begin
+        check_read(partition_address(c, CLASS_LEVEL + 12'(c)));
+        check_read(top_address(AGG_LEVEL + 12'(c)));
+      end
+      note($sformatf("monitor %0d pass, verdicts by reason: %0d %0d %0d %0d %0d %0d %0d %0d", monitor_value,
+                     reason_seen[0] - earlier[0], reason_seen[1] - earlier[1], reason_seen[2] - earlier[2],
+                     reason_seen[3] - earlier[3], reason_seen[4] - earlier[4], reason_seen[5] - earlier[5],
+                     reason_seen[6] - earlier[6], reason_seen[7] - earlier[7]));
+      for (int k = 0; k < 8; k++)
+        if (reason_seen[k] == earlier[k]) report_error($sformatf("bench: monitor %0d pass gave no verdict of reason %0d", monitor_value, k));
+    endtask
+
+    // Both modes on the same script, then set and clear in mid-traffic, on all pipes and on one.
+    task monitor_trials();
+      group_t script [512];
+      bit stop;
+      monitor_script(script);
+      monitor_pass(1, script);
+      monitor_pass(0, script);
+
+      // switches in mid-traffic
+      sweep_reset();
+      monitor_config();
+      stop = 0;
+      fork
+        monitor_traffic(script, stop);
+        begin
+          idle(100);
+          broadcast(VERDICT_CONTROL, 32'h0000_0001);
+          idle(100);
+          broadcast(VERDICT_CONTROL, 32'h0000_0000);
+          idle(100);
+          write(partition_address(3, VERDICT_CONTROL), 32'h0000_0001);
+          idle(100);
+          read_monitor();
+          write(partition_address(3, VERDICT_CONTROL), 32'h0000_0000);
+          write(partition_address(4, VERDICT_CONTROL), 32'h0000_0001);
+          idle(100);
+          stop = 1;
+        end
+      join
+      drain();
+
+      // The last threshold write to each pipe carries bit 0 opposite to its own bit.
+      broadcast(OFFENDER_THRESHOLD, 32'd7);
+      write(partition_address(4, OFFENDER_THRESHOLD), 32'd6);
+      read_monitor();
+      stop = 0;
+      fork
+        monitor_traffic(script, stop);
+        begin
+          idle(300);
+          stop = 1;
+        end
+      join
+      drain();
     endtask
 
     // DEFECTIVE SKETCH WORD
@@ -1636,7 +1805,8 @@
       start(6'h19, 25);
 
       // reset values
-      offsets = '{OFFENDER_THRESHOLD, DECAY_CONTROL, REFILL_SHIFT, TIME, SOURCE_COLLISIONS, DESTINATION_COLLISIONS};
+      offsets = '{OFFENDER_THRESHOLD, DECAY_CONTROL, REFILL_SHIFT, TIME, VERDICT_CONTROL, SOURCE_COLLISIONS,
+                  DESTINATION_COLLISIONS};
       for (int i = 0; i < 8; i++) begin
         offsets.push_back(CLASSIFIER_MATCH + 12'(i));
         offsets.push_back(CLASSIFIER_GROUP + 12'(i));
@@ -1659,7 +1829,8 @@
       // read and write with every bit set and cleared
       for (int p = 0; p < PIPES; p++) begin
         foreach (offsets[i])
-          if ((offsets[i] < TIME || (offsets[i] >= CLASSIFIER_MATCH && offsets[i] < CLASS_LEVEL))
+          if ((offsets[i] < TIME || offsets[i] == VERDICT_CONTROL
+               || (offsets[i] >= CLASSIFIER_MATCH && offsets[i] < CLASS_LEVEL))
               && (p == 0 || p == 6 || random.chance(20))) begin
             write(partition_address(p, offsets[i]), 32'hFFFF_FFFF);
             check_read(partition_address(p, offsets[i]));
@@ -1680,7 +1851,7 @@
       end
 
       // errors: unlisted offsets, wrong direction, empty targets, broadcast reads
-      unlisted = '{12'h005, 12'h00F, 12'h030, 12'h03F, 12'h04A, 12'h050, 12'h0FF, 12'h140, 12'h1FF, 12'h240, 12'h300, 12'hFFF};
+      unlisted = '{12'h006, 12'h00F, 12'h030, 12'h03F, 12'h04A, 12'h050, 12'h0FF, 12'h140, 12'h1FF, 12'h240, 12'h300, 12'hFFF};
       foreach (unlisted[i]) begin
         write(partition_address(random.below(8), unlisted[i]), 32'hFFFF_FFFF);
         check_read(partition_address(random.below(8), unlisted[i]));
@@ -1714,6 +1885,12 @@
       for (int p = 0; p < PIPES; p++) check_read(partition_address(p, OFFENDER_THRESHOLD));
       broadcast(CLASSIFIER_MATCH + 5, 32'h8421_8421);
       for (int p = 0; p < PIPES; p++) check_read(partition_address(p, CLASSIFIER_MATCH + 5));
+      broadcast(VERDICT_CONTROL, 32'hFFFF_FFFF);
+      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_CONTROL));
+      check_read({BROADCAST, VERDICT_CONTROL});
+
+      // the traffic below runs with monitor mode on the odd pipes
+      for (int p = 0; p < PIPES; p += 2) write(partition_address(p, VERDICT_CONTROL), 32'hFFFF_FFFE);
 
       // statistics from traffic
       broadcast(OFFENDER_THRESHOLD, 32'd4);
