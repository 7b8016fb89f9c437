--- a/tb/quail_lsc_tb_programs.svh
+++ b/tb/quail_lsc_tb_programs.svh
@@ -273,6 +273,55 @@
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
@@ -1222,6 +1222,120 @@
     end
   endtask
 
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
+  // Pair bound without AHB traffic or failed compares, in core cycles
+  localparam int QUIET_PAIR_BOUND = 270;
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
   // Loop length and code reads of the multi-pass case
   localparam int MULTIPASS_ITERATIONS = 170;
   localparam int MULTIPASS_CODE_READS = 400;
@@ -1517,6 +1631,10 @@
     for (int pair = 0; pair < 8; pair++) begin
       start_pc_written[pair] = 1'b0;
     end
+
+    // loads that must reach the bank in their turn while other pairs hold it, on bank 1
+    held_load(3, 1'b0);
+    held_load(7, 1'b1);
   endtask
 
   // Write that must end with ERROR and change nothing
@@ -1861,7 +1979,7 @@
   endtask
 
   // Eight contending pairs and the AHB side on one data bank
-  localparam int CONTENDER_STORES = 60;
+  localparam int CONTENDER_STORES = 600;
   localparam int CONTENDED_SHARED = 'hC00;
   localparam int CONTENDED_OWN = 'hC10;
   localparam int CONTENDED_SPARE = 'hC40;
@@ -1918,8 +2036,12 @@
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
