// Barrel pipeline with eight slots

module qlsc_pipeline #(
  parameter int PIPE        = 0,
  parameter int MUL_A_WIDTH = 16,
  parameter int MUL_B_WIDTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // thread control
  input  logic [3:0]   run_start,
  input  logic [3:0]   run_stop,
  input  logic [127:0] start_pc,
  output logic [3:0]   pair_running,
  output logic [3:0]   pair_halted,
  output logic         clear_busy,
  // events
  output logic [3:0]   ecall_event,
  output logic         fault_event,
  output logic [1:0]   fault_pair,
  output logic [3:0]   fault_cause,
  output logic [31:0]  fault_pc,
  output logic         commit_event,
  output logic         replay_event,
  output logic         mismatch_event,
  output logic [2:0]   ecc_corrected,
  // error injection
  input  logic         inject_cmp_valid,
  input  logic [1:0]   inject_cmp_pair,
  input  logic [5:0]   inject_cmp_bit,
  output logic         inject_cmp_done,
  input  logic         inject_rf_valid,
  input  logic [6:0]   inject_rf_mask,
  output logic         inject_rf_done,
  // code bank access
  input  logic         code_req,
  input  logic         code_write,
  input  logic [8:0]   code_addr,
  input  logic [31:0]  code_wdata,
  input  logic [6:0]   code_check_flip,
  output logic         code_done,
  output logic [31:0]  code_rdata,
  output logic         code_rerror,
  output logic         code_corrected,
  // data crossbar
  output logic         dreq_valid,
  output logic         dreq_write,
  output logic         dreq_write_enable,
  output logic [9:0]   dreq_addr,
  output logic [38:0]  dreq_wdata,
  output logic [1:0]   dreq_pair,
  output logic         dreq_trailing,
  input  logic         dreq_gnt,
  input  logic [38:0]  drsp_rdata,
  input  logic [3:0]   bank_wr_valid,
  input  logic [31:0]  bank_wr_index,
  // reservations
  output logic         resv_claim,
  output logic [1:0]   resv_pair,
  output logic [9:0]   resv_addr,
  output logic         resv_release,
  // memory BIST
  input  logic         mbist_en,
  input  logic         mbist_clear,
  input  logic         mbist_valid,
  input  logic         mbist_port,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_value,
  input  logic         mbist_check,
  output logic [5:0]   mbist_fail
);

  localparam int A_CHUNKS = (32 + MUL_A_WIDTH - 1) / MUL_A_WIDTH;
  localparam int B_CHUNKS = (32 + MUL_B_WIDTH - 1) / MUL_B_WIDTH;
  localparam int PASSES = A_CHUNKS * B_CHUNKS;
  localparam int DIVIDE_PASSES = 2;
  localparam int PASS_BITS = (PASSES > DIVIDE_PASSES) ? $clog2(PASSES) : 1;
  localparam int A_EXTENDED = A_CHUNKS * MUL_A_WIDTH;
  localparam int B_EXTENDED = B_CHUNKS * MUL_B_WIDTH;

  // marks that replay uncounted: fetch lost, conflict, stale
  localparam int MARK_CONFLICT = 1;
  localparam int MARK_STALE = 2;

  typedef struct packed {
    logic [4:0] rd;
    logic       has_rd;
    logic       last;
    logic       load;
    logic       store;
    logic [2:0] funct3;
    logic       mul;
    logic       div;
    logic       ecall;
    logic       illegal;
  } control_t;

  // slot sequence
  logic [2:0]  slot_count;

  // per-slot and per-pair state
  logic [31:0]          ring_pc [8];
  logic [PASS_BITS-1:0] ring_pass [8];
  logic [1:0]           ring_start_pair;
  logic                 ring_start;
  logic [63:0]          slot_acc [8];
  logic [3:0]           run;
  logic [3:0]           halted;
  logic [31:0]          commit_pc [4];
  logic [3:0]           reserved;
  logic [3:0]           pair_start;
  logic [3:0]           start_pending;
  logic [3:0]           pair_busy;

  // TS
  logic [2:0]           ts_slot;
  logic                 ts_issue;
  logic                 fetch_lost;

  // IF
  logic                 if_valid;
  logic [2:0]           if_slot;
  logic [31:0]          if_pc;
  logic [PASS_BITS-1:0] if_pass;
  logic                 if_lost;

  // ID
  logic                 id_valid;
  logic [2:0]           id_slot;
  logic [31:0]          id_pc;
  logic [PASS_BITS-1:0] id_pass;
  logic                 id_lost;
  logic [38:0]          id_code;
  logic [31:0]          id_instr;
  logic                 id_corrected;
  logic                 id_uncorrectable;
  logic                 id_hit1;
  logic                 id_hit2;

  // RR
  logic                 rr_valid;
  logic [2:0]           rr_slot;
  logic [31:0]          rr_pc;
  logic [PASS_BITS-1:0] rr_pass;
  logic [31:0]          rr_instr;
  logic                 rr_lost;
  logic                 rr_unc_code;
  logic                 rr_hit1;
  logic                 rr_hit2;
  control_t             rr_control;
  logic [4:0]           rr_rd;
  logic [4:0]           rr_rs1;
  logic [4:0]           rr_rs2;
  logic                 rr_has_rd;
  logic                 rr_use_rs1;
  logic                 rr_use_rs2;
  logic [31:0]          rr_imm;
  logic                 rr_a_pc;
  logic                 rr_a_zero;
  logic                 rr_b_imm;
  logic [2:0]           rr_alu_funct;
  logic                 rr_alu_alt;
  logic                 rr_link;
  logic                 rr_branch;
  logic                 rr_jal;
  logic                 rr_jalr;
  logic                 rr_load;
  logic                 rr_store;
  logic [2:0]           rr_funct3;
  logic                 rr_mul;
  logic                 rr_div;
  logic                 rr_ecall;
  logic                 rr_illegal;

  // OP
  logic                 op_valid;
  logic [2:0]           op_slot;
  logic [31:0]          op_pc;
  logic [PASS_BITS-1:0] op_pass;
  control_t             op_control;
  logic [2:0]           op_marks;
  logic [2:0]           op_unc;
  logic [4:0]           op_rs1;
  logic [4:0]           op_rs2;
  logic                 op_use_rs1;
  logic                 op_use_rs2;
  logic                 op_hit1;
  logic                 op_hit2;
  logic [31:0]          op_imm;
  logic                 op_a_pc;
  logic                 op_a_zero;
  logic                 op_b_imm;
  logic [2:0]           op_alu_funct;
  logic                 op_alu_alt;
  logic                 op_link;
  logic                 op_branch;
  logic                 op_jal;
  logic                 op_jalr;
  logic                 op_hold_pc;
  logic [38:0]          rs1_code;
  logic [38:0]          rs2_code;
  logic [31:0]          rs1_read;
  logic [31:0]          rs2_read;
  logic                 rs1_corrected;
  logic                 rs2_corrected;
  logic                 rs1_uncorrectable;
  logic                 rs2_uncorrectable;
  logic                 rs1_from_file;
  logic                 rs2_from_file;
  logic [31:0]          op_forward;
  logic [31:0]          op_rs1_value;
  logic [31:0]          op_rs2_value;
  logic [31:0]          op_a;
  logic [31:0]          op_b;
  logic                 op_a_signed;
  logic                 op_b_signed;
  logic [A_EXTENDED-1:0] op_a_extended;
  logic [B_EXTENDED-1:0] op_b_extended;
  logic [PASS_BITS-1:0] op_a_index;
  logic [PASS_BITS-1:0] op_b_index;
  logic [MUL_A_WIDTH-1:0] op_mul_a;
  logic [MUL_B_WIDTH-1:0] op_mul_b;
  logic [5:0]           op_mul_shift;

  // EX
  logic                 ex_valid;
  logic [2:0]           ex_slot;
  logic [31:0]          ex_pc;
  logic [PASS_BITS-1:0] ex_pass;
  control_t             ex_control;
  logic [2:0]           ex_marks;
  logic [2:0]           ex_unc;
  logic [31:0]          ex_rs1_value;
  logic [31:0]          ex_rs2_value;
  logic [31:0]          ex_a;
  logic [31:0]          ex_b;
  logic [31:0]          ex_imm;
  logic [2:0]           ex_alu_funct;
  logic                 ex_alu_alt;
  logic                 ex_link;
  logic                 ex_branch;
  logic                 ex_jal;
  logic                 ex_jalr;
  logic                 ex_hold_pc;
  logic [MUL_A_WIDTH-1:0] ex_mul_a;
  logic                 ex_mul_a_signed;
  logic [MUL_B_WIDTH-1:0] ex_mul_b;
  logic                 ex_mul_b_signed;
  logic [5:0]           ex_mul_shift;
  logic                 ex_mul_first;
  logic [63:0]          ex_acc;
  logic [31:0]          ex_result;
  logic [11:0]          ex_address;
  logic [31:0]          ex_next_pc;
  logic                 ex_next_pc_equal;
  logic [PASS_BITS-1:0] ex_pass_next;
  logic [9:0]           ex_addr;
  logic [1:0]           ex_offset;
  logic [31:0]          ex_lanes;
  logic [3:0]           ex_mask;
  logic [38:0]          ex_old_word;
  logic [31:0]          ex_old_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 ex_old_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 ex_old_uncorrectable;
  logic [31:0]          ex_merged;
  logic [38:0]          ex_store_code;
  logic                 ex_trailing_store;
  logic                 ex_lead_clean;
  logic                 ex_fields_equal;
  logic [2:0]           ex_unc_next;
  logic                 ex_read_kind;
  logic                 ex_store_ready;
  logic                 ex_flip_armed;
  logic                 ex_flip_applied;
  logic [38:0]          ex_flip;

  // MA
  logic                 ma_valid;
  logic [2:0]           ma_slot;
  logic [31:0]          ma_pc;
  logic [31:0]          ma_next_pc;
  logic [PASS_BITS-1:0] ma_pass_next;
  control_t             ma_control;
  logic [2:0]           ma_marks;
  logic [2:0]           ma_unc;
  logic [31:0]          ma_result;
  logic [9:0]           ma_addr;
  logic [1:0]           ma_offset;
  logic [31:0]          ma_lanes;
  logic [3:0]           ma_mask;
  logic [38:0]          ma_store_code;
  logic                 ma_fields_equal;
  logic                 ma_read_kind;
  logic                 ma_store_ready;
  logic [63:0]          ma_acc_in;
  logic [63:0]          ma_acc_out;
  logic [38:0]          ma_entry_code;
  logic                 ma_next_pc_equal;
  logic                 ma_trailing;
  logic                 ma_subword;
  logic                 ma_read;
  logic                 ma_store_request;
  logic                 ma_stale;
  logic [38:0]          ma_flip;
  logic                 ma_code_equal;
  logic                 ma_write;
  logic                 ma_lost;
  logic [31:0]          ma_final_result;

  // MD
  logic                 md_valid;
  logic [2:0]           md_slot;
  logic [31:0]          md_pc;
  logic [31:0]          md_next_pc;
  control_t             md_control;
  logic [2:0]           md_marks;
  logic [2:0]           md_unc;
  logic [31:0]          md_result;
  logic [9:0]           md_addr;
  logic [1:0]           md_offset;
  logic [31:0]          md_lanes;
  logic [3:0]           md_mask;
  logic                 md_read;
  logic                 md_written;
  logic                 md_store_match;

  // LA
  logic                 la_valid;
  logic [2:0]           la_slot;
  logic [31:0]          la_pc;
  logic [31:0]          la_next_pc;
  control_t             la_control;
  logic [2:0]           la_marks;
  logic [2:0]           la_unc;
  logic [31:0]          la_result;
  logic [9:0]           la_addr;
  logic [1:0]           la_offset;
  logic [31:0]          la_lanes;
  logic [3:0]           la_mask;
  logic                 la_read;
  logic                 la_written;
  logic                 la_store_match;
  logic [31:0]          la_word;
  logic                 la_corrected;
  logic                 la_uncorrectable;
  logic [31:0]          la_loaded;
  logic [31:0]          la_merged;
  logic [31:0]          la_final_result;
  logic [4:0]           la_kind;

  // WB
  logic                 wb_valid;
  logic [2:0]           wb_slot;
  logic [31:0]          wb_pc;
  logic [31:0]          wb_next_pc;
  /* verilator lint_off UNUSEDSIGNAL */
  control_t             wb_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]           wb_marks;
  logic [2:0]           wb_unc;
  logic [31:0]          wb_result;
  logic [9:0]           wb_addr;
  logic [3:0]           wb_mask;
  logic                 wb_written;
  logic                 wb_store_match;
  logic [31:0]          wb_data;
  logic [38:0]          wb_code;
  logic [4:0]           wb_kind;
  logic [31:0]          divide_result;

  // compare outcome
  logic                 compare_commit;
  logic                 compare_replay;
  logic                 compare_mismatch;
  logic                 compare_halt;
  logic [3:0]           compare_cause;
  logic                 compare_ecall;
  logic                 compare_claim;
  logic                 outcome_valid;
  logic [1:0]           outcome_pair;
  logic                 outcome_commit;
  logic                 outcome_replay;
  logic                 outcome_halt;
  logic                 outcome_ecall;
  logic                 outcome_claim;
  logic [31:0]          outcome_next_pc;
  logic [9:0]           outcome_addr;
  logic                 compare_kill;
  logic                 compare_inject;
  logic [3:0]           entry_pending;
  logic [1:0]           wb_pair;
  logic                 wb_trailing;
  logic                 release_now;

  // register file port A
  logic                 rf_wr_req;
  logic [7:0]           rf_wr_addr;
  logic [38:0]          rf_wr_code;
  logic                 rf_inject_used;
  logic                 rf_inject_armed;
  logic                 rf_inject_now;
  logic [2:0]           ecc_sum;

  // TS: select the slot and fetch

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // A trailing slot issues exactly when its leading copy issued four cycles earlier, so that
  // copy is in OP now.
  assign ts_slot = slot_count;
  assign ts_issue = ts_slot[2] ? op_valid : (run[ts_slot[1:0]] & ~clear_busy);

  qlsc_fetch fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_req       (ts_issue),
    .fetch_addr      (ring_pc[0][10:2]),
    .fetch_lost      (fetch_lost),
    .fetch_code      (id_code),
    .code_req        (code_req),
    .code_write      (code_write),
    .code_addr       (code_addr),
    .code_wdata      (code_wdata),
    .code_check_flip (code_check_flip),
    .code_done       (code_done),
    .code_rdata      (code_rdata),
    .code_rerror     (code_rerror),
    .code_corrected  (code_corrected),
    .mbist_en        (mbist_en),
    .mbist_clear     (mbist_clear),
    .mbist_valid     (mbist_valid),
    .mbist_port      (mbist_port),
    .mbist_write     (mbist_write),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_check     (mbist_check),
    .mbist_fail      (mbist_fail[5:4])
  );

  // IF: code bank access

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if_valid <= 1'b0;
      if_slot <= 3'd0;
    end else begin
      if_valid <= ts_issue;
      if_slot <= ts_slot;
    end
  end

  always_ff @(posedge clk) begin
    if_pc <= ring_pc[0];
    if_pass <= ring_pass[0];
    if_lost <= fetch_lost;
  end

  // ID: correct the word, read addresses, forwarding hit check

  // A compare in WB kills its pair's trailing copy in IF and leading copy in EX.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_valid <= 1'b0;
      id_slot <= 3'd0;
    end else begin
      id_valid <= if_valid & ~compare_kill;
      id_slot <= if_slot;
    end
  end

  always_ff @(posedge clk) begin
    id_pc <= if_pc;
    id_pass <= if_pass;
    id_lost <= if_lost;
  end

  qlsc_secded_dec fetch_decoder (
    .code          (id_code),
    .data          (id_instr),
    .corrected     (id_corrected),
    .uncorrectable (id_uncorrectable)
  );

  // RR: register file access, instruction decode

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      rr_slot <= 3'd0;
    end else begin
      rr_valid <= id_valid;
      rr_slot <= id_slot;
    end
  end

  // Trailing copies never forward.
  always_ff @(posedge clk) begin
    rr_pc <= id_pc;
    rr_pass <= id_pass;
    rr_instr <= id_instr;
    rr_lost <= id_lost;
    rr_unc_code <= id_uncorrectable & ~id_lost;
    rr_hit1 <= id_hit1 & ~id_slot[2];
    rr_hit2 <= id_hit2 & ~id_slot[2];
  end

  qlsc_decode decode (
    .instr     (rr_instr),
    .bubble    (rr_lost | rr_unc_code),
    .illegal   (rr_illegal),
    .ecall     (rr_ecall),
    .rd        (rr_rd),
    .rs1       (rr_rs1),
    .rs2       (rr_rs2),
    .has_rd    (rr_has_rd),
    .use_rs1   (rr_use_rs1),
    .use_rs2   (rr_use_rs2),
    .imm       (rr_imm),
    .a_pc      (rr_a_pc),
    .a_zero    (rr_a_zero),
    .b_imm     (rr_b_imm),
    .alu_funct (rr_alu_funct),
    .alu_alt   (rr_alu_alt),
    .link      (rr_link),
    .branch    (rr_branch),
    .jal       (rr_jal),
    .jalr      (rr_jalr),
    .load      (rr_load),
    .store     (rr_store),
    .funct3    (rr_funct3),
    .mul       (rr_mul),
    .div       (rr_div)
  );

  always_comb begin
    rr_control.rd = rr_rd;
    rr_control.has_rd = rr_has_rd;
    rr_control.last = (~rr_mul & ~rr_div) | (rr_mul & (rr_pass == PASS_BITS'(PASSES - 1))) | (rr_div & (rr_pass == PASS_BITS'(DIVIDE_PASSES - 1)));
    rr_control.load = rr_load;
    rr_control.store = rr_store;
    rr_control.funct3 = rr_funct3;
    rr_control.mul = rr_mul;
    rr_control.div = rr_div;
    rr_control.ecall = rr_ecall;
    rr_control.illegal = rr_illegal;
  end

  // OP: correct both operands, forward from the slip buffer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_slot <= 3'd0;
    end else begin
      op_valid <= rr_valid;
      op_slot <= rr_slot;
    end
  end

  always_ff @(posedge clk) begin
    op_pc <= rr_pc;
    op_pass <= rr_pass;
    op_control <= rr_control;
    op_marks <= {2'b00, rr_lost};
    op_unc <= {2'b00, rr_unc_code};
    op_rs1 <= rr_rs1;
    op_rs2 <= rr_rs2;
    op_use_rs1 <= rr_use_rs1;
    op_use_rs2 <= rr_use_rs2;
    op_hit1 <= rr_hit1;
    op_hit2 <= rr_hit2;
    op_imm <= rr_imm;
    op_a_pc <= rr_a_pc;
    op_a_zero <= rr_a_zero;
    op_b_imm <= rr_b_imm;
    op_alu_funct <= rr_alu_funct;
    op_alu_alt <= rr_alu_alt;
    op_link <= rr_link;
    op_branch <= rr_branch;
    op_jal <= rr_jal;
    op_jalr <= rr_jalr;
    op_hold_pc <= rr_lost | rr_unc_code | ~rr_control.last;
  end

  qlsc_secded_dec rs1_decoder (
    .code          (rs1_code),
    .data          (rs1_read),
    .corrected     (rs1_corrected),
    .uncorrectable (rs1_uncorrectable)
  );

  qlsc_secded_dec rs2_decoder (
    .code          (rs2_code),
    .data          (rs2_read),
    .corrected     (rs2_corrected),
    .uncorrectable (rs2_uncorrectable)
  );

  // x0 reads as zero whatever its word holds
  assign rs1_from_file = op_use_rs1 & (op_rs1 != 5'd0) & ~op_hit1;
  assign rs2_from_file = op_use_rs2 & (op_rs2 != 5'd0) & ~op_hit2;

  always_comb begin
    if (op_rs1 == 5'd0) begin
      op_rs1_value = 32'h00000000;
    end else if (op_hit1) begin
      op_rs1_value = op_forward;
    end else begin
      op_rs1_value = rs1_read;
    end
    if (op_rs2 == 5'd0) begin
      op_rs2_value = 32'h00000000;
    end else if (op_hit2) begin
      op_rs2_value = op_forward;
    end else begin
      op_rs2_value = rs2_read;
    end
  end

  // ALU operands
  always_comb begin
    if (op_a_pc) begin
      op_a = op_pc;
    end else if (op_a_zero) begin
      op_a = 32'h00000000;
    end else begin
      op_a = op_rs1_value;
    end
    if (op_b_imm) begin
      op_b = op_imm;
    end else begin
      op_b = op_rs2_value;
    end
  end

  // Multiply pass operands. MULH takes both signed, MULHSU rs1 signed only; only the top chunk
  // of a signed operand is signed.
  assign op_a_signed = (op_control.funct3 == 3'b001) | (op_control.funct3 == 3'b010);
  assign op_b_signed = op_control.funct3 == 3'b001;
  assign op_a_extended = A_EXTENDED'($signed({op_a_signed & op_rs1_value[31], op_rs1_value}));
  assign op_b_extended = B_EXTENDED'($signed({op_b_signed & op_rs2_value[31], op_rs2_value}));
  assign op_a_index = PASS_BITS'(op_pass % PASS_BITS'(A_CHUNKS));
  assign op_b_index = PASS_BITS'(op_pass / PASS_BITS'(A_CHUNKS));
  assign op_mul_a = op_a_extended[op_a_index * MUL_A_WIDTH +: MUL_A_WIDTH];
  assign op_mul_b = op_b_extended[op_b_index * MUL_B_WIDTH +: MUL_B_WIDTH];
  assign op_mul_shift = 6'(op_a_index * MUL_A_WIDTH) + 6'(op_b_index * MUL_B_WIDTH);

  // EX: ALU, branch, address, store merge of a trailing copy

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_slot <= 3'd0;
    end else begin
      ex_valid <= op_valid;
      ex_slot <= op_slot;
    end
  end

  always_ff @(posedge clk) begin
    ex_pc <= op_pc;
    ex_pass <= op_pass;
    ex_control <= op_control;
    ex_marks <= op_marks;
    ex_unc <= op_unc | {1'b0, (rs1_from_file & rs1_uncorrectable) | (rs2_from_file & rs2_uncorrectable), 1'b0};
    ex_rs1_value <= op_rs1_value;
    ex_rs2_value <= op_rs2_value;
    ex_a <= op_a;
    ex_b <= op_b;
    ex_imm <= op_imm;
    ex_alu_funct <= op_alu_funct;
    ex_alu_alt <= op_alu_alt;
    ex_link <= op_link;
    ex_branch <= op_branch;
    ex_jal <= op_jal;
    ex_jalr <= op_jalr;
    ex_hold_pc <= op_hold_pc;
    ex_mul_a <= op_mul_a;
    ex_mul_a_signed <= op_a_signed & (op_a_index == PASS_BITS'(A_CHUNKS - 1));
    ex_mul_b <= op_mul_b;
    ex_mul_b_signed <= op_b_signed & (op_b_index == PASS_BITS'(B_CHUNKS - 1));
    ex_mul_shift <= op_mul_shift;
    ex_mul_first <= op_pass == '0;
  end

  qlsc_alu alu (
    .pc           (ex_pc),
    .op_a         (ex_a),
    .op_b         (ex_b),
    .rs1          (ex_rs1_value),
    .imm          (ex_imm),
    .alu_funct    (ex_alu_funct),
    .alu_alt      (ex_alu_alt),
    .link         (ex_link),
    .branch       (ex_branch),
    .branch_funct (ex_control.funct3),
    .jal          (ex_jal),
    .jalr         (ex_jalr),
    .hold_pc      (ex_hold_pc),
    .expect_pc    (wb_next_pc),
    .result       (ex_result),
    .address      (ex_address),
    .next_pc      (ex_next_pc),
    .next_pc_equal (ex_next_pc_equal)
  );

  assign ex_pass_next = ~ex_control.last ? ex_pass + PASS_BITS'(1) : '0;

  // The previous pass wrote its sum in its MA, so the accumulator is read a cycle early here.
  assign ex_acc = ex_mul_first ? 64'd0 : slot_acc[ex_slot];

  // word address and byte lanes
  assign ex_addr = ex_address[11:2];
  assign ex_offset = ex_address[1:0];

  always_comb begin
    case (ex_control.funct3[1:0])
      2'b00: begin
        ex_lanes = {4{ex_rs2_value[7:0]}};
        ex_mask = 4'b0001 << ex_offset;
      end
      2'b01: begin
        ex_lanes = {2{ex_rs2_value[15:0]}};
        ex_mask = ex_offset[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        ex_lanes = ex_rs2_value;
        ex_mask = 4'b1111;
      end
    endcase
  end

  // The trailing copy corrects the old word as read, merges its own bytes and encodes. Its
  // correction is not counted, because the leading copy counted the same read.
  qlsc_secded_dec old_decoder (
    .code          (ex_old_word),
    .data          (ex_old_data),
    .corrected     (ex_old_corrected),
    .uncorrectable (ex_old_uncorrectable)
  );

  assign ex_merged = merge_bytes(ex_old_data, ex_lanes, ex_mask);

  qlsc_secded_enc store_encoder (
    .data (ex_merged),
    .code (ex_store_code)
  );

  // The leading copy is in WB now: compare PC, address and mask here, the word and next PC
  // in MA.
  assign ex_trailing_store = ex_slot[2] & ex_control.store;
  assign ex_lead_clean = wb_valid & wb_control.last & ~(|wb_marks) & ~(|wb_unc);
  assign ex_fields_equal = wb_valid & wb_control.last & wb_control.store & (wb_pc == ex_pc) & (wb_addr == ex_addr) & (wb_mask == ex_mask);

  // bank request kind, settled a stage ahead of the grant
  assign ex_unc_next = ex_unc | {ex_trailing_store & ~ex_control.funct3[1] & ex_old_uncorrectable, 2'b00};
  assign ex_read_kind = ex_control.load | (~ex_slot[2] & ex_control.store & ~ex_control.funct3[1]);
  assign ex_store_ready = ex_trailing_store & ex_lead_clean & ~(|ex_marks) & ~(|ex_unc_next);

  // The injected flip of a trailing store is decoded here and registered beside its word, so
  // that the MA compare in front of the bank's write enable is only the XOR and the equality.
  assign ex_flip_armed = inject_cmp_valid & (inject_cmp_pair == ex_slot[1:0]) & ex_store_ready;
  assign ex_flip_applied = ex_valid & ~compare_kill & ex_flip_armed;
  assign ex_flip = ex_flip_armed ? (39'd1 << inject_cmp_bit) : 39'd0;

  // MA: crossbar request, trailing store compare, multiply accumulate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ma_valid <= 1'b0;
      ma_slot <= 3'd0;
    end else begin
      ma_valid <= ex_valid & ~compare_kill;
      ma_slot <= ex_slot;
    end
  end

  always_ff @(posedge clk) begin
    ma_pc <= ex_pc;
    ma_next_pc <= ex_next_pc;
    ma_pass_next <= ex_pass_next;
    ma_control <= ex_control;
    ma_marks <= ex_marks;
    ma_unc <= ex_unc_next;
    ma_result <= ex_result;
    ma_addr <= ex_addr;
    ma_offset <= ex_offset;
    ma_lanes <= ex_lanes;
    ma_mask <= ex_mask;
    ma_store_code <= ex_store_code;
    ma_flip <= ex_flip;
    ma_acc_in <= ex_acc;
    ma_fields_equal <= ex_fields_equal;
    ma_read_kind <= ex_read_kind;
    ma_store_ready <= ex_store_ready;
  end

  // The leading copy is in WB while its trailing store is in EX, so its word is taken here for
  // the MA compare instead of being selected from the slip entry in MA. Its next PC is compared
  // here already, which keeps that compare off the bank's write enable.
  always_ff @(posedge clk) begin
    ma_entry_code <= wb_code;
    ma_next_pc_equal <= ex_next_pc_equal;
  end

  qlsc_mul_pass #(
    .MUL_A_WIDTH (MUL_A_WIDTH),
    .MUL_B_WIDTH (MUL_B_WIDTH)
  ) multiplier (
    .clk         (clk),
    .in_valid    (ex_valid & ex_control.mul),
    .in_a        (ex_mul_a),
    .in_a_signed (ex_mul_a_signed),
    .in_b        (ex_mul_b),
    .in_b_signed (ex_mul_b_signed),
    .in_shift    (ex_mul_shift),
    .acc_in      (ma_acc_in),
    .out_acc     (ma_acc_out)
  );


  // Gate each slot's accumulator
  for (genvar s = 0; s < 8; s++) begin : acc_gate
    logic        load;
    logic        acc_clk;
    logic [63:0] acc;

    assign load = ma_valid & ma_control.mul & (ma_slot == 3'(s));

    qlsc_clock_gate gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc <= ma_acc_out;
    end

    assign slot_acc[s] = acc;
  end

  always_comb begin
    if (ma_control.mul & (ma_control.funct3 != 3'b000)) begin
      ma_final_result = ma_acc_out[63:32];
    end else if (ma_control.mul) begin
      ma_final_result = ma_acc_out[31:0];
    end else begin
      ma_final_result = ma_result;
    end
  end

  // Both copies of a load read; a sub-word store's leading copy reads the old word.
  assign ma_trailing = ma_slot[2];
  assign ma_subword = ~ma_control.funct3[1];
  assign ma_read = ma_valid & ma_read_kind;

  // The hold starts at the leading read whether or not it is granted. A lost read replays
  // the pair anyway, and the grant stays off the wide enables.
  qlsc_stale_watch stale_watch (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot          (ma_slot),
    .lead_read     (ma_read & ~ma_trailing),
    .addr          (ma_addr),
    .stale         (ma_stale),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_index (bank_wr_index)
  );

  // The trailing store writes only if every replay cause known now is clear. A stale old
  // word found in this cycle does not hold back an armed flip.
  assign ma_code_equal = ((ma_store_code ^ ma_flip) == ma_entry_code) & ma_next_pc_equal;
  assign ma_store_request = ma_valid & ma_store_ready & ma_fields_equal;
  assign ma_write = ma_store_request & ~(ma_subword & ma_stale) & ma_code_equal;

  // A trailing store asks for its bank before its word compare ends. The compare and the
  // stale check gate only the bank's write enable, so they stay off the grant.
  assign dreq_valid = ma_read | ma_store_request;
  assign dreq_write = ma_store_request;
  assign dreq_write_enable = ma_write;
  assign dreq_addr = ma_addr;
  assign dreq_wdata = ma_store_code;
  assign dreq_pair = ma_slot[1:0];
  assign dreq_trailing = ma_trailing;
  assign ma_lost = (ma_read | ma_write) & ~dreq_gnt;

  // MD: data bank access

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_valid <= 1'b0;
      md_slot <= 3'd0;
    end else begin
      md_valid <= ma_valid;
      md_slot <= ma_slot;
    end
  end

  always_ff @(posedge clk) begin
    md_pc <= ma_pc;
    md_next_pc <= ma_next_pc;
    md_control <= ma_control;
    md_marks <= ma_marks | {ma_trailing & (ma_control.load | (ma_control.store & ma_subword)) & ma_stale, ma_lost, 1'b0};
    md_unc <= ma_unc;
    md_result <= ma_final_result;
    md_addr <= ma_addr;
    md_offset <= ma_offset;
    md_lanes <= ma_lanes;
    md_mask <= ma_mask;
    md_read <= ma_read & dreq_gnt;
    md_written <= ma_write & dreq_gnt;
    md_store_match <= ma_fields_equal & ma_code_equal;
  end

  // LA: correct and align a load, merge a leading store

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la_valid <= 1'b0;
      la_slot <= 3'd0;
    end else begin
      la_valid <= md_valid;
      la_slot <= md_slot;
    end
  end

  always_ff @(posedge clk) begin
    la_pc <= md_pc;
    la_next_pc <= md_next_pc;
    la_control <= md_control;
    la_marks <= md_marks;
    la_unc <= md_unc;
    la_result <= md_result;
    la_addr <= md_addr;
    la_offset <= md_offset;
    la_lanes <= md_lanes;
    la_mask <= md_mask;
    la_read <= md_read;
    la_written <= md_written;
    la_store_match <= md_store_match;
  end

  qlsc_secded_dec load_decoder (
    .code          (drsp_rdata),
    .data          (la_word),
    .corrected     (la_corrected),
    .uncorrectable (la_uncorrectable)
  );

  assign la_loaded = align_load(la_word, la_offset, la_control.funct3);
  assign la_merged = merge_bytes(la_word, la_lanes, la_mask);

  always_comb begin
    if (la_control.store) begin
      la_final_result = la_merged;
    end else if (la_control.load) begin
      la_final_result = la_loaded;
    end else begin
      la_final_result = la_result;
    end
  end

  // WB: encode, slip entry or compare, register file write

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_slot <= 3'd0;
    end else begin
      wb_valid <= la_valid;
      wb_slot <= la_slot;
    end
  end

  always_ff @(posedge clk) begin
    wb_pc <= la_pc;
    wb_next_pc <= la_next_pc;
    wb_control <= la_control;
    wb_marks <= la_marks;
    wb_unc <= la_unc | {la_read & la_uncorrectable, 2'b00};
    wb_result <= la_final_result;
    wb_addr <= la_addr;
    wb_mask <= la_mask;
    wb_written <= la_written;
    wb_store_match <= la_store_match;
  end

  logic        op_divide;
  logic [31:0] ex_dividend;
  logic [31:0] ex_divisor;
  logic [1:0]  ex_divide_op;
  logic        ex_dividend_negative;
  logic        ex_divisor_negative;

  // Gate the divider's operands a stage early. Gating them in EX put ex_valid and its fanout
  // in front of the divider's normalizing shift and first digits. The operation and the signs
  // are decided here too, in registers of the divider's own, because the EX decode of funct3
  // sat in front of the negation. A sign is bit 31 of the operand exactly as registered.
  assign op_divide = op_valid & op_control.div;

  always_ff @(posedge clk) begin
    ex_dividend <= op_rs1_value & {32{op_divide}};
    ex_divisor <= op_rs2_value & {32{op_divide}};
    ex_divide_op <= op_control.funct3[1:0] & {2{op_divide}};
    ex_dividend_negative <= op_divide & ~op_control.funct3[0] & op_rs1_value[31];
    ex_divisor_negative <= op_divide & ~op_control.funct3[0] & op_rs2_value[31];
  end

  // Divide takes two passes; the divider carries the first pass's state to the second.
  qlsc_divider divider (
    .clk                  (clk),
    .in_op                (ex_divide_op),
    .in_dividend_negative (ex_dividend_negative),
    .in_divisor_negative  (ex_divisor_negative),
    .in_pass              (ex_pass[0]),
    .in_slot              (ex_slot),
    .in_a                 (ex_dividend),
    .in_b                 (ex_divisor),
    .out_result           (divide_result)
  );

  assign wb_data = wb_control.div ? divide_result : wb_result;

  qlsc_secded_enc result_encoder (
    .data (wb_data),
    .code (wb_code)
  );

  assign la_kind = {la_control.mul, la_control.illegal, la_control.ecall, la_control.load, la_control.store};
  assign wb_kind = {wb_control.mul, wb_control.illegal, wb_control.ecall, wb_control.load, wb_control.store};
  assign wb_pair = wb_slot[1:0];
  assign wb_trailing = wb_slot[2];

  qlsc_slip_buffer slip_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .id_pair          (id_slot[1:0]),
    .id_rs1           (id_instr[19:15]),
    .id_rs2           (id_instr[24:20]),
    .id_hit1          (id_hit1),
    .id_hit2          (id_hit2),
    .op_pair          (op_slot[1:0]),
    .op_forward       (op_forward),
    .ex_pair          (ex_slot[1:0]),
    .ex_old_word      (ex_old_word),
    .la_old_write     (la_valid & ~la_slot[2] & la_control.store),
    .la_pair          (la_slot[1:0]),
    .la_old_word      (drsp_rdata),
    .la_rd            (la_control.rd),
    .la_has_rd        (la_control.has_rd),
    .la_pc            (la_pc),
    .la_next_pc       (la_next_pc),
    .la_addr          (la_addr),
    .la_kind          (la_kind),
    .wb_slot          (wb_slot),
    .wb_valid         (wb_valid),
    .wb_final         (wb_control.last),
    .wb_result        (wb_result),
    .wb_divide_result (divide_result),
    .wb_divide        (wb_control.div),
    .wb_code          (wb_code),
    .wb_rd            (wb_control.rd),
    .wb_has_rd        (wb_control.has_rd),
    .wb_pc            (wb_pc),
    .wb_next_pc       (wb_next_pc),
    .wb_addr          (wb_addr),
    .wb_kind          (wb_kind),
    .wb_store         (wb_control.store),
    .wb_illegal       (wb_control.illegal),
    .wb_ecall         (wb_control.ecall),
    .wb_marks         (wb_marks),
    .wb_unc           (wb_unc),
    .wb_store_written (wb_written),
    .wb_store_match   (wb_store_match),
    .inject_valid     (inject_cmp_valid),
    .inject_pair      (inject_cmp_pair),
    .inject_bit       (inject_cmp_bit),
    .inject_applied   (compare_inject),
    .pair_start       (pair_start),
    .commit           (compare_commit),
    .replay           (compare_replay),
    .mismatch         (compare_mismatch),
    .halt             (compare_halt),
    .halt_cause       (compare_cause),
    .ecall_commit     (compare_ecall),
    .claim            (compare_claim),
    .pending          (entry_pending),
    .rf_wr_req        (rf_wr_req),
    .rf_wr_addr       (rf_wr_addr),
    .rf_wr_code       (rf_wr_code)
  );

  assign compare_kill = compare_replay | compare_halt | compare_ecall;

  // Register file, with a check-bit flip on the next write when armed
  // The flip reaches the check bits whether or not a write is requested, since it changes nothing
  // without one. That keeps the commit compare out of the check bits' input path.
  assign rf_inject_armed = inject_rf_valid & ~rf_inject_used & ~clear_busy;
  assign rf_inject_now = rf_inject_armed & rf_wr_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_inject_used <= 1'b0;
    end else if (rf_inject_now) begin
      rf_inject_used <= 1'b1;
    end else if (!inject_rf_valid) begin
      rf_inject_used <= 1'b0;
    end
  end

  qlsc_regfile regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_busy    (clear_busy),
    .rd_req        (id_valid),
    .rs1_addr      ({id_slot, id_instr[19:15]}),
    .rs2_addr      ({id_slot, id_instr[24:20]}),
    .rs1_code      (rs1_code),
    .rs2_code      (rs2_code),
    .wr_req        (rf_wr_req),
    .wr_addr       (rf_wr_addr),
    .wr_code       (rf_wr_code),
    .wr_check_flip (rf_inject_armed ? inject_rf_mask : 7'd0),
    .mbist_en      (mbist_en),
    .mbist_clear   (mbist_clear),
    .mbist_valid   (mbist_valid),
    .mbist_port    (mbist_port),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_value   (mbist_value),
    .mbist_check   (mbist_check),
    .mbist_fail    (mbist_fail[3:0])
  );

  // Slot and pair state

  // pairs with an instruction in flight
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_busy[p] = entry_pending[p] | start_pending[p];
      pair_busy[p] = pair_busy[p] | (if_valid & (if_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (id_valid & (id_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (rr_valid & (rr_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (op_valid & (op_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (ex_valid & (ex_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (ma_valid & (ma_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (md_valid & (md_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (la_valid & (la_slot[1:0] == 2'(p)));
      pair_busy[p] = pair_busy[p] | (wb_valid & (wb_slot[1:0] == 2'(p)));
      pair_start[p] = run_start[p] & ~clear_busy & ~run[p] & ~pair_busy[p];
    end
  end

  // The pair state follows the compare a cycle later. The leading copy's next TS is three
  // cycles after its compare, so a registered update is in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_commit <= 1'b0;
      outcome_replay <= 1'b0;
      outcome_halt <= 1'b0;
      outcome_ecall <= 1'b0;
      outcome_claim <= 1'b0;
    end else begin
      outcome_valid <= wb_trailing;
      outcome_commit <= compare_commit;
      outcome_replay <= compare_replay;
      outcome_halt <= compare_halt;
      outcome_ecall <= compare_ecall;
      outcome_claim <= compare_claim;
    end
  end

  always_ff @(posedge clk) begin
    outcome_pair <= wb_pair;
    outcome_next_pc <= wb_next_pc;
    outcome_addr <= wb_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 4'd0;
      start_pending <= 4'd0;
      halted <= 4'd0;
      reserved <= 4'd0;
      pair_running <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pair_start[p]) begin
          start_pending[p] <= 1'b1;
          halted[p] <= 1'b0;
        end
        if (ring_start && ring_start_pair == 2'(p)) begin
          start_pending[p] <= 1'b0;
          run[p] <= 1'b1;
        end
        if (run_stop[p]) begin
          run[p] <= 1'b0;
        end
        if (outcome_valid && outcome_pair == 2'(p)) begin
          if (outcome_halt | outcome_ecall) begin
            run[p] <= 1'b0;
          end
          if (outcome_halt) begin
            halted[p] <= 1'b1;
          end
          if (release_now) begin
            reserved[p] <= 1'b0;
          end else if (outcome_claim) begin
            reserved[p] <= 1'b1;
          end
        end
      end
      pair_running <= run | pair_busy;
    end
  end

  assign pair_halted = halted;

  // Gate each pair's commit PC
  // The gate opens on any start request, ahead of the busy checks that make it a start, so
  // its enable stays a few gates from the registers.
  for (genvar p = 0; p < 4; p++) begin : commit_pc_gate
    logic        pc_clk;
    logic [31:0] pc;

    qlsc_clock_gate gate (
      .clk       (clk),
      .enable    (run_start[p] | (outcome_valid & outcome_commit & (outcome_pair == 2'(p)))),
      .test_mode (test_mode),
      .gated_clk (pc_clk)
    );

    always_ff @(posedge pc_clk) begin
      if (pair_start[p]) begin
        pc <= start_pc[32 * p +: 32];
      end else if (outcome_valid && outcome_pair == 2'(p) && outcome_commit) begin
        pc <= outcome_next_pc;
      end
    end

    assign commit_pc[p] = pc;
  end

  // Slot PCs and pass numbers circulate: position j holds slot (slot_count - j), so TS reads
  // position 0 and the MA update enters position 7. A replay lands in the killed leading
  // copy's MA cycle, when its trailing slot is at position 2. A start enters the leading
  // slot just before its TS, when the trailing slot is at position 3.
  assign ring_start_pair = 2'(slot_count + 3'd1);
  assign ring_start = start_pending[ring_start_pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j++) begin
        ring_pc[j] <= 32'h00000000;
        ring_pass[j] <= '0;
      end
    end else begin
      for (int j = 1; j < 8; j++) begin
        ring_pc[j] <= ring_pc[j - 1];
        ring_pass[j] <= ring_pass[j - 1];
      end
      if (ring_start) begin
        ring_pc[0] <= commit_pc[ring_start_pair];
        ring_pass[0] <= '0;
        ring_pc[4] <= commit_pc[ring_start_pair];
        ring_pass[4] <= '0;
      end else begin
        ring_pc[0] <= ring_pc[7];
        ring_pass[0] <= ring_pass[7];
      end
      if (outcome_valid & outcome_replay) begin
        ring_pc[7] <= commit_pc[outcome_pair];
        ring_pass[7] <= '0;
        ring_pc[3] <= commit_pc[outcome_pair];
        ring_pass[3] <= '0;
      end else if (ma_valid) begin
        ring_pc[7] <= ma_next_pc;
        ring_pass[7] <= ma_pass_next;
      end
    end
  end

  // Events, reservations and counts

  // A reservation ends when its instruction commits or the pair stops.
  assign release_now = outcome_valid & reserved[outcome_pair] & (outcome_commit | outcome_halt | outcome_ecall | ~run[outcome_pair]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_event <= 1'b0;
      replay_event <= 1'b0;
      mismatch_event <= 1'b0;
      fault_event <= 1'b0;
      ecall_event <= 4'd0;
      resv_claim <= 1'b0;
      resv_release <= 1'b0;
      inject_cmp_done <= 1'b0;
      inject_rf_done <= 1'b0;
      ecc_corrected <= 3'd0;
    end else begin
      commit_event <= compare_commit;
      replay_event <= compare_replay;
      mismatch_event <= compare_mismatch;
      fault_event <= compare_halt;
      ecall_event <= {3'd0, compare_ecall} << wb_pair;
      resv_claim <= outcome_claim & run[outcome_pair] & ~release_now;
      resv_release <= release_now;
      inject_cmp_done <= compare_inject | ex_flip_applied;
      inject_rf_done <= rf_inject_now;
      ecc_corrected <= ecc_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_pair <= 2'd0;
      fault_cause <= 4'd0;
      fault_pc <= 32'h00000000;
      resv_pair <= 2'd0;
      resv_addr <= 10'd0;
    end else begin
      if (compare_halt) begin
        fault_pair <= wb_pair;
        fault_cause <= compare_cause;
        fault_pc <= commit_pc[wb_pair];
      end
      resv_pair <= outcome_pair;
      resv_addr <= outcome_addr;
    end
  end

  // corrections this cycle: fetch, both operands, load
  assign ecc_sum = {2'b00, id_valid & ~id_lost & id_corrected} + {2'b00, op_valid & rs1_from_file & rs1_corrected} + {2'b00, op_valid & rs2_from_file & rs2_corrected} + {2'b00, la_valid & la_read & la_corrected};

  // Byte lanes

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] lanes, input logic [3:0] mask);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8 * i +: 8] = mask[i] ? lanes[8 * i +: 8] : old[8 * i +: 8];
    end
    return merged;
  endfunction

  function automatic logic [31:0] align_load(input logic [31:0] word, input logic [1:0] offset, input logic [2:0] funct3);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    logic [31:0] aligned;
    byte_value = word[8 * offset +: 8];
    half_value = offset[1] ? word[31:16] : word[15:0];
    case (funct3)
      3'b000:  aligned = {{24{byte_value[7]}}, byte_value};
      3'b001:  aligned = {{16{half_value[15]}}, half_value};
      3'b100:  aligned = {24'd0, byte_value};
      3'b101:  aligned = {16'd0, half_value};
      default: aligned = word;
    endcase
    return aligned;
  endfunction

  // Compare latency check

`ifndef SYNTHESIS
  localparam int KIND_SINGLE = 0;
  localparam int KIND_MULTIPLY = 1;
  localparam int KIND_DIVIDE = 2;
  localparam int SINGLE_BOUND = 13;
  localparam int MULTIPLY_BOUND = 8 * (PASSES - 1) + 13;
  localparam int DIVIDE_BOUND = 8 * (DIVIDE_PASSES - 1) + 13;

  int unsigned cycle;
  int unsigned stage_issue [10];
  int unsigned pass_issue [8];
  int unsigned entry_issue [4];
  int unsigned entry_kind [4];
  logic [3:0]  entry_exempt;
  int unsigned latency [4];
  int unsigned worst [3];
  logic [3:0]  compare_now;

  function automatic int unsigned kind_bound(input int unsigned kind);
    return (kind == KIND_DIVIDE) ? DIVIDE_BOUND : (kind == KIND_MULTIPLY) ? MULTIPLY_BOUND : SINGLE_BOUND;
  endfunction

  function automatic string kind_name(input int unsigned kind);
    return (kind == KIND_DIVIDE) ? "divide" : (kind == KIND_MULTIPLY) ? "multiply" : "single-pass instruction";
  endfunction

  // Carry each instruction's first-pass issue cycle beside it.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      for (int k = 0; k < 3; k++) begin
        worst[k] <= 0;
      end
    end else begin
      cycle <= cycle + 1;
    end
    if (ts_issue && ring_pass[0] == '0) begin
      pass_issue[ts_slot] <= cycle;
    end
    stage_issue[1] <= (ring_pass[0] == '0) ? cycle : pass_issue[ts_slot];
    for (int i = 2; i < 10; i++) begin
      stage_issue[i] <= stage_issue[i - 1];
    end
    if (!wb_trailing && wb_valid && wb_control.last) begin
      entry_issue[wb_pair] <= stage_issue[9];
      entry_kind[wb_pair] <= wb_control.div ? KIND_DIVIDE : wb_control.mul ? KIND_MULTIPLY : KIND_SINGLE;
      entry_exempt[wb_pair] <= |wb_marks;
    end
  end

  // A lost fetch, a lost data request or a stale read is a bank conflict, which the bound leaves out.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      latency[p] = cycle - entry_issue[p];
      compare_now[p] = wb_valid & wb_trailing & wb_control.last & (wb_pair == 2'(p));
    end
  end

  // Bound every compare from the leading issue of the first pass: 13 cycles for a single-pass
  // instruction, 8 more for each further pass of a multiply or divide. Report the longest of
  // each kind when it grows.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (entry_pending[p] && !entry_exempt[p]) begin
          assert (latency[p] <= kind_bound(entry_kind[p])) begin
            if (compare_now[p] && latency[p] > worst[entry_kind[p]]) begin
              $info("qlsc_pipeline %0d: longest %s compare so far, %0d cycles after its leading issue (bound %0d)", PIPE, kind_name(entry_kind[p]), latency[p], kind_bound(entry_kind[p]));
            end
          end else begin
            $error("qlsc_pipeline %0d: pair %0d %s compared %0d cycles after its leading issue (bound %0d)", PIPE, p, kind_name(entry_kind[p]), latency[p], kind_bound(entry_kind[p]));
          end
          if (compare_now[p] && latency[p] > worst[entry_kind[p]]) begin
            worst[entry_kind[p]] <= latency[p];
          end
        end
      end
    end
  end

  // Commit gap report
  int unsigned last_commit [4];
  logic [3:0]  gap_counted;
  int unsigned longest_gap;

  // Report the longest gap between two commits of a pair when the second is a single-pass
  // instruction and every replay between them was for a bank conflict, a stale load or a refused
  // write. A start, a mismatch or a lost fetch leaves the next gap out.
  always @(posedge clk) begin
    if (!rst_n) begin
      gap_counted <= 4'd0;
      longest_gap <= 0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pair_start[p]) begin
          gap_counted[p] <= 1'b0;
        end else if (compare_now[p] && compare_commit) begin
          if (gap_counted[p] && entry_kind[p] == KIND_SINGLE && cycle - last_commit[p] > longest_gap) begin
            $info("qlsc_pipeline %0d: longest commit gap so far, pair %0d, %0d cycles", PIPE, p, cycle - last_commit[p]);
            longest_gap <= cycle - last_commit[p];
          end
          last_commit[p] <= cycle;
          gap_counted[p] <= 1'b1;
        end else if (compare_now[p] && compare_replay && !compare_claim) begin
          gap_counted[p] <= 1'b0;
        end
      end
    end
  end
`endif

endmodule
