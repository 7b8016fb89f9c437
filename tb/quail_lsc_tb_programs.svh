// Quail-LSC testbench programs

  // Bench words of each pair, in the top of its own 0x200-byte region
  function automatic int pair_area(input int pair);
    return 'h800 * (pair / 4) + 'h200 * (pair % 4) + 'h1C0;
  endfunction

  function automatic int pair_pipe(input int pair);
    return pair / 4;
  endfunction

  function automatic logic [31:0] worker_sum(input int seed, input int iterations);
    logic [63:0] total;
    total = 64'(seed) + 64'(iterations) * 64'(iterations + 1) / 2;
    return total[31:0];
  endfunction

  // Counting loop with a self-check
  //
  // Words at area: progress count, failure flag, running sum (written at the end).
  function automatic void emit_worker(input int pair, input int iterations, input int seed, input bit store_first);
    int failure;
    int loop;
    int area;
    area = pair_area(pair);
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    if (store_first) begin
      if (area + 12 >= 2048) begin
        fail("a store-first worker needs its area below 0x800");
      end
      emit(sw(0, 0, area + 12));
    end
    emit(jal(0, 16));

    // failure exit
    failure = here();
    emit(addi(14, 0, -1));
    emit(sw(14, 10, 4));
    emit(ECALL);

    // loop
    emit_li(10, area);
    emit_li(11, iterations);
    emit(addi(12, 0, 0));
    emit_li(15, seed);
    loop = here();
    emit(addi(12, 12, 1));
    emit(sw(12, 10, 0));
    emit(lw(13, 10, 0));
    emit(bne(13, 12, failure - here()));
    emit(add(15, 15, 12));
    emit(bne(12, 11, loop - here()));
    emit(sw(15, 10, 8));
    emit(ECALL);
  endfunction

  // Worker results
  task automatic check_worker(input int pair, input int iterations, input int seed, input string what);
    int area;
    area = pair_area(pair);
    check_word(area, 32'(iterations), $sformatf("%s, pair %0d progress", what, pair));
    check_word(area + 4, 32'h0, $sformatf("%s, pair %0d failure flag", what, pair));
    check_word(area + 8, worker_sum(seed, iterations), $sformatf("%s, pair %0d sum", what, pair));
  endtask

  // Sum of loads after a base update, as in review finding R1
  //
  // Adds count words from base + 4 onwards and stores the sum at result.
  function automatic void emit_sum_loads(input int pair, input int base, input int count, input int result);
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(5, base);
    emit_li(7, count);
    emit(addi(8, 0, 0));
    loop = here();
    emit(addi(5, 5, 4));
    emit(lw(6, 5, 0));
    emit(add(8, 8, 6));
    emit(addi(7, 7, -1));
    emit(bne(7, 0, loop - here()));
    emit_li(9, result);
    emit(sw(8, 9, 0));
    emit(ECALL);
  endfunction

  // Stores 1 to count into one word, at the given size
  function automatic void emit_storer(input int pair, input int address, input int count, input logic [2:0] size);
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(10, address);
    emit_li(11, count);
    emit(addi(12, 0, 0));
    loop = here();
    emit(addi(12, 12, 1));
    if (size == SIZE_BYTE) begin
      emit(sb(12, 10, 0));
    end else if (size == SIZE_HALF) begin
      emit(sh(12, 10, 0));
    end else begin
      emit(sw(12, 10, 0));
    end
    emit(bne(12, 11, loop - here()));
    emit(ECALL);
  endfunction

  // Loads one word repeatedly and fails if it ever decreases
  //
  // Words at result: progress count, failure flag, last value seen.
  function automatic void emit_poller(input int pair, input int address, input int iterations, input int result);
    int failure;
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit(jal(0, 16));
    failure = here();
    emit(addi(14, 0, -1));
    emit(sw(14, 20, 4));
    emit(ECALL);
    emit_li(10, address);
    emit_li(20, result);
    emit_li(11, iterations);
    emit(addi(9, 0, 0));
    emit(addi(12, 0, 0));
    loop = here();
    emit(lw(6, 10, 0));
    emit(bltu(6, 9, failure - here()));
    emit(addi(9, 6, 0));
    emit(addi(12, 12, 1));
    emit(sw(12, 20, 0));
    emit(bne(12, 11, loop - here()));
    emit(sw(9, 20, 8));
    emit(ECALL);
  endfunction

  // Loads one word repeatedly and fails if any byte lane ever decreases
  //
  // Words at result: progress count, failure flag, last word seen.
  function automatic void emit_lane_checker(input int pair, input int address, input int iterations, input int result);
    int failure;
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit(jal(0, 16));
    failure = here();
    emit(addi(14, 0, -1));
    emit(sw(14, 20, 4));
    emit(ECALL);
    emit_li(10, address);
    emit_li(20, result);
    emit_li(11, iterations);
    emit(addi(12, 0, 0));
    emit(addi(21, 0, 0));
    emit(addi(22, 0, 0));
    emit(addi(23, 0, 0));
    emit(addi(24, 0, 0));
    loop = here();
    emit(lw(6, 10, 0));
    emit(andi(7, 6, 255));
    emit(bltu(7, 21, failure - here()));
    emit(addi(21, 7, 0));
    emit(srli(7, 6, 8));
    emit(andi(7, 7, 255));
    emit(bltu(7, 22, failure - here()));
    emit(addi(22, 7, 0));
    emit(srli(7, 6, 16));
    emit(andi(7, 7, 255));
    emit(bltu(7, 23, failure - here()));
    emit(addi(23, 7, 0));
    emit(srli(7, 6, 24));
    emit(bltu(7, 24, failure - here()));
    emit(addi(24, 7, 0));
    emit(addi(12, 12, 1));
    emit(sw(12, 20, 0));
    emit(bne(12, 11, loop - here()));
    emit(sw(6, 20, 8));
    emit(ECALL);
  endfunction

  // One sub-word store into a word, then the whole word copied to result
  function automatic void emit_merge_store(input int pair, input int address, input logic [2:0] size,
                                           input logic [31:0] value, input int result);
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(10, address);
    emit_li(11, value);
    emit_li(20, result);
    if (size == SIZE_BYTE) begin
      emit(sb(11, 10, 0));
    end else if (size == SIZE_HALF) begin
      emit(sh(11, 10, 0));
    end else begin
      emit(sw(11, 10, 0));
    end
    emit(lw(6, 10, 0));
    emit(sw(6, 20, 0));
    emit(ECALL);
  endfunction

  // A load from one word and a store of it to another; returns the load's address in code
  function automatic int emit_copy(input int pair, input int from, input int to);
    int load_pc;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(10, from);
    emit_li(20, to);
    load_pc = here();
    emit(lw(6, 10, 0));
    emit(sw(6, 20, 0));
    emit(ECALL);
    return load_pc;
  endfunction

  // A register written, read three instructions later through rs1, and stored; returns the reader's address
  //
  // The gap puts the read behind both copies' register file writes, so it reads the macro and not the slip
  // buffer.
  function automatic int emit_register_check(input int pair, input int value, input int result);
    int read_pc;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit(addi(5, 0, value));
    emit(NOP);
    emit(NOP);
    emit(NOP);
    read_pc = here();
    emit(add(6, 5, 0));
    emit_li(20, result);
    emit(sw(6, 20, 0));
    emit(ECALL);
    return read_pc;
  endfunction
