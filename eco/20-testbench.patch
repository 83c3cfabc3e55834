diff --git a/tb/slu_tb.sv b/tb/slu_tb.sv
index aebfa16..e26de68 100644
--- a/tb/slu_tb.sv
+++ b/tb/slu_tb.sv
@@ -699,6 +699,7 @@ module slu_tb;
       kernel_accepted[l] = 0;
       kernel_stalled[l] = 0;
       stall_log[l].delete();
+      stall_phase_log[l].delete();
     end
   endfunction
 
@@ -1167,6 +1168,196 @@ module slu_tb;
                        banks));
   endtask
 
+  // Read that needs the other macro of every bank
+  function automatic bit other_read(int power, int shape, int record, int word, output int other_record,
+                                    output int other_word);
+    int records[3];
+    int words[3];
+    records = '{record ^ 1, record, record ^ 4};
+    words = '{word, word ^ 1, word};
+    for (int k = 0; k < 3; k++) begin
+      bit differs;
+      differs = 1;
+      for (int b = 0; b < 4; b++)
+        if (read_macro(power, shape, records[k], words[k], b) == read_macro(power, shape, record, word, b))
+          differs = 0;
+      if (differs) begin
+        other_record = records[k];
+        other_word = words[k];
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Read in runs: on reads of one record and word, then one read of the other macro in every bank
+  task automatic kernel_runs(int shape, int record, int word, int on);
+    for (int l = 0; l < 4; l++) begin
+      int power;
+      int other_record;
+      int other_word;
+      power = round_up_power(model.lane_length[l][model.kernel_half[l]]);
+      if (!other_read(power, shape, record, word, other_record, other_word))
+        fail($sformatf("lane %0d: no read of shape %0d needs the other macro of every bank", l, shape));
+      kernel_shape[l] = shape;
+      kernel_pattern_record[l] = record;
+      kernel_pattern_word[l] = word;
+      kernel_other_record[l] = other_record;
+      kernel_other_word[l] = other_word;
+      kernel_pattern_on[l] = on;
+      kernel_pattern_off[l] = 1;
+    end
+    clear_kernel_counters();
+    stall_logging = 1;
+    kernel_all(KERNEL_PATTERN);
+  endtask
+
+  task automatic kernel_runs_stop();
+    kernel_stop();
+    stall_logging = 0;
+    for (int l = 0; l < 4; l++) begin
+      kernel_pattern_on[l] = 1;
+      kernel_pattern_off[l] = 0;
+      kernel_shape[l] = 2;
+    end
+  endtask
+
+  // Records a line apart, one at a time into each lane, against reads in runs on one macro of each bank
+  // The model gives, for each record, the read phases that may lose to its words over every phase at which they can
+  // arrive. Beats are 49 cycles apart, so the records of the four lanes meet the pattern at every phase.
+  task automatic run_pass(int length, int shape, int record, int word, int on);
+    descriptor d;
+    int gap;
+    int stalls;
+    int outside;
+    int exposed;
+    string banks;
+    gap = 49;
+    memory_setting(16, 16, 0, 100, 100);
+    memory_gap = gap;
+    kernel_runs(shape, record, word, on);
+    d = strided(random_line(), 40'd64, length, 32, fill_half());
+    send(d);
+    wait_fetched(d, 5000);
+    cycles(gap);
+    memory_gap = 0;
+
+    // Compare the stalls at each record with the model
+    stalls = 0;
+    outside = 0;
+    exposed = 0;
+    banks = "";
+    for (int l = 0; l < 4; l++) begin
+      int power;
+      int fill_power;
+      bit [3:0] reads[$];
+      int in_windows;
+      power = round_up_power(model.lane_length[l][model.kernel_half[l]]);
+      fill_power = round_up_power(length);
+      for (int k = 0; k <= on; k++) begin
+        bit [3:0] macros;
+        for (int b = 0; b < 4; b++)
+          macros[b] = read_macro(power, shape, (k < on) ? record : kernel_other_record[l],
+                                 (k < on) ? word : kernel_other_word[l], b);
+        reads.push_back(macros);
+      end
+      in_windows = 0;
+      for (int r = 0; r < 8; r++) begin
+        fill_group words;
+        bit lose[$];
+        int most;
+        longint beat;
+        int seen;
+        string phases;
+
+        // Words leave the lane FIFO two a cycle, and the placement pipeline is the same for all
+        words = new();
+        for (int w = 0; w < length; w++)
+          words.add((w + r) % 4, (fill_power == 1) ? r[2] : r[0], w / 2 - 1);
+        collision.group_losses(reads, words, lose, most);
+        if (most > 0)
+          exposed++;
+        phases = "";
+        foreach (lose[k])
+          if (lose[k])
+            phases = {phases, $sformatf(" %0d", k + 1)};
+        beat = d.r_cycle[4 * r + l];
+        seen = 0;
+        for (int k = 0; k < stall_log[l].size(); k++)
+          if (stall_log[l][k] >= beat && stall_log[l][k] < beat + gap) begin
+            seen++;
+            if (!lose[stall_phase_log[l][k]])
+              fail($sformatf("lane %0d record %0d: read %0d of a run of %0d lost, where %s", l, r,
+                             stall_phase_log[l][k] + 1, on,
+                             (phases == "") ? "no read may lose" : {"only reads", phases, " may lose"}));
+          end
+        if (seen > most)
+          fail($sformatf("lane %0d record %0d: %0d stall cycles, at most %0d expected", l, r, seen, most));
+        in_windows += seen;
+        banks = {banks, $sformatf(" %0d", seen)};
+      end
+      stalls += in_windows;
+      outside += stall_log[l].size() - in_windows;
+    end
+    kernel_runs_stop();
+    if (outside != 0)
+      fail($sformatf("%0d stall cycles away from any write", outside));
+    if (exposed > 0 && stalls == 0)
+      fail($sformatf("no read lost in runs of %0d, although the rule lets %0d records win", on, exposed));
+    progress($sformatf("%0d-word records, runs of %0d, shape %0d: stall cycles per lane and record:%s", length, on,
+                       shape, banks));
+  endtask
+
+  // Dense fill of a full half against reads in runs of four on one macro of every bank
+  // No write is refused more than four cycles running here, so a read can lose only to a head that claims within
+  // two words of full. Such a bank holds two words for one macro next to each other, and a retry then meets the
+  // claim of the head behind.
+  task automatic near_full_pass(int length);
+    descriptor d;
+    real rate;
+    longint first_stall;
+    int stalls;
+    int close_pairs;
+    memory_setting(20, 20, 0, 100, 100);
+    kernel_runs(0, 0, 0, 4);
+    d = strided(random_line(), 40'(8 * length), length, 4096 / round_up_power(length), fill_half());
+    send(d);
+    wait_fetched(d, 10000);
+    cycles(40);
+    rate = real'(d.r_beats) / real'(d.last_r_cycle - d.first_r_cycle + 1);
+
+    // Count the stalls, and a loss two cycles after a loss, which is a retry meeting the next claim
+    first_stall = -1;
+    stalls = 0;
+    close_pairs = 0;
+    for (int l = 0; l < 4; l++)
+      for (int k = 0; k < stall_log[l].size(); k++) begin
+        stalls++;
+        if (first_stall < 0 || stall_log[l][k] < first_stall)
+          first_stall = stall_log[l][k];
+        if (k + 1 < stall_log[l].size() && stall_log[l][k + 1] == stall_log[l][k] + 2)
+          close_pairs++;
+      end
+    kernel_runs_stop();
+    progress($sformatf("%0d-word records: %0.4f beats per cycle, %0d stall cycles, %0d of them two cycles after a loss",
+                       length, rate, stalls, close_pairs));
+    if (stalls > 0)
+      progress($sformatf("%0d-word records: first stall %0d cycles after the first beat", length,
+                         first_stall - d.first_r_cycle));
+    if (rate < 0.99)
+      fail($sformatf("%0d-word records filled at %0.4f beats per cycle against reads in runs of four", length, rate));
+    if (stalls == 0)
+      fail($sformatf("%0d-word records: no read lost, although the staging filled", length));
+    else if (first_stall - d.first_r_cycle < collision.claim_credit())
+      fail($sformatf("%0d-word records: a read lost %0d cycles after the first beat, before a bank held %0d words",
+                     length, first_stall - d.first_r_cycle, collision.claim_credit()));
+    if (close_pairs == 0)
+      fail($sformatf("%0d-word records: no loss came two cycles after a loss, as when a retry meets the next claim",
+                     length));
+    swap_lanes(4'hF, 10000);
+    sweep(0);
+  endtask
+
   task automatic test_kernel();
     descriptor d;
     longint stalls;
@@ -1223,6 +1414,26 @@ module slu_tb;
     swap_lanes(4'hF, 10000);
     sweep(1);
     sweep(0);
+
+    // Lone writes win no collision with reads that meet them at most four cycles running
+    progress("one-word records against reads in runs of four");
+    run_pass(1, 0, 0, 0, 4);
+    run_pass(1, 1, 0, 0, 4);
+
+    // A write refused four cycles running wins the fifth
+    progress("one-word records against reads in runs of five");
+    run_pass(1, 0, 0, 0, 5);
+    run_pass(1, 1, 0, 0, 5);
+
+    // Two words for one macro in each bank, which at depth 4 is within two words of full
+    progress("8-word records against reads in runs of four");
+    run_pass(8, 0, 0, 0, 4);
+    run_pass(8, 1, 0, 0, 4);
+
+    // Staging within two words of full, and a retry meeting the next head's claim
+    progress("full-rate fills against reads in runs of four");
+    near_full_pass(8);
+    near_full_pass(64);
   endtask
 
   // Swaps
diff --git a/tb/slu_tb_depth.sv b/tb/slu_tb_depth.sv
index 22e8aa1..292686e 100644
--- a/tb/slu_tb_depth.sv
+++ b/tb/slu_tb_depth.sv
@@ -8,4 +8,7 @@ module slu_tb_depth;
   defparam slu_tb.dut.u_lane2.STAGE_DEPTH = `SLU_STAGE_DEPTH;
   defparam slu_tb.dut.u_lane3.STAGE_DEPTH = `SLU_STAGE_DEPTH;
 
+  // Tell the collision checks the same depth
+  initial slu_tb_pkg::stage_depth = `SLU_STAGE_DEPTH;
+
 endmodule
diff --git a/tb/slu_tb_kernel.sv b/tb/slu_tb_kernel.sv
index e19987c..fe36e17 100644
--- a/tb/slu_tb_kernel.sv
+++ b/tb/slu_tb_kernel.sv
@@ -63,6 +63,13 @@ module slu_tb_kernel (
     req_word <= 6'(rng.next());
   endtask
 
+  // Place of an accepted read in the run pattern
+  function automatic int pattern_phase(longint accepted);
+    int period;
+    period = kernel_pattern_on[lane] + kernel_pattern_off[lane];
+    return int'(accepted % longint'(period));
+  endfunction
+
   task automatic drive_next();
     int unsigned entry;
     case (kernel_mode[lane])
@@ -86,8 +93,13 @@ module slu_tb_kernel (
       KERNEL_PATTERN: begin
         req_valid <= 1;
         req_shape <= kernel_shape[lane][0];
-        req_record <= 10'(kernel_pattern_record[lane]);
-        req_word <= 6'(kernel_pattern_word[lane]);
+        if (pattern_phase(kernel_accepted[lane]) < kernel_pattern_on[lane]) begin
+          req_record <= 10'(kernel_pattern_record[lane]);
+          req_word <= 6'(kernel_pattern_word[lane]);
+        end else begin
+          req_record <= 10'(kernel_other_record[lane]);
+          req_word <= 6'(kernel_other_word[lane]);
+        end
       end
       default: drive_idle();
     endcase
@@ -161,8 +173,10 @@ module slu_tb_kernel (
           kernel_accepted[lane]++;
         end else begin
           kernel_stalled[lane]++;
-          if (stall_logging)
+          if (stall_logging) begin
             stall_log[lane].push_back(longint'(core_cycle));
+            stall_phase_log[lane].push_back(pattern_phase(kernel_accepted[lane] - 1));
+          end
         end
       end
     end
