// Quail-LSC top-level testbench

`timescale 1ns/1ps

module quail_lsc_tb;

  import quail_lsc_tb_pkg::*;

  // Limits
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int READY_POLL_LIMIT = 2000;
  localparam int LONG_RUN = 1000000;

  // Passes of a multiply at the 16 by 8 array, and of a divide
  localparam int MULTIPLY_PASSES = 8;
  localparam int DIVIDE_PASSES = 2;

  // Design ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_fabric;
  logic         rst_fabric_n;
  logic         ft_in_valid;
  logic [143:0] ft_in_data;
  logic         ft_out_valid;
  logic [143:0] ft_out_data;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         fault;
  logic [7:0]   irq;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  quail_lsc dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .fault        (fault),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bench state
  string      test_name;
  string      case_override;
  real        core_period_ns;
  realtime    watchdog_ns;
  bit         monitors_on;
  bit         fault_allowed;
  logic [7:0] irq_allowed;
  int         fabric_up_cycles;

  // Verdict

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Core clock from the run's period
  initial begin
    clk_core = 1'b0;
    core_period_ns = 7.25;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Fabric clock, 10 ns, its phase unrelated to the core clock
  initial begin
    clk_fabric = 1'b0;
    #2.3;
    forever #5.0 clk_fabric = ~clk_fabric;
  end

  // Watchdog on simulated time
  initial begin
    watchdog_ns = 3_000_000.0;
    forever begin
      #10_000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
      end
    end
  end

  // Fault and interrupt outputs
  always @(negedge clk_core) begin
    if (monitors_on && rst_core_n) begin
      if (fault && !fault_allowed) begin
        fail("fault output raised while no fault was expected");
      end
      if ((irq & ~irq_allowed) != 8'h00) begin
        fail($sformatf("irq %02h raised for a pair that was not started", irq));
      end
    end
  end

  // Core edges since power-up
  longint core_edges;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
  end

  // Fabric cycles since the fabric reset pin rose, and the idle slave until the reset has ended
  always @(negedge clk_fabric) begin
    if (monitors_on && (!rst_fabric_n || fabric_up_cycles <= 1) && (!hreadyout || hresp)) begin
      fail($sformatf("hreadyout %0b hresp %0b while the fabric side is in reset", hreadyout, hresp));
    end
    if (!rst_fabric_n) begin
      fabric_up_cycles = 0;
    end else if (fabric_up_cycles < 1000000) begin
      fabric_up_cycles = fabric_up_cycles + 1;
    end
  end

  // Feed-through stream and scoreboard
  //
  // A beat driven before core edge n leaves the second register after edge n+1, so the output read between
  // edges equals the input driven two negative edges earlier.
  bit           ft_enable;
  int           ft_valid_percent;
  int           ft_filled;
  logic         ft_sent_valid [2];
  logic [143:0] ft_sent_data [2];
  longint       ft_beats;

  function automatic logic [143:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
  endfunction

  always @(negedge clk_core) begin
    if (ft_enable) begin
      if (ft_filled >= 2) begin
        if (ft_out_valid != ft_sent_valid[1]) begin
          fail($sformatf("feed-through valid %0b, expected %0b two cycles after its input", ft_out_valid, ft_sent_valid[1]));
        end
        if (ft_sent_valid[1] && ft_out_data != ft_sent_data[1]) begin
          fail($sformatf("feed-through beat %0d data %h, expected %h", ft_beats, ft_out_data, ft_sent_data[1]));
        end
        if (ft_sent_valid[1]) begin
          ft_beats = ft_beats + 1;
        end
      end
      ft_sent_valid[1] = ft_sent_valid[0];
      ft_sent_data[1] = ft_sent_data[0];
      ft_in_valid = ($urandom_range(99) < ft_valid_percent);
      ft_in_data = random_beat();
      ft_sent_valid[0] = ft_in_valid;
      ft_sent_data[0] = ft_in_data;
      if (ft_filled < 2) begin
        ft_filled = ft_filled + 1;
      end
    end else begin
      ft_in_valid = 1'b0;
      ft_filled = 0;
    end
  end

  // Fabric reset pulses, however short, seen by the master
  bit fabric_reset_seen;

  always @(negedge rst_fabric_n) begin
    fabric_reset_seen = 1'b1;
  end

  // Other slave on the bus, for hready from elsewhere
  logic other_phase;
  logic other_ready;

  assign hready = other_phase ? other_ready : hreadyout;

  // AHB-Lite master
  //
  // The bench drives and samples on the falling edge of clk_fabric. What it reads there holds until the
  // next rising edge, so it is what the design presents at that edge.
  int ahb_last_waits;

  // Transfer type of single transfers, NONSEQ but where a run tries SEQ
  logic [1:0] ahb_trans;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    haddr = 16'($urandom());
    hwrite = 1'($urandom());
    hsize = SIZE_WORD;
  endtask

  // A fabric reset resets the master too, which leaves the write data bus undefined
  task automatic ahb_abort();
    ahb_idle();
    hwdata = $urandom();
  endtask

  // Requests to the master process
  //
  // One process drives the bus and the rest of the bench hands it requests. Verilator inlines every task
  // call into its process, and the bus protocol inlined at each of several hundred calls makes a program
  // that takes the compiler an hour.
  localparam int MASTER_SINGLE = 0;
  localparam int MASTER_PAIR = 1;
  localparam int MASTER_DATA = 2;

  bit          master_busy;
  int          master_kind;
  logic        master_write [2];
  logic [15:0] master_address [2];
  logic [2:0]  master_size [2];
  logic [1:0]  master_trans [2];
  logic [31:0] master_wdata [2];
  logic [31:0] master_rdata [2];
  ahb_status_e master_status [2];

  // Data phase of a transfer whose address the slave has taken; returns at the falling edge after it ends
  task automatic master_data_phase(input int index);
    int waits;
    bit error_first;
    master_rdata[index] = 32'h0;
    master_status[index] = AHB_ABORTED;
    hwdata = master_wdata[index];
    waits = 0;
    error_first = 1'b0;
    forever begin
      if (hready) begin
        if (hresp != error_first) begin
          fail($sformatf("transfer to %04h: hresp %0b in its last cycle after %0s", master_address[index], hresp,
                         error_first ? "an ERROR first cycle" : "no ERROR first cycle"));
        end
        master_rdata[index] = hrdata;
        master_status[index] = hresp ? AHB_ERROR : AHB_OKAY;
        @(negedge clk_fabric);
        break;
      end
      if (error_first) begin
        fail($sformatf("transfer to %04h: ERROR response not ended in its second cycle", master_address[index]));
      end
      error_first = hresp;
      @(negedge clk_fabric);
      if (!rst_fabric_n || fabric_reset_seen) begin
        ahb_abort();
        return;
      end
      waits = waits + 1;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("data phase to %04h waited %0d cycles", master_address[index], waits));
      end
    end
    ahb_last_waits = waits;
    hwdata = $urandom();
  endtask

  // Address phase; returns at the falling edge after the slave has taken it, or 0 at a fabric reset
  task automatic master_address_phase(input int index, output bit taken);
    int waits;
    taken = 1'b0;
    hsel = 1'b1;
    haddr = master_address[index];
    htrans = master_trans[index];
    hwrite = master_write[index];
    hsize = master_size[index];
    waits = 0;
    while (!hready) begin
      @(negedge clk_fabric);
      if (!rst_fabric_n || fabric_reset_seen) begin
        ahb_abort();
        return;
      end
      waits = waits + 1;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("address phase to %04h waited %0d cycles", master_address[index], waits));
      end
    end
    @(negedge clk_fabric);
    if (!rst_fabric_n || fabric_reset_seen) begin
      ahb_abort();
      return;
    end
    taken = 1'b1;
  endtask

  // One transfer, or two back to back with the second address phase during the first data phase
  task automatic master_transfers(input int count);
    bit taken;
    for (int index = 0; index < 2; index++) begin
      master_rdata[index] = 32'h0;
      master_status[index] = AHB_ABORTED;
    end

    // check the idle bus
    @(negedge clk_fabric);
    fabric_reset_seen = 1'b0;
    if (!rst_fabric_n) begin
      ahb_idle();
      return;
    end
    if (fabric_up_cycles > 4 && (!hreadyout || hresp)) begin
      fail($sformatf("idle bus: hreadyout %0b hresp %0b, expected a ready OKAY", hreadyout, hresp));
    end

    master_address_phase(0, taken);
    if (!taken) begin
      return;
    end

    // data phase, with the address bus changed to catch a late sample
    ahb_idle();
    if (count > 1) begin
      hsel = 1'b1;
      haddr = master_address[1];
      htrans = master_trans[1];
      hwrite = master_write[1];
      hsize = master_size[1];
    end
    master_data_phase(0);
    if (count > 1 && master_status[0] != AHB_ABORTED) begin
      ahb_idle();
      master_data_phase(1);
    end
  endtask

  initial begin
    master_busy = 1'b0;
    forever begin
      wait (master_busy);
      if (master_kind == MASTER_DATA) begin
        fabric_reset_seen = 1'b0;
        master_data_phase(0);
      end else begin
        master_transfers(master_kind == MASTER_PAIR ? 2 : 1);
      end
      master_busy = 1'b0;
    end
  end

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output ahb_status_e status);
    wait (!master_busy);
    master_kind = MASTER_SINGLE;
    master_trans[0] = ahb_trans;
    master_write[0] = write;
    master_address[0] = address;
    master_size[0] = size;
    master_wdata[0] = wdata;
    master_busy = 1'b1;
    wait (!master_busy);
    rdata = master_rdata[0];
    status = master_status[0];
  endtask

  // Value placed on its byte lanes, the other lanes inverted
  function automatic logic [31:0] lanes_of(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] placed;
    placed = ~{4{value[7:0]}};
    if (size == SIZE_BYTE) begin
      placed[8 * address[1:0] +: 8] = value[7:0];
    end else if (size == SIZE_HALF) begin
      placed = ~{2{value[15:0]}};
      placed[16 * address[1] +: 16] = value[15:0];
    end else begin
      placed = value;
    end
    return placed;
  endfunction

  // Value taken from its byte lanes
  function automatic logic [31:0] lane_value(input logic [15:0] address, input logic [2:0] size, input logic [31:0] word);
    if (size == SIZE_BYTE) begin
      return {24'h0, word[8 * address[1:0] +: 8]};
    end else if (size == SIZE_HALF) begin
      return {16'h0, word[16 * address[1] +: 16]};
    end
    return word;
  endfunction

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_status_e status;
    ahb_transfer(1'b1, address, SIZE_WORD, value, unused, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("word write %08h to %04h ended %s", value, address, status.name()));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value);
    ahb_status_e status;
    ahb_transfer(1'b0, address, SIZE_WORD, $urandom(), value, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("word read from %04h ended %s", address, status.name()));
    end
  endtask

  task automatic ahb_write_sized(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value,
                                 output ahb_status_e status);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, size, lanes_of(address, size, value), unused, status);
  endtask

  task automatic ahb_read_sized(input logic [15:0] address, input logic [2:0] size, output logic [31:0] value,
                                output ahb_status_e status);
    logic [31:0] word;
    ahb_transfer(1'b0, address, size, $urandom(), word, status);
    value = lane_value(address, size, word);
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    ahb_status_e status;
    ahb_transfer(write, address, size, $urandom(), value, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("%s (%s of size %0d at %04h) ended %s, expected ERROR", what, write ? "write" : "read", size,
                     address, status.name()));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  // Waits on the core clock
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // Counters
  task automatic snapshot(output counters_t counters);
    ahb_write(REG_SNAPSHOT, 32'h1);
    ahb_read(REG_CNT_CYCLES, counters.cycles);
    ahb_read(REG_CNT_COMMIT0, counters.commit0);
    ahb_read(REG_CNT_COMMIT1, counters.commit1);
    ahb_read(REG_CNT_REPLAY, counters.replay);
    ahb_read(REG_CNT_MISMATCH, counters.mismatch);
    ahb_read(REG_CNT_ECC, counters.ecc);
  endtask

  function automatic string counters_text(input counters_t first, input counters_t last);
    return $sformatf("cycles %0d commits %0d+%0d replays %0d mismatches %0d ecc %0d", last.cycles - first.cycles,
                     last.commit0 - first.commit0, last.commit1 - first.commit1, last.replay - first.replay,
                     last.mismatch - first.mismatch, last.ecc - first.ecc);
  endfunction

  // Memory images kept by the bench
  //
  // Code memory keeps its words through a core reset, so only changed words are loaded again. Data memory
  // is zero after a core reset.
  logic [31:0] program_code [2][512];
  bit          program_used [2][512];
  logic [31:0] code_shadow [2][512];
  bit          code_shadow_valid [2][512];
  logic [31:0] data_image [1024];
  logic [31:0] data_shadow [1024];
  bit          data_shadow_valid [1024];
  bit          start_pc_written [8];

  function automatic logic [15:0] code_address(input int pipe, input int byte_address);
    return (pipe == 0 ? CODE0_BASE : CODE1_BASE) + 16'(byte_address);
  endfunction

  function automatic logic [15:0] data_address(input int byte_address);
    return DATA_BASE + 16'(byte_address);
  endfunction

  function automatic void core_state_cleared();
    for (int word = 0; word < 1024; word++) begin
      data_shadow[word] = 32'h0;
      data_shadow_valid[word] = 1'b1;
    end
    for (int pair = 0; pair < 8; pair++) begin
      start_pc_written[pair] = 1'b0;
    end
  endfunction

  function automatic void memories_unknown();
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int word = 0; word < 512; word++) begin
        code_shadow_valid[pipe][word] = 1'b0;
      end
    end
    for (int word = 0; word < 1024; word++) begin
      data_shadow_valid[word] = 1'b0;
    end
  endfunction

  task automatic load_code();
    int count;
    count = 0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int word = 0; word < 512; word++) begin
        if ((program_used[pipe][word] || (word > 0 && program_used[pipe][word - 1])) &&
            (!code_shadow_valid[pipe][word] || code_shadow[pipe][word] != program_code[pipe][word])) begin
          ahb_write(code_address(pipe, 4 * word), program_code[pipe][word]);
          code_shadow[pipe][word] = program_code[pipe][word];
          code_shadow_valid[pipe][word] = 1'b1;
          count = count + 1;
        end
      end
    end
    note($sformatf("loaded %0d code words", count));
  endtask

  task automatic load_data();
    int count;
    count = 0;
    for (int word = 0; word < 1024; word++) begin
      if (!data_shadow_valid[word] || data_shadow[word] != data_image[word]) begin
        ahb_write(data_address(4 * word), data_image[word]);
        data_shadow[word] = data_image[word];
        data_shadow_valid[word] = 1'b1;
        count = count + 1;
      end
    end
    note($sformatf("loaded %0d data words", count));
  endtask

  // Data word check
  task automatic check_word(input int byte_address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(data_address(byte_address), value);
    if (value != expected) begin
      fail($sformatf("%s: data word %03h reads %08h, expected %08h", what, byte_address, value, expected));
    end
    data_shadow[byte_address / 4] = value;
    data_shadow_valid[byte_address / 4] = 1'b1;
  endtask

  // Whole data memory against an image
  task automatic check_data_memory(input logic [31:0] expected [1024], input string what);
    logic [31:0] value;
    for (int word = 0; word < 1024; word++) begin
      ahb_read(data_address(4 * word), value);
      if (value != expected[word]) begin
        fail($sformatf("%s: data word %03h reads %08h, expected %08h", what, 4 * word, value, expected[word]));
      end
      data_shadow[word] = value;
      data_shadow_valid[word] = 1'b1;
    end
    note($sformatf("%s: all 1024 data words as expected", what));
  endtask

  // Pairs
  //
  // Pair i is slot i mod 4 of pipeline i / 4 and starts at byte 0x200 * (i mod 4) of its pipeline's code.
  function automatic logic [31:0] default_start(input int pair);
    return 32'(32'h200 * (pair % 4));
  endfunction

  task automatic start_pairs(input logic [7:0] pairs);
    for (int pair = 0; pair < 8; pair++) begin
      if (pairs[pair] && !start_pc_written[pair]) begin
        ahb_write(REG_START_PC + 16'(4 * pair), default_start(pair));
        start_pc_written[pair] = 1'b1;
      end
    end
    irq_allowed = irq_allowed | pairs;
    ahb_write(REG_RUN_START, {24'h0, pairs});
  endtask

  task automatic wait_irq(input logic [7:0] pairs, input int limit, input string what);
    int cycles;
    cycles = 0;
    while ((irq & pairs) != pairs) begin
      @(negedge clk_core);
      cycles = cycles + 1;
      if (cycles > limit) begin
        fail($sformatf("%s: irq %02h after %0d cycles, waiting for %02h", what, irq, cycles, pairs));
      end
    end
  endtask

  task automatic clear_irq(input logic [7:0] pairs);
    ahb_write(REG_IRQ, {24'h0, pairs});
    wait_core(2);
    if ((irq & pairs) != 8'h00) begin
      fail($sformatf("irq %02h still high after clearing %02h", irq, pairs));
    end
    irq_allowed = irq_allowed & ~pairs;
  endtask

  task automatic wait_fault(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (!fault) begin
      @(negedge clk_core);
      cycles = cycles + 1;
      if (cycles > limit) begin
        fail($sformatf("%s: no fault after %0d cycles", what, cycles));
      end
    end
  endtask

  // Core side out of reset and its memories cleared
  task automatic wait_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_CORE_STATUS, value);
      polls = polls + 1;
      if (polls > READY_POLL_LIMIT) begin
        fail("CORE_STATUS.ready never rose");
      end
    end while (!value[0]);
  endtask

  // Resets
  task automatic pulse_core_reset(input real width_ns);
    rst_core_n = 1'b0;
    #(width_ns);
    rst_core_n = 1'b1;
    core_state_cleared();
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(8);
    #1.7;
    rst_fabric_n = 1'b1;
    wait_core(3);
    #2.9;
    rst_core_n = 1'b1;
    core_state_cleared();
    memories_unknown();
    for (int word = 0; word < 1024; word++) begin
      data_shadow_valid[word] = 1'b1;
    end
    wait_ready();
    monitors_on = 1'b1;
    check_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after power-up");
    check_register(REG_STATUS, 32'h00FFFFFF, 32'h0, "STATUS after power-up");
    check_register(REG_FAULT, 32'h1, 32'h0, "FAULT after power-up");
    note("design out of reset and ready");
  endtask

  // Program builder
  int emit_pipe;
  int emit_address;

  // Only the words that a program uses are loaded, and the word after each of them. The leading copy
  // fetches the word after an ECALL before the ECALL's compare stops the pair, and a stray single-bit
  // error there would count in CNT_ECC.
  function automatic void program_clear();
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int word = 0; word < 512; word++) begin
        program_code[pipe][word] = ECALL;
        program_used[pipe][word] = 1'b0;
      end
    end
  endfunction

  function automatic void emit_at(input int pipe, input int byte_address);
    emit_pipe = pipe;
    emit_address = byte_address;
  endfunction

  function automatic void emit(input logic [31:0] instruction);
    if (emit_address < 0 || emit_address >= 2048) begin
      fail($sformatf("program runs past the code memory at %0h", emit_address));
    end
    program_code[emit_pipe][emit_address / 4] = instruction;
    program_used[emit_pipe][emit_address / 4] = 1'b1;
    emit_address = emit_address + 4;
  endfunction

  function automatic void emit_li(input int rd, input logic [31:0] value);
    if ($signed(value) >= -2048 && $signed(value) < 2048) begin
      emit(addi(rd, 0, int'($signed(value))));
    end else begin
      emit(lui(rd, upper_of(value)));
      if (lower_of(value) != 0) begin
        emit(addi(rd, rd, lower_of(value)));
      end
    end
  endfunction

  function automatic int here();
    return emit_address;
  endfunction

  function automatic void data_clear();
    for (int word = 0; word < 1024; word++) begin
      data_image[word] = 32'h0;
    end
  endfunction

  `include "quail_lsc_tb_programs.svh"
  `include "quail_lsc_tb_runs.svh"

  // Run selection
  //
  // Each run is a process of its own, so that no one process holds the code of every run.
  bit run_go;
  bit run_over;

  initial begin
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    ft_enable = 1'b0;
    ft_valid_percent = 100;
    ft_filled = 0;
    ft_beats = 0;
    ft_in_valid = 1'b0;
    ft_in_data = '0;
    for (int index = 0; index < 2; index++) begin
      ft_sent_valid[index] = 1'b0;
      ft_sent_data[index] = '0;
    end
    other_phase = 1'b0;
    other_ready = 1'b1;
    hwdata = 32'h0;
    ahb_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    monitors_on = 1'b0;
    fault_allowed = 1'b0;
    irq_allowed = 8'h00;
    fabric_up_cycles = 0;
    core_edges = 0;
    ahb_last_waits = 0;
    ahb_trans = HTRANS_NONSEQ;
    fabric_reset_seen = 1'b0;
    run_go = 1'b0;
    run_over = 1'b0;
    memories_unknown();
    core_state_cleared();
    program_clear();
    data_clear();

    test_name = "isa";
    void'($value$plusargs("test=%s", test_name));
    case_override = "";
    void'($value$plusargs("case=%s", case_override));
    if (!(test_name inside {"isa", "stream", "peak_workload", "replay", "ecc", "sharing", "ahb", "reset_core",
                            "reset_fabric", "mbist", "feedthrough"})) begin
      fail($sformatf("no run named %s", test_name));
    end
    note($sformatf("core clock %0.3f ns, fabric clock 10 ns", core_period_ns));

    power_up();
    run_go = 1'b1;
    wait (run_over);

    // closing checks
    if (fault && !fault_allowed) begin
      fail("fault output high at the end");
    end
    note($sformatf("finished after %0.1f us of simulated time", $realtime / 1000.0));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    @(posedge run_go);
    if (test_name == "isa") begin
      run_isa();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "stream") begin
      run_stream();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "peak_workload") begin
      run_peak_workload();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "replay") begin
      run_replay();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "ecc") begin
      run_ecc();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "sharing") begin
      run_sharing();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "ahb") begin
      run_ahb();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "reset_fabric") begin
      run_reset_fabric();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "mbist") begin
      run_mbist();
      run_over = 1'b1;
    end
  end

  initial begin
    @(posedge run_go);
    if (test_name == "feedthrough") begin
      run_feedthrough();
      run_over = 1'b1;
    end
  end

endmodule
