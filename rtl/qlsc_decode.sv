// RV32IM instruction decoder

module qlsc_decode (
  input  logic [31:0] instr,
  input  logic        bubble,
  output logic        illegal,
  output logic        ecall,
  output logic [4:0]  rd,
  output logic [4:0]  rs1,
  output logic [4:0]  rs2,
  output logic        has_rd,
  output logic        use_rs1,
  output logic        use_rs2,
  output logic [31:0] imm,
  output logic        a_pc,
  output logic        a_zero,
  output logic        b_imm,
  output logic [2:0]  alu_funct,
  output logic        alu_alt,
  output logic        link,
  output logic        branch,
  output logic        jal,
  output logic        jalr,
  output logic        load,
  output logic        store,
  output logic [2:0]  funct3,
  output logic        mul,
  output logic        div
);

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  logic [6:0]  opcode;
  logic [6:0]  funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic        is_lui;
  logic        is_auipc;
  logic        is_jal;
  logic        is_jalr;
  logic        is_branch;
  logic        is_load;
  logic        is_store;
  logic        is_op_imm;
  logic        is_op;
  logic        is_fence;
  logic        is_system;
  logic        shift_imm;
  logic        funct7_zero;
  logic        funct7_alt;
  logic        funct7_muldiv;
  logic        op_valid;
  logic        op_imm_valid;
  logic        known;
  logic        writes;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign rd = instr[11:7];
  assign rs1 = instr[19:15];
  assign rs2 = instr[24:20];

  // immediate formats
  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'h000};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  // opcode classes
  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jal = opcode == OPCODE_JAL;
  assign is_jalr = (opcode == OPCODE_JALR) & (funct3 == 3'b000);
  assign is_branch = (opcode == OPCODE_BRANCH) & (funct3 != 3'b010) & (funct3 != 3'b011);
  assign is_load = (opcode == OPCODE_LOAD) & (funct3 != 3'b011) & (funct3 != 3'b110) & (funct3 != 3'b111);
  assign is_store = (opcode == OPCODE_STORE) & (funct3[2] == 1'b0) & (funct3 != 3'b011);
  assign is_fence = (opcode == OPCODE_MISC_MEM) & (funct3 == 3'b000);
  assign is_system = (opcode == OPCODE_SYSTEM) & ((instr[31:7] == 25'h0000000) | (instr[31:7] == 25'h0002000));

  // funct7 checks of register and shift forms
  assign funct7_zero = funct7 == 7'b0000000;
  assign funct7_alt = funct7 == 7'b0100000;
  assign funct7_muldiv = funct7 == 7'b0000001;
  assign shift_imm = (funct3 == 3'b001) | (funct3 == 3'b101);
  assign op_imm_valid = ~shift_imm | funct7_zero | (funct7_alt & (funct3 == 3'b101));
  assign op_valid = funct7_zero | funct7_muldiv | (funct7_alt & ((funct3 == 3'b000) | (funct3 == 3'b101)));
  assign is_op_imm = (opcode == OPCODE_OP_IMM) & op_imm_valid;
  assign is_op = (opcode == OPCODE_OP) & op_valid;

  assign known = is_lui | is_auipc | is_jal | is_jalr | is_branch | is_load | is_store | is_op_imm | is_op | is_fence | is_system;
  assign writes = is_lui | is_auipc | is_jal | is_jalr | is_load | is_op_imm | is_op;

  // A lost or uncorrectable fetch decodes as a bubble that only carries its mark.
  assign illegal = ~bubble & ~known;
  assign ecall = ~bubble & is_system;
  assign has_rd = ~bubble & writes & (rd != 5'd0);
  assign use_rs1 = ~bubble & (is_jalr | is_branch | is_load | is_store | is_op_imm | is_op);
  assign use_rs2 = ~bubble & (is_branch | is_store | is_op);
  assign branch = ~bubble & is_branch;
  assign jal = ~bubble & is_jal;
  assign jalr = ~bubble & is_jalr;
  assign link = is_jal | is_jalr;
  assign load = ~bubble & is_load;
  assign store = ~bubble & is_store;
  assign mul = ~bubble & is_op & funct7_muldiv & ~funct3[2];
  assign div = ~bubble & is_op & funct7_muldiv & funct3[2];

  // operand selects
  assign a_pc = is_auipc;
  assign a_zero = is_lui;
  assign b_imm = ~is_op & ~is_branch;

  // ALU function: branches subtract, address and upper forms add
  always_comb begin
    if (is_op | is_op_imm) begin
      alu_funct = funct3;
      alu_alt = (is_op & funct7_alt) | (is_op_imm & funct7_alt & (funct3 == 3'b101));
    end else begin
      alu_funct = 3'b000;
      alu_alt = is_branch;
    end
  end

  // immediate by format
  always_comb begin
    if (is_store) begin
      imm = imm_s;
    end else if (is_branch) begin
      imm = imm_b;
    end else if (is_lui | is_auipc) begin
      imm = imm_u;
    end else if (is_jal) begin
      imm = imm_j;
    end else begin
      imm = imm_i;
    end
  end

endmodule
