diff --git a/tb/slu_tb.sv b/tb/slu_tb.sv
index e26de68..86f1f34 100644
--- a/tb/slu_tb.sv
+++ b/tb/slu_tb.sv
@@ -1,8 +1,11 @@
 // Stream load unit testbench
 
+`include "slu_tb_probe_pkg.sv"
+
 module slu_tb;
 
   import slu_tb_pkg::*;
+`include "slu_tb_parity.svh"
 
   // Clocks, resets and scan
 
@@ -899,6 +902,7 @@ module slu_tb;
     progress($sformatf("kernel stalls under colliding reads: %0d of %0d read cycles (%0.2f%%)", stalls, offered,
                        100.0 * real'(stalls) / real'(offered)));
     sweep(0);
+    parity_workload();
     check_registers();
   endtask
 
diff --git a/tb/slu_tb_bind.sv b/tb/slu_tb_bind.sv
new file mode 100644
index 0000000..d06122e
--- /dev/null
+++ b/tb/slu_tb_bind.sv
@@ -0,0 +1,98 @@
+// Lane probes and bank checks
+
+module slu_tb_lane_probe (
+  input logic       clk,
+  input logic [1:0] dist_valid,
+  input logic       fill_done
+);
+
+  import slu_tb_pkg::core_cycle;
+  import slu_tb_probe_pkg::*;
+
+  int lane = -1;
+
+  // Take the lane's number from its instance name, since the lane has no parameter for it
+  initial begin
+    string path;
+    string digit;
+    path = $sformatf("%m");
+    for (int k = 0; k + 6 < path.len(); k++)
+      if (path.substr(k, k + 5) == "u_lane") begin
+        digit = path.substr(k + 6, k + 6);
+        if (digit >= "0" && digit <= "3")
+          lane = digit.atoi();
+      end
+    if (lane >= 0)
+      lane_probes++;
+  end
+
+  // Count the words on the port and the fill_done pulses
+  always @(posedge clk) begin
+    if (lane >= 0) begin
+      if (dist_valid[0] === 1'b1) begin
+        if (lane_first_word[lane] < 0)
+          lane_first_word[lane] = longint'(core_cycle);
+        lane_last_word[lane] = longint'(core_cycle);
+        lane_words[lane] += (dist_valid[1] === 1'b1) ? 2 : 1;
+      end
+      if (fill_done === 1'b1) begin
+        lane_done_count[lane]++;
+        lane_last_done[lane] = longint'(core_cycle);
+      end
+    end
+  end
+
+endmodule
+
+module slu_tb_credit_check #(
+  parameter int STAGE_DEPTH = 31
+) (
+  input logic       clk,
+  input logic       reset_n,
+  input logic [4:0] credit_q,
+  input logic       place_hit,
+  input logic       write
+);
+
+  import slu_tb_probe_pkg::*;
+
+  bit reset_seen = 1'b0;
+  int reset_low = 0;
+
+  initial credit_checks++;
+
+  // Arm the check once the bank's reset has been low for 8 edges, as the lane assertions do
+  always @(posedge clk) begin
+    reset_low <= (reset_n === 1'b0) ? reset_low + 1 : 0;
+    if (reset_low >= 8)
+      reset_seen <= 1'b1;
+    if (reset_seen && reset_n === 1'b1 && int'(credit_q) > credit_peak)
+      credit_peak = int'(credit_q);
+  end
+
+  // Check the step that would pass the credit limit
+  // At STAGE_DEPTH 31 the five-bit count would wrap to 0 on that step, and the bank would then read as empty.
+  credit_step_within_depth: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
+    !((int'(credit_q) == STAGE_DEPTH) && place_hit && !write))
+    else slu_tb_pkg::fail($sformatf("%m: credit count at STAGE_DEPTH %0d, a word placed and no write", STAGE_DEPTH));
+
+endmodule
+
+// Bind both into every lane
+// The sign-off bench may not reach inside the design, so this file is not included from the bench. The make targets
+// of the late change give it to the simulator after the bench's own files.
+bind slu_lane slu_tb_lane_probe u_lane_probe (
+  .clk        (clk_core),
+  .dist_valid (dist_valid),
+  .fill_done  (fill_done)
+);
+
+bind slu_lane_bank slu_tb_credit_check #(
+  .STAGE_DEPTH (STAGE_DEPTH)
+) u_credit_check (
+  .clk       (clk),
+  .reset_n   (reset_n),
+  .credit_q  (credit_q),
+  .place_hit (place_hit),
+  .write     (write)
+);
diff --git a/tb/slu_tb_parity.svh b/tb/slu_tb_parity.svh
new file mode 100644
index 0000000..151142b
--- /dev/null
+++ b/tb/slu_tb_parity.svh
@@ -0,0 +1,136 @@
+// Fills against kernel reads of one record parity
+
+  import slu_tb_probe_pkg::*;
+
+  // Point every lane's reads at one macro in each bank, through a record of the given parity
+  task automatic kernel_parity(bit parity);
+    for (int l = 0; l < 4; l++) begin
+      int power;
+      power = round_up_power(model.lane_length[l][model.kernel_half[l]]);
+      kernel_shape[l] = 0;
+      kernel_pattern_record[l] = (power == 1) ? 4 * parity : parity;
+      kernel_pattern_word[l] = 0;
+    end
+    kernel_all(KERNEL_PATTERN);
+  endtask
+
+  task automatic wait_fill_done(int limit);
+    int waited;
+    waited = 0;
+    while (lane_done_count[0] == 0 || lane_done_count[1] == 0 || lane_done_count[2] == 0 ||
+           lane_done_count[3] == 0) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > limit)
+        abort_run($sformatf("fill_done seen %0d %0d %0d %0d times after %0d cycles", lane_done_count[0],
+                            lane_done_count[1], lane_done_count[2], lane_done_count[3], limit));
+    end
+  endtask
+
+  function automatic longint last_fill_done();
+    longint done;
+    done = 0;
+    for (int l = 0; l < 4; l++)
+      if (lane_last_done[l] > done)
+        done = lane_last_done[l];
+    return done;
+  endfunction
+
+  // Full half of 3-word records, with reads of odd records until 28 cycles after the first beat, then of even ones
+  task automatic parity_fill_pass();
+    descriptor d;
+    int waited;
+    longint done;
+    memory_setting(20, 20, 0, 100, 100);
+    clear_kernel_counters();
+    clear_lane_counts();
+    kernel_parity(1);
+    d = strided(random_line(), 40'd24, 3, 1024, fill_half());
+    send(d);
+    waited = 0;
+    while (d.r_beats == 0) begin
+      cycles(1);
+      waited++;
+      if (waited > 5000)
+        abort_run("no beat of the 3-word records after 5000 cycles");
+    end
+    cycles(28);
+    kernel_parity(0);
+    wait_fetched(d, 10000);
+    progress($sformatf("3-word records: %0d beats in %0d cycles", d.r_beats, d.last_r_cycle - d.first_r_cycle + 1));
+    if (lane_probes != 4) begin
+      progress("no lane probes bound, so the lane ports are not measured");
+      kernel_stop();
+      swap_lanes(4'hF, 10000);
+      sweep(0);
+      return;
+    end
+    wait_fill_done(5000);
+    kernel_stop();
+
+    // Report each lane's rate at its port and the stream's time to the last fill_done
+    for (int l = 0; l < 4; l++) begin
+      longint span;
+      int expected;
+      real rate;
+      expected = 3 * ((d.count - l + 3) / 4);
+      span = lane_last_word[l] - lane_first_word[l] + 1;
+      if (lane_words[l] != expected)
+        fail($sformatf("lane %0d took %0d words at its port, %0d expected", l, lane_words[l], expected));
+      rate = real'(lane_words[l]) / real'(span);
+      progress($sformatf("lane %0d: %0d words in %0d cycles at its port, %0.4f words per cycle, %0d stall cycles",
+                         l, lane_words[l], span, rate, kernel_stalled[l]));
+      $display("FIGURE parity_fill_words_per_cycle_lane%0d %0.4f", l, rate);
+
+      // Hold every lane to two words per cycle
+      // The bound leaves one cycle for a lane whose words span one cycle more at its port, as lane 2's do here.
+      if (rate < 1.99)
+        fail($sformatf("lane %0d filled at %0.4f words per cycle at its port, below two", l, rate));
+    end
+    done = last_fill_done();
+    progress($sformatf("3-word records: last fill_done %0d cycles after the first beat", done - d.first_r_cycle));
+    $display("FIGURE parity_fill_first_beat_to_fill_done %0d", done - d.first_r_cycle);
+    swap_lanes(4'hF, 10000);
+    sweep(0);
+  endtask
+
+  // Full half with reads of even records until the last beat, and the swap asked for then
+  // With reads_on set the kernel goes on reading until every lane has swapped.
+  task automatic parity_swap_pass(int length, bit reads_on);
+    descriptor d;
+    longint finish;
+    string name;
+    memory_setting(20, 20, 0, 100, 100);
+    clear_lane_counts();
+    kernel_parity(0);
+    d = strided(random_line(), 40'(8 * length), length, 4096 / round_up_power(length), fill_half());
+    send(d);
+    wait_fetched(d, 10000);
+    if (!reads_on)
+      kernel_all(KERNEL_IDLE);
+    swap_lanes(4'hF, 10000);
+    kernel_stop();
+    finish = 0;
+    for (int l = 0; l < 4; l++)
+      if (swap_cycle[l] > finish)
+        finish = swap_cycle[l];
+    name = $sformatf("%0d_word%s", length, reads_on ? "_reads_on" : "");
+    progress($sformatf("%0d-word records%s: last swap %0d cycles after the last of %0d beats", length,
+                       reads_on ? ", reads until the swap" : "", finish - d.last_r_cycle, d.r_beats));
+    if (lane_probes == 4)
+      progress($sformatf("%0d-word records%s: last fill_done %0d cycles after the last beat", length,
+                         reads_on ? ", reads until the swap" : "", last_fill_done() - d.last_r_cycle));
+    $display("FIGURE parity_swap_after_last_beat_%s %0d", name, finish - d.last_r_cycle);
+    sweep(0);
+  endtask
+
+  task automatic parity_workload();
+    progress("fills against reads of one record parity");
+    credit_peak = 0;
+    parity_fill_pass();
+    parity_swap_pass(2, 0);
+    parity_swap_pass(8, 0);
+    parity_swap_pass(8, 1);
+    progress($sformatf("lane probes in %0d lanes, credit checks in %0d banks", lane_probes, credit_checks));
+    progress($sformatf("highest credit count %0d at STAGE_DEPTH %0d", credit_peak, stage_depth));
+  endtask
diff --git a/tb/slu_tb_probe_pkg.sv b/tb/slu_tb_probe_pkg.sv
new file mode 100644
index 0000000..20a5073
--- /dev/null
+++ b/tb/slu_tb_probe_pkg.sv
@@ -0,0 +1,27 @@
+// Counts of the lane probes and bank checks
+
+package slu_tb_probe_pkg;
+
+  // Words taken at each lane's port, and its fill_done pulses
+  longint lane_words[4];
+  longint lane_first_word[4];
+  longint lane_last_word[4];
+  int lane_done_count[4];
+  longint lane_last_done[4];
+
+  // Probes and checks bound into the lanes, and the highest credit count that the checks saw
+  int lane_probes = 0;
+  int credit_checks = 0;
+  int credit_peak = 0;
+
+  function automatic void clear_lane_counts();
+    for (int l = 0; l < 4; l++) begin
+      lane_words[l] = 0;
+      lane_first_word[l] = -1;
+      lane_last_word[l] = -1;
+      lane_done_count[l] = 0;
+      lane_last_done[l] = -1;
+    end
+  endfunction
+
+endpackage
