diff --git a/tb/slu_tb.sv b/tb/slu_tb.sv
--- a/tb/slu_tb.sv
+++ b/tb/slu_tb.sv
@@ -1190,8 +1190,15 @@
     return 0;
   endfunction
 
+  // Beat of the last word of a lane's first record, in a dense fill from word 0 of a line
+  function automatic int lane_beat(int l, int length);
+    return (l * length + length - 1) / 8;
+  endfunction
+
   // Read in runs: on reads of one record and word, then one read of the other macro in every bank
-  task automatic kernel_runs(int shape, int record, int word, int on);
+  // Given a record length, each lane starts at the beat of its first record, so that the lanes meet the runs at the
+  // same phase of their own records.
+  task automatic kernel_runs(int shape, int record, int word, int on, int length = 0);
     for (int l = 0; l < 4; l++) begin
       int power;
       int other_record;
@@ -1209,7 +1216,11 @@
     end
     clear_kernel_counters();
     stall_logging = 1;
-    kernel_all(KERNEL_PATTERN);
+    for (int l = 0; l < 4; l++) begin
+      kernel_mode[l] = KERNEL_PATTERN;
+      if (l < 3 && length > 0)
+        cycles(lane_beat(l + 1, length) - lane_beat(l, length));
+    end
   endtask
 
   task automatic kernel_runs_stop();
@@ -1308,23 +1319,56 @@
                        shape, banks));
   endtask
 
+  // Compare the stall cycles of the given lanes with lane 0's, counted from the beat of each lane's first record
+  // The lanes are alike, and in a dense fill at one beat per cycle they see the same words and reads a few cycles
+  // apart, so any difference is a fault. Only the window that the last lane has had since its first record is
+  // compared.
+  task automatic compare_lanes(descriptor d, int length, bit [3:1] lanes = 3'b111);
+    longint start[4];
+    longint window;
+    longint relative[4][$];
+    start[0] = d.r_cycle[lane_beat(0, length)];
+    for (int l = 1; l < 4; l++) begin
+      start[l] = d.r_cycle[lane_beat(l, length)];
+      if (start[l] - start[0] != lane_beat(l, length) - lane_beat(0, length))
+        fail($sformatf("%0d-word records: lane %0d started %0d cycles after lane 0, not %0d, so the lanes differ",
+                       length, l, start[l] - start[0], lane_beat(l, length) - lane_beat(0, length)));
+    end
+    window = longint'(core_cycle) - start[3];
+    for (int l = 0; l < 4; l++)
+      foreach (stall_log[l][k])
+        if (stall_log[l][k] - start[l] < window)
+          relative[l].push_back(stall_log[l][k] - start[l]);
+    for (int l = 1; l < 4; l++) if (lanes[l]) begin
+      int k;
+      k = 0;
+      while (k < relative[l].size() && k < relative[0].size() && relative[l][k] == relative[0][k])
+        k++;
+      if (k < relative[l].size() || k < relative[0].size())
+        fail($sformatf("%0d-word records: stall %0d of lane %0d came %0d cycles into its records, lane 0's %0d",
+                       length, k + 1, l, (k < relative[l].size()) ? relative[l][k] : -1,
+                       (k < relative[0].size()) ? relative[0][k] : -1));
+    end
+  endtask
+
   // Dense fill of a full half against reads in runs of four on one macro of every bank
   // No write is refused more than four cycles running here, so a read can lose only to a head that claims within
   // two words of full. Such a bank holds two words for one macro next to each other, and a retry then meets the
   // claim of the head behind.
-  task automatic near_full_pass(int length);
+  task automatic near_full_pass(int length, int shape = 0);
     descriptor d;
     real rate;
     longint first_stall;
     int stalls;
     int close_pairs;
     memory_setting(20, 20, 0, 100, 100);
-    kernel_runs(0, 0, 0, 4);
+    kernel_runs(shape, 0, 0, 4, length);
     d = strided(random_line(), 40'(8 * length), length, 4096 / round_up_power(length), fill_half());
     send(d);
     wait_fetched(d, 10000);
     cycles(40);
     rate = real'(d.r_beats) / real'(d.last_r_cycle - d.first_r_cycle + 1);
+    compare_lanes(d, length);
 
     // Count the stalls, and a loss two cycles after a loss, which is a retry meeting the next claim
     first_stall = -1;
@@ -1358,6 +1402,42 @@
     sweep(0);
   endtask
 
+  // Dense 3-word records against reads of record 1 in every cycle, switched to record 0 early in the fill
+  // The switch puts bank 0 of each lane into a loop in which heads claim at two words from full and a retry meets the
+  // next head's claim while the room sum is at its limit. Only lanes 0 and 3 receive their records in the same beat
+  // pattern, one beat apart, so only they are compared.
+  task automatic parity_switch_pass(int switch_at);
+    descriptor d;
+    real rate;
+    memory_setting(20, 20, 0, 100, 100);
+
+    // Read record 1 in one run longer than the fill
+    kernel_runs(0, 1, 0, 1 << 20, 3);
+    d = strided(random_line(), 40'd24, 3, 1024, fill_half());
+    send(d);
+
+    // Switch each lane's reads to record 0 at the same cycle of its own records
+    while (d.r_beats == 0)
+      cycles(1);
+    cycles(switch_at);
+    for (int l = 0; l < 4; l++) begin
+      kernel_pattern_record[l] = 0;
+      if (l < 3)
+        cycles(lane_beat(l + 1, 3) - lane_beat(l, 3));
+    end
+
+    wait_fetched(d, 10000);
+    cycles(40);
+    rate = real'(d.r_beats) / real'(d.last_r_cycle - d.first_r_cycle + 1);
+    compare_lanes(d, 3, 3'b100);
+    progress($sformatf("3-word records, reads switched after %0d cycles: %0.4f beats per cycle, stall cycles%s",
+                       switch_at, rate, $sformatf(" %0d %0d %0d %0d", stall_log[0].size(), stall_log[1].size(),
+                                                  stall_log[2].size(), stall_log[3].size())));
+    kernel_runs_stop();
+    swap_lanes(4'hF, 10000);
+    sweep(0);
+  endtask
+
   task automatic test_kernel();
     descriptor d;
     longint stalls;
@@ -1433,7 +1513,15 @@
     // Staging within two words of full, and a retry meeting the next head's claim
     progress("full-rate fills against reads in runs of four");
     near_full_pass(8);
+    near_full_pass(32);
     near_full_pass(64);
+
+    // Banks whose staged words change macro from one word to the next, so that the two candidates differ
+    near_full_pass(4, 1);
+
+    // Heads that claim, retries that refuse the next head, and dist_ready low
+    progress("3-word records against reads that switch record parity");
+    parity_switch_pass(60);
   endtask
 
   // Swaps
