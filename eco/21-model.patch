diff --git a/tb/slu_tb_pkg.sv b/tb/slu_tb_pkg.sv
index 7b994fe..de76eea 100644
--- a/tb/slu_tb_pkg.sv
+++ b/tb/slu_tb_pkg.sv
@@ -677,6 +677,169 @@ package slu_tb_pkg;
     endfunction
   endclass
 
+  // Bank collision rule of the ECO revision
+
+  // Staging depth of the lanes, which the depth runs set
+  int stage_depth = 31;
+
+  // Words of one fill that reach an empty lane: bank, macro and the cycle in which each reaches its bank's input
+  // register, counted so that the first staging head is pending in cycle 0
+  class fill_group;
+    int bank[$];
+    bit macro[$];
+    int arrival[$];
+
+    function void add(int word_bank, bit word_macro, int word_arrival);
+      bank.push_back(word_bank);
+      macro.push_back(word_macro);
+      arrival.push_back(word_arrival);
+    endfunction
+  endclass
+
+  typedef class lane_grant;
+
+  class collision_rule;
+    int refusal_limit = 4;
+    int claim_margin = 2;
+
+    // Claim of the head pending in a grant cycle, from the bank's credit count and the refusals before it
+    function bit claims(int credit, int refused_running);
+      return credit >= stage_depth - claim_margin || refused_running >= refusal_limit;
+    endfunction
+
+    // Smallest credit count at which the head claims without refusals
+    function int claim_credit();
+      return stage_depth - claim_margin;
+    endfunction
+
+    // Losing read phases of a repeating read pattern, over every phase at which a fill group can arrive
+    // reads[k] holds the macro that the read of phase k needs in each bank. A lost read is served by its retry in
+    // the next cycle, in which no other read is granted.
+    function void group_losses(bit [3:0] reads[$], fill_group words, ref bit lose[$], output int most);
+      int period;
+      period = reads.size();
+      lose.delete();
+      most = 0;
+      for (int k = 0; k < period; k++)
+        lose.push_back(0);
+      for (int start = 0; start < period; start++) begin
+        lane_grant lane;
+        int phase;
+        int losses;
+        bit lost;
+        lane = new(this);
+        foreach (words.bank[n])
+          lane.bank[words.bank[n]].stage(words.macro[n], words.arrival[n]);
+        phase = start;
+        losses = 0;
+        lost = 0;
+        for (int cycle = 0; cycle < 8 * period + 64 && lane.busy(); cycle++) begin
+          if (lost) begin
+            lost = lane.grant(cycle, 0, 4'b0000);
+          end else begin
+            lost = lane.grant(cycle, 1, reads[phase % period]);
+            if (lost) begin
+              lose[phase % period] = 1;
+              losses++;
+            end
+            phase++;
+          end
+        end
+        if (lane.busy())
+          fail($sformatf("model: a fill group arriving at read phase %0d is never written", start));
+        if (losses > most)
+          most = losses;
+      end
+    endfunction
+  endclass
+
+  // One bank's staging and grant, cycle by cycle
+  class bank_grant;
+    collision_rule rule;
+    bit macro[$];
+    int arrival[$];
+    int refused;
+    bit retry;
+    bit retry_macro;
+
+    function new(collision_rule rule);
+      this.rule = rule;
+      refused = 0;
+      retry = 0;
+    endfunction
+
+    function void stage(bit word_macro, int cycle);
+      macro.push_back(word_macro);
+      arrival.push_back(cycle);
+    endfunction
+
+    // Words in the input register, the staging slots and the head
+    function int credit(int cycle);
+      int count;
+      count = 0;
+      foreach (arrival[n])
+        if (arrival[n] <= cycle)
+          count++;
+      return count;
+    endfunction
+
+    // Grant one cycle to the read granted in it, if any, and return 1 when that read loses here
+    // A retry always wins its macro. A read wins unless the head claims, and a read that loses retries next cycle.
+    function bit grant(int cycle, bit read_valid, bit read_macro);
+      bit claim;
+      bit lose;
+      lose = 0;
+      if (macro.size() == 0 || arrival[0] >= cycle) begin
+        refused = 0;
+        retry = 0;
+        return 0;
+      end
+      claim = rule.claims(credit(cycle), refused);
+      if (retry && retry_macro == macro[0]) begin
+        refused++;
+      end else if (!retry && read_valid && read_macro == macro[0] && !claim) begin
+        refused++;
+      end else begin
+        lose = !retry && read_valid && read_macro == macro[0];
+        void'(macro.pop_front());
+        void'(arrival.pop_front());
+        refused = 0;
+      end
+      retry = lose;
+      retry_macro = read_macro;
+      return lose;
+    endfunction
+  endclass
+
+  // The four banks of a lane, which share the kernel's reads
+  class lane_grant;
+    bank_grant bank[4];
+
+    function new(collision_rule rule);
+      for (int b = 0; b < 4; b++)
+        bank[b] = new(rule);
+    endfunction
+
+    function bit busy();
+      for (int b = 0; b < 4; b++)
+        if (bank[b].macro.size() > 0)
+          return 1;
+      return 0;
+    endfunction
+
+    // Return 1 when the read granted in the cycle loses at any bank
+    function bit grant(int cycle, bit read_valid, bit [3:0] read_macro);
+      bit lose;
+      lose = 0;
+      for (int b = 0; b < 4; b++)
+        if (bank[b].grant(cycle, read_valid, read_macro[b]))
+          lose = 1;
+      return lose;
+    endfunction
+  endclass
+
+  collision_rule collision = new();
+
   // One APB transfer and its outcome
 
   class apb_request;
@@ -739,6 +902,15 @@ package slu_tb_pkg;
   bit stall_logging = 0;
   longint stall_log[4][$];
 
+  // Run pattern of the kernel agent, counted in accepted reads
+  // A run of kernel_pattern_on pattern reads is followed by kernel_pattern_off reads of the other record and word.
+  // Without off reads the pattern read repeats.
+  int kernel_pattern_on[4] = '{1, 1, 1, 1};
+  int kernel_pattern_off[4] = '{0, 0, 0, 0};
+  int kernel_other_record[4] = '{0, 0, 0, 0};
+  int kernel_other_word[4] = '{0, 0, 0, 0};
+  int stall_phase_log[4][$];
+
   function automatic int unsigned plan_entry(bit shape, bit [9:0] record, bit [5:0] word);
     return {15'd0, shape, record, word};
   endfunction
