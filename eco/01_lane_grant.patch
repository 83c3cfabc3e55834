--- a/rtl/lane/slu_lane_bank.sv
+++ b/rtl/lane/slu_lane_bank.sv
@@ -32,6 +32,7 @@
   localparam int BUFFER_DEPTH = STAGE_DEPTH - 1;
   localparam logic [4:0] FULL_COUNT = 5'(BUFFER_DEPTH);
   localparam logic [5:0] READY_ROOM = 6'(STAGE_DEPTH - 1);
+  localparam logic [5:0] CLAIM_CREDIT = 6'(STAGE_DEPTH - 2);
 
   logic [1:0]             hit;
   logic                   place_hit;
@@ -62,17 +63,24 @@
   logic                   head_valid_next;
   logic                   head_macro_next;
   logic [4:0]             credit_q;
+  logic [4:0]             credit_next;
+  logic                   refused;
+  logic [1:0]             refusal_q;
+  logic [1:0]             refusal_next;
   logic                   next_write;
-  logic [1:0]             advance;
   logic [1:0]             front;
   logic [2:0]             input_slot;
   logic [2:0]             place_slot;
-  logic                   from_front;
-  logic                   from_input;
-  logic                   from_place;
-  logic                   front_macro;
+  logic [1:0][1:0]        position;
+  logic [1:0]             candidate_valid;
+  logic [1:0]             candidate_macro;
+  logic [5:0]             grant_credit;
+  logic                   present_claim;
+  logic                   behind_claim;
   logic                   claim_valid_q;
   logic                   claim_macro_q;
+  logic                   behind_valid_q;
+  logic                   behind_macro_q;
   logic [1:0]             read_here;
   logic [1:0]             write_here;
   logic [1:0][7:0]        macro_address;
@@ -195,56 +203,106 @@
 
   // Admit a word next cycle only if it fits with the words on their way
   // Beside the credit, the placement register may bring a word, the port register one for this bank, and the port
-  // one that it took while ready was high. The word that the port took a cycle earlier is not counted, because the
-  // grant writes a valid head in at least one of any two cycles. Only a write that the claim makes sure is counted out.
+  // one that it took while ready was high. The word that the port took a cycle earlier is not counted, because
+  // within two words of full the head claims, and the grant then writes it in at least one of any two cycles.
+  // Beside this cycle's write, the claimed head's write is counted out. It is taken next cycle, or, when a retry
+  // holds it back, in the cycle after, when a read on its macro loses to its claim. Counting only the write of the
+  // next cycle lets reads that take the head's macro in every cycle hold ready low in a repeating pattern.
   assign ready = ({1'b0, credit_q} + 6'(place_hit) + 6'(port_word) + 6'(port_open))
-                 <= (READY_ROOM + 6'(write) + 6'(next_write));
+                 <= (READY_ROOM + 6'(write) + 6'(claim_valid));
 
   assign empty = (credit_q == 5'd0);
 
   // Count credit for the words staged and in flight from the placement register
+  always_comb begin
+    credit_next = credit_q;
+    if (place_hit & ~write) begin
+      credit_next = credit_q + 5'd1;
+    end else if (write & ~place_hit) begin
+      credit_next = credit_q - 5'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       credit_q <= '0;
-    end else if (place_hit & ~write) begin
-      credit_q <= credit_q + 5'd1;
-    end else if (write & ~place_hit) begin
-      credit_q <= credit_q - 5'd1;
+    end else begin
+      credit_q <= credit_next;
+    end
+  end
+
+  // Count the cycles running in which a read or a retry took the pending head's macro
+  assign refused = head_valid_q & ~write;
+  assign refusal_next = ~refused ? 2'd0 : ((refusal_q == 2'd3) ? 2'd3 : refusal_q + 2'd1);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      refusal_q <= '0;
+    end else begin
+      refusal_q <= refusal_next;
     end
   end
 
-  // Predict the head two cycles ahead for the claim
-  // The claimed head of the next cycle is written then unless a retry takes its macro. The read granted in that
-  // cycle never targets it, because that read would have lost.
-  assign next_write = claim_valid_q & ~(retry_next & (read_macro == claim_macro_q));
-  assign advance = 2'(write) + 2'(next_write);
+  // Find the present head of two cycles ahead, and the entry behind it for a write in the next cycle
   assign front = 2'(head_valid_q) + 2'(!buffer_empty_q) + 2'(count_q > 5'd1);
   assign input_slot = {1'b0, front};
   assign place_slot = input_slot + 3'(input_valid_q);
-  assign from_front = (advance < front);
-  assign from_input = ~from_front & input_valid_q & ({1'b0, advance} == input_slot);
-  assign from_place = ~from_front & place_hit & ({1'b0, advance} == place_slot);
+  assign position[0] = 2'(write);
+  assign position[1] = 2'(write) + 2'd1;
 
-  always_comb begin
-    case (advance)
-      2'd0: front_macro = head_macro;
-      2'd1: front_macro = buffer_head[MACRO_BIT];
-      default: front_macro = buffer_second_macro;
-    endcase
+  for (genvar candidate = 0; candidate < 2; candidate++) begin : g_candidate
+    logic from_front;
+    logic from_input;
+    logic from_place;
+    logic front_macro;
+
+    assign from_front = (position[candidate] < front);
+    assign from_input = ~from_front & input_valid_q & ({1'b0, position[candidate]} == input_slot);
+    assign from_place = ~from_front & place_hit & ({1'b0, position[candidate]} == place_slot);
+
+    always_comb begin
+      case (position[candidate])
+        2'd0: front_macro = head_macro;
+        2'd1: front_macro = buffer_head[MACRO_BIT];
+        default: front_macro = buffer_second_macro;
+      endcase
+    end
+
+    assign candidate_valid[candidate] = from_front | from_input | from_place;
+    assign candidate_macro[candidate] = from_front ? front_macro
+                                                   : (from_input ? input_entry_q[MACRO_BIT] : place_entry[MACRO_BIT]);
   end
 
+  // Claim within two words of full, on the credit of the grant cycle, or after four refusals running
+  // The port register's word is in the input register by the grant cycle. The entry behind the present head is
+  // the head only after a write, which takes one word out and clears the refusals.
+  assign grant_credit = {1'b0, credit_next} + 6'(port_word);
+  assign present_claim = candidate_valid[0] & ((grant_credit >= CLAIM_CREDIT) | (refusal_next == 2'd3));
+  assign behind_claim = candidate_valid[1] & (grant_credit > CLAIM_CREDIT);
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       claim_valid_q <= 1'b0;
       claim_macro_q <= 1'b0;
+      behind_valid_q <= 1'b0;
+      behind_macro_q <= 1'b0;
     end else begin
-      claim_valid_q <= from_front | from_input | from_place;
-      claim_macro_q <= from_front ? front_macro : (from_input ? input_entry_q[MACRO_BIT] : place_entry[MACRO_BIT]);
+      claim_valid_q <= present_claim;
+      claim_macro_q <= candidate_macro[0];
+      behind_valid_q <= behind_claim;
+      behind_macro_q <= candidate_macro[1];
     end
   end
 
-  assign claim_valid = claim_valid_q;
-  assign claim_macro = claim_macro_q;
+  // Pick the claim by this cycle's write
+  // The select comes from the registered read command, so the claim reaches the loss flops after a round trip
+  // through the grant.
+  assign claim_valid = write ? behind_valid_q : claim_valid_q;
+  assign claim_macro = write ? behind_macro_q : claim_macro_q;
+
+  // Expect the claimed head's write next cycle unless a retry takes its macro
+  // The read granted in that cycle never targets it, because that read would have lost.
+  assign next_write = claim_valid & ~(retry_next & (read_macro == claim_macro));
 
   // Drive the two macros
   assign read_here[0] = read_valid & ~read_macro;
@@ -287,20 +345,27 @@
 
   // Check the staging rules
   retry_meets_write: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
-    !(read_valid && read_retry && head_valid_q && (read_macro == head_macro)));
+    !(read_valid && read_retry && write && (read_macro == head_macro)));
+
+  read_meets_write: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
+    !((read_here[0] && write_here[0]) || (read_here[1] && write_here[1])));
 
   two_words_in_cycle: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
     !(hit[0] && hit[1]));
 
-  claim_matches_head: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
-    (claim_valid_q == head_valid_next) && (!head_valid_next || (claim_macro_q == head_macro_next)));
+  claim_matches_rule: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
+    (claim_valid == (head_valid_next && ((credit_next >= 5'(STAGE_DEPTH - 2)) || (refused && (refusal_q == 2'd3)))))
+    && (!claim_valid || (claim_macro == head_macro_next)));
 
-  head_waits_once: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
-    !(head_valid_q && !write && $past(head_valid_q && !write)));
+  written_after_four_refusals: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
+    $past(refused && (refusal_q == 2'd3)) |-> write);
 
   sure_write_taken: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
     $past(next_write) |-> write);
 
+  credit_within_depth: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
+    credit_q <= 5'(STAGE_DEPTH));
+
   staging_overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
     !(buffer_push && !buffer_pop && (count_q == FULL_COUNT)));
 
