--- a/rtl/qlsc_bank_arbiter.sv
+++ b/rtl/qlsc_bank_arbiter.sv
@@ -25,26 +25,44 @@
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
+  logic [7:0] claimed_elsewhere;
+  logic [7:0] off_list;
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
@@ -55,8 +73,7 @@
     assign holder[p] = resv_valid & (resv_pipe == (p == 1)) & (resv_holder_pair == dreq_pair[p]);
     assign refused[p] = dreq_write[p] & ((resv_valid & ~holder[p] & (resv_index == dreq_addr[p][7:0])) | (lock_valid & (lock_addr == dreq_addr[p])));
     assign eligible[p] = request[p] & ~refused[p];
-    assign claim[p] = resv_claim[p] & (resv_addr[p][9:8] == BANK) & ~ahb_waited;
-    assign release_hit[p] = resv_release[p] & (resv_pipe == (p == 1)) & (resv_holder_pair == resv_pair[p]);
+    assign claim[p] = resv_claim[p] & (resv_addr[p][9:8] == BANK);
   end
 
   // Hold back an AHB write to a reserved word
@@ -96,27 +113,98 @@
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
+    assign claimed_elsewhere[k] = resv_claim[k / 4] & (resv_addr[k / 4][9:8] != BANK) & (resv_pair[k / 4] == 2'(k % 4));
+  end
+
+  // Sort the claims and releases
+  // A claim from the holder joins nothing. A designated holder's own claim activates it. A claim
+  // on another bank takes the pair off this bank's list and releases it here if it is designated,
+  // so that copies sent to two banks by an upset leave no bank waiting on a pair that is elsewhere.
+  assign joining = claimed & ~(held ? holder_at : 8'h00);
+  assign off_list = leaving | claimed_elsewhere;
+  assign release_hit = |(leaving & holder_at) | (resv_designated & |(claimed_elsewhere & holder_at));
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
+  assign candidates = (waiting & ~off_list) | claimed;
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
+      waiting <= ((waiting & ~off_list) | joining) & ~(take ? chosen : 8'h00);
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
 
--- a/rtl/qlsc_csr.sv
+++ b/rtl/qlsc_csr.sv
@@ -96,6 +96,8 @@
   logic [6:0]       inj_mem_mask;
   logic             inj_cmp_fired;
   logic             inj_mem_fired;
+  logic             inj_cmp_written;
+  logic             inj_mem_written;
   logic             mbist_error;
   logic             fault_ack_sync;
   logic             fault_new;
@@ -203,12 +205,25 @@
     end
   end
 
+  // Note a write to each injection register
+  // The pipelines and the code bridge report a flip one cycle after they read the register, so a done
+  // that follows a write belongs to the value that the write replaced and is ignored.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      inj_cmp_written <= 1'b0;
+      inj_mem_written <= 1'b0;
+    end else begin
+      inj_cmp_written <= write_strobe & (csr_addr == ADDR_INJ_CMP);
+      inj_mem_written <= write_strobe & (csr_addr == ADDR_INJ_MEM);
+    end
+  end
+
   // Compare injection
   assign inject_cmp_valid[0] = (inj_cmp_once | inj_cmp_repeat) & ~inj_cmp_target[2];
   assign inject_cmp_valid[1] = (inj_cmp_once | inj_cmp_repeat) & inj_cmp_target[2];
   assign inject_cmp_pair = inj_cmp_target[1:0];
   assign inject_cmp_bit = inj_cmp_bit_value;
-  assign inj_cmp_fired = |(inject_cmp_done & inject_cmp_valid);
+  assign inj_cmp_fired = (|(inject_cmp_done & inject_cmp_valid)) & ~inj_cmp_written;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -232,7 +247,7 @@
   assign inject_rf_valid[0] = inj_mem_armed & (inj_mem_target == 2'd2);
   assign inject_rf_valid[1] = inj_mem_armed & (inj_mem_target == 2'd3);
   assign inject_mask = inj_mem_mask;
-  assign inj_mem_fired = (inject_data_done & inject_data_valid) | (inject_code_done & inject_code_valid) | (|(inject_rf_done & inject_rf_valid));
+  assign inj_mem_fired = (inject_data_done & inject_data_valid) | (((inject_code_done & inject_code_valid) | (|(inject_rf_done & inject_rf_valid))) & ~inj_mem_written);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/qlsc_data_xbar.sv
+++ b/rtl/qlsc_data_xbar.sv
@@ -338,12 +338,21 @@
   localparam int AHB_READ_BOUND = 10;
   localparam int AHB_WORD_WRITE_BOUND = 25;
   localparam int AHB_SUBWORD_WRITE_BOUND = 38;
+  localparam int FAILED_COMPARE_CYCLES = 16;
+  localparam int FAILED_COMPARES_COUNTED = 2;
 
   int unsigned cycle;
   int unsigned taken_at;
   int unsigned access_kind;
   int unsigned waited;
+  int unsigned failed_compares;
+  int unsigned allowed;
   int unsigned worst [3];
+  logic [1:0]  mismatch_late;
+  logic [3:0]  holder_active;
+  logic [3:0]  holder_was_active;
+  logic [3:0]  holder_failed;
+  logic        reserved_wait;
 
   function automatic int unsigned kind_bound(input int unsigned kind);
     return (kind == KIND_READ) ? AHB_READ_BOUND : (kind == KIND_WORD_WRITE) ? AHB_WORD_WRITE_BOUND : AHB_SUBWORD_WRITE_BOUND;
@@ -369,19 +378,56 @@
     end
   end
 
+  // Find the failed compares of each bank's active holder
+  // A mismatch event comes one cycle ahead of its pair number on resv_pair, so it is delayed to
+  // meet it. A failure that comes with a release is the third, which halts the pair and ends the
+  // wait, so it is not counted.
+  always @(posedge clk) begin
+    mismatch_late <= quail_lsc.mismatch_event;
+    holder_was_active <= holder_active;
+  end
+
+  for (genvar b = 0; b < 4; b++) begin : holder
+    logic [1:0] failing;
+
+    for (genvar p = 0; p < 2; p++) begin : pipe
+      assign failing[p] = mismatch_late[p] & ~resv_release[p] & (bank[b].arbiter.resv_pipe == (p == 1)) & (bank[b].arbiter.resv_holder_pair == resv_pair[p]);
+    end
+
+    assign holder_active[b] = bank[b].arbiter.resv_valid;
+    assign holder_failed[b] = holder_active[b] & (|failing);
+  end
+
+  // Count the holder's failures during the wait
+  // Only a word write and the read of a sub-word write wait for a release. A reservation that
+  // becomes active during that wait is held to its own 16 cycles, so the count restarts with it.
+  assign reserved_wait = ((ahb_state == AHB_WRITE) | (ahb_state == AHB_READ)) & ahb_write & ~lock_valid;
+
+  always @(posedge clk) begin
+    if (ahb_state == AHB_IDLE && ahb_req) begin
+      failed_compares <= 0;
+    end else if (reserved_wait && holder_active[ahb_addr[9:8]] && !holder_was_active[ahb_addr[9:8]]) begin
+      failed_compares <= 0;
+    end else if (reserved_wait && holder_failed[ahb_addr[9:8]]) begin
+      failed_compares <= failed_compares + 1;
+    end
+  end
+
   // Bound the cycles from the take to the grant of the access's last bank cycle, by kind, while
-  // the access waits and at its grant. Report the longest of each kind when it grows.
+  // the access waits and at its grant, with 16 more for each failed compare of the holder, two at
+  // most. Report the longest of each kind when it grows.
   assign waited = cycle - taken_at;
+  assign allowed = kind_bound(access_kind) + FAILED_COMPARE_CYCLES * ((failed_compares < FAILED_COMPARES_COUNTED) ? failed_compares : FAILED_COMPARES_COUNTED);
 
   always @(posedge clk) begin
     if (rst_n && (ahb_state == AHB_WRITE || (ahb_state == AHB_READ && !ahb_write))) begin
-      assert (waited <= kind_bound(access_kind)) begin
+      assert (waited <= allowed) begin
         if (ahb_granted && waited > worst[access_kind]) begin
-          $info("qlsc_data_xbar: longest AHB %s wait so far, %0d cycles from its take to its last grant (bound %0d)", kind_name(access_kind), waited, kind_bound(access_kind));
+          $info("qlsc_data_xbar: longest AHB %s wait so far, %0d cycles from its take to its last grant with %0d failed compares of the holder (bound %0d)", kind_name(access_kind), waited, failed_compares, allowed);
           worst[access_kind] <= waited;
         end
       end else begin
-        $error("qlsc_data_xbar: AHB %s waited %0d cycles for its last grant (bound %0d)", kind_name(access_kind), waited, kind_bound(access_kind));
+        $error("qlsc_data_xbar: AHB %s waited %0d cycles for its last grant with %0d failed compares of the holder (bound %0d)", kind_name(access_kind), waited, failed_compares, allowed);
       end
     end
   end
--- a/rtl/qlsc_pipeline.sv
+++ b/rtl/qlsc_pipeline.sv
@@ -275,7 +275,6 @@
   logic                 ex_read_kind;
   logic                 ex_store_ready;
   logic                 ex_flip_armed;
-  logic                 ex_flip_applied;
   logic [38:0]          ex_flip;
 
   // MA
@@ -306,6 +305,8 @@
   logic                 ma_store_request;
   logic                 ma_stale;
   logic [38:0]          ma_flip;
+  logic                 ma_flip_armed;
+  logic                 ma_flip_applied;
   logic                 ma_code_equal;
   logic                 ma_write;
   logic                 ma_lost;
@@ -391,6 +392,7 @@
   logic [9:0]           outcome_addr;
   logic                 compare_kill;
   logic                 compare_inject;
+  logic                 compare_inject_done;
   logic [3:0]           entry_pending;
   logic [1:0]           wb_pair;
   logic                 wb_trailing;
@@ -770,7 +772,6 @@
   // The injected flip of a trailing store is decoded here and registered beside its word, so
   // that the MA compare in front of the bank's write enable is only the XOR and the equality.
   assign ex_flip_armed = inject_cmp_valid & (inject_cmp_pair == ex_slot[1:0]) & ex_store_ready;
-  assign ex_flip_applied = ex_valid & ~compare_kill & ex_flip_armed;
   assign ex_flip = ex_flip_armed ? (39'd1 << inject_cmp_bit) : 39'd0;
 
   // MA: crossbar request, trailing store compare, multiply accumulate
@@ -799,6 +800,7 @@
     ma_mask <= ex_mask;
     ma_store_code <= ex_store_code;
     ma_flip <= ex_flip;
+    ma_flip_armed <= ex_flip_armed;
     ma_acc_in <= ex_acc;
     ma_fields_equal <= ex_fields_equal;
     ma_read_kind <= ex_read_kind;
@@ -885,6 +887,10 @@
   assign ma_store_request = ma_valid & ma_store_ready & ma_fields_equal;
   assign ma_write = ma_store_request & ~(ma_subword & ma_stale) & ma_code_equal;
 
+  // A store found stale here replays uncounted, so its flip is reported applied only without a stale
+  // mark and otherwise stays armed for the pair's next compare.
+  assign ma_flip_applied = ma_valid & ma_flip_armed & ~(ma_subword & ma_stale);
+
   // A trailing store asks for its bank before its word compare ends. The compare and the
   // stale check gate only the bank's write enable, so they stay off the grant.
   assign dreq_valid = ma_read | ma_store_request;
@@ -1111,13 +1117,13 @@
   assign rf_inject_armed = inject_rf_valid & ~rf_inject_used & ~clear_busy;
   assign rf_inject_now = rf_inject_armed & rf_wr_req;
 
+  // Hold the flip back for the one cycle in which INJ_MEM still shows it armed, since the done is
+  // registered. A value written in the firing cycle can fire from the second cycle after it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rf_inject_used <= 1'b0;
-    end else if (rf_inject_now) begin
-      rf_inject_used <= 1'b1;
-    end else if (!inject_rf_valid) begin
-      rf_inject_used <= 1'b0;
+    end else begin
+      rf_inject_used <= rf_inject_now;
     end
   end
 
@@ -1308,18 +1314,19 @@
       ecall_event <= 4'd0;
       resv_claim <= 1'b0;
       resv_release <= 1'b0;
-      inject_cmp_done <= 1'b0;
+      compare_inject_done <= 1'b0;
       inject_rf_done <= 1'b0;
       ecc_corrected <= 3'd0;
     end else begin
       commit_event <= compare_commit;
-      replay_event <= compare_replay;
+      // A third mismatch halts the pair instead of replaying it, and still counts as a replay.
+      replay_event <= compare_replay | compare_mismatch;
       mismatch_event <= compare_mismatch;
       fault_event <= compare_halt;
       ecall_event <= {3'd0, compare_ecall} << wb_pair;
       resv_claim <= outcome_claim & run[outcome_pair] & ~release_now;
       resv_release <= release_now;
-      inject_cmp_done <= compare_inject | ex_flip_applied;
+      compare_inject_done <= compare_inject;
       inject_rf_done <= rf_inject_now;
       ecc_corrected <= ecc_sum;
     end
@@ -1343,6 +1350,10 @@
     end
   end
 
+  // Report a store's flip from MA unregistered, so that it reaches INJ_CMP one cycle after the read
+  // in EX, as a compare's registered done does after WB.
+  assign inject_cmp_done = compare_inject_done | ma_flip_applied;
+
   // corrections this cycle: fetch, both operands, load
   assign ecc_sum = {2'b00, id_valid & ~id_lost & id_corrected} + {2'b00, op_valid & rs1_from_file & rs1_corrected} + {2'b00, op_valid & rs2_from_file & rs2_corrected} + {2'b00, la_valid & la_read & la_corrected};
 
@@ -1455,27 +1466,89 @@
   end
 
   // Commit gap report
+  localparam int PAIR_BOUND = 528;
+  localparam int ATTEMPT_CYCLES = 16;
+  localparam int FAILED_COMPARES_COUNTED = 16;
+
   int unsigned last_commit [4];
   logic [3:0]  gap_counted;
   int unsigned longest_gap;
+  int unsigned longest_pair_gap [4];
+  int unsigned failed_compares;
+  int unsigned failed_at_commit [4];
+  int unsigned code_fetches_taken;
+  int unsigned taken_at_commit [4];
+  int unsigned pair_taken [4];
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
+  // Count the code accesses of the AHB side
+  // Each takes at most one fetch, which costs the pair or a holder one attempt.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      code_fetches_taken <= 0;
+    end else begin
+      code_fetches_taken <= code_fetches_taken + 32'(quail_lsc.code_done[0]) + 32'(quail_lsc.code_done[1]);
+    end
+  end
+
+  // Derive each pair's bound from the failed compares and taken fetches since its last commit
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      pair_gap[p] = cycle - last_commit[p];
+      pair_failed[p] = failed_compares - failed_at_commit[p];
+      pair_taken[p] = code_fetches_taken - taken_at_commit[p];
+      pair_bound[p] = PAIR_BOUND + ATTEMPT_CYCLES * ((pair_failed[p] < FAILED_COMPARES_COUNTED) ? pair_failed[p] : FAILED_COMPARES_COUNTED)
+        + ATTEMPT_CYCLES * pair_taken[p];
+    end
+  end
 
   // Report the longest gap between two commits of a pair when the second is a single-pass
   // instruction and every replay between them was for a bank conflict, a stale load or a refused
-  // write. A start, a mismatch or a lost fetch leaves the next gap out.
+  // write. A start, a mismatch or a lost fetch leaves the next gap out. Each such gap is held to
+  // the pair bound, 528 cycles and 16 more for each failed compare, up to 16 of them, and for each
+  // fetch that the AHB side took.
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
+          taken_at_commit[p] <= code_fetches_taken;
           gap_counted[p] <= 1'b1;
         end else if (compare_now[p] && compare_replay && !compare_claim) begin
           gap_counted[p] <= 1'b0;
--- a/rtl/qlsc_regfile.sv
+++ b/rtl/qlsc_regfile.sv
@@ -27,7 +27,9 @@
   output logic [3:0]  mbist_fail
 );
 
-  logic [8:0]  clear_count;
+  logic        clear_active;
+  logic [1:0]  clear_lead;
+  logic [7:0]  clear_index;
   logic        port_a_req;
   logic [7:0]  port_a_addr;
   logic [31:0] port_a_data;
@@ -39,22 +41,33 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   // Clear every word after reset. Zero data has zero check bits in this code.
+  // The clear is idle during the reset and starts four cycles after it, as the data clear does.
+  // BIST_EN falls two cycles after a reset that stops a BIST run, which is after a short reset has
+  // ended, and the macros must see no access next to that edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      clear_count <= 9'd0;
-    end else if (!clear_count[8]) begin
-      clear_count <= clear_count + 9'd1;
+      clear_busy <= 1'b1;
+      clear_active <= 1'b0;
+      clear_lead <= 2'd0;
+      clear_index <= 8'd0;
+    end else if (clear_busy && !clear_active) begin
+      clear_lead <= clear_lead + 2'd1;
+      clear_active <= clear_lead == 2'd3;
+    end else if (clear_active) begin
+      clear_index <= clear_index + 8'd1;
+      if (clear_index == 8'd255) begin
+        clear_active <= 1'b0;
+        clear_busy <= 1'b0;
+      end
     end
   end
 
-  assign clear_busy = ~clear_count[8];
-
   // port A: the clear or one write
-  assign port_a_req = clear_busy | wr_req;
-  assign port_a_addr = clear_busy ? clear_count[7:0] : wr_addr;
-  assign port_a_data = clear_busy ? 32'h00000000 : wr_code[31:0];
-  assign port_a_check = clear_busy ? 7'd0 : wr_code[38:32];
-  assign port_a_check_rs1 = clear_busy ? 7'd0 : (wr_code[38:32] ^ wr_check_flip);
+  assign port_a_req = clear_active | wr_req;
+  assign port_a_addr = clear_active ? clear_index : wr_addr;
+  assign port_a_data = clear_active ? 32'h00000000 : wr_code[31:0];
+  assign port_a_check = clear_active ? 7'd0 : wr_code[38:32];
+  assign port_a_check_rs1 = clear_active ? 7'd0 : (wr_code[38:32] ^ wr_check_flip);
 
   // rs1 set
   qlsc_sram_2p_256x32 rs1_data_bank (
--- a/rtl/qlsc_sram_1p_256x48.sv
+++ b/rtl/qlsc_sram_1p_256x48.sv
@@ -83,4 +83,24 @@
     rdata <= dout;
   end
 
+  // BIST_EN gap check
+
+`ifndef SYNTHESIS
+  logic bist_en_before;
+  logic access_before;
+
+  // Flag a functional access in the cycle before or after a change of BIST_EN
+  // The datasheet leaves such an access undefined, while the kit's model performs it. An unknown
+  // BIST_EN, as at power-up, counts as no change.
+  always @(posedge clk) begin
+    bist_en_before <= bist_en;
+    access_before <= req;
+    if ((bist_en_before ^ bist_en) === 1'b1) begin
+      assert (!(access_before || req)) else begin
+        $error("qlsc_sram_1p_256x48: functional access next to BIST_EN changing to %0b (cycle before %0b, cycle after: access %0b, write %0b to word %0d)", bist_en, access_before, req, write, addr);
+      end
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/qlsc_sram_2p_256x16.sv
+++ b/rtl/qlsc_sram_2p_256x16.sv
@@ -103,4 +103,24 @@
     bist_rdata_a <= dout_a;
   end
 
+  // BIST_EN gap check
+
+`ifndef SYNTHESIS
+  logic bist_en_before;
+  logic access_before;
+
+  // Flag a functional access in the cycle before or after a change of BIST_EN
+  // The datasheet leaves such an access undefined, while the kit's model performs it. An unknown
+  // BIST_EN, as at power-up, counts as no change.
+  always @(posedge clk) begin
+    bist_en_before <= bist_en;
+    access_before <= wr_req | rd_req;
+    if ((bist_en_before ^ bist_en) === 1'b1) begin
+      assert (!(access_before || wr_req || rd_req)) else begin
+        $error("qlsc_sram_2p_256x16: functional access next to BIST_EN changing to %0b (cycle before %0b, cycle after: write %0b to word %0d, read %0b)", bist_en, access_before, wr_req, wr_addr, rd_req);
+      end
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/qlsc_sram_2p_256x32.sv
+++ b/rtl/qlsc_sram_2p_256x32.sv
@@ -103,4 +103,24 @@
     bist_rdata_a <= dout_a;
   end
 
+  // BIST_EN gap check
+
+`ifndef SYNTHESIS
+  logic bist_en_before;
+  logic access_before;
+
+  // Flag a functional access in the cycle before or after a change of BIST_EN
+  // The datasheet leaves such an access undefined, while the kit's model performs it. An unknown
+  // BIST_EN, as at power-up, counts as no change.
+  always @(posedge clk) begin
+    bist_en_before <= bist_en;
+    access_before <= wr_req | rd_req;
+    if ((bist_en_before ^ bist_en) === 1'b1) begin
+      assert (!(access_before || wr_req || rd_req)) else begin
+        $error("qlsc_sram_2p_256x32: functional access next to BIST_EN changing to %0b (cycle before %0b, cycle after: write %0b to word %0d, read %0b)", bist_en, access_before, wr_req, wr_addr, rd_req);
+      end
+    end
+  end
+`endif
+
 endmodule
