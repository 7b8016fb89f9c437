// Quail-LSC testbench runs

  // Test case files
  //
  // NAME.meta holds, one per line: pairs to start, commits of pipeline 0 and 1, irq pending at the end,
  // halted pairs, FAULT, FAULT_PC, commits of pairs 0 to 7, and issue turns of the longest pair.
  localparam int META_PAIRS = 0;
  localparam int META_COMMITS0 = 1;
  localparam int META_COMMITS1 = 2;
  localparam int META_IRQ = 3;
  localparam int META_HALTED = 4;
  localparam int META_FAULT = 5;
  localparam int META_FAULT_PC = 6;
  localparam int META_TURNS = 15;
  localparam logic [32:0] UNREAD = 33'h1_0000_0000;

  logic [32:0] case_code0 [512];
  logic [32:0] case_code1 [512];
  logic [32:0] case_data [1024];
  logic [32:0] case_expect [1024];
  logic [32:0] case_meta [16];
  logic [31:0] case_expect_words [1024];
  counters_t   case_before;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void require_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("missing test case file %s", path));
    end
  endfunction

  task automatic read_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int word = 0; word < 512; word++) begin
      case_code0[word] = UNREAD;
      case_code1[word] = UNREAD;
    end
    for (int word = 0; word < 1024; word++) begin
      case_data[word] = 33'h0;
      case_expect[word] = UNREAD;
    end
    for (int index = 0; index < 16; index++) begin
      case_meta[index] = UNREAD;
    end

    require_file({base, ".p0.hex"});
    require_file({base, ".p1.hex"});
    require_file({base, ".expect.hex"});
    require_file({base, ".meta"});
    $readmemh({base, ".p0.hex"}, case_code0);
    $readmemh({base, ".p1.hex"}, case_code1);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".meta"}, case_meta);
    if (file_exists({base, ".data.hex"})) begin
      $readmemh({base, ".data.hex"}, case_data);
    end

    // every word present
    for (int word = 0; word < 512; word++) begin
      if (case_code0[word][32] || case_code1[word][32]) begin
        fail($sformatf("%s: code files end before word %0d", name, word));
      end
      program_code[0][word] = case_code0[word][31:0];
      program_code[1][word] = case_code1[word][31:0];
      program_used[0][word] = 1'b1;
      program_used[1][word] = 1'b1;
    end
    for (int word = 0; word < 1024; word++) begin
      if (case_expect[word][32]) begin
        fail($sformatf("%s: expect file ends before word %0d", name, word));
      end
      data_image[word] = case_data[word][31:0];
      case_expect_words[word] = case_expect[word][31:0];
    end
    for (int index = 0; index < 16; index++) begin
      if (case_meta[index][32]) begin
        fail($sformatf("%s: meta file ends before line %0d", name, index));
      end
    end
  endtask

  // Loads a case and starts its pairs
  task automatic case_begin(input string name);
    logic [7:0] pairs;
    note($sformatf("case %s: loading", name));
    read_case(name);
    load_code();
    load_data();
    pairs = case_meta[META_PAIRS][7:0];
    if (case_meta[META_HALTED] != 0) begin
      fault_allowed = 1'b1;
    end
    snapshot(case_before);
    note($sformatf("case %s: starting pairs %02h", name, pairs));
    start_pairs(pairs);
  endtask

  // Waits for the case's pairs and checks every result that the ports show
  task automatic case_end(input string name, input int mismatches);
    logic [7:0]  pairs;
    logic [7:0]  pending;
    logic [7:0]  halted;
    logic [31:0] status;
    counters_t   end_counts;
    int          limit;
    int          polls;
    pairs = case_meta[META_PAIRS][7:0];
    pending = case_meta[META_IRQ][7:0];
    halted = case_meta[META_HALTED][7:0];
    limit = 64 * int'(case_meta[META_TURNS][31:0]) + 20000;

    // every pair stopped
    wait_irq(pending, limit, $sformatf("case %s", name));
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 1000) begin
        fail($sformatf("case %s: STATUS %08h, pairs still running", name, status));
      end
    end while ((status[7:0] & pairs) != 8'h00);
    if (status[15:8] != halted || status[23:16] != pending) begin
      fail($sformatf("case %s: STATUS %08h, expected halted %02h and pending %02h", name, status, halted, pending));
    end
    if (halted != 8'h00 && !fault) begin
      fail($sformatf("case %s: fault output low with halted pairs", name));
    end

    // fault record
    check_register(REG_FAULT, 32'hFF, case_meta[META_FAULT][31:0], $sformatf("case %s FAULT", name));
    if (case_meta[META_FAULT][0]) begin
      check_register(REG_FAULT_PC, 32'hFFFFFFFF, case_meta[META_FAULT_PC][31:0], $sformatf("case %s FAULT_PC", name));
    end

    // counters
    snapshot(end_counts);
    note($sformatf("case %s: %s", name, counters_text(case_before, end_counts)));
    if (end_counts.commit0 - case_before.commit0 != case_meta[META_COMMITS0][31:0] ||
        end_counts.commit1 - case_before.commit1 != case_meta[META_COMMITS1][31:0]) begin
      fail($sformatf("case %s: commits %0d and %0d, expected %0d and %0d", name, end_counts.commit0 - case_before.commit0,
                     end_counts.commit1 - case_before.commit1, case_meta[META_COMMITS0][31:0], case_meta[META_COMMITS1][31:0]));
    end
    if (end_counts.mismatch - case_before.mismatch != 32'(mismatches)) begin
      fail($sformatf("case %s: %0d mismatches counted, expected %0d", name, end_counts.mismatch - case_before.mismatch,
                     mismatches));
    end
    if (end_counts.replay - case_before.replay < 32'(mismatches)) begin
      fail($sformatf("case %s: %0d replays for %0d mismatches", name, end_counts.replay - case_before.replay, mismatches));
    end

    // data memory
    check_data_memory(case_expect_words, $sformatf("case %s", name));
    if (pending != 8'h00) begin
      clear_irq(pending);
    end
    note($sformatf("case %s: passed", name));
  endtask

  task automatic run_case(input string name);
    case_begin(name);
    case_end(name, 0);
  endtask

  // Pair that halts at its first instruction with cause 5 (a CSR read)
  function automatic void emit_illegal(input int pair);
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit(32'hb0002373);
    emit(ECALL);
  endfunction

  function automatic logic [31:0] fault_record(input int pair, input int cause);
    return 32'(1 + 2 * pair + 16 * cause);
  endfunction

  task automatic check_fault(input int pair, input int cause, input logic [31:0] pc, input string what);
    int polls;
    logic [31:0] value;
    // the record crosses to the fabric side a few cycles after the halt
    polls = 0;
    do begin
      ahb_read(REG_FAULT, value);
      polls = polls + 1;
      if (polls > 50) begin
        fail($sformatf("%s: FAULT %08h never valid", what, value));
      end
    end while (!value[0]);
    check_register(REG_FAULT, 32'hFFFFFFFF, fault_record(pair, cause), what);
    check_register(REG_FAULT_PC, 32'hFFFFFFFF, pc, what);
  endtask

  task automatic wait_halted(input int pair, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS %08h, pair %0d not halted", what, status, pair));
      end
    end while (!status[8 + pair] || status[pair]);
    if (!fault) begin
      fail($sformatf("%s: pair %0d halted and fault low", what, pair));
    end
  endtask

  task automatic wait_stopped(input logic [7:0] pairs, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 1000) begin
        fail($sformatf("%s: STATUS %08h, pairs %02h still running", what, status, pairs));
      end
    end while ((status[7:0] & pairs) != 8'h00);
  endtask

  task automatic clear_fault_record();
    ahb_write(REG_FAULT, 32'h1);
    check_register(REG_FAULT, 32'hFFFFFFFF, 32'h0, "FAULT after clearing");
  endtask

  // Restarts a halted pair and checks that fault falls with the last halted bit
  task automatic restart_halted(input logic [7:0] pairs);
    start_pairs(pairs);
    wait_core(3);
    if (fault) begin
      fail($sformatf("fault still high after restarting pairs %02h", pairs));
    end
    fault_allowed = 1'b0;
  endtask

  // Per-pair commit watchdog
  //
  // Each watched word grows while its pair runs. A word that has not grown between two looks, while its
  // pair has neither stopped nor reached its final value, means that the pair made no progress.
  int          watch_count;
  int          watch_address [16];
  logic [31:0] watch_mask [16];
  int          watch_shift [16];
  logic [31:0] watch_final [16];
  int          watch_pair [16];
  logic [31:0] watch_last [16];

  function automatic void watch_clear();
    watch_count = 0;
  endfunction

  function automatic void watch_add(input int address, input int shift, input logic [31:0] mask,
                                    input logic [31:0] final_value, input int pair);
    watch_address[watch_count] = address;
    watch_shift[watch_count] = shift;
    watch_mask[watch_count] = mask;
    watch_final[watch_count] = final_value;
    watch_pair[watch_count] = pair;
    watch_last[watch_count] = 32'h0;
    watch_count = watch_count + 1;
  endfunction

  // Returns 1 when every watched word has reached its final value
  task automatic watch_look(input bit judge, output bit finished);
    logic [31:0] word;
    logic [31:0] value;
    finished = 1'b1;
    for (int index = 0; index < watch_count; index++) begin
      ahb_read(data_address(watch_address[index]), word);
      value = (word >> watch_shift[index]) & watch_mask[index];
      if (value != watch_final[index]) begin
        finished = 1'b0;
        if (judge && value == watch_last[index] && !irq[watch_pair[index]]) begin
          fail($sformatf("pair %0d made no progress: word %03h stays at %0d", watch_pair[index], watch_address[index],
                         value));
        end
        if (value < watch_last[index]) begin
          fail($sformatf("word %03h of pair %0d went back from %0d to %0d", watch_address[index], watch_pair[index],
                         watch_last[index], value));
        end
      end
      watch_last[index] = value;
    end
  endtask

  // Random instructions on all sixteen slots, checked against results computed here
  task automatic random_round(input int round);
    counters_t start_counts;
    counters_t end_counts;
    program_clear();
    data_clear();
    for (int pair = 0; pair < 8; pair++) begin
      random_start[pair] = {$urandom() & 32'hFFFFF800} | 32'(default_start(pair));
      emit_random_pair(pair);
    end
    load_code();
    load_data();
    for (int pair = 0; pair < 8; pair++) begin
      ahb_write(REG_START_PC + 16'(4 * pair), random_start[pair]);
      start_pc_written[pair] = 1'b1;
    end
    note($sformatf("random round %0d: starting all pairs", round));
    snapshot(start_counts);
    start_pairs(8'hFF);
    wait_irq(8'hFF, 20000, "random instructions");
    snapshot(end_counts);
    if (end_counts.mismatch != start_counts.mismatch) begin
      fail($sformatf("random instructions: %s", counters_text(start_counts, end_counts)));
    end
    for (int pair = 0; pair < 8; pair++) begin
      for (int index = 1; index < 20; index++) begin
        check_word('h800 * (pair / 4) + 'h200 * (pair % 4) + 'h40 + 4 * index, random_expect[pair][index],
                   $sformatf("random round %0d, pair %0d, x%0d", round, pair, index));
      end
    end
    clear_irq(8'hFF);
    for (int pair = 0; pair < 8; pair++) begin
      start_pc_written[pair] = 1'b0;
    end
  endtask

  // Encodings that RV32IM does not define, each of which halts its pair with cause 5
  logic [31:0] illegal_words [32];

  task automatic illegal_batch(input int batch);
    logic [31:0] status;
    logic [31:0] record;
    int polls;
    int area;
    program_clear();
    data_clear();
    for (int pair = 0; pair < 8; pair++) begin
      area = pair_area(pair);
      emit_at(pair_pipe(pair), 'h200 * (pair % 4));
      emit(lui(22, upper_of(32'(area))));
      emit(addi(22, 22, lower_of(32'(area))));
      emit(addi(21, 0, 'h11));
      emit(sw(21, 22, 0));
      emit(illegal_words[8 * batch + pair]);
      emit(sw(0, 22, 0));
      emit(ECALL);
    end
    load_code();
    load_data();
    fault_allowed = 1'b1;
    start_pairs(8'hFF);
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 200) begin
        fail($sformatf("illegal batch %0d: STATUS %08h", batch, status));
      end
    end while (status[15:0] != 16'hFF00);
    irq_allowed = 8'h00;
    ahb_read(REG_FAULT, record);
    if (!record[0] || record[7:4] != CAUSE_ILLEGAL) begin
      fail($sformatf("illegal batch %0d: FAULT %08h", batch, record));
    end
    check_register(REG_FAULT_PC, 32'hFFFFFFFF, default_start(record[3:1]) + 16,
                   $sformatf("illegal batch %0d: FAULT_PC of pair %0d", batch, record[3:1]));
    for (int pair = 0; pair < 8; pair++) begin
      check_word(pair_area(pair), 32'h11, $sformatf("illegal word %08h: store before it", illegal_words[8 * batch + pair]));
    end
    clear_fault_record();
  endtask

  // isa: every instruction of the case with AHB code reads beside it, random instructions, illegal encodings
  task automatic run_isa();
    string       name;
    logic [7:0]  pairs;
    logic [31:0] value;
    int          pipe;
    int          word;
    int          reads;
    name = (case_override != "") ? case_override : "isa";
    case_begin(name);
    pairs = case_meta[META_PAIRS][7:0];
    reads = 0;
    while ((irq & pairs) != pairs) begin
      pipe = $urandom_range(1);
      word = $urandom_range(511);
      ahb_read(code_address(pipe, 4 * word), value);
      if (value != program_code[pipe][word]) begin
        fail($sformatf("code word %0d of pipeline %0d read %08h beside running pairs, expected %08h", word, pipe, value,
                       program_code[pipe][word]));
      end
      reads = reads + 1;
    end
    note($sformatf("%0d code reads beside the running pairs", reads));
    case_end(name, 0);

    case_begin("illegal");
    case_end("illegal", 0);
    clear_fault_record();

    for (int round = 0; round < 3; round++) begin
      random_round(round);
    end

    illegal_words = '{32'h00000000, 32'hFFFFFFFF, 32'hB0002373, 32'h34011173, 32'h0000100F, 32'h30200073,
                      32'h10500073, 32'h10200073, 32'h40001033, 32'h40002033, 32'h40003033, 32'h40004033,
                      32'h40006033, 32'h40007033, 32'h04000033, 32'h40001013, 32'h02005013, 32'h42005013,
                      32'h00003003, 32'h00006003, 32'h00007003, 32'h00003023, 32'h00004023, 32'h00002063,
                      32'h00003063, 32'h00001067, 32'h00000001, 32'h0000001B, 32'h0000003B, 32'h00200073,
                      32'h0000007F, 32'h00005067};
    for (int batch = 0; batch < 4; batch++) begin
      note($sformatf("illegal encodings, batch %0d", batch));
      illegal_batch(batch);
    end

    // every pair ends normally again, which clears the halted bits
    program_clear();
    for (int pair = 0; pair < 8; pair++) begin
      emit_at(pair_pipe(pair), 'h200 * (pair % 4));
      emit(ECALL);
    end
    load_code();
    restart_halted(8'hFF);
    wait_irq(8'hFF, 2000, "pairs after the illegal encodings");
    clear_irq(8'hFF);
  endtask

  // Snapshot whole periods after the first one
  //
  // Commits follow a fixed pattern of the given period once the pipelines are full, so the count is exact
  // only over a whole number of periods. Each attempt waits for the rest of the period, less the time
  // that the previous attempt took.
  task automatic snapshot_whole_periods(input counters_t first, input int period, output counters_t last);
    longint elapsed;
    longint taken;
    longint attempt_at;
    int     attempts;
    attempts = 0;
    taken = 0;
    forever begin
      attempt_at = core_edges;
      ahb_write(REG_SNAPSHOT, 32'h1);
      ahb_read(REG_CNT_CYCLES, last.cycles);
      elapsed = longint'(last.cycles - first.cycles);
      if (elapsed % period == 0) begin
        break;
      end
      attempts = attempts + 1;
      if (attempts > 200) begin
        fail($sformatf("no snapshot fell a whole number of %0d-cycle periods after the first", period));
      end
      taken = core_edges - attempt_at;
      wait_core(int'((2 * period - (elapsed + taken) % period + attempts % 3) % period));
    end
    ahb_read(REG_CNT_COMMIT0, last.commit0);
    ahb_read(REG_CNT_COMMIT1, last.commit1);
    ahb_read(REG_CNT_REPLAY, last.replay);
    ahb_read(REG_CNT_MISMATCH, last.mismatch);
    ahb_read(REG_CNT_ECC, last.ecc);
  endtask

  // stream: checked instructions per kcycle over whole rounds, then over whole loops with divides
  //
  // Every pipeline commits on fixed turns of its eight-slot round, so the window of the first phase is a
  // whole number of rounds. In the second phase every divide takes one more turn, and the window is a
  // whole number of loop iterations.
  task automatic run_stream();
    counters_t   first;
    counters_t   last;
    logic [7:0]  pairs;
    longint      commits;
    longint      cycles;
    int          instructions;
    int          loads;
    int          multiplies;
    int          divides;
    int          figure;
    int          expected;
    case_begin("stream");
    pairs = case_meta[META_PAIRS][7:0];

    // after the pipelines fill
    wait_core(600);
    snapshot(first);
    wait_core(4000);
    snapshot_whole_periods(first, 8, last);
    if ((irq & pairs) != 8'h00) begin
      fail($sformatf("a pair reached its end inside the window (irq %02h)", irq));
    end
    cycles = longint'(last.cycles - first.cycles);
    commits = longint'(last.commit0 - first.commit0) + longint'(last.commit1 - first.commit1);
    note($sformatf("window %s", counters_text(first, last)));
    $display("FIGURE checked_per_kcycle %0d", (1000 * commits) / cycles);
    case_end("stream", 0);

    // the same measure with a divide in every other instruction
    case_begin("stream_divide");
    pairs = case_meta[META_PAIRS][7:0];
    loop_mix(0, 0, instructions, loads, multiplies, divides);
    if (loads != 0 || multiplies != 0 || divides == 0) begin
      fail($sformatf("stream_divide loop holds %0d loads, %0d multiplies and %0d divides", loads, multiplies, divides));
    end
    wait_core(400);
    snapshot(first);
    wait_core(2400);
    snapshot_whole_periods(first, 8 * (instructions + divides), last);
    if ((irq & pairs) != 8'h00) begin
      fail($sformatf("a pair reached its end inside the divide window (irq %02h)", irq));
    end
    cycles = longint'(last.cycles - first.cycles);
    commits = longint'(last.commit0 - first.commit0) + longint'(last.commit1 - first.commit1);
    note($sformatf("divide window %s", counters_text(first, last)));
    figure = int'((1000 * commits) / cycles);
    expected = (1000 * instructions) / (instructions + divides);
    $display("FIGURE divide_checked_per_kcycle %0d", figure);
    if (last.replay != first.replay || figure != expected) begin
      fail($sformatf("%0d checked per kcycle with divides, expected %0d from %0d instructions in %0d turns with no replay",
                     figure, expected, instructions, instructions + divides));
    end
    case_end("stream_divide", 0);
  endtask

  // Loads, multiplies and divides in the loop of a pair's program, found from its backward branch
  task automatic loop_mix(input int pipe, input int start, output int instructions, output int loads,
                          output int multiplies, output int divides);
    logic [31:0] word;
    int branch;
    int target;
    branch = -1;
    for (int address = start; address < start + 'h200; address += 4) begin
      word = program_code[pipe][address / 4];
      if (word[6:0] == 7'b1100011 && word[31] && branch < 0) begin
        branch = address;
        target = address + int'($signed({word[31], word[7], word[30:25], word[11:8], 1'b0}));
      end
    end
    if (branch < 0) begin
      fail($sformatf("no loop in the program of pipeline %0d at %03h", pipe, start));
    end
    instructions = 0;
    loads = 0;
    multiplies = 0;
    divides = 0;
    for (int address = target; address <= branch; address += 4) begin
      word = program_code[pipe][address / 4];
      instructions = instructions + 1;
      if (word[6:0] == 7'b0000011) begin
        loads = loads + 1;
      end
      if (word[6:0] == 7'b0110011 && word[31:25] == 7'b0000001 && !word[14]) begin
        multiplies = multiplies + 1;
      end
      if (word[6:0] == 7'b0110011 && word[31:25] == 7'b0000001 && word[14]) begin
        divides = divides + 1;
      end
    end
  endtask

  // One phase of the peak workload
  //
  // Crossbar port loads and multiply passes are not visible at the ports. They are derived from the
  // commit counters and the mix of the program's loop: each committed load reads its bank in both copies,
  // and every cycle issues one slot in each pipeline, so the issues that committed single-pass
  // instructions do not use are multiply passes. A window with replays makes both figures estimates.
  task automatic peak_phase(input string name);
    counters_t  first;
    counters_t  last;
    logic [7:0] pairs;
    realtime    from_ns;
    realtime    to_ns;
    longint     cycles;
    longint     commits [2];
    int         instructions;
    int         loads;
    int         multiplies;
    int         divides;
    real        rate;
    real        passes;
    case_begin(name);
    pairs = case_meta[META_PAIRS][7:0];
    wait_core(300);
    from_ns = $realtime;
    snapshot(first);
    wait_core(3000);
    snapshot(last);
    to_ns = $realtime;
    if ((irq & pairs) != 8'h00) begin
      fail($sformatf("%s: a pair reached its end inside the window (irq %02h)", name, irq));
    end
    cycles = longint'(last.cycles - first.cycles);
    commits[0] = longint'(last.commit0 - first.commit0);
    commits[1] = longint'(last.commit1 - first.commit1);
    note($sformatf("%s window %s", name, counters_text(first, last)));
    if (last.replay != first.replay) begin
      note($sformatf("%s: replays in the window, so port loads and passes are estimates", name));
    end
    $display("FIGURE %s_from_ns %0.0f", name, from_ns);
    $display("FIGURE %s_to_ns %0.0f", name, to_ns);
    $display("FIGURE %s_commits_per_kcycle %0d", name, (1000 * (commits[0] + commits[1])) / cycles);
    for (int pipe = 0; pipe < 2; pipe++) begin
      loop_mix(pipe, 0, instructions, loads, multiplies, divides);
      rate = 2000.0 * real'(commits[pipe]) / (real'(cycles) * real'(instructions));
      passes = 1000.0 - rate * real'(instructions - multiplies);
      $display("FIGURE %s_port%0d_loads_per_kcycle %0d", name, pipe, $rtoi(rate * real'(loads) + 0.5));
      $display("FIGURE %s_pipeline%0d_multiply_passes_per_kcycle %0d", name, pipe, $rtoi((passes > 0.0 ? passes : 0.0) + 0.5));
    end
    case_end(name, 0);
  endtask

  // peak_workload: load phase, then multiply-and-load phase, with the feed-through at full rate
  task automatic run_peak_workload();
    ft_valid_percent = 100;
    ft_enable = 1'b1;
    peak_phase("peak_load");
    peak_phase("peak_mul");
    ft_enable = 1'b0;
    note($sformatf("%0d feed-through beats checked", ft_beats));
  endtask

  // INJ_CMP value
  function automatic logic [31:0] compare_flip(input bit once, input bit repeated, input int pair, input int bit_index);
    return 32'(once) | (32'(repeated) << 1) | (32'(pair) << 2) | (32'(bit_index) << 5);
  endfunction

  task automatic wait_flip_applied(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_INJ_CMP, value);
      polls = polls + 1;
      if (polls > 300) begin
        fail($sformatf("%s: INJ_CMP %08h never fired", what, value));
      end
    end while (value[0]);
  endtask

  // A flipped trailing store of pair 0 meets pair 4's load on one bank in its MA
  //
  // The store asks for the bank before its compare ends, so it takes part in the tie and
  // writes nothing. Returns the replays counted.
  task automatic flipped_store_against_load(input int round, output int replays);
    counters_t   start_counts;
    counters_t   end_counts;
    logic [31:0] loaded;
    int          word_address;
    int          result_address;
    logic [31:0] original;
    word_address = 'h340 + 4 * round;
    result_address = 'h5E0 + 4 * round;
    original = 32'hC0FFEE00 + 32'(round);

    // place both first instructions in the same turn, the word in bank 0 and the result in bank 1
    emit_at(0, 'h000);
    emit(sw(0, 0, word_address));
    emit(ECALL);
    emit_at(1, 'h000);
    emit(lw(6, 0, word_address));
    emit(sw(6, 0, result_address));
    emit(ECALL);
    data_image[word_address / 4] = original;
    data_image[result_address / 4] = 32'h0;
    load_code();
    load_data();

    // run both pairs from one RUN_START
    snapshot(start_counts);
    ahb_write(REG_INJ_CMP, compare_flip(1, 0, 0, 3));
    start_pairs(8'h11);
    wait_irq(8'h11, 20000, "flipped store against a load");
    snapshot(end_counts);
    note($sformatf("flipped store against a load, round %0d: %s", round, counters_text(start_counts, end_counts)));
    replays = int'(end_counts.replay - start_counts.replay);

    // check the counts, the stored word and the loaded word
    if (end_counts.mismatch - start_counts.mismatch != 1) begin
      fail($sformatf("flipped store against a load: %s, expected one mismatch", counters_text(start_counts, end_counts)));
    end
    if (replays != 1 && replays != 3) begin
      fail($sformatf("flipped store against a load: %0d replays, expected 1 or 3", replays));
    end
    check_word(word_address, 32'h0, "word of the flipped store");
    ahb_read(data_address(result_address), loaded);
    if (loaded != original && loaded != 32'h0) begin
      fail($sformatf("load beside a flipped store returned %08h", loaded));
    end
    data_shadow[result_address / 4] = loaded;
    data_image[result_address / 4] = loaded;
    clear_irq(8'h11);
  endtask

  // A flipped trailing store of pair 0 meets pair 4's word store on one bank in its MA
  //
  // Both stores write zero to words of their own. The flipped store takes part in the tie and writes
  // nothing, and a store that it beats replays uncounted. Returns the replays counted.
  task automatic flipped_store_against_store(input int round, output int replays);
    counters_t start_counts;
    counters_t end_counts;
    int        flipped_address;
    int        other_address;
    flipped_address = 'h380 + 4 * round;
    other_address = 'h3C0 + 4 * round;

    // place both stores first in the same turn, both words in bank 0
    emit_at(0, 'h000);
    emit(sw(0, 0, flipped_address));
    emit(ECALL);
    emit_at(1, 'h000);
    emit(sw(0, 0, other_address));
    emit(ECALL);
    data_image[flipped_address / 4] = 32'hA5A50000 + 32'(round);
    data_image[other_address / 4] = 32'h5A5A0000 + 32'(round);
    load_code();
    load_data();

    // run both pairs from one RUN_START
    snapshot(start_counts);
    ahb_write(REG_INJ_CMP, compare_flip(1, 0, 0, 7));
    start_pairs(8'h11);
    wait_irq(8'h11, 20000, "flipped store against a store");
    snapshot(end_counts);
    note($sformatf("flipped store against a store, round %0d: %s", round, counters_text(start_counts, end_counts)));
    replays = int'(end_counts.replay - start_counts.replay);

    // check the counts and both words
    if (end_counts.mismatch - start_counts.mismatch != 1) begin
      fail($sformatf("flipped store against a store: %s, expected one mismatch", counters_text(start_counts, end_counts)));
    end
    if (replays != 1 && replays != 3) begin
      fail($sformatf("flipped store against a store: %0d replays, expected 1 or 3", replays));
    end
    check_word(flipped_address, 32'h0, "word of the flipped store");
    check_word(other_address, 32'h0, "word of the store beside a flipped store");
    data_image[flipped_address / 4] = 32'h0;
    data_image[other_address / 4] = 32'h0;
    clear_irq(8'h11);
  endtask

  // A pair loops on an instruction whose code word the bench rewrites over AHB while it runs
  //
  // A rewrite that lands between the leading and the trailing fetch gives the copies two valid code
  // words that differ in data alone. The two words write x5 with values that differ only below the
  // word address that the compare also takes from every instruction, so only the data half of the
  // commit compare sees them: addi x5 of 1 or 2, or the quotient 3 and remainder 1 of 7 by 2 for the
  // divider's own result path. The sum of x5 then counts the iterations that committed each word.
  // Rewrites are at least 40 core cycles apart, which keeps any two attempts of one instruction from
  // both failing.
  task automatic rewritten_code_word(input int pair, input int iterations, input bit divide);
    counters_t   start_counts;
    counters_t   end_counts;
    int          pipe;
    int          area;
    int          start;
    int          word_address;
    int          loop;
    int          commits;
    int          rewrites;
    int          mismatches;
    int          low;
    int          high;
    int          high_count;
    string       what;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] written;
    logic [31:0] sum;
    logic [31:0] commit_before;
    logic [31:0] commit_after;
    pipe = pair_pipe(pair);
    area = pair_area(pair);
    start = 'h200 * (pair % 4);
    if (divide) begin
      first_word = divu(5, 7, 8);
      second_word = remu(5, 7, 8);
      low = 1;
      high = 3;
      what = "divu and remu";
    end else begin
      first_word = addi(5, 0, 1);
      second_word = addi(5, 0, 2);
      low = 1;
      high = 2;
      what = "addi";
    end

    // count the iterations and add x5, the rewritten word's result, in each
    program_clear();
    emit_at(pipe, start);
    emit_li(10, area);
    emit_li(11, iterations);
    emit(addi(7, 0, 7));
    emit(addi(8, 0, 2));
    emit(addi(12, 0, 0));
    emit(addi(15, 0, 0));
    loop = here();
    word_address = here();
    emit(first_word);
    emit(add(15, 15, 5));
    emit(addi(12, 12, 1));
    emit(bne(12, 11, loop - here()));
    emit(sw(15, 10, 8));
    emit(sw(12, 10, 0));
    emit(ECALL);
    commits = (here() - start) / 4 + 4 * (iterations - 1);
    data_image[area / 4] = 32'h0;
    data_image[(area + 8) / 4] = 32'h0;
    load_code();
    load_data();

    // rewrite the word until the pair stops
    note($sformatf("%s rewritten under pair %0d, %0d iterations", what, pair, iterations));
    snapshot(start_counts);
    start_pairs(8'(1 << pair));
    rewrites = 0;
    written = first_word;
    while (!irq[pair]) begin
      written = (written == first_word) ? second_word : first_word;
      ahb_write(code_address(pipe, word_address), written);
      rewrites = rewrites + 1;
      if (rewrites > 4 * iterations) begin
        fail($sformatf("pair %0d still runs after %0d rewrites", pair, rewrites));
      end
      wait_core($urandom_range(70, 40));
    end
    code_shadow[pipe][word_address / 4] = written;
    code_shadow_valid[pipe][word_address / 4] = 1'b1;
    wait_stopped(8'(1 << pair), "rewritten code word");
    snapshot(end_counts);
    note($sformatf("%s rewritten under pair %0d: %0d rewrites, %s", what, pair, rewrites,
                   counters_text(start_counts, end_counts)));

    // check the counts
    mismatches = int'(end_counts.mismatch - start_counts.mismatch);
    if (mismatches < 1 || mismatches > rewrites) begin
      fail($sformatf("pair %0d: %0d mismatches in %0d rewrites, expected at least one", pair, mismatches, rewrites));
    end
    if (end_counts.replay - start_counts.replay < 32'(mismatches)) begin
      fail($sformatf("pair %0d: %0d replays for %0d mismatches", pair, end_counts.replay - start_counts.replay,
                     mismatches));
    end
    commit_before = (pipe == 0) ? start_counts.commit0 : start_counts.commit1;
    commit_after = (pipe == 0) ? end_counts.commit0 : end_counts.commit1;
    if (commit_after - commit_before != 32'(commits)) begin
      fail($sformatf("pair %0d: %0d commits, expected %0d", pair, commit_after - commit_before, commits));
    end

    // check that every iteration committed one of the two words, and both were committed
    check_word(area, 32'(iterations), $sformatf("pair %0d iterations", pair));
    ahb_read(data_address(area + 8), sum);
    data_shadow[(area + 8) / 4] = sum;
    data_image[(area + 8) / 4] = sum;
    data_image[area / 4] = 32'(iterations);
    high_count = (int'(sum) - low * iterations) / (high - low);
    if (int'(sum) != low * iterations + (high - low) * high_count || high_count < 1 || high_count >= iterations) begin
      fail($sformatf("pair %0d: sum %0d of %0d results of %0d or %0d, expected both", pair, sum, iterations, low,
                     high));
    end
    note($sformatf("pair %0d committed %0d in %0d and %0d in %0d iterations", pair, low, iterations - high_count,
                   high, high_count));
    clear_irq(8'(1 << pair));
  endtask

  // replay: compare flips, one replay each, and the third failure
  task automatic run_replay();
    counters_t start_counts;
    counters_t end_counts;
    int        first_replays;
    int        second_replays;
    program_clear();
    data_clear();
    emit_worker(0, 12, 11, 1'b1);
    emit_worker(1, 40, 12, 1'b0);
    emit_worker(2, 60, 13, 1'b0);
    emit_worker(3, 12, 14, 1'b0);
    emit_worker(5, 12, 15, 1'b0);
    emit_worker(6, 8, 16, 1'b0);
    data_image[(pair_area(0) + 12) / 4] = 32'hDEADBEEF;
    load_code();
    load_data();

    // flip on a trailing store, review finding R2
    note("flip on the store compare of pair 0");
    snapshot(start_counts);
    ahb_write(REG_INJ_CMP, compare_flip(1, 0, 0, 7));
    start_pairs(8'h01);
    wait_irq(8'h01, 20000, "pair 0 after a store flip");
    check_register(REG_INJ_CMP, 32'h3, 32'h0, "INJ_CMP after its flip");
    snapshot(end_counts);
    note(counters_text(start_counts, end_counts));
    if (end_counts.mismatch - start_counts.mismatch != 1 || end_counts.replay - start_counts.replay != 1) begin
      fail($sformatf("store flip: %s, expected one mismatch and one replay", counters_text(start_counts, end_counts)));
    end
    check_word(pair_area(0) + 12, 32'h0, "word stored by the flipped store");
    check_worker(0, 12, 11, "store flip");
    clear_irq(8'h01);

    // flip on a result compare in pipeline 1, a check bit
    note("flip on check bit 38 of the first compare of pair 5");
    snapshot(start_counts);
    ahb_write(REG_INJ_CMP, compare_flip(1, 0, 5, 38));
    start_pairs(8'h20);
    wait_irq(8'h20, 20000, "pair 5 after a result flip");
    snapshot(end_counts);
    if (end_counts.mismatch - start_counts.mismatch != 1 || end_counts.replay - start_counts.replay != 1) begin
      fail($sformatf("result flip: %s, expected one mismatch and one replay", counters_text(start_counts, end_counts)));
    end
    check_worker(5, 12, 15, "result flip");
    clear_irq(8'h20);

    // flip armed while the pair runs
    note("flip armed in the middle of pair 2's loop");
    snapshot(start_counts);
    start_pairs(8'h04);
    wait_core(900);
    ahb_write(REG_INJ_CMP, compare_flip(1, 0, 2, 20));
    wait_flip_applied("pair 2");
    wait_irq(8'h04, 40000, "pair 2 after a flip");
    snapshot(end_counts);
    if (end_counts.mismatch - start_counts.mismatch != 1 || end_counts.replay - start_counts.replay != 1) begin
      fail($sformatf("flip in mid-run: %s, expected one mismatch and one replay", counters_text(start_counts, end_counts)));
    end
    check_worker(2, 60, 13, "flip in mid-run");
    clear_irq(8'h04);

    // repeated flips: two replays, then the third failure halts the pair
    note("repeated flips on pair 3 while pair 1 runs");
    fault_allowed = 1'b1;
    snapshot(start_counts);
    ahb_write(REG_INJ_CMP, compare_flip(0, 1, 3, 0));
    start_pairs(8'h0A);
    wait_fault(20000, "repeated flips");
    wait_halted(3, "repeated flips");
    check_fault(3, CAUSE_MISMATCH, default_start(3), "FAULT after the third failure");
    snapshot(end_counts);
    note(counters_text(start_counts, end_counts));
    if (end_counts.mismatch - start_counts.mismatch != 3 || end_counts.replay - start_counts.replay != 2) begin
      fail($sformatf("third failure: %s, expected three mismatches and two replays", counters_text(start_counts, end_counts)));
    end
    wait_irq(8'h02, 40000, "pair 1 beside a halted pair");
    check_worker(1, 40, 12, "pair beside the halted pair");
    clear_irq(8'h02);
    if (!fault) begin
      fail("fault fell while pair 3 is still halted");
    end

    // restart after the fault
    ahb_write(REG_INJ_CMP, 32'h0);
    clear_fault_record();
    check_register(REG_FAULT_PC, 32'hFFFFFFFF, 32'h0, "FAULT_PC after clearing");
    restart_halted(8'h08);
    wait_irq(8'h08, 20000, "pair 3 after its restart");
    check_register(REG_STATUS, 32'h0000FF00, 32'h0, "halted bits after the restart");
    check_worker(3, 12, 14, "restarted pair");
    clear_irq(8'h08);

    // a flip armed for a pair that does not run waits for its first compare
    note("flip armed for pair 6 before it runs");
    ahb_write(REG_INJ_CMP, compare_flip(1, 0, 6, 30));
    wait_core(300);
    check_register(REG_INJ_CMP, 32'hFFFFFFFF, compare_flip(1, 0, 6, 30), "INJ_CMP armed for a pair that does not run");
    snapshot(start_counts);
    start_pairs(8'h40);
    wait_irq(8'h40, 20000, "pair 6 after a flip armed before its start");
    snapshot(end_counts);
    if (end_counts.mismatch - start_counts.mismatch != 1 || end_counts.replay - start_counts.replay != 1) begin
      fail($sformatf("flip armed before the start: %s, expected one mismatch and one replay",
                     counters_text(start_counts, end_counts)));
    end
    check_register(REG_INJ_CMP, 32'h3, 32'h0, "INJ_CMP after its flip");
    check_worker(6, 8, 16, "flip armed before the start");
    clear_irq(8'h40);

    // the case, with one flip for six pairs at varied times
    case_begin("replay");
    for (int flip = 0; flip < 6; flip++) begin
      wait_core($urandom_range(120, 40));
      ahb_write(REG_INJ_CMP, compare_flip(1, 0, (flip * 3) % 8, $urandom_range(38, 0)));
      wait_flip_applied("replay case");
    end
    case_end("replay", 6);

    // Two ties on one bank: the pipelines take turns, so the store wins one of them. The store's
    // winning round replays three times, its losing round once.
    note("flipped store against a load of the other pipeline, twice on one bank");
    flipped_store_against_load(0, first_replays);
    flipped_store_against_load(1, second_replays);
    if (first_replays + second_replays != 4) begin
      fail($sformatf("flipped store against a load: %0d and %0d replays, expected 4 in all", first_replays,
                     second_replays));
    end

    // The same two ties with a word store of the other pipeline in place of the load
    note("flipped store against a store of the other pipeline, twice on one bank");
    flipped_store_against_store(0, first_replays);
    flipped_store_against_store(1, second_replays);
    if (first_replays + second_replays != 4) begin
      fail($sformatf("flipped store against a store: %0d and %0d replays, expected 4 in all", first_replays,
                     second_replays));
    end

    // A code word rewritten between the copies' fetches, on each result path in each pipeline
    rewritten_code_word(0, 500, 1'b0);
    rewritten_code_word(4, 500, 1'b0);
    rewritten_code_word(0, 300, 1'b1);
    rewritten_code_word(4, 300, 1'b1);
  endtask

  // INJ_MEM value
  function automatic logic [31:0] memory_flip(input int target, input logic [6:0] mask);
    return 32'h8000_0000 | (32'(target) << 8) | 32'(mask);
  endfunction

  task automatic wait_memory_flip_applied(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_INJ_MEM, value);
      polls = polls + 1;
      if (polls > 400) begin
        fail($sformatf("%s: INJ_MEM %08h never fired", what, value));
      end
    end while (value[31]);
  endtask

  task automatic expect_ecc(input counters_t start_counts, input int corrections, input string what);
    counters_t end_counts;
    snapshot(end_counts);
    if (end_counts.ecc - start_counts.ecc != 32'(corrections)) begin
      fail($sformatf("%s: %0d corrections counted, expected %0d", what, end_counts.ecc - start_counts.ecc, corrections));
    end
  endtask

  // ecc: single-bit errors corrected and counted, uncorrectable words halt with their cause
  task automatic run_ecc();
    counters_t   start_counts;
    counters_t   after_ecc;
    logic [31:0] value;
    ahb_status_e status;
    int          load_pc;
    int          code_pc;
    int          read_pc;
    int          divide_pc;
    program_clear();
    data_clear();
    void'(emit_copy(0, 'h180, 'h184));
    load_pc = emit_copy(1, 'h188, 'h18C);
    emit_worker(4, 3, 21, 1'b0);
    emit_worker(6, 3, 22, 1'b0);
    read_pc = emit_register_check(7, 77, 'hE80);
    void'(emit_register_check(2, 123, 'h190));
    divide_pc = emit_multipass_check(3, 1000, 7, 'h198);
    load_code();
    load_data();

    // data word, one check bit flipped
    note("single-bit data error");
    ahb_write(REG_INJ_MEM, memory_flip(0, 7'h01));
    ahb_write(data_address('h180), 32'h12345678);
    wait_memory_flip_applied("data write");
    snapshot(start_counts);
    check_word('h180, 32'h12345678, "corrected AHB read");
    expect_ecc(start_counts, 1, "AHB read of a single-bit error");
    snapshot(start_counts);
    start_pairs(8'h01);
    wait_irq(8'h01, 5000, "load of a single-bit error");
    expect_ecc(start_counts, 2, "load of a single-bit error by both copies");
    check_word('h184, 32'h12345678, "word loaded through a correction");
    clear_irq(8'h01);

    // data word, two check bits flipped
    note("uncorrectable data word");
    ahb_write(REG_INJ_MEM, memory_flip(0, 7'h03));
    ahb_write(data_address('h188), 32'hCAFEF00D);
    wait_memory_flip_applied("data write");
    expect_error(1'b0, data_address('h188), SIZE_WORD, "read of an uncorrectable data word");
    ahb_write_sized(data_address('h189), SIZE_BYTE, 32'h5A, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("byte write into an uncorrectable word ended %s", status.name()));
    end
    expect_error(1'b0, data_address('h18A), SIZE_HALF, "halfword read of an uncorrectable data word");
    fault_allowed = 1'b1;
    start_pairs(8'h02);
    wait_fault(5000, "load of an uncorrectable word");
    wait_halted(1, "load of an uncorrectable word");
    check_fault(1, CAUSE_DATA, 32'(load_pc), "FAULT after an uncorrectable load");
    check_word('h18C, 32'h0, "word after a halted copy");
    ahb_write(data_address('h188), 32'hCAFEF00D);
    check_word('h188, 32'hCAFEF00D, "word replaced by a full write");
    clear_fault_record();
    restart_halted(8'h02);
    wait_irq(8'h02, 5000, "pair 1 after its restart");
    check_word('h18C, 32'hCAFEF00D, "load after the word was replaced");
    clear_irq(8'h02);

    // code word, one check bit flipped: both copies fetch it once
    note("single-bit code error");
    code_pc = 'h010;
    ahb_write(REG_INJ_MEM, memory_flip(1, 7'h04));
    ahb_write(code_address(1, code_pc), program_code[1][code_pc / 4]);
    wait_memory_flip_applied("code write");
    snapshot(start_counts);
    check_register(code_address(1, code_pc), 32'hFFFFFFFF, program_code[1][code_pc / 4], "corrected code read");
    expect_ecc(start_counts, 1, "AHB read of a single-bit code error");
    snapshot(start_counts);
    start_pairs(8'h10);
    wait_irq(8'h10, 5000, "fetch of a single-bit error");
    expect_ecc(start_counts, 2, "fetch of a single-bit error by both copies");
    check_worker(4, 3, 21, "program with a corrected code word");
    clear_irq(8'h10);

    // code word, two check bits flipped
    note("uncorrectable code word");
    code_pc = 'h410;
    ahb_write(REG_INJ_MEM, memory_flip(1, 7'h0C));
    ahb_write(code_address(1, code_pc), program_code[1][code_pc / 4]);
    wait_memory_flip_applied("code write");
    expect_error(1'b0, code_address(1, code_pc), SIZE_WORD, "read of an uncorrectable code word");
    fault_allowed = 1'b1;
    start_pairs(8'h40);
    wait_fault(5000, "fetch of an uncorrectable word");
    wait_halted(6, "fetch of an uncorrectable word");
    check_fault(6, CAUSE_CODE, 32'(code_pc), "FAULT after an uncorrectable fetch");

    // second fault while the record is full: the record keeps the first
    note("uncorrectable register word while the fault record is full");
    ahb_write(REG_INJ_MEM, memory_flip(3, 7'h41));
    start_pairs(8'h80);
    wait_halted(7, "second fault");
    check_fault(6, CAUSE_CODE, 32'(code_pc), "FAULT keeps the first fault");
    clear_fault_record();

    // the same register fault recorded on its own
    ahb_write(REG_INJ_MEM, memory_flip(3, 7'h41));
    start_pairs(8'h80);
    wait_halted(7, "uncorrectable register word");
    check_fault(7, CAUSE_REGISTER, 32'(read_pc), "FAULT after an uncorrectable register read");
    clear_fault_record();

    // both halted pairs run again once the code word is rewritten
    ahb_write(code_address(1, code_pc), program_code[1][code_pc / 4]);
    restart_halted(8'hC0);
    wait_irq(8'hC0, 5000, "pairs 6 and 7 after their restart");
    check_worker(6, 3, 22, "program after its code word was rewritten");
    check_word('hE80, 32'd77, "register written again after an uncorrectable word");
    clear_irq(8'hC0);

    // register word, one check bit flipped: only the copy that reads it corrects
    note("single-bit register error");
    ahb_write(REG_INJ_MEM, memory_flip(2, 7'h10));
    snapshot(start_counts);
    start_pairs(8'h04);
    wait_irq(8'h04, 5000, "read of a single-bit register error");
    expect_ecc(start_counts, 1, "register read of a single-bit error");
    check_word('h190, 32'd123, "register read through a correction");
    clear_irq(8'h04);

    // divide and multiply: each pass fetches the instruction and reads its operands again
    note("single-bit errors under a divide's operand and code word, and under a multiply's code word");
    ahb_write(REG_INJ_MEM, memory_flip(2, 7'h08));
    snapshot(start_counts);
    start_pairs(8'h08);
    wait_irq(8'h08, 5000, "divide of a single-bit register error");
    expect_ecc(start_counts, DIVIDE_PASSES, "divide operand with a single-bit error, read in each pass of one copy");
    check_word('h198, 32'd142, "quotient of an operand read through a correction");
    check_word('h19C, 32'd994, "product after that divide");
    clear_irq(8'h08);
    for (int word = 0; word < 2; word++) begin
      ahb_write(REG_INJ_MEM, memory_flip(1, 7'h02));
      ahb_write(code_address(0, divide_pc + 4 * word), program_code[0][divide_pc / 4 + word]);
      wait_memory_flip_applied("code write");
      snapshot(start_counts);
      start_pairs(8'h08);
      wait_irq(8'h08, 5000, "fetch of a single-bit error in each pass");
      expect_ecc(start_counts, 2 * (word == 0 ? DIVIDE_PASSES : MULTIPLY_PASSES),
                 $sformatf("%s code word with a single-bit error, fetched in each pass of both copies",
                           word == 0 ? "divide" : "multiply"));
      check_word('h198, 32'd142, "quotient after a corrected fetch");
      check_word('h19C, 32'd994, "product after a corrected fetch");
      clear_irq(8'h08);
      ahb_write(code_address(0, divide_pc + 4 * word), program_code[0][divide_pc / 4 + word]);
    end

    // the case, with single-bit flips in data and register writes at varied times
    case_begin("ecc");
    snapshot(start_counts);
    for (int flip = 0; flip < 6; flip++) begin
      wait_core($urandom_range(150, 50));
      ahb_write(REG_INJ_MEM, memory_flip((flip % 3 == 0) ? 0 : 1 + flip % 3, 7'(1 << $urandom_range(6, 0))));
      wait_memory_flip_applied("ecc case");
    end
    case_end("ecc", 0);
    snapshot(after_ecc);
    if (after_ecc.ecc == start_counts.ecc) begin
      fail("no correction counted in the ecc case");
    end
  endtask

  // Watches until every watched word is final, judging progress every interval core cycles
  task automatic watch_until_final(input int interval, input int limit, input string what);
    bit     finished;
    longint judged_at;
    int     looks;
    watch_look(1'b0, finished);
    judged_at = core_edges;
    looks = 0;
    while (!finished) begin
      wait_core(interval / 4);
      watch_look(core_edges - judged_at >= longint'(interval), finished);
      if (core_edges - judged_at >= longint'(interval)) begin
        judged_at = core_edges;
      end
      looks = looks + 1;
      if (looks > limit) begin
        fail($sformatf("%s: the watched words were not final after %0d looks", what, looks));
      end
    end
  endtask

  // Loop length and code reads of the multi-pass case
  localparam int MULTIPASS_ITERATIONS = 170;
  localparam int MULTIPASS_CODE_READS = 400;

  // Lengths of the lock and reservation cases
  localparam int KEEPER_STORES = 60;
  localparam int KEEPER_AHB_WRITES = 40;
  localparam int BURST_LOADS = 24;
  localparam int BURST_STORES = 30;

  // sharing: conflicts, stale loads, reservations and sub-word stores, with a commit watchdog per pair
  task automatic run_sharing();
    counters_t   start_counts;
    counters_t   end_counts;
    bit          finished;
    longint      judged_at;
    ahb_status_e status;
    int          stored;
    int          pollers [6];
    int          keepers [3];
    logic [7:0]  ended;
    int          midway;
    logic [31:0] previous;
    logic [31:0] word;
    logic [31:0] lanes_seen;
    logic [63:0] loop_result;
    int          reads;
    int          pipe;
    int          code_word;
    pollers = '{0, 1, 3, 4, 5, 7};
    keepers = '{0, 4, 1};
    lanes_seen = 32'h0;

    // the case, with each pair's counter word watched (review finding R1 among its loads)
    case_begin("sharing");
    watch_clear();
    for (int pair = 0; pair < 8; pair++) begin
      watch_add('h040 + 4 * pair, 0, 32'hFFFFFFFF, case_expect_words[('h040 + 4 * pair) / 4], pair);
    end
    watch_until_final(3000, 400, "sharing case");
    case_end("sharing", 0);

    // stale loads against word stores of both pipelines and AHB writes (review finding R3)
    note("pollers of both pipelines against word stores and AHB writes on one bank");
    program_clear();
    data_clear();
    emit_storer(2, 'h300, 150, SIZE_WORD, 1);
    emit_storer(6, 'h304, 150, SIZE_WORD, 0);
    emit_poller(1, 'h300, 80, pair_area(1), 0);
    emit_poller(4, 'h300, 80, pair_area(4), 1);
    emit_poller(0, 'h304, 80, pair_area(0), 2);
    emit_poller(5, 'h304, 80, pair_area(5), 0);
    emit_poller(3, 'h308, 80, pair_area(3), 1);
    emit_poller(7, 'h308, 80, pair_area(7), 2);
    load_code();
    load_data();
    watch_clear();
    watch_add('h300, 0, 32'hFFFFFFFF, 150, 2);
    watch_add('h304, 0, 32'hFFFFFFFF, 150, 6);
    foreach (pollers[index]) begin
      watch_add(pair_area(pollers[index]), 0, 32'hFFFFFFFF, 80, pollers[index]);
    end
    snapshot(start_counts);
    start_pairs(8'h0F);
    wait_core($urandom_range(7));
    start_pairs(8'hF0);
    judged_at = core_edges;
    for (stored = 1; stored <= 40; stored++) begin
      ahb_write(data_address('h308), 32'(stored));
      if (stored % 8 == 0) begin
        watch_look(core_edges - judged_at >= 3000, finished);
        if (core_edges - judged_at >= 3000) begin
          judged_at = core_edges;
        end
      end
    end
    watch_until_final(3000, 400, "pollers");
    wait_irq(8'hFF, 40000, "pollers and storers");
    snapshot(end_counts);
    note(counters_text(start_counts, end_counts));
    if (end_counts.mismatch != start_counts.mismatch) begin
      fail($sformatf("pollers: %s, expected no mismatch", counters_text(start_counts, end_counts)));
    end
    foreach (pollers[index]) begin
      check_word(pair_area(pollers[index]) + 4, 32'h0, $sformatf("pair %0d saw a word go back", pollers[index]));
    end
    check_word('h300, 32'd150, "word of the pipeline 0 storer");
    check_word('h304, 32'd150, "word of the pipeline 1 storer");
    check_word('h308, 32'd40, "word of the AHB writes");
    clear_irq(8'hFF);

    // sub-word stores on shared words after a core reset (review finding R5, review cases S1, S3, S5)
    note("byte and halfword stores of both pipelines and the AHB side on one word");
    pulse_core_reset(17.0);
    irq_allowed = 8'h00;
    wait_ready();
    program_clear();
    data_clear();
    emit_storer(0, 'h310, 200, SIZE_BYTE, 0);
    emit_storer(4, 'h311, 200, SIZE_BYTE, 1);
    emit_storer(1, 'h312, 200, SIZE_BYTE, 2);
    emit_lane_checker(5, 'h310, 60, pair_area(5));
    emit_storer(2, 'h314, 200, SIZE_HALF, 1);
    emit_storer(6, 'h316, 200, SIZE_HALF, 0);
    emit_merge_store(7, 'h319, SIZE_BYTE, 32'h5A, pair_area(7));
    emit_merge_store(3, 'h31E, SIZE_BYTE, 32'h99, pair_area(3));
    load_code();
    load_data();
    ahb_write(REG_INJ_MEM, memory_flip(0, 7'h20));
    ahb_write(data_address('h31C), 32'h11223344);
    wait_memory_flip_applied("word under a byte store");
    watch_clear();
    watch_add('h310, 0, 32'hFF, 200, 0);
    watch_add('h310, 8, 32'hFF, 200, 4);
    watch_add('h310, 16, 32'hFF, 200, 1);
    watch_add('h314, 0, 32'hFFFF, 200, 2);
    watch_add('h314, 16, 32'hFFFF, 200, 6);
    watch_add(pair_area(5), 0, 32'hFFFFFFFF, 60, 5);
    snapshot(start_counts);
    start_pairs(8'hF0);
    wait_core($urandom_range(7));
    start_pairs(8'h0F);
    judged_at = core_edges;
    for (stored = 1; stored <= 60; stored++) begin
      ahb_write_sized(data_address('h313), SIZE_BYTE, 32'(stored), status);
      if (status != AHB_OKAY) begin
        fail($sformatf("AHB byte write %0d into a shared word ended %s", stored, status.name()));
      end

      // only the AHB side writes lane 3, so a read must show its last byte, and no lane goes back
      ahb_read(data_address('h310), word);
      if (word[31:24] != 8'(stored)) begin
        fail($sformatf("lane 3 of a shared word reads %0d after the AHB side wrote %0d", word[31:24], stored));
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (word[8 * lane +: 8] < lanes_seen[8 * lane +: 8]) begin
          fail($sformatf("lane %0d of a shared word went back from %0d to %0d", lane, lanes_seen[8 * lane +: 8],
                         word[8 * lane +: 8]));
        end
      end
      lanes_seen = word;
      if (stored % 10 == 0) begin
        watch_look(core_edges - judged_at >= 3000, finished);
        if (core_edges - judged_at >= 3000) begin
          judged_at = core_edges;
        end
      end
    end
    watch_until_final(3000, 400, "sub-word stores");
    wait_irq(8'hFF, 40000, "sub-word stores");
    snapshot(end_counts);
    note(counters_text(start_counts, end_counts));
    if (end_counts.mismatch != start_counts.mismatch) begin
      fail($sformatf("sub-word stores: %s, expected no mismatch", counters_text(start_counts, end_counts)));
    end
    if (end_counts.ecc == start_counts.ecc) begin
      fail("byte store into a word with a single-bit error counted no correction");
    end
    check_word('h310, 32'h3CC8C8C8, "word shared by three byte storers and the AHB side");
    check_word(pair_area(5) + 4, 32'h0, "lane checker saw a byte go back");
    check_word('h314, 32'h00C800C8, "word shared by two halfword storers");
    check_word('h318, 32'h00005A00, "byte store to a fresh word after reset");
    check_word(pair_area(7), 32'h00005A00, "fresh word loaded back");
    check_word('h31C, 32'h11993344, "byte store into a word with a single-bit error");
    check_word(pair_area(3), 32'h11993344, "merged word loaded back");
    clear_irq(8'hFF);

    // byte stores loaded back at once beside AHB byte writes into the same word
    //
    // A store granted between the AHB side's read and merged write would be undone by that write, and the
    // next load shows it. The lock must cover exactly the AHB side's word.
    note("byte stores loaded back beside AHB byte writes into their word");
    program_clear();
    data_clear();
    emit_byte_keeper(0, 'h320, KEEPER_STORES, pair_area(0));
    emit_byte_keeper(4, 'h321, KEEPER_STORES, pair_area(4));
    emit_byte_keeper(1, 'h322, KEEPER_STORES, pair_area(1));
    load_code();
    load_data();
    start_pairs(8'h13);
    for (stored = 1; stored <= KEEPER_AHB_WRITES; stored++) begin
      ahb_write_sized(data_address('h323), SIZE_BYTE, 32'(stored), status);
      if (status != AHB_OKAY) begin
        fail($sformatf("AHB byte write %0d beside byte keepers ended %s", stored, status.name()));
      end
    end
    ended = irq & 8'h13;
    note($sformatf("%0d AHB byte writes done, byte keepers ended: %02h", KEEPER_AHB_WRITES, ended));
    wait_irq(8'h13, 40000, "byte keepers");
    foreach (keepers[index]) begin
      check_word(pair_area(keepers[index]) + 4, 32'h0, $sformatf("pair %0d loaded back another byte than it stored",
                                                               keepers[index]));
      check_word(pair_area(keepers[index]), 32'(KEEPER_STORES), $sformatf("pair %0d byte keeper progress", keepers[index]));
    end
    if (ended != 8'h00) begin
      fail($sformatf("byte keepers %02h ended before the last AHB byte write", ended));
    end
    check_word('h320, {8'(KEEPER_AHB_WRITES), {3{8'(KEEPER_STORES)}}}, "word of three byte keepers and the AHB side");
    clear_irq(8'h13);

    // loads against a store of the other pipeline in every turn
    //
    // The burst's write lands inside each load's stale window, so the load replays, and only the
    // reservation that it then claims refuses the burst's next write and lets a load through mid-burst.
    note("loads against a burst of word stores of the other pipeline");
    program_clear();
    data_clear();
    emit_load_log(1, 'h700, BURST_LOADS, 'h340);
    emit_store_burst(4, 'h700, BURST_STORES);
    load_code();
    load_data();
    start_pairs(8'h02);
    start_pairs(8'h10);
    wait_irq(8'h12, 20000, "loads against a store burst");
    midway = 0;
    for (int entry = 0; entry < BURST_LOADS; entry++) begin
      ahb_read(data_address('h340 + 4 * entry), word);
      if (entry > 0 && word < previous) begin
        fail($sformatf("load %0d against a store burst went back from %0d to %0d", entry, previous, word));
      end
      if (word > 0 && word < BURST_STORES) begin
        midway = midway + 1;
      end
      previous = word;
    end
    note($sformatf("%0d of %0d loads saw the store burst in progress", midway, BURST_LOADS));
    if (midway == 0) begin
      fail("no load went through during a burst of stores to its word, so no reservation was held");
    end
    check_word('h700, 32'(BURST_STORES), "word after the store burst");
    clear_irq(8'h12);

    // AHB code reads against the fetches of divides and multiplies in both copies (review cases D1, D2)
    //
    // All four pairs of each pipeline run from code bank 0, so every slot fetches from it in every cycle,
    // and each AHB read of that bank waits its eight cycles and then takes one fetch. The random gaps move
    // the reads over every turn of the loop, and each taken fetch replays its pair uncounted.
    note("AHB code reads that take fetches of divides and multiplies in both copies");
    program_clear();
    data_clear();
    for (int pair = 0; pair < 8; pair++) begin
      emit_multipass_loop(pair_pipe(pair), 'h100 * (pair % 4), MULTIPASS_ITERATIONS, 32'h01234567 * 32'(pair + 1),
                          1000 + 77 * pair, pair_area(pair));
    end
    load_code();
    load_data();
    watch_clear();
    for (int pair = 0; pair < 8; pair++) begin
      ahb_write(REG_START_PC + 16'(4 * pair), 32'('h100 * (pair % 4)));
      start_pc_written[pair] = 1'b1;
      watch_add(pair_area(pair), 0, 32'hFFFFFFFF, MULTIPASS_ITERATIONS, pair);
    end
    snapshot(start_counts);
    start_pairs(8'hFF);
    judged_at = core_edges;
    for (reads = 0; reads < MULTIPASS_CODE_READS; reads++) begin
      pipe = reads % 2;
      code_word = 64 * $urandom_range(3) + $urandom_range(15);
      wait_core($urandom_range(23));
      ahb_read(code_address(pipe, 4 * code_word), word);
      if (word != program_code[pipe][code_word]) begin
        fail($sformatf("code word %0d of pipeline %0d read %08h beside divides and multiplies, expected %08h", code_word,
                       pipe, word, program_code[pipe][code_word]));
      end
      if (irq != 8'h00) begin
        fail($sformatf("pairs %02h ended before the last code read, so later reads took no fetch", irq));
      end
      if (reads % 40 == 39) begin
        watch_look(core_edges - judged_at >= 3000, finished);
        if (core_edges - judged_at >= 3000) begin
          judged_at = core_edges;
        end
      end
    end
    watch_until_final(3000, 400, "divides and multiplies");
    wait_irq(8'hFF, 40000, "divides and multiplies");
    snapshot(end_counts);
    note($sformatf("%0d code reads: %s", reads, counters_text(start_counts, end_counts)));
    if (end_counts.mismatch != start_counts.mismatch) begin
      fail($sformatf("%0d code reads that each took a fetch: %s, expected no mismatch (review case D1)", reads,
                     counters_text(start_counts, end_counts)));
    end
    if (end_counts.replay - start_counts.replay != 32'(reads)) begin
      fail($sformatf("%0d code reads that each took a fetch: %s, expected one replay for each", reads,
                     counters_text(start_counts, end_counts)));
    end
    for (int pair = 0; pair < 8; pair++) begin
      loop_result = multipass_loop_result(MULTIPASS_ITERATIONS, 32'h01234567 * 32'(pair + 1), 1000 + 77 * pair);
      check_word(pair_area(pair) + 4, loop_result[31:0], $sformatf("sum of divides and multiplies, pair %0d", pair));
      check_word(pair_area(pair) + 8, loop_result[63:32], $sformatf("last dividend, pair %0d", pair));
    end
    clear_irq(8'hFF);
    for (int pair = 0; pair < 8; pair++) begin
      start_pc_written[pair] = 1'b0;
    end
  endtask

  // Write that must end with ERROR and change nothing
  task automatic expect_write_error(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value,
                                    input string what);
    logic [31:0] unused;
    ahb_status_e status;
    ahb_transfer(1'b1, address, size, lanes_of(address, size, value), unused, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("%s (write of size %0d at %04h) ended %s, expected ERROR", what, size, address, status.name()));
    end
  endtask

  task automatic expect_sized(input logic [15:0] address, input logic [2:0] size, input logic [31:0] expected,
                              input string what);
    logic [31:0] value;
    ahb_status_e status;
    ahb_read_sized(address, size, value, status);
    if (status != AHB_OKAY || value != expected) begin
      fail($sformatf("%s: read of size %0d at %04h gave %08h %s, expected %08h", what, size, address, value,
                     status.name(), expected));
    end
  endtask

  task automatic write_sized(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value);
    ahb_status_e status;
    ahb_write_sized(address, size, value, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("write of size %0d at %04h ended %s", size, address, status.name()));
    end
  endtask

  // Two transfers back to back, the second address phase during the first data phase
  task automatic ahb_back_to_back(input logic first_write, input logic [15:0] first_address, input logic [31:0] first_data,
                                  input logic second_write, input logic [15:0] second_address,
                                  input logic [31:0] second_data, output logic [31:0] first_read,
                                  output logic [31:0] second_read);
    wait (!master_busy);
    master_kind = MASTER_PAIR;
    master_trans[0] = HTRANS_NONSEQ;
    master_trans[1] = HTRANS_NONSEQ;
    master_write[0] = first_write;
    master_address[0] = first_address;
    master_size[0] = SIZE_WORD;
    master_wdata[0] = first_data;
    master_write[1] = second_write;
    master_address[1] = second_address;
    master_size[1] = SIZE_WORD;
    master_wdata[1] = second_data;
    master_busy = 1'b1;
    wait (!master_busy);
    first_read = master_rdata[0];
    second_read = master_rdata[1];
    if (master_status[0] != AHB_OKAY || master_status[1] != AHB_OKAY) begin
      fail($sformatf("back-to-back transfers to %04h and %04h ended %s and %s", first_address, second_address,
                     master_status[0].name(), master_status[1].name()));
    end
  endtask

  // ahb: the map, the access rules, sizes, errors and the bus protocol
  task automatic run_ahb();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [15:0] code_edges [8];
    logic [15:0] data_edges [8];
    logic [15:0] unmapped [6];
    logic [15:0] reserved [5];
    logic [15:0] read_only [10];
    ahb_status_e status;
    counters_t   start_counts;
    counters_t   end_counts;
    counters_t   first_counts;
    counters_t   last_counts;

    // reset values
    note("register reset values");
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    check_register(REG_CORE_STATUS, 32'hFFFFFFFF, 32'h1, "CORE_STATUS");
    check_register(REG_FAULT, 32'hFFFFFFFF, 32'h0, "FAULT");
    check_register(REG_FAULT_PC, 32'hFFFFFFFF, 32'h0, "FAULT_PC");
    check_register(REG_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS");
    check_register(REG_IRQ, 32'hFFFFFFFF, 32'h0, "IRQ");
    for (int pair = 0; pair < 8; pair++) begin
      check_register(REG_START_PC + 16'(4 * pair), 32'hFFFFFFFF, 32'h0, "START_PC");
    end
    for (int offset = 'h44; offset <= 'h58; offset += 4) begin
      check_register(CSR_BASE + 16'(offset), 32'hFFFFFFFF, 32'h0, "counter before any snapshot");
    end
    check_register(REG_INJ_CMP, 32'hFFFFFFFF, 32'h0, "INJ_CMP");
    check_register(REG_INJ_MEM, 32'hFFFFFFFF, 32'h0, "INJ_MEM");
    check_register(REG_MBIST_CTRL, 32'hFFFFFFFF, 32'h0, "MBIST_CTRL");
    check_register(REG_MBIST_PASS, 32'hFFFFFFFF, 32'h0, "MBIST_PASS");

    // read-write fields, with every unlisted bit written 1
    note("register fields");
    for (int pair = 0; pair < 8; pair++) begin
      value = {$urandom()} ^ (32'h1 << (4 * pair));
      ahb_write(REG_START_PC + 16'(4 * pair), value);
      check_register(REG_START_PC + 16'(4 * pair), 32'hFFFFFFFF, value, "START_PC written");
    end
    ahb_write(REG_START_PC, 32'hFFFFFFFF);
    check_register(REG_START_PC, 32'hFFFFFFFF, 32'hFFFFFFFF, "START_PC all ones");
    ahb_write(REG_INJ_CMP, 32'hFFFFF800 | compare_flip(0, 0, 5, 38));
    check_register(REG_INJ_CMP, 32'hFFFFFFFF, compare_flip(0, 0, 5, 38), "INJ_CMP fields");
    ahb_write(REG_INJ_CMP, compare_flip(0, 0, 2, 17));
    check_register(REG_INJ_CMP, 32'hFFFFFFFF, compare_flip(0, 0, 2, 17), "INJ_CMP fields");
    ahb_write(REG_INJ_CMP, 32'h0);
    ahb_write(REG_INJ_MEM, 32'h7FFFFC80 | 32'h27F);
    check_register(REG_INJ_MEM, 32'hFFFFFFFF, 32'h27F, "INJ_MEM fields");
    ahb_write(REG_INJ_MEM, 32'h15A);
    check_register(REG_INJ_MEM, 32'hFFFFFFFF, 32'h15A, "INJ_MEM fields");
    ahb_write(REG_INJ_MEM, 32'h0);
    check_register(REG_INJ_MEM, 32'hFFFFFFFF, 32'h0, "INJ_MEM cleared");

    // read-only, write-only and reserved words
    read_only = '{REG_ID, REG_STATUS, REG_FAULT_PC, REG_CORE_STATUS, REG_CNT_CYCLES, REG_CNT_COMMIT0, REG_CNT_COMMIT1,
                  REG_CNT_REPLAY, REG_CNT_ECC, REG_MBIST_PASS};
    foreach (read_only[index]) begin
      ahb_read(read_only[index], value);
      ahb_write(read_only[index], ~value);
      check_register(read_only[index], 32'hFFFFFFFF, value, "read-only register after a write");
    end
    reserved = '{16'h205C, 16'h2068, 16'h206C, 16'h2078, 16'h207C};
    foreach (reserved[index]) begin
      ahb_write(reserved[index], 32'hFFFFFFFF);
      check_register(reserved[index], 32'hFFFFFFFF, 32'h0, "reserved word");
    end
    ahb_write(REG_RUN_STOP, 32'hFF);
    check_register(REG_RUN_START, 32'hFFFFFFFF, 32'h0, "RUN_START read");
    check_register(REG_RUN_STOP, 32'hFFFFFFFF, 32'h0, "RUN_STOP read");
    check_register(REG_SNAPSHOT, 32'hFFFFFFFF, 32'h0, "SNAPSHOT read");
    ahb_write(REG_IRQ, 32'hFFFFFFFF);
    ahb_write(REG_FAULT, 32'hFFFFFFFF);
    check_register(REG_IRQ, 32'hFFFFFFFF, 32'h0, "IRQ after clearing nothing");
    check_register(REG_FAULT, 32'hFFFFFFFF, 32'h0, "FAULT after clearing nothing");
    check_register(REG_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after stopping nothing");
    ahb_write(REG_SNAPSHOT, 32'h0);
    ahb_read(REG_CNT_CYCLES, value);
    if (value == 32'h0) begin
      fail("CNT_CYCLES snapshot reads 0 after a write of 0 to SNAPSHOT");
    end

    // code memory edges of both pipelines and banks
    note("code memory map");
    code_edges = '{16'h0000, 16'h03FC, 16'h0400, 16'h07FC, 16'h0800, 16'h0BFC, 16'h0C00, 16'h0FFC};
    foreach (code_edges[index]) begin
      ahb_write(code_edges[index], 32'hC0DE0000 | 32'(code_edges[index]));
    end
    foreach (code_edges[index]) begin
      check_register(code_edges[index], 32'hFFFFFFFF, 32'hC0DE0000 | 32'(code_edges[index]), "code word");
      code_shadow[code_edges[index] / 16'h800][(code_edges[index] % 16'h800) / 4] = 32'hC0DE0000 | 32'(code_edges[index]);
      code_shadow_valid[code_edges[index] / 16'h800][(code_edges[index] % 16'h800) / 4] = 1'b1;
    end

    // data memory edges of the four banks
    note("data memory map");
    data_edges = '{16'h1000, 16'h13FC, 16'h1400, 16'h17FC, 16'h1800, 16'h1BFC, 16'h1C00, 16'h1FFC};
    foreach (data_edges[index]) begin
      ahb_write(data_edges[index], 32'hDA7A0000 | 32'(data_edges[index]));
    end
    foreach (data_edges[index]) begin
      check_word(int'(data_edges[index]) - 'h1000, 32'hDA7A0000 | 32'(data_edges[index]), "data word");
    end

    // byte and halfword lanes of data memory
    note("byte and halfword lanes");
    ahb_write(data_address('h7F0), 32'h01020304);
    write_sized(data_address('h7F0), SIZE_BYTE, 32'hA0);
    write_sized(data_address('h7F2), SIZE_BYTE, 32'hC2);
    check_word('h7F0, 32'h01C203A0, "word after byte writes to lanes 0 and 2");
    write_sized(data_address('h7F1), SIZE_BYTE, 32'hB1);
    write_sized(data_address('h7F3), SIZE_BYTE, 32'hD3);
    check_word('h7F0, 32'hD3C2B1A0, "word after byte writes to lanes 1 and 3");
    write_sized(data_address('h7F2), SIZE_HALF, 32'hBEEF);
    check_word('h7F0, 32'hBEEFB1A0, "word after a halfword write at offset 2");
    write_sized(data_address('h7F0), SIZE_HALF, 32'h1234);
    check_word('h7F0, 32'hBEEF1234, "word after a halfword write at offset 0");
    expect_sized(data_address('h7F0), SIZE_BYTE, 32'h34, "byte lane 0");
    expect_sized(data_address('h7F1), SIZE_BYTE, 32'h12, "byte lane 1");
    expect_sized(data_address('h7F2), SIZE_BYTE, 32'hEF, "byte lane 2");
    expect_sized(data_address('h7F3), SIZE_BYTE, 32'hBE, "byte lane 3");
    expect_sized(data_address('h7F0), SIZE_HALF, 32'h1234, "halfword lane 0");
    expect_sized(data_address('h7F2), SIZE_HALF, 32'hBEEF, "halfword lane 1");

    // sizes and alignment
    note("sizes, alignment and unmapped addresses");
    for (int size = 3; size < 8; size++) begin
      expect_write_error(data_address('h7F0), 3'(size), 32'hFFFFFFFF, "size above a word");
      expect_error(1'b0, data_address('h7F0), 3'(size), "size above a word");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_write_error(data_address('h7F0 + offset), SIZE_WORD, 32'h0, "misaligned word");
      expect_error(1'b0, data_address('h7F0 + offset), SIZE_WORD, "misaligned word");
    end
    expect_write_error(data_address('h7F1), SIZE_HALF, 32'h0, "misaligned halfword");
    expect_write_error(data_address('h7F3), SIZE_HALF, 32'h0, "misaligned halfword");
    expect_error(1'b0, data_address('h7F3), SIZE_HALF, "misaligned halfword");
    check_word('h7F0, 32'hBEEF1234, "word after refused writes");
    foreach (code_edges[index]) begin
      expect_write_error(code_edges[index], SIZE_BYTE, 32'h0, "byte write to code");
      expect_write_error(code_edges[index] + 2, SIZE_HALF, 32'h0, "halfword write to code");
      expect_error(1'b0, code_edges[index], SIZE_BYTE, "byte read of code");
      expect_error(1'b0, code_edges[index], SIZE_HALF, "halfword read of code");
      expect_write_error(code_edges[index] + 1, SIZE_WORD, 32'h0, "misaligned code word");
    end
    foreach (code_edges[index]) begin
      check_register(code_edges[index], 32'hFFFFFFFF, 32'hC0DE0000 | 32'(code_edges[index]), "code word after refused writes");
    end
    expect_write_error(REG_START_PC + 1, SIZE_BYTE, 32'h0, "byte write to a register");
    expect_write_error(REG_START_PC + 2, SIZE_HALF, 32'h0, "halfword write to a register");
    expect_error(1'b0, REG_ID, SIZE_BYTE, "byte read of a register");
    expect_error(1'b0, REG_FAULT, SIZE_HALF, "halfword read of a fabric register");
    check_register(REG_START_PC, 32'hFFFFFFFF, 32'hFFFFFFFF, "START_PC after refused writes");
    unmapped = '{16'h2080, 16'h20FC, 16'h3000, 16'h8000, 16'hC444, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_write_error(unmapped[index], SIZE_WORD, 32'hFFFFFFFF, "unmapped address");
      expect_error(1'b0, unmapped[index], SIZE_WORD, "unmapped address");
    end
    expect_error(1'b0, 16'hFFFF, SIZE_BYTE, "unmapped byte");

    // IDLE and BUSY transfers with hsel high get a ready OKAY and change nothing
    note("IDLE and BUSY transfers, other slaves and back-to-back transfers");
    @(negedge clk_fabric);
    hsel = 1'b1;
    haddr = data_address('h7F0);
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    htrans = HTRANS_IDLE;
    @(negedge clk_fabric);
    htrans = HTRANS_BUSY;
    hwdata = 32'h0BAD0BAD;
    for (int cycle = 0; cycle < 3; cycle++) begin
      @(negedge clk_fabric);
      if (!hreadyout || hresp) begin
        fail("IDLE or BUSY transfer not answered with a ready OKAY");
      end
    end
    ahb_idle();
    check_word('h7F0, 32'hBEEF1234, "word after IDLE and BUSY transfers");

    // a transfer to another slave, with wait states, while this slave's address waits on the bus
    @(negedge clk_fabric);
    hsel = 1'b0;
    haddr = data_address('h7F0);
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(negedge clk_fabric);
    other_phase = 1'b1;
    other_ready = 1'b0;
    hwdata = 32'h0BAD0BAD;
    hsel = 1'b1;
    haddr = data_address('h7F0);
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk_fabric);
      if (!hreadyout || hresp) begin
        fail("slave not ready while another slave holds the bus");
      end
    end
    other_ready = 1'b1;
    @(negedge clk_fabric);
    other_phase = 1'b0;
    ahb_idle();
    master_kind = MASTER_DATA;
    master_address[0] = data_address('h7F0);
    master_wdata[0] = 32'h0;
    master_busy = 1'b1;
    wait (!master_busy);
    value = master_rdata[0];
    status = master_status[0];
    if (status != AHB_OKAY || value != 32'hBEEF1234) begin
      fail($sformatf("read taken after another slave's wait states gave %08h %s", value, status.name()));
    end

    // SEQ transfers behave as NONSEQ ones
    ahb_trans = HTRANS_SEQ;
    ahb_write(data_address('h7F8), 32'h5E05E000);
    check_word('h7F8, 32'h5E05E000, "word written and read with SEQ transfers");
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID read with a SEQ transfer");
    ahb_trans = HTRANS_NONSEQ;

    // back to back: a write and a read of the same word, a read and a write, a register and memory
    ahb_back_to_back(1'b1, data_address('h7F4), 32'h600DF00D, 1'b0, data_address('h7F4), 32'h0, first_read, second_read);
    if (second_read != 32'h600DF00D) begin
      fail($sformatf("read right after a write gave %08h", second_read));
    end
    ahb_back_to_back(1'b0, data_address('h7F4), 32'h0, 1'b1, data_address('h7F4), 32'h12344321, first_read, second_read);
    if (first_read != 32'h600DF00D) begin
      fail($sformatf("read right before a write gave %08h", first_read));
    end
    check_word('h7F4, 32'h12344321, "word written right after a read");
    ahb_back_to_back(1'b0, REG_ID, 32'h0, 1'b0, REG_FAULT, 32'h0, first_read, second_read);
    if (first_read != ID_VALUE || second_read != 32'h0) begin
      fail($sformatf("ID and FAULT back to back gave %08h and %08h", first_read, second_read));
    end
    ahb_back_to_back(1'b0, REG_CORE_STATUS, 32'h0, 1'b0, code_edges[1], 32'h0, first_read, second_read);
    if (first_read != 32'h1 || second_read != (32'hC0DE0000 | 32'(code_edges[1]))) begin
      fail($sformatf("CORE_STATUS and a code word back to back gave %08h and %08h", first_read, second_read));
    end

    // a program runs from the words the map placed
    note("a program loaded through the map");
    program_clear();
    data_clear();
    for (int pair = 0; pair < 8; pair++) begin
      emit_worker(pair, 4, 40 + pair, 1'b0);
    end
    load_code();
    load_data();
    snapshot(start_counts);
    start_pairs(8'hFF);
    wait_irq(8'hFF, 20000, "workers");
    snapshot(end_counts);
    for (int pair = 0; pair < 8; pair++) begin
      check_worker(pair, 4, 40 + pair, "program loaded through the map");
    end
    check_register(REG_STATUS, 32'hFFFFFFFF, 32'h00FF0000, "STATUS with every pair ended");
    clear_irq(8'hFF);

    // a second RUN_START while the pairs run is ignored, so they commit exactly as many instructions
    note("RUN_START for running pairs");
    snapshot(first_counts);
    start_pairs(8'hFF);
    wait_core(120);
    ahb_write(REG_RUN_START, 32'hFF);
    wait_irq(8'hFF, 20000, "workers started twice");
    snapshot(last_counts);
    if (last_counts.commit0 - first_counts.commit0 != end_counts.commit0 - start_counts.commit0 ||
        last_counts.commit1 - first_counts.commit1 != end_counts.commit1 - start_counts.commit1) begin
      fail($sformatf("a second RUN_START changed the commits: %s against %s", counters_text(first_counts, last_counts),
                     counters_text(start_counts, end_counts)));
    end
    clear_irq(8'hFF);

    // the AHB wait with eight pairs on one bank
    contended_bank();
  endtask

  // Eight contending pairs and the AHB side on one data bank
  localparam int CONTENDER_STORES = 60;
  localparam int CONTENDED_SHARED = 'hC00;
  localparam int CONTENDED_OWN = 'hC10;
  localparam int CONTENDED_SPARE = 'hC40;

  // Longest AHB data transfer on a contended bank, from the address phase to the response: 44 core
  // cycles and 8 fabric cycles
  localparam real AHB_TRANSFER_BOUND_NS = 399.0;

  task automatic timed_data_transfer(input int kind, input int round, inout real longest [3]);
    realtime     started;
    real         taken_ns;
    logic [31:0] word;
    ahb_status_e status;
    started = $realtime;
    case (kind)
      0: ahb_read(data_address(CONTENDED_SHARED), word);
      1: ahb_write(data_address(CONTENDED_SHARED), 32'h5A000000 | 32'(round));
      default: begin
        ahb_write_sized(data_address(CONTENDED_SHARED + 3), SIZE_BYTE, 32'h80 | 32'(round % 128), status);
        if (status != AHB_OKAY) begin
          fail($sformatf("AHB byte write %0d into the contended word ended %s", round, status.name()));
        end
      end
    endcase
    taken_ns = $realtime - started;
    if (taken_ns > longest[kind]) begin
      longest[kind] = taken_ns;
    end
    if (taken_ns > AHB_TRANSFER_BOUND_NS) begin
      fail($sformatf("AHB transfer %0d of kind %0d on a contended bank took %0.1f ns (bound %0.1f ns)", round, kind, taken_ns,
                     AHB_TRANSFER_BOUND_NS));
    end
  endtask

  task automatic contended_bank();
    real         longest [3];
    real         worst;
    int          rounds;
    logic [31:0] word;
    counters_t   start_counts;
    counters_t   end_counts;
    longest = '{0.0, 0.0, 0.0};

    // the pairs, each storing into the shared word and its own
    note("eight pairs holding reservations on one data bank against AHB reads and writes of it");
    program_clear();
    data_clear();
    for (int pair = 0; pair < 8; pair++) begin
      emit_bank_contender(pair, CONTENDED_SHARED, CONTENDED_OWN + 4 * pair, CONTENDER_STORES);
    end
    load_code();
    load_data();
    snapshot(start_counts);
    start_pairs(8'hFF);

    // the AHB side, on the same bank until every pair has ended
    rounds = 0;
    while (irq != 8'hFF) begin
      timed_data_transfer(rounds % 3, rounds, longest);
      ahb_write(data_address(CONTENDED_SPARE), 32'(rounds));
      ahb_read(data_address(CONTENDED_SPARE), word);
      if (word != 32'(rounds)) begin
        fail($sformatf("spare word of the contended bank read %08h after a write of %08h", word, rounds));
      end
      rounds = rounds + 1;
      if (rounds > 2000) begin
        fail($sformatf("contending pairs not ended after %0d AHB rounds, irq %02h", rounds, irq));
      end
    end
    snapshot(end_counts);
    note($sformatf("%0d AHB rounds: %s", rounds, counters_text(start_counts, end_counts)));
    worst = longest[0];
    for (int kind = 1; kind < 3; kind++) begin
      if (longest[kind] > worst) begin
        worst = longest[kind];
      end
    end
    note($sformatf("longest AHB transfer on the contended bank: read %0.1f ns, word write %0.1f ns, byte write %0.1f ns (bound %0.1f ns)",
                   longest[0], longest[1], longest[2], AHB_TRANSFER_BOUND_NS));
    $display("FIGURE ahb_contended_transfer_ns %0.0f", worst);

    // every pair done, no mismatch, conflicts replayed
    if (end_counts.mismatch != start_counts.mismatch) begin
      fail($sformatf("contending pairs: %s, expected no mismatch", counters_text(start_counts, end_counts)));
    end
    if (end_counts.replay == start_counts.replay) begin
      fail("contending pairs replayed none of their stores, so no reservation was claimed");
    end
    for (int pair = 0; pair < 8; pair++) begin
      check_word(CONTENDED_OWN + 4 * pair, 32'(CONTENDER_STORES), $sformatf("own word of contending pair %0d", pair));
    end
    clear_irq(8'hFF);
  endtask

  // Checks after a core reset, from the first transfer once CORE_STATUS.ready is 1
  task automatic check_after_core_reset(input longint released_at, input logic [31:0] fault_record, input string what);
    counters_t   end_counts;
    logic [31:0] value;
    longint      elapsed;
    wait_ready();
    elapsed = core_edges - released_at;
    check_register(REG_CNT_CYCLES, 32'hFFFFFFFF, 32'h0, {what, ": CNT_CYCLES before a snapshot"});
    check_register(REG_STATUS, 32'hFFFFFFFF, 32'h0, {what, ": STATUS"});
    check_register(REG_IRQ, 32'hFFFFFFFF, 32'h0, {what, ": IRQ"});
    check_register(REG_INJ_CMP, 32'hFFFFFFFF, 32'h0, {what, ": INJ_CMP"});
    check_register(REG_INJ_MEM, 32'hFFFFFFFF, 32'h0, {what, ": INJ_MEM"});
    check_register(REG_MBIST_CTRL, 32'hFFFFFFFF, 32'h0, {what, ": MBIST_CTRL"});
    for (int pair = 0; pair < 8; pair++) begin
      check_register(REG_START_PC + 16'(4 * pair), 32'hFFFFFFFF, 32'h0, {what, ": START_PC"});
    end
    snapshot(end_counts);
    if (end_counts.commit0 != 0 || end_counts.commit1 != 0 || end_counts.replay != 0 || end_counts.mismatch != 0 || end_counts.ecc != 0) begin
      fail($sformatf("%s: counters not cleared (commits %0d %0d replays %0d mismatches %0d ecc %0d)", what,
                     end_counts.commit0, end_counts.commit1, end_counts.replay, end_counts.mismatch, end_counts.ecc));
    end
    if (end_counts.cycles < 256 || longint'(end_counts.cycles) > core_edges - released_at) begin
      fail($sformatf("%s: CNT_CYCLES %0d, with %0d core edges since the reset pin rose", what, end_counts.cycles,
                     core_edges - released_at));
    end
    for (int pair = 0; pair < 8; pair++) begin
      check_word(pair_area(pair), 32'h0, {what, ": data word after the clear"});
    end
    for (int pair = 0; pair < 8; pair++) begin
      check_register(code_address(pair_pipe(pair), 'h200 * (pair % 4)), 32'hFFFFFFFF,
                     code_shadow[pair_pipe(pair)]['h80 * (pair % 4)], {what, ": code word kept"});
    end
    check_register(REG_FAULT, 32'hFFFFFFFF, fault_record, {what, ": FAULT kept"});
    if (fault || irq != 8'h00) begin
      fail($sformatf("%s: fault %0b irq %02h after the core reset", what, fault, irq));
    end
  endtask

  // Core reset pulse started from a forked process
  bit       core_reset_busy;
  longint   core_reset_released_at;

  task automatic core_reset_later(input real delay_ns, input real width_ns);
    core_reset_busy = 1'b1;
    fork
      begin
        #(delay_ns);
        rst_core_n = 1'b0;
        #(width_ns);
        rst_core_n = 1'b1;
        core_reset_released_at = core_edges;
        core_state_cleared();
        irq_allowed = 8'h00;
        core_reset_busy = 1'b0;
      end
    join_none
  endtask

  // reset_core: a core reset alone in mid-traffic, at varied phases, and the first access after it
  task automatic run_reset_core();
    real         widths [6];
    logic [31:0] value;
    logic [31:0] record;
    ahb_status_e status;
    int          transfers;
    widths = '{0.6, 3.1, 7.3, 12.9, 41.0, 230.0};

    program_clear();
    data_clear();
    for (int pair = 0; pair < 7; pair++) begin
      emit_worker(pair, LONG_RUN, 30 + pair, 1'b0);
    end
    emit_illegal(7);
    load_code();
    load_data();
    ft_valid_percent = 70;
    ft_enable = 1'b1;

    // a fault record made before the resets
    fault_allowed = 1'b1;
    start_pairs(8'h80);
    wait_halted(7, "illegal instruction");
    check_fault(7, CAUSE_ILLEGAL, default_start(7), "FAULT before the core resets");
    record = fault_record(7, CAUSE_ILLEGAL);

    for (int round = 0; round < 6; round++) begin
      // mid-traffic: pairs run and transfers are under way when the reset asserts
      start_pairs(8'h7F);
      wait_core(300 + $urandom_range(200));
      note($sformatf("round %0d: core reset of %0.1f ns in mid-traffic", round, widths[round]));
      core_reset_later(10.0 + $urandom_range(20000) / 1000.0, widths[round]);
      transfers = 0;
      while (core_reset_busy || transfers < 2) begin
        case (transfers % 4)
          0: ahb_transfer(1'b1, data_address('h1F0), SIZE_WORD, 32'hA5A50000 + 32'(round), value, status);
          1: ahb_transfer(1'b0, data_address(pair_area(round)), SIZE_WORD, 32'h0, value, status);
          2: ahb_transfer(1'b0, REG_STATUS, SIZE_WORD, 32'h0, value, status);
          default: begin
            ahb_transfer(1'b0, REG_CORE_STATUS, SIZE_WORD, 32'h0, value, status);
            if (status != AHB_OKAY) begin
              fail($sformatf("CORE_STATUS read around a core reset ended %s", status.name()));
            end
          end
        endcase
        note($sformatf("transfer %0d ended %s, reset pin %0b", transfers, status.name(), rst_core_n));
        transfers = transfers + 1;
      end
      check_after_core_reset(core_reset_released_at, record, "after a core reset in mid-traffic");
      check_word('h1F0, 32'h0, "word written around the core reset");
      if (round == 0) begin
        clear_fault_record();
        record = 32'h0;
      end

      // idle bus: the first access after the reset ends, at a varied phase of both clocks
      start_pairs(8'h7F);
      wait_core(200 + $urandom_range(100));
      @(negedge clk_fabric);
      #($urandom_range(9000) / 1000.0);
      note($sformatf("round %0d: core reset, then an access in the first cycle after it", round));
      rst_core_n = 1'b0;
      #(widths[5 - round]);
      rst_core_n = 1'b1;
      core_reset_released_at = core_edges;
      core_state_cleared();
      irq_allowed = 8'h00;
      if (round % 2 == 0) begin
        // the reset ends at the second rising edge of clk_core after the pin rises
        @(posedge clk_core);
        @(posedge clk_core);
      end
      ahb_transfer(1'b1, REG_START_PC, SIZE_WORD, 32'h00000200, value, status);
      if (status != AHB_ERROR) begin
        fail($sformatf("register write in the first cycle after a core reset ended %s", status.name()));
      end
      ahb_transfer(1'b0, REG_FAULT, SIZE_WORD, 32'h0, value, status);
      if (status != AHB_OKAY || value != record) begin
        fail($sformatf("FAULT read right after a core reset gave %08h %s", value, status.name()));
      end
      expect_write_error(data_address('h1F4), SIZE_WORD, 32'h12345678, "data write while the core clears");
      check_after_core_reset(core_reset_released_at, record, "after a core reset with an idle bus");
      check_word('h1F4, 32'h0, "word written while the core cleared");
    end

    // a request raised before a short reset is never performed after it (review finding R7)
    for (int step = 0; step < 21; step++) begin
      logic [15:0] address;
      logic [31:0] data;
      case (step % 3)
        0: begin
          address = REG_RUN_START;
          data = 32'h01;
        end
        1: begin
          address = REG_START_PC + 4;
          data = 32'h12345678;
        end
        default: begin
          address = data_address('h1F8);
          data = 32'hA5A5A5A5;
        end
      endcase
      fork
        ahb_transfer(1'b1, address, SIZE_WORD, data, value, status);
        begin
          @(negedge clk_fabric);
          #(0.3 + 1.07 * step);
          rst_core_n = 1'b0;
          #5.0;
          rst_core_n = 1'b1;
          core_reset_released_at = core_edges;
          core_state_cleared();
          irq_allowed = 8'h00;
        end
      join
      note($sformatf("write to %04h with a reset %0.2f ns into it ended %s", address, 0.3 + 1.07 * step, status.name()));
      wait_ready();
      wait_core(40);
      check_register(REG_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after a write cut by a core reset");
      check_register(REG_START_PC + 4, 32'hFFFFFFFF, 32'h0, "START_PC after a write cut by a core reset");
      check_word('h1F8, 32'h0, "data word after a write cut by a core reset");
    end

    // a read answered just before a core reset ends with its data or with ERROR
    // Each delay is taken twice in a row, so that the read meets the reset with either tag value.
    transfers = 0;
    for (int step = 0; step < 80; step++) begin
      real delay_ns;
      delay_ns = 30.0 + 1.13 * (step / 2);
      fork
        ahb_transfer(1'b0, REG_ID, SIZE_WORD, 32'h0, value, status);
        begin
          @(negedge clk_fabric);
          #(delay_ns);
          rst_core_n = 1'b0;
          #5.0;
          rst_core_n = 1'b1;
          core_state_cleared();
          irq_allowed = 8'h00;
        end
      join
      if (status == AHB_OKAY && value != ID_VALUE) begin
        fail($sformatf("ID read with a core reset %0.2f ns into it ended OKAY with %08h", delay_ns, value));
      end
      if (status == AHB_OKAY) begin
        transfers = transfers + 1;
      end
      if (step % 4 == 0) begin
        note($sformatf("ID read with a core reset %0.2f ns into it ended %s with %08h", delay_ns, status.name(), value));
      end
      wait_fabric(4);
      wait_ready();
    end
    note($sformatf("%0d of 80 ID reads cut by a core reset ended OKAY", transfers));
    if (transfers == 0) begin
      fail("no ID read ended OKAY, so no read was answered before its core reset");
    end

    // a fault record taken just before a core reset is whole, or the fault is not recorded
    for (int step = 0; step < 24; step++) begin
      real delay_ns;
      delay_ns = 0.4 + 0.83 * step;
      clear_fault_record();
      ahb_write(REG_START_PC + 16'(4 * 7), default_start(7));
      fork
        ahb_transfer(1'b1, REG_RUN_START, SIZE_WORD, 32'h80, value, status);
        begin
          @(posedge fault);
          #(delay_ns);
          rst_core_n = 1'b0;
          #5.0;
          rst_core_n = 1'b1;
          core_state_cleared();
          irq_allowed = 8'h00;
        end
      join
      wait_fabric(4);
      wait_ready();
      ahb_read(REG_FAULT, record);
      ahb_read(REG_FAULT_PC, value);
      note($sformatf("halt with a core reset %0.2f ns after fault rose: FAULT %08h FAULT_PC %08h", delay_ns, record, value));
      if (record != 32'h0 && (record != fault_record(7, CAUSE_ILLEGAL) || value != default_start(7))) begin
        fail($sformatf("fault record taken at a core reset %0.2f ns after the halt is %08h with PC %08h, expected %08h with PC %08h",
                       delay_ns, record, value, fault_record(7, CAUSE_ILLEGAL), default_start(7)));
      end
    end

    // the pairs run as before
    start_pairs(8'h7F);
    wait_core(2000);
    ahb_write(REG_RUN_STOP, 32'h7F);
    wait_stopped(8'h7F, "RUN_STOP after the resets");
    for (int pair = 0; pair < 7; pair++) begin
      check_word(pair_area(pair) + 4, 32'h0, "failure flag after the resets");
      ahb_read(data_address(pair_area(pair)), value);
      if (value == 32'h0) begin
        fail($sformatf("pair %0d made no progress after the resets", pair));
      end
    end
    ft_enable = 1'b0;
    note($sformatf("%0d feed-through beats checked", ft_beats));
  endtask

  // reset_fabric: a fabric reset alone in mid-traffic, at varied phases, and the first access after it
  task automatic run_reset_fabric();
    real         widths [6];
    logic [31:0] value;
    logic [31:0] progress;
    logic [31:0] cycles;
    logic [31:0] last_cycles;
    logic [31:0] last_progress;
    logic [15:0] address;
    ahb_status_e status;
    int          kind;
    widths = '{0.7, 10.5, 3.0, 13.0, 19.5, 61.0};

    program_clear();
    data_clear();
    for (int pair = 0; pair < 7; pair++) begin
      emit_worker(pair, LONG_RUN, 50 + pair, 1'b0);
    end
    emit_illegal(7);
    load_code();
    load_data();
    ft_valid_percent = 50;
    ft_enable = 1'b1;

    // a fault record, which a fabric reset clears, and a word that no transfer addresses
    fault_allowed = 1'b1;
    start_pairs(8'h80);
    wait_halted(7, "illegal instruction");
    check_fault(7, CAUSE_ILLEGAL, default_start(7), "FAULT before the fabric resets");
    ahb_write(data_address('h000), 32'h5E771E00);
    start_pairs(8'h7F);
    ahb_write(REG_SNAPSHOT, 32'h1);
    ahb_read(REG_CNT_CYCLES, last_cycles);
    ahb_read(data_address(pair_area(0)), last_progress);

    // the reset lands at each fabric cycle of a core-side access (review finding R6)
    for (int round = 0; round < 24; round++) begin
      kind = (round < 12) ? 0 : 1 + round % 2;
      case (kind)
        0: address = data_address('h100 + 4 * round);
        1: address = data_address(pair_area(round % 7));
        default: address = code_address(1, 4 * round);
      endcase
      if (kind == 0) begin
        ahb_write(address, 32'h01D00000 + 32'(round));
      end
      note($sformatf("round %0d: fabric reset %0d cycles into an access to %04h", round, round % 12, address));
      fork
        ahb_transfer(kind == 0, address, SIZE_WORD, 32'h5EED0000 + 32'(round), value, status);
        begin
          @(negedge clk_fabric);
          repeat (round % 12) @(posedge clk_fabric);
          #(0.4 + $urandom_range(9000) / 1000.0);
          rst_fabric_n = 1'b0;
          #(widths[round % 6]);
          rst_fabric_n = 1'b1;
        end
      join

      // the first transfer after the reset ends, two rising edges after the pin
      @(posedge clk_fabric);
      @(posedge clk_fabric);
      if (round % 2 == 0) begin
        ahb_transfer(1'b1, data_address('h200 + 4 * round), SIZE_WORD, 32'hF1E50000 + 32'(round), value, status);
        if (status != AHB_OKAY) begin
          fail($sformatf("first write after a fabric reset ended %s", status.name()));
        end
        if (ahb_last_waits < 64) begin
          fail($sformatf("first core-side transfer after a fabric reset waited %0d cycles, not 64", ahb_last_waits));
        end
        check_word('h200 + 4 * round, 32'hF1E50000 + 32'(round), "word written first after a fabric reset");
      end else begin
        ahb_transfer(1'b0, REG_FAULT, SIZE_WORD, 32'h0, value, status);
        if (status != AHB_OKAY || value != 32'h0 || ahb_last_waits > 2) begin
          fail($sformatf("FAULT first after a fabric reset gave %08h %s after %0d waits", value, status.name(),
                         ahb_last_waits));
        end
        check_register(code_address(0, 'h200), 32'hFFFFFFFF, program_code[0]['h80], "code word read first after a fabric reset");
      end

      // an interrupted write took effect with its own address and data or not at all, and the core went on
      if (kind == 0) begin
        ahb_read(address, value);
        if (value != 32'h01D00000 + 32'(round) && value != 32'h5EED0000 + 32'(round)) begin
          fail($sformatf("word %04h reads %08h after a write cut by a fabric reset", address, value));
        end
      end
      check_word('h000, 32'h5E771E00, "word that no transfer addressed, after a fabric reset");
      check_register(REG_CORE_STATUS, 32'hFFFFFFFF, 32'h1, "CORE_STATUS after a fabric reset");
      ahb_write(REG_SNAPSHOT, 32'h1);
      ahb_read(REG_CNT_CYCLES, cycles);
      ahb_read(data_address(pair_area(0)), progress);
      if (cycles <= last_cycles || progress <= last_progress) begin
        fail($sformatf("core stopped over a fabric reset: cycles %0d to %0d, progress %0d to %0d", last_cycles,
                       cycles, last_progress, progress));
      end
      last_cycles = cycles;
      last_progress = progress;
      if (!fault || irq != 8'h00) begin
        fail($sformatf("fault %0b irq %02h after a fabric reset", fault, irq));
      end
    end
    check_register(REG_STATUS, 32'h0000FFFF, 32'h0000807F, "STATUS after the fabric resets");

    // a write presented while rst_fabric_n is low is not sampled
    note("write presented during a fabric reset");
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    hsel = 1'b1;
    haddr = data_address('h1E0);
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    repeat (3) begin
      @(negedge clk_fabric);
      hwdata = 32'hBAD0BAD0;
    end
    ahb_idle();
    #3.1;
    rst_fabric_n = 1'b1;
    check_word('h1E0, 32'h0, "word addressed during a fabric reset");

    // the pairs stop normally
    ahb_write(REG_RUN_STOP, 32'h7F);
    wait_stopped(8'h7F, "RUN_STOP after the fabric resets");
    for (int pair = 0; pair < 7; pair++) begin
      check_word(pair_area(pair) + 4, 32'h0, "failure flag after the fabric resets");
    end
    ft_enable = 1'b0;
    note($sformatf("%0d feed-through beats checked", ft_beats));
  endtask

  task automatic wait_mbist_done(output logic [31:0] control);
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_MBIST_CTRL, control);
      polls = polls + 1;
      if (polls > 3000) begin
        fail($sformatf("memory BIST not done: MBIST_CTRL %08h", control));
      end
    end while (!control[1]);
  endtask

  task automatic run_workers(input int iterations, input int seed, input string what);
    program_clear();
    data_clear();
    for (int pair = 0; pair < 8; pair++) begin
      emit_worker(pair, iterations, seed + pair, 1'b0);
    end
    load_code();
    load_data();
    start_pairs(8'hFF);
    wait_irq(8'hFF, 20000, what);
    for (int pair = 0; pair < 8; pair++) begin
      check_worker(pair, iterations, seed + pair, what);
    end
    clear_irq(8'hFF);
  endtask

  // mbist: start while a pair runs, a whole run with every pass bit, and a run cut by a core reset
  task automatic run_mbist();
    logic [31:0] control;
    logic [31:0] value;

    program_clear();
    data_clear();
    emit_worker(0, LONG_RUN, 70, 1'b0);
    load_code();
    load_data();
    start_pairs(8'h01);
    wait_core(200);
    note("start while a pair runs");
    expect_write_error(REG_MBIST_CTRL, SIZE_WORD, 32'h1, "memory BIST start while a pair runs");
    check_register(REG_MBIST_CTRL, 32'hFFFFFFFF, 32'h0, "MBIST_CTRL after a refused start");
    ahb_write(REG_RUN_STOP, 32'h01);
    wait_stopped(8'h01, "RUN_STOP before memory BIST");

    note("memory BIST");
    ahb_write(REG_MBIST_CTRL, 32'h1);
    check_register(REG_MBIST_CTRL, 32'h7, 32'h1, "MBIST_CTRL while BIST runs");
    expect_error(1'b0, code_address(0, 0), SIZE_WORD, "code read while BIST runs");
    expect_error(1'b0, data_address(0), SIZE_WORD, "data read while BIST runs");
    expect_write_error(data_address(4), SIZE_WORD, 32'h1, "data write while BIST runs");
    ahb_write(REG_RUN_START, 32'h02);
    ahb_write(REG_MBIST_CTRL, 32'h1);
    check_register(REG_STATUS, 32'h000000FF, 32'h0, "STATUS after RUN_START during BIST");
    wait_mbist_done(control);
    if (control[2:0] != 3'b110) begin
      fail($sformatf("MBIST_CTRL %08h at the end, expected done and pass", control));
    end
    check_register(REG_MBIST_PASS, 32'hFFFFFFFF, 32'h0000FFFF, "MBIST_PASS");
    note("every macro passed");

    // every macro holds zero words
    for (int word = 0; word < 512; word += 37) begin
      check_register(code_address(0, 4 * word), 32'hFFFFFFFF, 32'h0, "pipeline 0 code after BIST");
      check_register(code_address(1, 4 * word), 32'hFFFFFFFF, 32'h0, "pipeline 1 code after BIST");
    end
    for (int word = 0; word < 1024; word += 61) begin
      check_word(4 * word, 32'h0, "data after BIST");
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int word = 0; word < 512; word++) begin
        code_shadow[pipe][word] = 32'h0;
        code_shadow_valid[pipe][word] = 1'b1;
      end
    end
    for (int word = 0; word < 1024; word++) begin
      data_shadow[word] = 32'h0;
      data_shadow_valid[word] = 1'b1;
    end
    run_workers(5, 80, "workers after BIST");

    // a run cut short by a core reset
    note("memory BIST cut by a core reset");
    ahb_write(REG_MBIST_CTRL, 32'h1);
    wait_core(1500);
    pulse_core_reset(9.0);
    irq_allowed = 8'h00;
    wait_ready();
    check_register(REG_MBIST_CTRL, 32'hFFFFFFFF, 32'h0, "MBIST_CTRL after a core reset");
    check_register(REG_MBIST_PASS, 32'hFFFFFFFF, 32'h0, "MBIST_PASS after a core reset");
    memories_unknown();
    core_state_cleared();
    run_workers(5, 90, "workers after a cut BIST run");
  endtask

  // feedthrough: every beat two cycles later, through core resets at varied phases (review finding R8)
  task automatic run_feedthrough();
    real widths [8];
    int  rates [8];
    widths = '{0.4, 2.2, 3.6, 7.25, 9.9, 15.0, 44.0, 120.0};
    rates = '{100, 50, 100, 20, 100, 70, 0, 100};
    ft_enable = 1'b1;
    for (int pulse = 0; pulse < 8; pulse++) begin
      ft_valid_percent = rates[pulse];
      wait_core($urandom_range(400, 150));
      #($urandom_range(7000) / 1000.0);
      note($sformatf("core reset of %0.2f ns, valid %0d%% of cycles", widths[pulse], rates[pulse]));
      rst_core_n = 1'b0;
      #(widths[pulse]);
      rst_core_n = 1'b1;
      core_state_cleared();
      irq_allowed = 8'h00;
    end

    // a fabric reset does not touch the stream either
    wait_core(50);
    #3.3;
    rst_fabric_n = 1'b0;
    #27.0;
    rst_fabric_n = 1'b1;
    ft_valid_percent = 100;
    wait_core(300);
    wait_ready();
    ft_enable = 1'b0;
    if (ft_beats < 800) begin
      fail($sformatf("only %0d feed-through beats checked", ft_beats));
    end
    note($sformatf("%0d feed-through beats checked", ft_beats));
  endtask
