--- a/tb/quail_lsc_tb_programs.svh
+++ b/tb/quail_lsc_tb_programs.svh
@@ -258,6 +258,16 @@
     emit(ECALL);
   endfunction
 
+  // Loads one word count times in straight code
+  function automatic void emit_word_loads(input int pair, input int address, input int count);
+    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
+    emit_li(10, address);
+    for (int index = 0; index < count; index++) begin
+      emit(lw(6, 10, 0));
+    end
+    emit(ECALL);
+  endfunction
+
   // Loads one word count times and stores each value seen into a log
   function automatic void emit_load_log(input int pair, input int address, input int count, input int log);
     int loop;
@@ -273,6 +283,76 @@
     emit(ECALL);
   endfunction
 
+  // Stores one value into a word count times in straight code, then a closing value
+  //
+  // With no branch in between, the pair writes the word in every turn. The code runs on past the
+  // pair's own region, so the pairs whose regions it covers must stay idle.
+  function automatic void emit_word_stream(input int pair, input int start, input int address, input int count,
+                                           input logic [31:0] value, input logic [31:0] closing);
+    emit_at(pair_pipe(pair), start);
+    emit_li(10, address);
+    emit_li(11, value);
+    emit_li(12, closing);
+    for (int index = 0; index < count; index++) begin
+      emit(sw(11, 10, 0));
+    end
+    emit(sw(12, 10, 0));
+    emit(ECALL);
+  endfunction
+
+  // Loads one word in a loop of two instructions until it holds the closing value
+  function automatic void emit_closing_poller(input int pair, input int start, input int address,
+                                              input logic [31:0] closing);
+    int loop;
+    emit_at(pair_pipe(pair), start);
+    emit_li(10, address);
+    emit_li(7, closing);
+    loop = here();
+    emit(lw(6, 10, 0));
+    emit(bne(6, 7, loop - here()));
+    emit(ECALL);
+  endfunction
+
+  // Loads one word in every second turn, nine loads a round, then stores the count at result
+  //
+  // The loop's branch stands in the place of an addi, so the loads stay two turns apart throughout.
+  function automatic void emit_paced_loader(input int pair, input int address, input int rounds, input int result);
+    int loop;
+    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
+    emit_li(10, address);
+    emit_li(13, 9 * rounds);
+    emit_li(20, result);
+    emit(addi(12, 0, 0));
+    loop = here();
+    for (int index = 0; index < 9; index++) begin
+      emit(lw(6, 10, 0));
+      emit(addi(12, 12, 1));
+    end
+    emit(lw(6, 10, 0));
+    emit(bne(12, 13, loop - here()));
+    emit(sw(12, 20, 0));
+    emit(ECALL);
+  endfunction
+
+  // Stores a rising count into one word in every second turn, nine steps a round
+  //
+  // The loop's branch stands in the place of an addi, so the stores stay two turns apart throughout.
+  function automatic void emit_paced_storer(input int pair, input int start, input int address, input int rounds);
+    int loop;
+    emit_at(pair_pipe(pair), start);
+    emit_li(10, address);
+    emit_li(13, 9 * rounds);
+    emit(addi(12, 0, 0));
+    loop = here();
+    for (int index = 0; index < 9; index++) begin
+      emit(sw(12, 10, 0));
+      emit(addi(12, 12, 1));
+    end
+    emit(sw(12, 10, 0));
+    emit(bne(12, 13, loop - here()));
+    emit(ECALL);
+  endfunction
+
   // A load from one word and a store of it to another; returns the load's address in code
   function automatic int emit_copy(input int pair, input int from, input int to);
     int load_pc;
--- a/tb/quail_lsc_tb_runs.svh
+++ b/tb/quail_lsc_tb_runs.svh
@@ -865,6 +865,117 @@
     clear_irq(8'(1 << pair));
   endtask
 
+  // Flips of the stale byte store case, and delays of the rewrite sweeps
+  localparam int STALE_STORE_FLIPS = 8;
+  localparam int REWRITE_DELAYS = 16;
+
+  // Once flips on byte stores that can turn stale
+  //
+  // Pairs 0 and 1 store their own byte of one word in every turn, and pairs 4 and 5 of another word. The
+  // trailing write of the pair in the earlier slot lands inside the stale window of the later pair's
+  // store, so about every other attempt of pairs 1 and 5 turns stale in its trailing MA after reading
+  // INJ_CMP in EX. A stale compare is not counted, so each flip must count exactly one mismatch by the
+  // time INJ_CMP reads it cleared.
+  task automatic flips_on_stale_byte_stores();
+    int          word_address [2];
+    int          loop;
+    int          pair;
+    logic [31:0] counted_before;
+    logic [31:0] counted_after;
+    word_address[0] = 'h120;
+    word_address[1] = 'h520;
+
+    // loop each pair on byte stores into its own lane
+    program_clear();
+    for (int index = 0; index < 4; index++) begin
+      pair = 4 * (index / 2) + index % 2;
+      emit_at(pair_pipe(pair), 'h200 * (pair % 4));
+      emit_li(10, word_address[pair_pipe(pair)]);
+      emit(addi(12, 0, pair + 1));
+      loop = here();
+      for (int store = 0; store < 15; store++) begin
+        emit(sb(12, 10, pair % 4));
+      end
+      emit(jal(0, loop - here()));
+      data_image[word_address[pair_pipe(pair)] / 4] = 32'h0;
+    end
+    load_code();
+    load_data();
+    note("once flips on pairs 1 and 5 while they byte-store against pairs 0 and 4");
+    start_pairs(8'h33);
+
+    // flip pairs 1 and 5 in turn, with a snapshot on each side
+    for (int flip = 0; flip < STALE_STORE_FLIPS; flip++) begin
+      pair = (flip % 2 == 0) ? 1 : 5;
+      wait_core($urandom_range(40, 8));
+      ahb_write(REG_SNAPSHOT, 32'h1);
+      ahb_read(REG_CNT_MISMATCH, counted_before);
+      ahb_write(REG_INJ_CMP, compare_flip(1, 0, pair, $urandom_range(38, 0)));
+      wait_flip_applied("flip on a byte store");
+      ahb_write(REG_SNAPSHOT, 32'h1);
+      ahb_read(REG_CNT_MISMATCH, counted_after);
+      if (counted_after - counted_before != 32'h1) begin
+        fail($sformatf("flip %0d on pair %0d cleared INJ_CMP with %0d mismatches counted, expected 1", flip, pair,
+                       counted_after - counted_before));
+      end
+    end
+    note($sformatf("%0d flips on byte stores, each counted once", STALE_STORE_FLIPS));
+
+    // stop the loops and check every lane
+    ahb_write(REG_RUN_STOP, 32'h33);
+    wait_stopped(8'h33, "byte storers under flips");
+    check_word(word_address[0], 32'h00000201, "word of pairs 0 and 1");
+    check_word(word_address[1], 32'h00000605, "word of pairs 4 and 5");
+    data_image[word_address[0] / 4] = 32'h00000201;
+    data_image[word_address[1] / 4] = 32'h00000605;
+  endtask
+
+  // INJ_CMP rewritten in the cycles around the flip that it clears
+  //
+  // Pair 4 starts with a once flip armed for its first compare. INJ_CMP is then written for pair 5 of the
+  // same pipeline, which does not run, at a delay after RUN_START that grows by one core cycle per start
+  // and so moves the write across that compare. Wherever the write lands, it must stand.
+  task automatic rewritten_compare_flip();
+    counters_t   start_counts;
+    counters_t   end_counts;
+    int          mismatches;
+    logic [31:0] standing;
+    standing = compare_flip(1, 0, 5, 23);
+
+    // four increments and a stop
+    program_clear();
+    emit_at(1, 'h000);
+    for (int step = 0; step < 4; step++) begin
+      emit(addi(5, 5, 1));
+    end
+    emit(ECALL);
+    load_code();
+
+    // sweep the second write across the first compare
+    note("INJ_CMP rewritten for pair 5 around the first compare of pair 4");
+    snapshot(start_counts);
+    for (int delay = 0; delay < REWRITE_DELAYS; delay++) begin
+      ahb_write(REG_INJ_CMP, compare_flip(1, 0, 4, 9));
+      start_pairs(8'h10);
+      wait_core(delay);
+      ahb_write(REG_INJ_CMP, standing);
+      wait_irq(8'h10, 2000, "pair 4 beside a rewritten flip");
+      check_register(REG_INJ_CMP, 32'hFFFFFFFF, standing,
+                     $sformatf("INJ_CMP written %0d core cycles after RUN_START", delay));
+      clear_irq(8'h10);
+    end
+    snapshot(end_counts);
+    ahb_write(REG_INJ_CMP, 32'h0);
+
+    // check that the sweep met the compare from both sides
+    mismatches = int'(end_counts.mismatch - start_counts.mismatch);
+    note($sformatf("rewritten INJ_CMP: %s", counters_text(start_counts, end_counts)));
+    if (mismatches < 1 || mismatches >= REWRITE_DELAYS || end_counts.replay - start_counts.replay != 32'(mismatches)) begin
+      fail($sformatf("rewritten INJ_CMP: %s, expected one replay per mismatch and a flip in some delays but not all",
+                     counters_text(start_counts, end_counts)));
+    end
+  endtask
+
   // replay: compare flips, one replay each, and the third failure
   task automatic run_replay();
     counters_t start_counts;
@@ -927,7 +1038,34 @@
     check_worker(2, 60, 13, "flip in mid-run");
     clear_irq(8'h04);
 
-    // repeated flips: two replays, then the third failure halts the pair
+    // Halt pair 7 on its first instruction alone, so that the counts hold its three compares only
+    note("repeated flips on pair 7, halted at its first instruction");
+    emit_at(pair_pipe(7), default_start(7));
+    emit(addi(5, 5, 1));
+    emit(ECALL);
+    load_code();
+    fault_allowed = 1'b1;
+    ahb_write(REG_INJ_CMP, compare_flip(0, 1, 7, 38));
+    snapshot(start_counts);
+    start_pairs(8'h80);
+    wait_fault(2000, "pair 7 under repeated flips");
+    wait_halted(7, "pair 7 under repeated flips");
+    check_fault(7, CAUSE_MISMATCH, default_start(7), "FAULT after pair 7's third failure");
+    snapshot(end_counts);
+    note($sformatf("pair 7 halted: %s", counters_text(start_counts, end_counts)));
+    if (end_counts.mismatch - start_counts.mismatch != 3 || end_counts.replay - start_counts.replay != 3) begin
+      fail($sformatf("pair 7 halted: %s, expected three mismatches and three replays",
+                     counters_text(start_counts, end_counts)));
+    end
+
+    // restart pair 7 without the flip
+    ahb_write(REG_INJ_CMP, 32'h0);
+    clear_fault_record();
+    restart_halted(8'h80);
+    wait_irq(8'h80, 2000, "pair 7 after its restart");
+    clear_irq(8'h80);
+
+    // repeated flips: the third failure halts the pair and counts as a replay too
     note("repeated flips on pair 3 while pair 1 runs");
     fault_allowed = 1'b1;
     snapshot(start_counts);
@@ -938,8 +1076,8 @@
     check_fault(3, CAUSE_MISMATCH, default_start(3), "FAULT after the third failure");
     snapshot(end_counts);
     note(counters_text(start_counts, end_counts));
-    if (end_counts.mismatch - start_counts.mismatch != 3 || end_counts.replay - start_counts.replay != 2) begin
-      fail($sformatf("third failure: %s, expected three mismatches and two replays", counters_text(start_counts, end_counts)));
+    if (end_counts.mismatch - start_counts.mismatch != 3 || end_counts.replay - start_counts.replay != 3) begin
+      fail($sformatf("third failure: %s, expected three mismatches and three replays", counters_text(start_counts, end_counts)));
     end
     wait_irq(8'h02, 40000, "pair 1 beside a halted pair");
     check_worker(1, 40, 12, "pair beside the halted pair");
@@ -1008,6 +1146,10 @@
     rewritten_code_word(4, 500, 1'b0);
     rewritten_code_word(0, 300, 1'b1);
     rewritten_code_word(4, 300, 1'b1);
+
+    // Once flips around stale byte stores and around a rewrite of INJ_CMP
+    flips_on_stale_byte_stores();
+    rewritten_compare_flip();
   endtask
 
   // INJ_MEM value
@@ -1036,6 +1178,70 @@
     end
   endtask
 
+  // INJ_MEM rewritten in the cycles around the register write that it fires on
+  //
+  // Pairs 2 and 3 load x10 with LUI and read it twice as the first operand. The trailing copy reads it
+  // from the register file both times and the leading copy once, after the deferred write, so a flip in
+  // any of the four x10 words is corrected once or twice. INJ_MEM is armed with an empty mask for the
+  // first register write of pipeline 0, then written with one mask bit at a delay that moves the write
+  // across that register write. The written value must stand, so it has fired exactly when INJ_MEM reads
+  // disarmed and a correction is counted.
+  task automatic rewritten_register_flip();
+    logic [31:0] standing;
+    logic [31:0] value;
+    logic [31:0] ecc_before;
+    logic [31:0] ecc_after;
+    int          corrections;
+    int          fired;
+    standing = memory_flip(2, 7'h10);
+
+    // load x10 and read it twice in both pairs
+    program_clear();
+    for (int pair = 2; pair < 4; pair++) begin
+      emit_at(0, 'h200 * pair);
+      emit(lui(10, 32'h12345000));
+      emit(add(0, 10, 0));
+      emit(add(0, 10, 0));
+      emit(ECALL);
+    end
+    load_code();
+
+    // sweep the second write across the first register write
+    note("INJ_MEM rewritten around the first register write of pipeline 0");
+    ahb_write(REG_SNAPSHOT, 32'h1);
+    ahb_read(REG_CNT_ECC, ecc_before);
+    fired = 0;
+    for (int delay = 0; delay < REWRITE_DELAYS; delay++) begin
+      ahb_write(REG_INJ_MEM, memory_flip(2, 7'h00));
+      start_pairs(8'h0C);
+      wait_core(delay);
+      ahb_write(REG_INJ_MEM, standing);
+      wait_irq(8'h0C, 2000, "pairs 2 and 3 beside a rewritten register flip");
+      ahb_read(REG_INJ_MEM, value);
+      ahb_write(REG_SNAPSHOT, 32'h1);
+      ahb_read(REG_CNT_ECC, ecc_after);
+      corrections = int'(ecc_after - ecc_before);
+      ecc_before = ecc_after;
+      if (value != standing && value != {1'b0, standing[30:0]}) begin
+        fail($sformatf("INJ_MEM written %0d core cycles after RUN_START reads %08h, expected %08h armed or fired",
+                       delay, value, standing));
+      end
+      if (value[31] ? corrections != 0 : (corrections < 1 || corrections > 2)) begin
+        fail($sformatf("INJ_MEM written %0d core cycles after RUN_START reads %08h with %0d corrections counted",
+                       delay, value, corrections));
+      end
+      fired = fired + (value[31] ? 0 : 1);
+      clear_irq(8'h0C);
+    end
+    ahb_write(REG_INJ_MEM, 32'h0);
+
+    // check that the sweep met the register write from both sides
+    note($sformatf("rewritten INJ_MEM fired in %0d of %0d delays", fired, REWRITE_DELAYS));
+    if (fired == 0 || fired == REWRITE_DELAYS) begin
+      fail($sformatf("rewritten INJ_MEM fired in %0d of %0d delays, expected some but not all", fired, REWRITE_DELAYS));
+    end
+  endtask
+
   // ecc: single-bit errors corrected and counted, uncorrectable words halt with their cause
   task automatic run_ecc();
     counters_t   start_counts;
@@ -1199,6 +1405,9 @@
     if (after_ecc.ecc == start_counts.ecc) begin
       fail("no correction counted in the ecc case");
     end
+
+    // A register flip rewritten around its firing
+    rewritten_register_flip();
   endtask
 
   // Watches until every watched word is final, judging progress every interval core cycles
@@ -1232,6 +1441,243 @@
   localparam int BURST_LOADS = 24;
   localparam int BURST_STORES = 30;
 
+  // Pair bound without AHB traffic or failed compares, in core cycles
+  localparam int QUIET_PAIR_BOUND = 270;
+
+  // Loads of pair 1 against a store burst of pair 4 on one word of bank 1
+  //
+  // The burst's write lands inside each load's stale window, so the load replays, and only the
+  // reservation that it then claims refuses the burst's next write and lets a load through mid-burst.
+  task automatic loads_against_burst(input string what);
+    int          midway;
+    logic [31:0] previous;
+    logic [31:0] word;
+    note($sformatf("%s: loads against a burst of word stores of the other pipeline", what));
+    program_clear();
+    data_clear();
+    emit_load_log(1, 'h700, BURST_LOADS, 'h340);
+    emit_store_burst(4, 'h700, BURST_STORES);
+    load_code();
+    load_data();
+    start_pairs(8'h02);
+    start_pairs(8'h10);
+    wait_irq(8'h12, 20000, what);
+    midway = 0;
+    previous = 32'h0;
+    for (int entry = 0; entry < BURST_LOADS; entry++) begin
+      ahb_read(data_address('h340 + 4 * entry), word);
+      if (entry > 0 && word < previous) begin
+        fail($sformatf("%s: load %0d went back from %0d to %0d", what, entry, previous, word));
+      end
+      if (word > 0 && word < BURST_STORES) begin
+        midway = midway + 1;
+      end
+      previous = word;
+    end
+    note($sformatf("%s: %0d of %0d loads saw the store burst in progress", what, midway, BURST_LOADS));
+    if (midway == 0) begin
+      fail($sformatf("%s: no load went through during a burst of stores to its word, so no reservation was held", what));
+    end
+    check_word('h700, 32'(BURST_STORES), $sformatf("%s: word after the store burst", what));
+    clear_irq(8'h12);
+  endtask
+
+  // Length of the store stream in the case of a pair that leaves the list
+  localparam int LEAVING_STORES = 20;
+
+  // A pair that commits in the cycle in which the next holder is chosen is not chosen
+  //
+  // Pair 0 stores a word of bank 1 in consecutive turns, so the single loads of pairs 1 and 2 are both
+  // stale and replay in adjacent cycles. Pair 1 takes the bank from its claim, pairs 2 and 0 join the
+  // list, and pair 2's retried load commits in the cycle after pair 1's release. Chosen then, pair 2
+  // would hold the bank designated for an instruction it has committed and, having ended, never
+  // activate it, so the loads against a store burst that follow could not pass mid-burst.
+  //
+  // The second start moves by one cycle each round, since pairs 1 and 2 start in different turns when
+  // it falls between their slots.
+  task automatic leaving_pair_case();
+    logic [31:0] word;
+    for (int round = 0; round < 8; round++) begin
+      note($sformatf("pairs 0, 1 and 2 on one word of bank 1, round %0d", round));
+      program_clear();
+      data_clear();
+      emit_store_burst(0, 'h580, LEAVING_STORES);
+      void'(emit_copy(1, 'h580, 'h8C0));
+      void'(emit_copy(2, 'h580, 'h8C4));
+      load_code();
+      load_data();
+      start_pairs(8'h01);
+      wait_core(8 * LEAVING_STORES + round);
+      start_pairs(8'h06);
+      wait_irq(8'h07, 20000, "pairs 0, 1 and 2 on one word");
+      for (int pair = 1; pair < 3; pair++) begin
+        ahb_read(data_address('h8BC + 4 * pair), word);
+        if (word > 32'(LEAVING_STORES)) begin
+          fail($sformatf("pair %0d loaded %08h from a word that held 0 to %0d", pair, word, LEAVING_STORES));
+        end
+      end
+      check_word('h580, 32'(LEAVING_STORES), "word of pairs 0, 1 and 2");
+      clear_irq(8'h07);
+      loads_against_burst($sformatf("after pairs 0, 1 and 2, round %0d", round));
+    end
+  endtask
+
+  // Rounds of the case of claims from both pipelines in one cycle
+  localparam int SAME_SLOT_ROUNDS = 10;
+
+  // Pairs 0 and 4 claim in the same cycles
+  //
+  // Both load one word of bank 1 in every second turn, so the two reads of each load meet the other
+  // pair's in both copies' cycles, and the pipelines' turns at the bank give each pair one of them.
+  // Without a reservation both replay and claim in one cycle, so a designated pair becomes active only
+  // if its claim counts beside the other pipeline's. Each load commits within the pair bound of the
+  // commit before, which sets the limit by which both pairs must end.
+  task automatic same_slot_claims();
+    int        limit;
+    int        waited;
+    counters_t start_counts;
+    counters_t end_counts;
+    note("pairs 0 and 4 loading one word in the same turns");
+    program_clear();
+    data_clear();
+    emit_paced_loader(0, 'h5A0, SAME_SLOT_ROUNDS, 'h8C8);
+    emit_paced_loader(4, 'h5A0, SAME_SLOT_ROUNDS, 'h8CC);
+    load_code();
+    load_data();
+    snapshot(start_counts);
+    start_pairs(8'h11);
+    limit = 8 * 5 + 9 * SAME_SLOT_ROUNDS * (QUIET_PAIR_BOUND + 8) + 32;
+    waited = 0;
+    while ((irq & 8'h11) != 8'h11) begin
+      @(negedge clk_core);
+      waited = waited + 1;
+      if (waited > limit) begin
+        fail($sformatf("pairs 0 and 4 loading one word: irq %02h %0d cycles after their start, the pair bound's limit",
+                       irq, limit));
+      end
+    end
+    snapshot(end_counts);
+    note($sformatf("pairs 0 and 4 loading one word: ended after %0d cycles (limit %0d): %s", waited, limit,
+                   counters_text(start_counts, end_counts)));
+    if (end_counts.mismatch != start_counts.mismatch) begin
+      fail($sformatf("pairs 0 and 4 loading one word: %s, expected no mismatch", counters_text(start_counts, end_counts)));
+    end
+    check_word('h8C8, 32'(9 * SAME_SLOT_ROUNDS), "loads of pair 0");
+    check_word('h8CC, 32'(9 * SAME_SLOT_ROUNDS), "loads of pair 4");
+    clear_irq(8'h11);
+  endtask
+
+  // Start pairs from the given code addresses instead of their own regions
+  task automatic start_pairs_from(input logic [7:0] pairs, input int start [8]);
+    for (int pair = 0; pair < 8; pair++) begin
+      if (pairs[pair]) begin
+        ahb_write(REG_START_PC + 16'(4 * pair), 32'(start[pair]));
+        start_pc_written[pair] = 1'b1;
+      end
+    end
+    start_pairs(pairs);
+  endtask
+
+  // Words, lengths and values of the held-load cases
+  localparam int HELD_WORD = 'h500;
+  localparam int HELD_KEPT_WORD = 'h504;
+  localparam int HELD_LOG = 'h900;
+  localparam int HELD_LOADS = 8;
+  localparam int STREAM_STORES = 370;
+  localparam int KEEPER_ROUNDS = 15;
+  localparam logic [31:0] STREAM_VALUE = 32'h000057AE;
+  localparam logic [31:0] STREAM_CLOSING = 32'h0000C105;
+
+  // A load that only its own reservation lets through, while other pairs keep its bank held
+  //
+  // Slot 0 of the loader's pipeline writes the loader's word in every turn, inside each load's stale
+  // window, so a load passes only while the loader's active reservation refuses those writes. The
+  // keepers hold the bank in turn on a second word and never refuse the stream, so the loader gets
+  // the bank only from the waiting list in its turn. Pollers of a second stream keep it, or two paced
+  // storers in slot 2 of both pipelines that meet on it in every attempt.
+  //
+  // Each load commits within the pair bound of the commit before it, and the loop's other four
+  // instructions eight cycles apart, so the loads end long before the stream and each reads its value.
+  task automatic held_load(input int loader, input bit paced_keepers);
+    int          start [8];
+    logic [7:0]  pairs;
+    int          pipe;
+    int          other;
+    int          limit;
+    int          waited;
+    logic [31:0] word;
+    counters_t   start_counts;
+    counters_t   end_counts;
+    string       what;
+    pipe = pair_pipe(loader);
+    other = 4 * (1 - pipe);
+    what = $sformatf("load of pair %0d held off by a store stream", loader);
+    note($sformatf("%s, with %s keeping the bank", what, paced_keepers ? "paced storers" : "pollers"));
+
+    // the loader, its stream and the keepers
+    program_clear();
+    data_clear();
+    start = '{default: 0};
+    emit_word_stream(4 * pipe, 'h000, HELD_WORD, STREAM_STORES, STREAM_VALUE, STREAM_CLOSING);
+    emit_load_log(loader, HELD_WORD, HELD_LOADS, HELD_LOG);
+    start[loader] = 'h200 * (loader % 4);
+    if (paced_keepers) begin
+      emit_paced_storer(4 * pipe + 2, 'h700, HELD_KEPT_WORD, KEEPER_ROUNDS);
+      emit_paced_storer(other + 2, 'h700, HELD_KEPT_WORD, KEEPER_ROUNDS);
+      start[4 * pipe + 2] = 'h700;
+      start[other + 2] = 'h700;
+      pairs = (8'h05 << (4 * pipe)) | (8'h04 << other);
+    end else begin
+      emit_word_stream(other + 1, 'h000, HELD_KEPT_WORD, STREAM_STORES, STREAM_VALUE, STREAM_CLOSING);
+      emit_closing_poller(other + 2, 'h700, HELD_KEPT_WORD, STREAM_CLOSING);
+      emit_closing_poller(other + 3, 'h740, HELD_KEPT_WORD, STREAM_CLOSING);
+      start[other + 1] = 'h000;
+      start[other + 2] = 'h700;
+      start[other + 3] = 'h740;
+      pairs = (8'h01 << (4 * pipe)) | (8'h0E << other);
+    end
+    load_code();
+    load_data();
+    snapshot(start_counts);
+
+    // the loader starts once the stream runs
+    start_pairs_from(pairs, start);
+    wait_core(40);
+    start_pairs_from(8'h01 << loader, start);
+    limit = 8 * 4 + HELD_LOADS * (QUIET_PAIR_BOUND + 8 * 4) + 32;
+    waited = 0;
+    while (!irq[loader]) begin
+      @(negedge clk_core);
+      waited = waited + 1;
+      if (waited > limit) begin
+        fail($sformatf("%s: not ended %0d cycles after its start, the pair bound's limit for %0d loads", what, limit,
+                       HELD_LOADS));
+      end
+    end
+    note($sformatf("%s: %0d loads ended %0d cycles after its start (limit %0d)", what, HELD_LOADS, waited, limit));
+    wait_irq(pairs | (8'h01 << loader), 40000, what);
+    snapshot(end_counts);
+    note(counters_text(start_counts, end_counts));
+    if (end_counts.mismatch != start_counts.mismatch) begin
+      fail($sformatf("%s: %s, expected no mismatch", what, counters_text(start_counts, end_counts)));
+    end
+
+    // every load inside the stream, and the words as the pairs left them
+    for (int index = 0; index < HELD_LOADS; index++) begin
+      ahb_read(data_address(HELD_LOG + 4 * index), word);
+      if (word != STREAM_VALUE) begin
+        fail($sformatf("%s: load %0d read %08h, not the stream's value %08h", what, index, word, STREAM_VALUE));
+      end
+    end
+    check_word(HELD_WORD, STREAM_CLOSING, $sformatf("%s: word of the stream", what));
+    check_word(HELD_KEPT_WORD, paced_keepers ? 32'(9 * KEEPER_ROUNDS) : STREAM_CLOSING,
+               $sformatf("%s: word of the keepers", what));
+    clear_irq(pairs | (8'h01 << loader));
+    for (int pair = 0; pair < 8; pair++) begin
+      start_pc_written[pair] = 1'b0;
+    end
+  endtask
+
   // sharing: conflicts, stale loads, reservations and sub-word stores, with a commit watchdog per pair
   task automatic run_sharing();
     counters_t   start_counts;
@@ -1243,8 +1689,6 @@
     int          pollers [6];
     int          keepers [3];
     logic [7:0]  ended;
-    int          midway;
-    logic [31:0] previous;
     logic [31:0] word;
     logic [31:0] lanes_seen;
     logic [63:0] loop_result;
@@ -1423,36 +1867,7 @@
     clear_irq(8'h13);
 
     // loads against a store of the other pipeline in every turn
-    //
-    // The burst's write lands inside each load's stale window, so the load replays, and only the
-    // reservation that it then claims refuses the burst's next write and lets a load through mid-burst.
-    note("loads against a burst of word stores of the other pipeline");
-    program_clear();
-    data_clear();
-    emit_load_log(1, 'h700, BURST_LOADS, 'h340);
-    emit_store_burst(4, 'h700, BURST_STORES);
-    load_code();
-    load_data();
-    start_pairs(8'h02);
-    start_pairs(8'h10);
-    wait_irq(8'h12, 20000, "loads against a store burst");
-    midway = 0;
-    for (int entry = 0; entry < BURST_LOADS; entry++) begin
-      ahb_read(data_address('h340 + 4 * entry), word);
-      if (entry > 0 && word < previous) begin
-        fail($sformatf("load %0d against a store burst went back from %0d to %0d", entry, previous, word));
-      end
-      if (word > 0 && word < BURST_STORES) begin
-        midway = midway + 1;
-      end
-      previous = word;
-    end
-    note($sformatf("%0d of %0d loads saw the store burst in progress", midway, BURST_LOADS));
-    if (midway == 0) begin
-      fail("no load went through during a burst of stores to its word, so no reservation was held");
-    end
-    check_word('h700, 32'(BURST_STORES), "word after the store burst");
-    clear_irq(8'h12);
+    loads_against_burst("loads against a store burst");
 
     // AHB code reads against the fetches of divides and multiplies in both copies (review cases D1, D2)
     //
@@ -1517,6 +1932,16 @@
     for (int pair = 0; pair < 8; pair++) begin
       start_pc_written[pair] = 1'b0;
     end
+
+    // pairs that leave the waiting list as the bank is handed on, then loads that need a reservation
+    leaving_pair_case();
+
+    // claims from both pipelines in one cycle
+    same_slot_claims();
+
+    // loads that must reach the bank in their turn while other pairs hold it, on bank 1
+    held_load(3, 1'b0);
+    held_load(7, 1'b1);
   endtask
 
   // Write that must end with ERROR and change nothing
@@ -1856,12 +2281,19 @@
     end
     clear_irq(8'hFF);
 
+    // a holder chosen from the list that fails a compare, and one that takes the bank just after a release
+    flipped_holder_byte_writes(8'h19, 0, "pairs 0, 3 and 4");
+    flipped_holder_byte_writes(8'h03, 1, "pairs 0 and 1");
+
     // the AHB wait with eight pairs on one bank
     contended_bank();
+
+    // word writes that wait for a holder failing its compares
+    repeated_flip_word_writes(2);
   endtask
 
   // Eight contending pairs and the AHB side on one data bank
-  localparam int CONTENDER_STORES = 60;
+  localparam int CONTENDER_STORES = 600;
   localparam int CONTENDED_SHARED = 'hC00;
   localparam int CONTENDED_OWN = 'hC10;
   localparam int CONTENDED_SPARE = 'hC40;
@@ -1896,6 +2328,93 @@
     end
   endtask
 
+  // Words and length of the cases with a flipped holder
+  localparam int FLIPPED_SHARED = 'hA00;
+  localparam int FLIPPED_OWN = 'hA10;
+  localparam int FLIPPED_STORES = 200;
+
+  // AHB byte writes beside pairs that hold the bank in turn and fail a compare
+  //
+  // The pairs store one word of bank 2 and load it back while the AHB side writes a byte of it. Each
+  // byte write starts one core cycle later than the one before, over 32 cycles, after an INJ_CMP flip
+  // has been armed for one of the pairs, so the writes meet the holders' turns at every cycle and the
+  // flip often fails the attempt of a holder that they wait for. Each failed compare of a holder adds
+  // 16 cycles to the AHB wait, so a write must end within the transfer bound and 16 cycles more.
+  task automatic flipped_holder_byte_writes(input logic [7:0] pairs, input int flipped, input string what);
+    realtime     started;
+    real         taken_ns;
+    real         longest;
+    real         bound_ns;
+    int          rounds;
+    int          flips;
+    logic [31:0] armed;
+    ahb_status_e status;
+    counters_t   start_counts;
+    counters_t   end_counts;
+    bound_ns = AHB_TRANSFER_BOUND_NS + 16.0 * core_period_ns;
+    note($sformatf("%s: AHB byte writes beside holders, pair %0d flipped", what, flipped));
+    program_clear();
+    data_clear();
+    for (int pair = 0; pair < 8; pair++) begin
+      if (pairs[pair]) begin
+        emit_bank_contender(pair, FLIPPED_SHARED, FLIPPED_OWN + 4 * pair, FLIPPED_STORES);
+      end
+    end
+    load_code();
+    load_data();
+    snapshot(start_counts);
+    start_pairs(pairs);
+    longest = 0.0;
+    rounds = 0;
+    flips = 0;
+    while (!irq[flipped]) begin
+      ahb_write(REG_INJ_CMP, compare_flip(1, 0, flipped, 3));
+      wait_core(rounds % 32);
+      started = $realtime;
+      ahb_write_sized(data_address(FLIPPED_SHARED + 3), SIZE_BYTE, 32'h80 | 32'(rounds % 128), status);
+      taken_ns = $realtime - started;
+      if (status != AHB_OKAY) begin
+        fail($sformatf("%s: AHB byte write %0d ended %s", what, rounds, status.name()));
+      end
+      if (taken_ns > bound_ns) begin
+        fail($sformatf("%s: AHB byte write %0d took %0.1f ns (bound %0.1f ns with one failed compare)", what, rounds,
+                       taken_ns, bound_ns));
+      end
+      if (taken_ns > longest) begin
+        longest = taken_ns;
+      end
+
+      // wait for the flip, which a pair that has ended no longer takes
+      do begin
+        ahb_read(REG_INJ_CMP, armed);
+      end while (armed[0] && !irq[flipped]);
+      if (armed[0]) begin
+        ahb_write(REG_INJ_CMP, 32'h0);
+      end else begin
+        flips = flips + 1;
+      end
+      wait_core(48);
+      rounds = rounds + 1;
+      if (rounds > 400) begin
+        fail($sformatf("%s: pairs not ended after %0d AHB byte writes, irq %02h", what, rounds, irq));
+      end
+    end
+    wait_irq(pairs, 20000, what);
+    snapshot(end_counts);
+    note($sformatf("%s: %0d byte writes, longest %0.1f ns (bound %0.1f ns): %s", what, rounds, longest, bound_ns,
+                   counters_text(start_counts, end_counts)));
+    if (end_counts.mismatch - start_counts.mismatch != 32'(flips) || flips == 0) begin
+      fail($sformatf("%s: %s, expected one mismatch for each of %0d flips", what, counters_text(start_counts, end_counts),
+                     flips));
+    end
+    for (int pair = 0; pair < 8; pair++) begin
+      if (pairs[pair]) begin
+        check_word(FLIPPED_OWN + 4 * pair, 32'(FLIPPED_STORES), $sformatf("%s: own word of pair %0d", what, pair));
+      end
+    end
+    clear_irq(pairs);
+  endtask
+
   task automatic contended_bank();
     real         longest [3];
     real         worst;
@@ -1918,8 +2437,12 @@
     start_pairs(8'hFF);
 
     // the AHB side, on the same bank until every pair has ended
+    //
+    // A gap of 0 to 16 core cycles before each timed transfer moves its take over the holders' turns,
+    // so that some transfers wait out a whole reservation after their eight cycles.
     rounds = 0;
     while (irq != 8'hFF) begin
+      wait_core((rounds * 7) % 17);
       timed_data_transfer(rounds % 3, rounds, longest);
       ahb_write(data_address(CONTENDED_SPARE), 32'(rounds));
       ahb_read(data_address(CONTENDED_SPARE), word);
@@ -1956,6 +2479,100 @@
     clear_irq(8'hFF);
   endtask
 
+  // Words and length of the case with repeated flips
+  localparam int REPEATED_SHARED = 'hA40;
+  localparam int REPEATED_OWN = 'hA50;
+  localparam int REPEATED_STORES = 60;
+  localparam int REPEATED_LOADS = 24;
+  localparam int REPEATED_HALTS = 10;
+
+  // AHB word writes beside a holder that fails its compares until it halts
+  //
+  // Seven pairs store one word of bank 2 and load it back in loops, and the flipped pair loads that
+  // word in straight code while the AHB side writes it back to back. The flipped pair sits in slot 2,
+  // where the stores of pairs 0, 1, 4, 5 and 6 reach the bank between its two reads. Its loads
+  // therefore go stale, and it claims, until it holds the active reservation, so INJ_CMP with repeat
+  // set fails its compares as the holder. The reservation then lasts two more attempts before the
+  // third failure halts the pair and releases it. A word write must end within the transfer bound and
+  // 32 cycles more.
+  task automatic repeated_flip_word_writes(input int flipped);
+    realtime     started;
+    real         taken_ns;
+    real         longest;
+    real         bound_ns;
+    int          writes;
+    int          round_writes;
+    int          halts;
+    counters_t   start_counts;
+    counters_t   end_counts;
+    bound_ns = AHB_TRANSFER_BOUND_NS + 32.0 * core_period_ns;
+    note($sformatf("AHB word writes beside a holder with repeated flips, pair %0d flipped", flipped));
+    program_clear();
+    data_clear();
+    for (int pair = 0; pair < 8; pair++) begin
+      if (pair == flipped) begin
+        emit_word_loads(pair, REPEATED_SHARED, REPEATED_LOADS);
+      end else begin
+        emit_bank_contender(pair, REPEATED_SHARED, REPEATED_OWN + 4 * pair, REPEATED_STORES);
+      end
+    end
+    load_code();
+    load_data();
+    snapshot(start_counts);
+    start_pairs(8'hFF);
+    longest = 0.0;
+    writes = 0;
+    for (halts = 0; halts < REPEATED_HALTS; halts++) begin
+      if (irq[flipped]) begin
+        fail($sformatf("pair %0d ended after %0d halts, before the flips were done", flipped, halts));
+      end
+
+      // arm the flips at a varied phase once the pair loads, and write the word until it halts
+      fault_allowed = 1'b1;
+      wait_core(60 + 5 * halts % 16);
+      ahb_write(REG_INJ_CMP, compare_flip(0, 1, flipped, 5));
+      round_writes = 0;
+      while (!fault) begin
+        started = $realtime;
+        ahb_write(data_address(REPEATED_SHARED), 32'h3C000000 | 32'(writes));
+        taken_ns = $realtime - started;
+        if (taken_ns > bound_ns) begin
+          fail($sformatf("AHB word write %0d beside a failing holder took %0.1f ns (bound %0.1f ns)", writes, taken_ns,
+                         bound_ns));
+        end
+        if (taken_ns > longest) begin
+          longest = taken_ns;
+        end
+        writes = writes + 1;
+        round_writes = round_writes + 1;
+        if (round_writes > 100) begin
+          fail($sformatf("pair %0d not halted after %0d word writes with repeated flips", flipped, round_writes));
+        end
+      end
+
+      // clear the flips and restart the halted pair
+      ahb_write(REG_INJ_CMP, 32'h0);
+      wait_halted(flipped, "repeated flips beside AHB word writes");
+      check_register(REG_FAULT, 32'hFF, fault_record(flipped, CAUSE_MISMATCH), "FAULT after repeated flips");
+      clear_fault_record();
+      restart_halted(8'h01 << flipped);
+    end
+    wait_irq(8'hFF, 40000, "pairs after repeated flips");
+    snapshot(end_counts);
+    note($sformatf("%0d halts, %0d word writes, longest %0.1f ns (bound %0.1f ns): %s", halts, writes, longest, bound_ns,
+                   counters_text(start_counts, end_counts)));
+    if (end_counts.mismatch - start_counts.mismatch != 32'(3 * halts)) begin
+      fail($sformatf("repeated flips: %s, expected three mismatches for each of %0d halts",
+                     counters_text(start_counts, end_counts), halts));
+    end
+    for (int pair = 0; pair < 8; pair++) begin
+      if (pair != flipped) begin
+        check_word(REPEATED_OWN + 4 * pair, 32'(REPEATED_STORES), $sformatf("own word of pair %0d after repeated flips", pair));
+      end
+    end
+    clear_irq(8'hFF);
+  endtask
+
   // Checks after a core reset, from the first transfer once CORE_STATUS.ready is 1
   task automatic check_after_core_reset(input longint released_at, input logic [31:0] fault_record, input string what);
     counters_t   end_counts;
@@ -2379,10 +2996,11 @@
     clear_irq(8'hFF);
   endtask
 
-  // mbist: start while a pair runs, a whole run with every pass bit, and a run cut by a core reset
+  // mbist: start while a pair runs, a whole run with every pass bit, and runs cut by core resets
   task automatic run_mbist();
     logic [31:0] control;
     logic [31:0] value;
+    real         cut_widths [2];
 
     program_clear();
     data_clear();
@@ -2433,6 +3051,24 @@
     end
     run_workers(5, 80, "workers after BIST");
 
+    // runs cut by a core reset shorter than a core period and by a long one
+    // The reset starts at a falling edge, so the 2 ns pulse holds no rising edge. The SRAM wrappers'
+    // assertion catches a clear that accesses a macro next to the fall of BIST_EN.
+    cut_widths = '{2.0, 30.0};
+    foreach (cut_widths[cut]) begin
+      note($sformatf("memory BIST cut by a core reset of %0.1f ns", cut_widths[cut]));
+      ahb_write(REG_MBIST_CTRL, 32'h1);
+      wait_core(1000);
+      pulse_core_reset(cut_widths[cut]);
+      irq_allowed = 8'h00;
+
+      // CORE_STATUS.ready can still read 1 for three fabric cycles after the reset
+      wait_fabric(4);
+      wait_ready();
+      check_register(REG_MBIST_CTRL, 32'hFFFFFFFF, 32'h0, "MBIST_CTRL after a core reset");
+      check_register(REG_MBIST_PASS, 32'hFFFFFFFF, 32'h0, "MBIST_PASS after a core reset");
+    end
+
     // a run cut short by a core reset
     note("memory BIST cut by a core reset");
     ahb_write(REG_MBIST_CTRL, 32'h1);
