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
  //
  // Padding lengthens the loop, so that loops of different lengths meet at every relative phase.
  function automatic void emit_storer(input int pair, input int address, input int count, input logic [2:0] size,
                                      input int padding = 0);
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(10, address);
    emit_li(11, count);
    emit(addi(12, 0, 0));
    loop = here();
    emit(addi(12, 12, 1));
    for (int index = 0; index < padding; index++) begin
      emit(NOP);
    end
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
  function automatic void emit_poller(input int pair, input int address, input int iterations, input int result,
                                      input int padding = 0);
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
    for (int index = 0; index < padding; index++) begin
      emit(NOP);
    end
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

  // Stores 1 to count into one byte and loads each back at once
  //
  // Words at result: progress count, failure flag.
  function automatic void emit_byte_keeper(input int pair, input int address, input int count, input int result);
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
    emit_li(11, count);
    emit(addi(12, 0, 0));
    loop = here();
    emit(addi(12, 12, 1));
    emit(sb(12, 10, 0));
    emit(lbu(13, 10, 0));
    emit(bne(13, 12, failure - here()));
    emit(bne(12, 11, loop - here()));
    emit(sw(12, 20, 0));
    emit(ECALL);
  endfunction

  // Stores 1 to count into one word in consecutive turns, from registers set beforehand
  function automatic void emit_store_burst(input int pair, input int address, input int count);
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    for (int index = 1; index <= count; index++) begin
      emit(addi(index, 0, index));
    end
    for (int index = 1; index <= count; index++) begin
      emit(sw(index, 0, address));
    end
    emit(ECALL);
  endfunction

  // Stores a count into a word that every pair shares, loads it back, then stores it into its own word
  function automatic void emit_bank_contender(input int pair, input int shared, input int own, input int count);
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(10, shared);
    emit_li(11, own);
    emit_li(13, count);
    emit(addi(12, 0, 0));
    loop = here();
    emit(addi(12, 12, 1));
    emit(sw(12, 10, 0));
    emit(lw(14, 10, 0));
    emit(sw(12, 11, 0));
    emit(bne(12, 13, loop - here()));
    emit(ECALL);
  endfunction

  // Loads one word count times and stores each value seen into a log
  function automatic void emit_load_log(input int pair, input int address, input int count, input int log);
    int loop;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit_li(20, log);
    emit_li(11, count);
    loop = here();
    emit(lw(6, 0, address));
    emit(sw(6, 20, 0));
    emit(addi(20, 20, 4));
    emit(addi(11, 11, -1));
    emit(bne(11, 0, loop - here()));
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

  // A divide of a register written five instructions earlier, and a multiply of its result; returns the
  // divide's address
  //
  // Only the divide reads x5, so a check-bit flip in the first write of x5 is read by the divide alone.
  function automatic int emit_multipass_check(input int pair, input int dividend, input int divisor, input int result);
    int divide_pc;
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    emit(addi(5, 0, dividend));
    emit(addi(7, 0, divisor));
    emit(NOP);
    emit(NOP);
    emit(NOP);
    divide_pc = here();
    emit(divu(6, 5, 7));
    emit(mul(8, 6, 7));
    emit_li(20, result);
    emit(sw(6, 20, 0));
    emit(sw(8, 20, 4));
    emit(ECALL);
    return divide_pc;
  endfunction

  // Divides and multiplies in a loop, placed anywhere in the code
  //
  // The instruction before each divide writes x7, which the instruction after the divide reads, so a
  // replay between the divide's passes must leave that result in both contexts. Words at result: progress
  // count, sum, last dividend.
  function automatic void emit_multipass_loop(input int pipe, input int start, input int iterations,
                                              input logic [31:0] seed, input int divisor, input int result);
    int loop;
    emit_at(pipe, start);
    emit_li(10, result);
    emit_li(11, iterations);
    emit_li(5, seed);
    emit_li(6, divisor);
    emit(addi(12, 0, 0));
    emit(addi(20, 0, 0));
    loop = here();
    emit(addi(7, 5, 13));
    emit(div(8, 7, 6));
    emit(add(20, 20, 7));
    emit(xor_register(20, 20, 8));
    emit(mul(9, 20, 7));
    emit(add(5, 5, 9));
    emit(addi(12, 12, 1));
    emit(sw(12, 10, 0));
    emit(bne(12, 11, loop - here()));
    emit(sw(20, 10, 4));
    emit(sw(5, 10, 8));
    emit(ECALL);
  endfunction

  // Sum and last dividend of the loop above
  function automatic logic [63:0] multipass_loop_result(input int iterations, input logic [31:0] seed, input int divisor);
    logic [31:0] dividend;
    logic [31:0] operand;
    logic [31:0] sum;
    dividend = seed;
    sum = 32'h0;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      operand = dividend + 32'd13;
      sum = sum + operand;
      sum = sum ^ divide_result(0, operand, 32'(divisor));
      dividend = dividend + multiply_result(0, sum, operand);
    end
    return {dividend, sum};
  endfunction

  // Random single-pass and multiply instructions with their results computed here
  //
  // Every pair loads fifteen registers from its own region, runs a straight sequence of register and
  // immediate operations, branches, jumps and fences, and stores what its registers hold at the end.
  // The pair starts at a PC with random upper bits, so links and auipc show the whole PC adder.
  logic [31:0] random_start [8];
  logic [31:0] random_expect [8][20];

  function automatic logic [31:0] special_value();
    case ($urandom_range(9))
      0: return 32'h0;
      1: return 32'h1;
      2: return 32'hFFFFFFFF;
      3: return 32'h80000000;
      4: return 32'h7FFFFFFF;
      5: return 32'($urandom_range(31));
      6: return -32'($urandom_range(40));
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [31:0] divide_result(input int kind, input logic [31:0] a, input logic [31:0] b);
    logic signed [31:0] sa;
    logic signed [31:0] sb;
    sa = $signed(a);
    sb = $signed(b);
    case (kind)
      0: begin
        if (b == 0) return 32'hFFFFFFFF;
        if (a == 32'h80000000 && b == 32'hFFFFFFFF) return 32'h80000000;
        return 32'(sa / sb);
      end
      1: begin
        if (b == 0) return 32'hFFFFFFFF;
        return a / b;
      end
      2: begin
        if (b == 0) return a;
        if (a == 32'h80000000 && b == 32'hFFFFFFFF) return 32'h0;
        return 32'(sa % sb);
      end
      default: begin
        if (b == 0) return a;
        return a % b;
      end
    endcase
  endfunction

  function automatic logic [31:0] multiply_result(input int kind, input logic [31:0] a, input logic [31:0] b);
    logic [63:0] product;
    case (kind)
      0: product = 64'(a) * 64'(b);
      1: product = 64'($signed({{32{a[31]}}, a}) * $signed({{32{b[31]}}, b}));
      2: product = 64'($signed({{32{a[31]}}, a}) * $signed({32'h0, b}));
      default: product = 64'(a) * 64'(b);
    endcase
    return (kind == 0) ? product[31:0] : product[63:32];
  endfunction

  function automatic bit branch_taken(input int kind, input logic [31:0] a, input logic [31:0] b);
    case (kind)
      0: return a == b;
      1: return a != b;
      2: return $signed(a) < $signed(b);
      3: return $signed(a) >= $signed(b);
      4: return a < b;
      default: return a >= b;
    endcase
  endfunction

  function automatic void emit_random_pair(input int pair);
    logic [31:0] register_file [32];
    logic [31:0] pc;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] result;
    int area;
    int rd;
    int rs1;
    int rs2;
    int immediate;
    int kind;
    area = 'h800 * (pair / 4) + 'h200 * (pair % 4);
    emit_at(pair_pipe(pair), 'h200 * (pair % 4));
    pc = random_start[pair];
    for (int index = 0; index < 32; index++) begin
      register_file[index] = 32'h0;
    end

    // operands from the region
    emit(lui(20, upper_of(32'(area))));
    emit(addi(20, 20, lower_of(32'(area))));
    register_file[20] = 32'(area);
    for (int index = 1; index < 16; index++) begin
      data_image[area / 4 + index] = special_value();
      emit(lw(index, 20, 4 * index));
      register_file[index] = data_image[area / 4 + index];
    end
    for (int index = 16; index < 20; index++) begin
      emit(addi(index, 0, 0));
    end
    pc = pc + 4 * 21;

    // operations until the results and the end need the rest of the region
    while (here() + 4 * 24 <= 'h200 * (pair % 4 + 1)) begin
      rd = $urandom_range(15, 1);
      rs1 = $urandom_range(15);
      rs2 = $urandom_range(15);
      a = register_file[rs1];
      b = register_file[rs2];
      immediate = int'($signed(12'($urandom())));
      kind = $urandom_range(39);
      if (kind < 10) begin
        // register-register
        case (kind)
          0: begin emit(add(rd, rs1, rs2)); result = a + b; end
          1: begin emit(sub(rd, rs1, rs2)); result = a - b; end
          2: begin emit(sll(rd, rs1, rs2)); result = a << b[4:0]; end
          3: begin emit(slt(rd, rs1, rs2)); result = 32'($signed(a) < $signed(b)); end
          4: begin emit(sltu(rd, rs1, rs2)); result = 32'(a < b); end
          5: begin emit(xor_register(rd, rs1, rs2)); result = a ^ b; end
          6: begin emit(srl(rd, rs1, rs2)); result = a >> b[4:0]; end
          7: begin emit(sra(rd, rs1, rs2)); result = 32'($signed(a) >>> b[4:0]); end
          8: begin emit(or_register(rd, rs1, rs2)); result = a | b; end
          default: begin emit(and_register(rd, rs1, rs2)); result = a & b; end
        endcase
        register_file[rd] = result;
        pc = pc + 4;
      end else if (kind < 20) begin
        // register-immediate
        case (kind)
          10: begin emit(addi(rd, rs1, immediate)); result = a + 32'(immediate); end
          11: begin emit(slti(rd, rs1, immediate)); result = 32'($signed(a) < $signed(32'(immediate))); end
          12: begin emit(sltiu(rd, rs1, immediate)); result = 32'(a < 32'(immediate)); end
          13: begin emit(xori(rd, rs1, immediate)); result = a ^ 32'(immediate); end
          14: begin emit(ori(rd, rs1, immediate)); result = a | 32'(immediate); end
          15: begin emit(andi(rd, rs1, immediate)); result = a & 32'(immediate); end
          16: begin emit(slli(rd, rs1, immediate & 31)); result = a << (immediate & 31); end
          17: begin emit(srli(rd, rs1, immediate & 31)); result = a >> (immediate & 31); end
          18: begin emit(srai(rd, rs1, immediate & 31)); result = 32'($signed(a) >>> (immediate & 31)); end
          default: begin
            b = $urandom();
            emit(lui(rd, b));
            result = {b[31:12], 12'h0};
          end
        endcase
        register_file[rd] = result;
        pc = pc + 4;
      end else if (kind < 24) begin
        emit(kind == 20 ? mul(rd, rs1, rs2) : kind == 21 ? mulh(rd, rs1, rs2) : kind == 22 ? mulhsu(rd, rs1, rs2)
                        : mulhu(rd, rs1, rs2));
        register_file[rd] = multiply_result(kind - 20, a, b);
        pc = pc + 4;
      end else if (kind < 30) begin
        // divide and remainder, with a corner-case divisor at times
        if ($urandom_range(3) == 0) begin
          rs2 = 0;
          b = 32'h0;
        end
        emit(kind % 4 == 0 ? div(rd, rs1, rs2) : kind % 4 == 1 ? divu(rd, rs1, rs2) : kind % 4 == 2 ? rem(rd, rs1, rs2)
                           : remu(rd, rs1, rs2));
        register_file[rd] = divide_result(kind % 4, a, b);
        pc = pc + 4;
      end else if (kind < 37) begin
        // a branch over one instruction that marks x16 when it is not taken
        kind = $urandom_range(5);
        if ($urandom_range(3) == 0) begin
          rs2 = rs1;
          b = a;
        end
        emit(kind == 0 ? beq(rs1, rs2, 8) : kind == 1 ? bne(rs1, rs2, 8) : kind == 2 ? blt(rs1, rs2, 8)
                       : kind == 3 ? bge(rs1, rs2, 8) : kind == 4 ? bltu(rs1, rs2, 8) : bgeu(rs1, rs2, 8));
        immediate = 1 << $urandom_range(10);
        emit(xori(16, 16, immediate));
        if (!branch_taken(kind, a, b)) begin
          register_file[16] = register_file[16] ^ 32'(immediate);
        end
        pc = pc + 8;
      end else if (kind < 38) begin
        // jumps forward and back, with their links
        emit(jal(17, 12));
        emit(jalr(19, 17, 12));
        emit(addi(17, 0, 'h5A));
        emit(jal(0, -8));
        register_file[17] = pc + 4;
        register_file[19] = pc + 8;
        pc = pc + 16;
      end else if (kind < 39) begin
        b = $urandom();
        emit(auipc(18, b));
        register_file[18] = pc + {b[31:12], 12'h0};
        pc = pc + 4;
      end else begin
        emit($urandom_range(1) ? FENCE : 32'h8330000F);
        pc = pc + 4;
      end
    end

    // results
    for (int index = 1; index < 20; index++) begin
      emit(sw(index, 20, 'h40 + 4 * index));
      random_expect[pair][index] = register_file[index];
    end
    emit(pair % 2 ? EBREAK : ECALL);
    if (here() > 'h200 * (pair % 4 + 1)) begin
      fail($sformatf("random program of pair %0d runs past its 0x200 bytes", pair));
    end
  endfunction
