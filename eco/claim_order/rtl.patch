--- a/rtl/qlsc_bank_arbiter.sv
+++ b/rtl/qlsc_bank_arbiter.sv
@@ -25,26 +25,42 @@
 );
 
   logic       resv_valid;
+  logic       resv_designated;
   logic       resv_pipe;
   logic [1:0] resv_holder_pair;
   logic [7:0] resv_index;
+  logic [7:0] waiting;
   logic       prefer_pipe1;
   logic [1:0] request;
   logic [1:0] holder;
   logic [1:0] refused;
   logic [1:0] eligible;
   logic [1:0] claim;
-  logic [1:0] release_hit;
+  logic       held;
+  logic [2:0] holder_place;
+  logic [7:0] holder_at;
+  logic [7:0] after_holder;
+  logic [7:0] claimed;
+  logic [7:0] leaving;
+  logic [7:0] joining;
+  logic [7:0] candidates;
+  logic [7:0] chosen;
+  logic [2:0] chosen_place;
+  logic       chosen_claimed;
+  logic       release_hit;
+  logic       take;
+  logic       activate;
+  logic       word_pipe;
   logic       holder_wins;
   logic       ahb_eligible;
   logic       ahb_wins;
   logic       contest;
   logic       ahb_waited;
 
-  // Stop claims while the AHB side waits
-  // Once the AHB side has waited its eight cycles for this bank, no new reservation is taken
-  // on it. Only a holder that already has the bank can then delay the AHB side, for its one
-  // remaining attempt, and no chain of holders can form however many pairs use the bank.
+  // Stop activations while the AHB side waits
+  // Once the AHB side has waited its eight cycles for this bank, no reservation becomes active
+  // on it. Only a holder that is already active can then delay the AHB side, for its one
+  // remaining attempt. Claims still join the waiting list.
   assign ahb_waited = ahb_valid & ahb_urgent;
 
   // Classify the pipeline requests
@@ -55,8 +71,7 @@
     assign holder[p] = resv_valid & (resv_pipe == (p == 1)) & (resv_holder_pair == dreq_pair[p]);
     assign refused[p] = dreq_write[p] & ((resv_valid & ~holder[p] & (resv_index == dreq_addr[p][7:0])) | (lock_valid & (lock_addr == dreq_addr[p])));
     assign eligible[p] = request[p] & ~refused[p];
-    assign claim[p] = resv_claim[p] & (resv_addr[p][9:8] == BANK) & ~ahb_waited;
-    assign release_hit[p] = resv_release[p] & (resv_pipe == (p == 1)) & (resv_holder_pair == resv_pair[p]);
+    assign claim[p] = resv_claim[p] & (resv_addr[p][9:8] == BANK);
   end
 
   // Hold back an AHB write to a reserved word
@@ -96,27 +111,94 @@
     end
   end
 
-  // Take and release the reservation
+  // Place the pairs in the rotating order
+  // A pair's place is {pipeline, pair}. The holder registers keep the last holder's place
+  // after a release, so the order starts after it.
+  assign held = resv_valid | resv_designated;
+  assign holder_place = {resv_pipe, resv_holder_pair};
+
+  for (genvar k = 0; k < 8; k++) begin : place
+    assign holder_at[k] = holder_place == 3'(k);
+    assign after_holder[k] = 3'(k) > holder_place;
+    assign claimed[k] = claim[k / 4] & (resv_pair[k / 4] == 2'(k % 4));
+    assign leaving[k] = resv_release[k / 4] & (resv_pair[k / 4] == 2'(k % 4));
+  end
+
+  // Sort the claims and releases
+  // A claim from the holder joins nothing. A designated holder's own claim activates it.
+  assign joining = claimed & ~(held ? holder_at : 8'h00);
+  assign release_hit = |(leaving & holder_at);
+  assign activate = resv_designated & |(claimed & holder_at) & ~ahb_waited;
+
+  // Choose the first candidate after the last holder
+  // A pair released in this cycle is no candidate. A pair that claims in this cycle is taken
+  // active, since its next attempt has not started, and one taken from the list alone is
+  // designated.
+  function automatic logic [7:0] lowest(input logic [7:0] set);
+    logic [7:0] below;
+    below[0] = 1'b0;
+    for (int k = 1; k < 8; k++) begin
+      below[k] = below[k - 1] | set[k - 1];
+    end
+    return set & ~below;
+  endfunction
+
+  assign candidates = (waiting & ~leaving) | claimed;
+  assign chosen = |(candidates & after_holder) ? lowest(candidates & after_holder) : lowest(candidates);
+  assign chosen_claimed = |(chosen & claimed);
+
+  always_comb begin
+    chosen_place = 3'd0;
+    for (int k = 0; k < 8; k++) begin
+      chosen_place = chosen_place | (chosen[k] ? 3'(k) : 3'd0);
+    end
+  end
+
+  // Take a free bank in any cycle with candidates
+  // When the AHB side has waited and the first candidate claims in this cycle, the bank stays
+  // free and the pair stays on the list.
+  assign take = ~held & |candidates & ~(chosen_claimed & ahb_waited);
+  assign word_pipe = held ? resv_pipe : chosen_place[2];
+
+  // Keep the waiting list
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      waiting <= 8'h00;
+    end else begin
+      waiting <= ((waiting & ~leaving) | joining) & ~(take ? chosen : 8'h00);
+    end
+  end
+
+  // Take, activate and release the reservation
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       resv_valid <= 1'b0;
+      resv_designated <= 1'b0;
       resv_pipe <= 1'b0;
       resv_holder_pair <= 2'd0;
+    end else if (take) begin
+      resv_valid <= chosen_claimed;
+      resv_designated <= ~chosen_claimed;
+      resv_pipe <= chosen_place[2];
+      resv_holder_pair <= chosen_place[1:0];
+    end else if (release_hit) begin
+      resv_valid <= 1'b0;
+      resv_designated <= 1'b0;
+    end else if (activate) begin
+      resv_valid <= 1'b1;
+      resv_designated <= 1'b0;
+    end
+  end
+
+  // Follow the claimed word until the reservation is active
+  // The word is used only while the reservation is active, and an activation always comes with
+  // the holder's own claim, so the register takes the claiming pipeline's word in every cycle
+  // until then.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       resv_index <= 8'd0;
     end else if (!resv_valid) begin
-      if (claim[0]) begin
-        resv_valid <= 1'b1;
-        resv_pipe <= 1'b0;
-        resv_holder_pair <= resv_pair[0];
-        resv_index <= resv_addr[0][7:0];
-      end else if (claim[1]) begin
-        resv_valid <= 1'b1;
-        resv_pipe <= 1'b1;
-        resv_holder_pair <= resv_pair[1];
-        resv_index <= resv_addr[1][7:0];
-      end
-    end else if (|release_hit) begin
-      resv_valid <= 1'b0;
+      resv_index <= word_pipe ? resv_addr[1][7:0] : resv_addr[0][7:0];
     end
   end
 
--- a/rtl/qlsc_pipeline.sv
+++ b/rtl/qlsc_pipeline.sv
@@ -1455,27 +1455,72 @@
   end
 
   // Commit gap report
+  localparam int PAIR_BOUND = 398;
+  localparam int FAILED_COMPARE_CYCLES = 16;
+  localparam int FAILED_COMPARES_COUNTED = 16;
+
   int unsigned last_commit [4];
   logic [3:0]  gap_counted;
   int unsigned longest_gap;
+  int unsigned longest_pair_gap [4];
+  int unsigned failed_compares;
+  int unsigned failed_at_commit [4];
+  int unsigned pair_gap [4];
+  int unsigned pair_failed [4];
+  int unsigned pair_bound [4];
+
+  // Count the failed compares of both pipelines
+  // A holder of either pipeline can delay a pair of this one, so the count reads the cluster's
+  // mismatch events from the top level.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      failed_compares <= 0;
+    end else begin
+      failed_compares <= failed_compares + 32'(quail_lsc.mismatch_event[0]) + 32'(quail_lsc.mismatch_event[1]);
+    end
+  end
+
+  // Derive each pair's bound from the failed compares since its last commit
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      pair_gap[p] = cycle - last_commit[p];
+      pair_failed[p] = failed_compares - failed_at_commit[p];
+      pair_bound[p] = PAIR_BOUND + FAILED_COMPARE_CYCLES * ((pair_failed[p] < FAILED_COMPARES_COUNTED) ? pair_failed[p] : FAILED_COMPARES_COUNTED);
+    end
+  end
 
   // Report the longest gap between two commits of a pair when the second is a single-pass
   // instruction and every replay between them was for a bank conflict, a stale load or a refused
-  // write. A start, a mismatch or a lost fetch leaves the next gap out.
+  // write. A start, a mismatch or a lost fetch leaves the next gap out. Each such gap is held to
+  // the pair bound, 398 cycles and 16 more for each failed compare, 654 at most.
   always @(posedge clk) begin
     if (!rst_n) begin
       gap_counted <= 4'd0;
       longest_gap <= 0;
+      for (int p = 0; p < 4; p++) begin
+        longest_pair_gap[p] <= 0;
+      end
     end else begin
       for (int p = 0; p < 4; p++) begin
         if (pair_start[p]) begin
           gap_counted[p] <= 1'b0;
         end else if (compare_now[p] && compare_commit) begin
-          if (gap_counted[p] && entry_kind[p] == KIND_SINGLE && cycle - last_commit[p] > longest_gap) begin
-            $info("qlsc_pipeline %0d: longest commit gap so far, pair %0d, %0d cycles", PIPE, p, cycle - last_commit[p]);
-            longest_gap <= cycle - last_commit[p];
+          if (gap_counted[p] && entry_kind[p] == KIND_SINGLE) begin
+            assert (pair_gap[p] <= pair_bound[p]) begin
+              if (pair_gap[p] > longest_gap) begin
+                $info("qlsc_pipeline %0d: longest commit gap so far, pair %0d, %0d cycles", PIPE, p, pair_gap[p]);
+                longest_gap <= pair_gap[p];
+              end
+              if (pair_gap[p] > longest_pair_gap[p]) begin
+                $info("qlsc_pipeline %0d: pair %0d longest commit gap so far, %0d cycles with %0d failed compares (bound %0d)", PIPE, p, pair_gap[p], pair_failed[p], pair_bound[p]);
+                longest_pair_gap[p] <= pair_gap[p];
+              end
+            end else begin
+              $error("qlsc_pipeline %0d: pair %0d committed %0d cycles after its last commit with %0d failed compares (bound %0d)", PIPE, p, pair_gap[p], pair_failed[p], pair_bound[p]);
+            end
           end
           last_commit[p] <= cycle;
+          failed_at_commit[p] <= failed_compares;
           gap_counted[p] <= 1'b1;
         end else if (compare_now[p] && compare_replay && !compare_claim) begin
           gap_counted[p] <= 1'b0;
