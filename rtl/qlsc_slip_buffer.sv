// Slip buffer, compare and commit

module qlsc_slip_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // ID: forwarding hit check
  input  logic [1:0]  id_pair,
  input  logic [4:0]  id_rs1,
  input  logic [4:0]  id_rs2,
  output logic        id_hit1,
  output logic        id_hit2,
  // OP: forwarded value
  input  logic [1:0]  op_pair,
  output logic [31:0] op_forward,
  // EX: old word of a sub-word store, as read
  input  logic [1:0]  ex_pair,
  output logic [38:0] ex_old_word,
  // LA: leading store records the old word; the entry of the slot at LA is taken for WB
  input  logic        la_old_write,
  input  logic [1:0]  la_pair,
  input  logic [38:0] la_old_word,
  input  logic [4:0]  la_rd,
  input  logic        la_has_rd,
  input  logic [31:0] la_pc,
  input  logic [31:0] la_next_pc,
  input  logic [9:0]  la_addr,
  input  logic [4:0]  la_kind,
  // WB
  input  logic [2:0]  wb_slot,
  input  logic        wb_valid,
  input  logic        wb_final,
  input  logic [31:0] wb_result,
  input  logic [31:0] wb_divide_result,
  input  logic        wb_divide,
  input  logic [38:0] wb_code,
  input  logic [4:0]  wb_rd,
  input  logic        wb_has_rd,
  input  logic [31:0] wb_pc,
  input  logic [31:0] wb_next_pc,
  input  logic [9:0]  wb_addr,
  input  logic [4:0]  wb_kind,
  input  logic        wb_store,
  input  logic        wb_illegal,
  input  logic        wb_ecall,
  input  logic [2:0]  wb_marks,
  input  logic [2:0]  wb_unc,
  input  logic        wb_store_written,
  input  logic        wb_store_match,
  // compare injection
  input  logic        inject_valid,
  input  logic [1:0]  inject_pair,
  input  logic [5:0]  inject_bit,
  output logic        inject_applied,
  // pair starts clear the failure count
  input  logic [3:0]  pair_start,
  // outcome of this cycle's compare
  output logic        commit,
  output logic        replay,
  output logic        mismatch,
  output logic        halt,
  output logic [3:0]  halt_cause,
  output logic        ecall_commit,
  output logic        claim,
  output logic [3:0]  pending,
  // register file port A
  output logic        rf_wr_req,
  output logic [7:0]  rf_wr_addr,
  output logic [38:0] rf_wr_code
);

  localparam int KIND_ILLEGAL = 3;
  localparam int MARK_CONFLICT = 1;
  localparam int MARK_STALE = 2;
  localparam int UNC_CODE = 0;
  localparam int UNC_REG = 1;

  logic [3:0]  committed;
  logic [38:0] code [4];
  logic [4:0]  rd [4];
  logic [3:0]  has_rd;
  logic [31:0] pc [4];
  logic [31:0] entry_next_pc [4];
  logic [9:0]  addr [4];
  logic [4:0]  kind [4];
  logic [2:0]  marks [4];
  logic [2:0]  unc [4];
  logic [38:0] old_word [4];
  logic [1:0]  failures [4];
  logic        taken_pending;
  logic        taken_committed;
  logic [38:0] taken_code;
  logic [4:0]  taken_rd;
  logic        taken_has_rd;
  logic [2:0]  taken_marks;
  logic [2:0]  taken_unc;
  logic        taken_third;
  logic        taken_agree;
  logic        taken_illegal;
  logic        taken_equal;
  logic [1:0]  pair;
  logic        lead;
  logic        trail;
  logic        lead_present;
  logic        trail_present;
  logic        active;
  logic        marked;
  logic        conflict;
  logic        uncorrectable;
  logic        agree;
  logic        unc_halt;
  logic        illegal_halt;
  logic        stop;
  logic        compare_flip;
  logic        code_equal;
  logic        fields_equal;
  logic        checked;
  logic        written;
  logic        counted;
  logic        third;
  logic        deferred;

  // forwarding
  assign id_hit1 = (pending[id_pair] | committed[id_pair]) & has_rd[id_pair] & (rd[id_pair] == id_rs1);
  assign id_hit2 = (pending[id_pair] | committed[id_pair]) & has_rd[id_pair] & (rd[id_pair] == id_rs2);
  assign op_forward = code[op_pair][31:0];
  assign ex_old_word = old_word[ex_pair];

  // Take the entry of the slot now at LA. It does not change before that slot's WB, so WB
  // compares registers only.
  always_ff @(posedge clk) begin
    taken_pending <= pending[la_pair];
    taken_committed <= committed[la_pair];
    taken_code <= code[la_pair];
    taken_rd <= rd[la_pair];
    taken_has_rd <= has_rd[la_pair];
    taken_marks <= marks[la_pair];
    taken_unc <= unc[la_pair];
    taken_third <= failures[la_pair] == 2'd2;
    taken_agree <= (la_pc == pc[la_pair]) & (la_addr == addr[la_pair]);
    taken_illegal <= kind[la_pair][KIND_ILLEGAL];
    taken_equal <= (la_pc == pc[la_pair]) & (la_addr == addr[la_pair]) & (la_next_pc == entry_next_pc[la_pair]) & (la_rd == rd[la_pair]) & (la_has_rd == has_rd[la_pair]) & (la_kind == kind[la_pair]);
  end

  // the pair at WB
  assign pair = wb_slot[1:0];
  assign lead = ~wb_slot[2];
  assign trail = wb_slot[2];
  assign lead_present = taken_pending;
  assign trail_present = wb_valid & wb_final;
  assign active = trail & (lead_present | trail_present);

  // marks and uncorrectable reads of either copy
  assign marked = (trail_present & (|wb_marks)) | (lead_present & (|taken_marks));
  assign conflict = (trail_present & (wb_marks[MARK_CONFLICT] | wb_marks[MARK_STALE])) | (lead_present & (taken_marks[MARK_CONFLICT] | taken_marks[MARK_STALE]));
  assign uncorrectable = (trail_present & (|wb_unc)) | (lead_present & (|taken_unc));
  assign agree = trail_present & lead_present & taken_agree;
  assign unc_halt = uncorrectable & agree;
  assign illegal_halt = wb_illegal & taken_illegal & agree;
  assign stop = unc_halt | illegal_halt;

  // A store's word was compared in MA, so the flip applies there instead.
  assign inject_applied = inject_valid & (inject_pair == pair) & active & trail_present & lead_present & ~wb_store & ~marked & ~stop & ~wb_store_written;

  // Compare with the leading entry. The compare takes the result ahead of its multiplexer and
  // encoder, to keep both out of the path to the register file's write enables.
  // The flip enters the compare on the pair alone. The other terms of inject_applied are late,
  // and wherever they are low the outcome below does not depend on code_equal.
  assign compare_flip = inject_valid & (inject_pair == pair);

  qlsc_code_compare code_compare (
    .result        (wb_result),
    .divide_result (wb_divide_result),
    .divide        (wb_divide),
    .entry         (taken_code),
    .flip_valid    (compare_flip),
    .flip_bit      (inject_bit),
    .equal         (code_equal)
  );
  assign checked = wb_store ? wb_store_match : code_equal;
  assign fields_equal = trail_present & lead_present & taken_equal & checked;

  // outcome, in order of precedence
  assign written = trail & wb_valid & wb_store_written;
  assign counted = active & ~written & ~marked & ~stop & ~fields_equal;
  assign third = taken_third;
  assign commit = written | (active & ~marked & ~stop & fields_equal & ~wb_illegal);
  assign replay = active & ~written & (marked | (counted & ~third));
  assign mismatch = counted;
  assign halt = active & ~written & ~marked & (stop | (counted & third));
  assign ecall_commit = commit & wb_ecall;
  assign claim = active & ~written & marked & conflict;

  always_comb begin
    if (unc_halt) begin
      if ((trail_present & wb_unc[UNC_CODE]) | (lead_present & taken_unc[UNC_CODE])) begin
        halt_cause = 4'd2;
      end else if ((trail_present & wb_unc[UNC_REG]) | (lead_present & taken_unc[UNC_REG])) begin
        halt_cause = 4'd3;
      end else begin
        halt_cause = 4'd4;
      end
    end else if (counted) begin
      halt_cause = 4'd1;
    end else begin
      halt_cause = 4'd5;
    end
  end

  // Port A: a commit writes the trailing context; a leading WB writes the committed entry.
  assign deferred = lead & taken_committed & taken_has_rd;
  assign rf_wr_req = (commit & wb_has_rd) | deferred;
  assign rf_wr_addr = lead ? {wb_slot, taken_rd} : {wb_slot, wb_rd};
  assign rf_wr_code = lead ? taken_code : wb_code;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      committed <= 4'd0;
    end else if (lead) begin
      pending[pair] <= wb_valid & wb_final;
      committed[pair] <= 1'b0;
    end else if (active) begin
      pending[pair] <= 1'b0;
      committed[pair] <= commit;
    end
  end

  // Gate each pair's entry and old word
  // The old word is recorded at LA, so that the trailing copy can correct it in its EX.
  for (genvar p = 0; p < 4; p++) begin : entry_gate
    logic        entry_load;
    logic        old_word_load;
    logic        entry_clk;
    logic        old_word_clk;
    logic [38:0] entry_code;
    logic [4:0]  entry_rd;
    logic        entry_has_rd;
    logic [31:0] entry_pc;
    logic [31:0] entry_next;
    logic [9:0]  entry_addr;
    logic [4:0]  entry_kind;
    logic [2:0]  entry_marks;
    logic [2:0]  entry_unc;
    logic [38:0] entry_old_word;

    assign entry_load = lead & wb_valid & wb_final & (pair == 2'(p));
    assign old_word_load = la_old_write & (la_pair == 2'(p));

    qlsc_clock_gate gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    qlsc_clock_gate old_word_gate (
      .clk       (clk),
      .enable    (old_word_load),
      .test_mode (test_mode),
      .gated_clk (old_word_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_code <= wb_code;
      entry_rd <= wb_rd;
      entry_has_rd <= wb_has_rd;
      entry_pc <= wb_pc;
      entry_next <= wb_next_pc;
      entry_addr <= wb_addr;
      entry_kind <= wb_kind;
      entry_marks <= wb_marks;
      entry_unc <= wb_unc;
    end

    always_ff @(posedge old_word_clk) begin
      entry_old_word <= la_old_word;
    end

    assign code[p] = entry_code;
    assign rd[p] = entry_rd;
    assign has_rd[p] = entry_has_rd;
    assign pc[p] = entry_pc;
    assign entry_next_pc[p] = entry_next;
    assign addr[p] = entry_addr;
    assign kind[p] = entry_kind;
    assign marks[p] = entry_marks;
    assign unc[p] = entry_unc;
    assign old_word[p] = entry_old_word;
  end

  // consecutive counted mismatches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        failures[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pair_start[p]) begin
          failures[p] <= 2'd0;
        end else if (trail && pair == 2'(p)) begin
          if (commit | halt) begin
            failures[p] <= 2'd0;
          end else if (counted) begin
            failures[p] <= failures[p] + 2'd1;
          end
        end
      end
    end
  end

endmodule
