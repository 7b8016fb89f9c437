// Quail-LSC testbench package

package quail_lsc_tb_pkg;

  // AHB map
  localparam logic [15:0] CODE0_BASE = 16'h0000;
  localparam logic [15:0] CODE1_BASE = 16'h0800;
  localparam logic [15:0] DATA_BASE  = 16'h1000;
  localparam logic [15:0] CSR_BASE   = 16'h2000;

  // Control and status registers
  localparam logic [15:0] REG_ID          = 16'h2000;
  localparam logic [15:0] REG_RUN_START   = 16'h2004;
  localparam logic [15:0] REG_RUN_STOP    = 16'h2008;
  localparam logic [15:0] REG_STATUS      = 16'h200C;
  localparam logic [15:0] REG_IRQ         = 16'h2010;
  localparam logic [15:0] REG_FAULT       = 16'h2014;
  localparam logic [15:0] REG_FAULT_PC    = 16'h2018;
  localparam logic [15:0] REG_CORE_STATUS = 16'h201C;
  localparam logic [15:0] REG_START_PC    = 16'h2020;
  localparam logic [15:0] REG_SNAPSHOT    = 16'h2040;
  localparam logic [15:0] REG_CNT_CYCLES  = 16'h2044;
  localparam logic [15:0] REG_CNT_COMMIT0 = 16'h2048;
  localparam logic [15:0] REG_CNT_COMMIT1 = 16'h204C;
  localparam logic [15:0] REG_CNT_REPLAY  = 16'h2050;
  localparam logic [15:0] REG_CNT_MISMATCH = 16'h2054;
  localparam logic [15:0] REG_CNT_ECC     = 16'h2058;
  localparam logic [15:0] REG_INJ_CMP     = 16'h2060;
  localparam logic [15:0] REG_INJ_MEM     = 16'h2064;
  localparam logic [15:0] REG_MBIST_CTRL  = 16'h2070;
  localparam logic [15:0] REG_MBIST_PASS  = 16'h2074;

  localparam logic [31:0] ID_VALUE = 32'h514C5343;

  // Fault causes
  localparam int CAUSE_MISMATCH = 1;
  localparam int CAUSE_CODE     = 2;
  localparam int CAUSE_REGISTER = 3;
  localparam int CAUSE_DATA     = 4;
  localparam int CAUSE_ILLEGAL  = 5;

  // Transfer outcome
  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_status_e;

  // Counter snapshot
  typedef struct {
    logic [31:0] cycles;
    logic [31:0] commit0;
    logic [31:0] commit1;
    logic [31:0] replay;
    logic [31:0] mismatch;
    logic [31:0] ecc;
  } counters_t;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // RV32 instruction formats
  function automatic logic [31:0] rv_r(input logic [6:0] funct7, input int rs2, input int rs1,
                                       input logic [2:0] funct3, input int rd, input logic [6:0] opcode);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] rv_i(input int imm, input int rs1, input logic [2:0] funct3,
                                       input int rd, input logic [6:0] opcode);
    logic [31:0] value;
    value = 32'(imm);
    return {value[11:0], 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] rv_s(input int imm, input int rs2, input int rs1, input logic [2:0] funct3);
    logic [31:0] value;
    value = 32'(imm);
    return {value[11:5], 5'(rs2), 5'(rs1), funct3, value[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] rv_b(input int offset, input int rs2, input int rs1, input logic [2:0] funct3);
    logic [31:0] value;
    value = 32'(offset);
    return {value[12], value[10:5], 5'(rs2), 5'(rs1), funct3, value[4:1], value[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] rv_u(input logic [31:0] upper, input int rd, input logic [6:0] opcode);
    return {upper[31:12], 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] rv_j(input int offset, input int rd);
    logic [31:0] value;
    value = 32'(offset);
    return {value[20], value[10:1], value[11], value[19:12], 5'(rd), 7'b1101111};
  endfunction

  // Integer register-immediate
  function automatic logic [31:0] addi(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b000, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] slti(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b010, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] sltiu(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b011, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] xori(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b100, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] ori(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b110, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] andi(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b111, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] slli(input int rd, input int rs1, input int shamt);
    return rv_r(7'b0000000, shamt, rs1, 3'b001, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] srli(input int rd, input int rs1, input int shamt);
    return rv_r(7'b0000000, shamt, rs1, 3'b101, rd, 7'b0010011);
  endfunction
  function automatic logic [31:0] srai(input int rd, input int rs1, input int shamt);
    return rv_r(7'b0100000, shamt, rs1, 3'b101, rd, 7'b0010011);
  endfunction

  // Integer register-register
  function automatic logic [31:0] add(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] sub(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0100000, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] sll(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b001, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] slt(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b010, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] sltu(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b011, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] xor_register(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b100, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] srl(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b101, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] sra(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0100000, rs2, rs1, 3'b101, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] or_register(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b110, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] and_register(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000000, rs2, rs1, 3'b111, rd, 7'b0110011);
  endfunction

  // Multiply and divide
  function automatic logic [31:0] mul(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] mulh(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b001, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] mulhsu(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b010, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] mulhu(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b011, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] div(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b100, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] divu(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b101, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] rem(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b110, rd, 7'b0110011);
  endfunction
  function automatic logic [31:0] remu(input int rd, input int rs1, input int rs2);
    return rv_r(7'b0000001, rs2, rs1, 3'b111, rd, 7'b0110011);
  endfunction

  // Loads and stores
  function automatic logic [31:0] lb(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b000, rd, 7'b0000011);
  endfunction
  function automatic logic [31:0] lh(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b001, rd, 7'b0000011);
  endfunction
  function automatic logic [31:0] lw(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b010, rd, 7'b0000011);
  endfunction
  function automatic logic [31:0] lbu(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b100, rd, 7'b0000011);
  endfunction
  function automatic logic [31:0] lhu(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b101, rd, 7'b0000011);
  endfunction
  function automatic logic [31:0] sb(input int rs2, input int rs1, input int imm);
    return rv_s(imm, rs2, rs1, 3'b000);
  endfunction
  function automatic logic [31:0] sh(input int rs2, input int rs1, input int imm);
    return rv_s(imm, rs2, rs1, 3'b001);
  endfunction
  function automatic logic [31:0] sw(input int rs2, input int rs1, input int imm);
    return rv_s(imm, rs2, rs1, 3'b010);
  endfunction

  // Branches and jumps
  function automatic logic [31:0] beq(input int rs1, input int rs2, input int offset);
    return rv_b(offset, rs2, rs1, 3'b000);
  endfunction
  function automatic logic [31:0] bne(input int rs1, input int rs2, input int offset);
    return rv_b(offset, rs2, rs1, 3'b001);
  endfunction
  function automatic logic [31:0] blt(input int rs1, input int rs2, input int offset);
    return rv_b(offset, rs2, rs1, 3'b100);
  endfunction
  function automatic logic [31:0] bge(input int rs1, input int rs2, input int offset);
    return rv_b(offset, rs2, rs1, 3'b101);
  endfunction
  function automatic logic [31:0] bltu(input int rs1, input int rs2, input int offset);
    return rv_b(offset, rs2, rs1, 3'b110);
  endfunction
  function automatic logic [31:0] bgeu(input int rs1, input int rs2, input int offset);
    return rv_b(offset, rs2, rs1, 3'b111);
  endfunction
  function automatic logic [31:0] jal(input int rd, input int offset);
    return rv_j(offset, rd);
  endfunction
  function automatic logic [31:0] jalr(input int rd, input int rs1, input int imm);
    return rv_i(imm, rs1, 3'b000, rd, 7'b1100111);
  endfunction
  function automatic logic [31:0] lui(input int rd, input logic [31:0] upper);
    return rv_u(upper, rd, 7'b0110111);
  endfunction
  function automatic logic [31:0] auipc(input int rd, input logic [31:0] upper);
    return rv_u(upper, rd, 7'b0010111);
  endfunction

  // System
  localparam logic [31:0] ECALL  = 32'h00000073;
  localparam logic [31:0] EBREAK = 32'h00100073;
  localparam logic [31:0] FENCE  = 32'h0ff0000f;
  localparam logic [31:0] NOP    = 32'h00000013;

  // Upper part of a constant for lui, rounded for a sign-extended addi
  function automatic logic [31:0] upper_of(input logic [31:0] value);
    return value + 32'h800;
  endfunction

  // Sign-extended low twelve bits of a constant
  function automatic int lower_of(input logic [31:0] value);
    return int'($signed(value[11:0]));
  endfunction

endpackage
