// Execute-stage ALU and branch unit

module qlsc_alu (
  input  logic [31:0] pc,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  input  logic [31:0] rs1,
  input  logic [31:0] imm,
  input  logic [2:0]  alu_funct,
  input  logic        alu_alt,
  input  logic        link,
  input  logic        branch,
  input  logic [2:0]  branch_funct,
  input  logic        jal,
  input  logic        jalr,
  input  logic        hold_pc,
  input  logic [31:0] expect_pc,
  output logic [31:0] result,
  output logic [11:0] address,
  output logic [31:0] next_pc,
  output logic        next_pc_equal
);

  logic        subtract;
  logic [31:0] sum;
  logic        carry;
  logic        less_unsigned;
  logic        less_signed;
  logic        equal;
  logic        taken;
  logic [31:0] shift_left;
  logic [31:0] shift_right;
  logic [31:0] target_base;
  logic [31:0] target;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        target_carry;
  logic        increment_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] pc_plus4;
  logic [31:0] logic_result;
  logic        target_high_equal;

  // add, subtract and compare share one adder
  assign subtract = alu_alt | (alu_funct == 3'b010) | (alu_funct == 3'b011);

  qlsc_adder #(
    .WIDTH (32)
  ) main_adder (
    .a         (op_a),
    .b         (op_b ^ {32{subtract}}),
    .carry_in  (subtract),
    .sum       (sum),
    .carry_out (carry)
  );

  assign less_unsigned = ~carry;
  assign less_signed = (op_a[31] ^ op_b[31]) ? op_a[31] : sum[31];
  assign equal = op_a == op_b;
  assign address = sum[11:0];

  // shifts
  assign shift_left = op_a << op_b[4:0];
  assign shift_right = 32'($signed({alu_alt & op_a[31], op_a}) >>> op_b[4:0]);

  // select the result
  always_comb begin
    case (alu_funct)
      3'b001:  logic_result = shift_left;
      3'b010:  logic_result = {31'd0, less_signed};
      3'b011:  logic_result = {31'd0, less_unsigned};
      3'b100:  logic_result = op_a ^ op_b;
      3'b101:  logic_result = shift_right;
      3'b110:  logic_result = op_a | op_b;
      3'b111:  logic_result = op_a & op_b;
      default: logic_result = sum;
    endcase
  end

  qlsc_adder #(
    .WIDTH (30)
  ) increment_adder (
    .a         (pc[31:2]),
    .b         (30'd0),
    .carry_in  (1'b1),
    .sum       (pc_plus4[31:2]),
    .carry_out (increment_carry)
  );

  assign pc_plus4[1:0] = pc[1:0];
  assign result = link ? pc_plus4 : logic_result;

  // branch condition
  always_comb begin
    case (branch_funct)
      3'b000:  taken = equal;
      3'b001:  taken = ~equal;
      3'b100:  taken = less_signed;
      3'b101:  taken = ~less_signed;
      3'b110:  taken = less_unsigned;
      default: taken = ~less_unsigned;
    endcase
  end

  // next fetch address of this slot
  assign target_base = jalr ? rs1 : pc;

  qlsc_adder #(
    .WIDTH (32)
  ) target_adder (
    .a         (target_base),
    .b         (imm),
    .carry_in  (1'b0),
    .sum       (target),
    .carry_out (target_carry)
  );

  always_comb begin
    if (hold_pc) begin
      next_pc = pc;
    end else if (jal | (branch & taken)) begin
      next_pc = target;
    end else if (jalr) begin
      next_pc = {target[31:1], 1'b0};
    end else begin
      next_pc = pc_plus4;
    end
  end

  // Compare each candidate with the expected next PC before the branch outcome selects one, so
  // that the outcome drives a single select rather than a 32-bit compare.
  assign target_high_equal = target[31:1] == expect_pc[31:1];

  always_comb begin
    if (hold_pc) begin
      next_pc_equal = pc == expect_pc;
    end else if (jal | (branch & taken)) begin
      next_pc_equal = target_high_equal & (target[0] == expect_pc[0]);
    end else if (jalr) begin
      next_pc_equal = target_high_equal & ~expect_pc[0];
    end else begin
      next_pc_equal = pc_plus4 == expect_pc;
    end
  end

endmodule
