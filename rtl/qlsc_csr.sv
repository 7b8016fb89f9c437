// Core-domain control and status registers

module qlsc_csr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // access from the core bridge
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [6:2]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_done,
  output logic [31:0]      csr_rdata,
  output logic             csr_error,
  // thread control
  output logic [1:0][3:0]  run_start,
  output logic [1:0][3:0]  run_stop,
  output logic [7:0][31:0] start_pc,
  input  logic [1:0][3:0]  pair_running,
  input  logic [1:0][3:0]  pair_halted,
  // events
  input  logic [1:0][3:0]  ecall_event,
  input  logic [1:0]       fault_event,
  input  logic [1:0][1:0]  fault_pair,
  input  logic [1:0][3:0]  fault_cause,
  input  logic [1:0][31:0] fault_pc,
  input  logic [1:0]       commit_event,
  input  logic [1:0]       replay_event,
  input  logic [1:0]       mismatch_event,
  input  logic [1:0][2:0]  ecc_corrected,
  input  logic             ahb_ecc_corrected,
  // compare injection
  output logic [1:0]       inject_cmp_valid,
  output logic [1:0]       inject_cmp_pair,
  output logic [5:0]       inject_cmp_bit,
  input  logic [1:0]       inject_cmp_done,
  // check-bit injection
  output logic [1:0]       inject_rf_valid,
  output logic             inject_data_valid,
  output logic             inject_code_valid,
  output logic [6:0]       inject_mask,
  input  logic [1:0]       inject_rf_done,
  input  logic             inject_data_done,
  input  logic             inject_code_done,
  // memory BIST
  output logic             mbist_start,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic [15:0]      mbist_pass,
  // first fault towards the fabric side
  output logic             fault_req,
  output logic [2:0]       fault_record_pair,
  output logic [3:0]       fault_record_cause,
  output logic [31:0]      fault_record_pc,
  input  logic             fault_ack,
  // outputs
  output logic [7:0]       irq,
  output logic             fault
);

  localparam logic [6:2] ADDR_ID = 5'h00;
  localparam logic [6:2] ADDR_RUN_START = 5'h01;
  localparam logic [6:2] ADDR_RUN_STOP = 5'h02;
  localparam logic [6:2] ADDR_STATUS = 5'h03;
  localparam logic [6:2] ADDR_IRQ = 5'h04;
  localparam logic [6:2] ADDR_SNAPSHOT = 5'h10;
  localparam logic [6:2] ADDR_CNT_CYCLES = 5'h11;
  localparam logic [6:2] ADDR_CNT_COMMIT0 = 5'h12;
  localparam logic [6:2] ADDR_CNT_COMMIT1 = 5'h13;
  localparam logic [6:2] ADDR_CNT_REPLAY = 5'h14;
  localparam logic [6:2] ADDR_CNT_MISMATCH = 5'h15;
  localparam logic [6:2] ADDR_CNT_ECC = 5'h16;
  localparam logic [6:2] ADDR_INJ_CMP = 5'h18;
  localparam logic [6:2] ADDR_INJ_MEM = 5'h19;
  localparam logic [6:2] ADDR_MBIST_CTRL = 5'h1C;
  localparam logic [6:2] ADDR_MBIST_PASS = 5'h1D;

  logic             write_strobe;
  logic             any_running;
  logic [7:0]       running;
  logic [7:0]       halted;
  logic [7:0]       irq_set;
  logic [7:0]       start_mask;
  logic [5:0][31:0] counter;
  logic [5:0][31:0] snapshot;
  logic             snapshot_clk;
  logic [1:0]       replay_sum;
  logic [1:0]       mismatch_sum;
  logic [3:0]       ecc_sum;
  logic             inj_cmp_once;
  logic             inj_cmp_repeat;
  logic [2:0]       inj_cmp_target;
  logic [5:0]       inj_cmp_bit_value;
  logic             inj_mem_armed;
  logic [1:0]       inj_mem_target;
  logic [6:0]       inj_mem_mask;
  logic             inj_cmp_fired;
  logic             inj_mem_fired;
  logic             mbist_error;
  logic             fault_ack_sync;
  logic             fault_new;
  logic             read_pending;
  logic [20:0]      read_select;
  logic [20:0]      read_decode;
  logic [20:0][31:0] read_source;
  logic [31:0]      read_value;
  logic             error_pending;

  assign write_strobe = csr_req & csr_write;
  assign running = {pair_running[1], pair_running[0]};
  assign halted = {pair_halted[1], pair_halted[0]};
  assign any_running = |running;

  // Pulse run start and stop
  // Starts are held back while memory BIST runs, because the macros then ignore their functional pins.
  assign start_mask = mbist_running ? 8'h00 : 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= '0;
      run_stop <= '0;
    end else begin
      run_start <= (write_strobe && csr_addr == ADDR_RUN_START) ? csr_wdata[7:0] & start_mask : 8'h00;
      run_stop <= (write_strobe && csr_addr == ADDR_RUN_STOP) ? csr_wdata[7:0] : 8'h00;
    end
  end

  // Start PCs
  for (genvar i = 0; i < 8; i++) begin : start_pc_gate
    logic write;
    logic start_pc_clk;

    assign write = write_strobe & (csr_addr == {2'b01, 3'(i)});

    qlsc_clock_gate gate (
      .clk       (clk),
      .enable    (~rst_n | write),
      .test_mode (test_mode),
      .gated_clk (start_pc_clk)
    );

    always_ff @(posedge start_pc_clk) begin
      if (!rst_n) begin
        start_pc[i] <= 32'h00000000;
      end else begin
        start_pc[i] <= csr_wdata;
      end
    end
  end

  // Interrupt pending bits
  assign irq_set = {ecall_event[1], ecall_event[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 8'h00;
    end else if (write_strobe && csr_addr == ADDR_IRQ) begin
      irq <= (irq & ~csr_wdata[7:0]) | irq_set;
    end else begin
      irq <= irq | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else begin
      fault <= |halted;
    end
  end

  // Event counters
  assign replay_sum = {1'b0, replay_event[0]} + {1'b0, replay_event[1]};
  assign mismatch_sum = {1'b0, mismatch_event[0]} + {1'b0, mismatch_event[1]};
  assign ecc_sum = {1'b0, ecc_corrected[0]} + {1'b0, ecc_corrected[1]} + {3'b000, ahb_ecc_corrected};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      counter[0] <= counter[0] + 32'd1;
      counter[1] <= counter[1] + {31'd0, commit_event[0]};
      counter[2] <= counter[2] + {31'd0, commit_event[1]};
      counter[3] <= counter[3] + {30'd0, replay_sum};
      counter[4] <= counter[4] + {30'd0, mismatch_sum};
      counter[5] <= counter[5] + {28'd0, ecc_sum};
    end
  end

  // Gate the snapshot
  qlsc_clock_gate snapshot_gate (
    .clk       (clk),
    .enable    (~rst_n | (write_strobe & (csr_addr == ADDR_SNAPSHOT))),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= counter;
    end
  end

  // Compare injection
  assign inject_cmp_valid[0] = (inj_cmp_once | inj_cmp_repeat) & ~inj_cmp_target[2];
  assign inject_cmp_valid[1] = (inj_cmp_once | inj_cmp_repeat) & inj_cmp_target[2];
  assign inject_cmp_pair = inj_cmp_target[1:0];
  assign inject_cmp_bit = inj_cmp_bit_value;
  assign inj_cmp_fired = |(inject_cmp_done & inject_cmp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_cmp_once <= 1'b0;
      inj_cmp_repeat <= 1'b0;
      inj_cmp_target <= 3'd0;
      inj_cmp_bit_value <= 6'd0;
    end else if (write_strobe && csr_addr == ADDR_INJ_CMP) begin
      inj_cmp_once <= csr_wdata[0];
      inj_cmp_repeat <= csr_wdata[1];
      inj_cmp_target <= csr_wdata[4:2];
      inj_cmp_bit_value <= csr_wdata[10:5];
    end else if (inj_cmp_fired) begin
      inj_cmp_once <= 1'b0;
    end
  end

  // Memory check-bit injection
  assign inject_data_valid = inj_mem_armed & (inj_mem_target == 2'd0);
  assign inject_code_valid = inj_mem_armed & (inj_mem_target == 2'd1);
  assign inject_rf_valid[0] = inj_mem_armed & (inj_mem_target == 2'd2);
  assign inject_rf_valid[1] = inj_mem_armed & (inj_mem_target == 2'd3);
  assign inject_mask = inj_mem_mask;
  assign inj_mem_fired = (inject_data_done & inject_data_valid) | (inject_code_done & inject_code_valid) | (|(inject_rf_done & inject_rf_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_mem_armed <= 1'b0;
      inj_mem_target <= 2'd0;
      inj_mem_mask <= 7'd0;
    end else if (write_strobe && csr_addr == ADDR_INJ_MEM) begin
      inj_mem_armed <= csr_wdata[31];
      inj_mem_target <= csr_wdata[9:8];
      inj_mem_mask <= csr_wdata[6:0];
    end else if (inj_mem_fired) begin
      inj_mem_armed <= 1'b0;
    end
  end

  // Memory BIST start
  assign mbist_error = write_strobe & (csr_addr == ADDR_MBIST_CTRL) & csr_wdata[0] & any_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_strobe & (csr_addr == ADDR_MBIST_CTRL) & csr_wdata[0] & ~any_running & ~mbist_running;
    end
  end

  // Decode the read address
  // The read takes two cycles. The address is decoded into a registered select in the first and
  // the select picks the word in the second, because the decode and the full multiplexer behind
  // the bridge's address register missed setup at the slow corner.
  assign read_decode[0] = csr_addr == ADDR_ID;
  assign read_decode[1] = csr_addr == ADDR_STATUS;
  assign read_decode[2] = csr_addr == ADDR_IRQ;
  assign read_decode[3] = csr_addr == ADDR_CNT_CYCLES;
  assign read_decode[4] = csr_addr == ADDR_CNT_COMMIT0;
  assign read_decode[5] = csr_addr == ADDR_CNT_COMMIT1;
  assign read_decode[6] = csr_addr == ADDR_CNT_REPLAY;
  assign read_decode[7] = csr_addr == ADDR_CNT_MISMATCH;
  assign read_decode[8] = csr_addr == ADDR_CNT_ECC;
  assign read_decode[9] = csr_addr == ADDR_INJ_CMP;
  assign read_decode[10] = csr_addr == ADDR_INJ_MEM;
  assign read_decode[11] = csr_addr == ADDR_MBIST_CTRL;
  assign read_decode[12] = csr_addr == ADDR_MBIST_PASS;

  for (genvar i = 0; i < 8; i++) begin : start_pc_decode
    assign read_decode[13 + i] = csr_addr == {2'b01, 3'(i)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_select <= '0;
      error_pending <= 1'b0;
    end else begin
      read_pending <= csr_req;
      error_pending <= mbist_error;
      if (csr_req) begin
        read_select <= read_decode;
      end
    end
  end

  // Select the read word
  assign read_source[0] = 32'h514C5343;
  assign read_source[1] = {8'h00, irq, halted, running};
  assign read_source[2] = {24'h000000, irq};
  assign read_source[3] = snapshot[0];
  assign read_source[4] = snapshot[1];
  assign read_source[5] = snapshot[2];
  assign read_source[6] = snapshot[3];
  assign read_source[7] = snapshot[4];
  assign read_source[8] = snapshot[5];
  assign read_source[9] = {21'd0, inj_cmp_bit_value, inj_cmp_target, inj_cmp_repeat, inj_cmp_once};
  assign read_source[10] = {inj_mem_armed, 21'd0, inj_mem_target, 1'b0, inj_mem_mask};
  assign read_source[11] = {29'd0, mbist_done & (&mbist_pass), mbist_done, mbist_running};
  assign read_source[12] = {16'h0000, mbist_pass};

  for (genvar i = 0; i < 8; i++) begin : start_pc_source
    assign read_source[13 + i] = start_pc[i];
  end

  always_comb begin
    read_value = 32'h00000000;
    for (int i = 0; i < 21; i++) begin
      read_value = read_value | ({32{read_select[i]}} & read_source[i]);
    end
  end

  // Respond one cycle after the decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_done <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= 32'h00000000;
    end else begin
      csr_done <= read_pending;
      csr_error <= error_pending;
      if (read_pending) begin
        csr_rdata <= read_value;
      end
    end
  end

  // Send the first fault to the fabric side
  // The record is held stable from the request until the acknowledge; a fault that arrives
  // during a transfer is dropped, because the fabric side keeps only the first one.
  qlsc_sync2 fault_ack_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fault_ack),
    .q     (fault_ack_sync)
  );

  assign fault_new = (|fault_event) & ~fault_req & ~fault_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_req <= 1'b0;
    end else if (fault_new) begin
      fault_req <= 1'b1;
    end else if (fault_ack_sync) begin
      fault_req <= 1'b0;
    end
  end

  // Hold the report
  // The report has no reset. A core reset drops fault_req, but the fabric side can still take the
  // report on a request that its synchronizer caught, and it must then read it whole.
  always_ff @(posedge clk) begin
    if (rst_n && fault_new) begin
      if (fault_event[0]) begin
        fault_record_pair <= {1'b0, fault_pair[0]};
        fault_record_cause <= fault_cause[0];
        fault_record_pc <= fault_pc[0];
      end else begin
        fault_record_pair <= {1'b1, fault_pair[1]};
        fault_record_cause <= fault_cause[1];
        fault_record_pc <= fault_pc[1];
      end
    end
  end

endmodule
