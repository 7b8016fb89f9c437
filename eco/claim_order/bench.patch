--- a/tb/quail_lsc_tb_programs.svh
+++ b/tb/quail_lsc_tb_programs.svh
@@ -273,6 +273,76 @@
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
@@ -1232,6 +1232,243 @@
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
@@ -1243,8 +1480,6 @@
     int          pollers [6];
     int          keepers [3];
     logic [7:0]  ended;
-    int          midway;
-    logic [31:0] previous;
     logic [31:0] word;
     logic [31:0] lanes_seen;
     logic [63:0] loop_result;
@@ -1423,36 +1658,7 @@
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
@@ -1517,6 +1723,16 @@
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
@@ -1856,12 +2072,16 @@
     end
     clear_irq(8'hFF);
 
+    // a holder chosen from the list that fails a compare, and one that takes the bank just after a release
+    flipped_holder_byte_writes(8'h19, 0, "pairs 0, 3 and 4");
+    flipped_holder_byte_writes(8'h03, 1, "pairs 0 and 1");
+
     // the AHB wait with eight pairs on one bank
     contended_bank();
   endtask
 
   // Eight contending pairs and the AHB side on one data bank
-  localparam int CONTENDER_STORES = 60;
+  localparam int CONTENDER_STORES = 600;
   localparam int CONTENDED_SHARED = 'hC00;
   localparam int CONTENDED_OWN = 'hC10;
   localparam int CONTENDED_SPARE = 'hC40;
@@ -1896,6 +2116,93 @@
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
@@ -1918,8 +2225,12 @@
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
