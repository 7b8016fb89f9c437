# RV32IM decode and execute

MASK = 0xFFFFFFFF
INT_MIN = 0x80000000

# instruction kinds
ALU = "alu"
MULTIPLY = "multiply"
DIVIDE = "divide"
LOAD = "load"
STORE = "store"
BRANCH = "branch"
JAL = "jal"
JALR = "jalr"
UPPER = "upper"
FENCE = "fence"
STOP = "stop"
ILLEGAL = "illegal"


class Decoded:
    __slots__ = ("word", "name", "kind", "rd", "rs1", "rs2", "imm")

    def __init__(self, word, name, kind, rd=0, rs1=0, rs2=0, imm=0):
        self.word = word
        self.name = name
        self.kind = kind
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm

    def __repr__(self):
        return (f"{self.name} rd=x{self.rd} rs1=x{self.rs1} rs2=x{self.rs2} "
                f"imm={self.imm:#x}")


def signed(value):
    return value - (1 << 32) if value & INT_MIN else value


def sign_extend(value, bits):
    sign = 1 << (bits - 1)
    return (value & (sign - 1)) - (value & sign)


OP_NAMES = {
    (0x00, 0): "add", (0x20, 0): "sub", (0x00, 1): "sll", (0x00, 2): "slt",
    (0x00, 3): "sltu", (0x00, 4): "xor", (0x00, 5): "srl", (0x20, 5): "sra",
    (0x00, 6): "or", (0x00, 7): "and",
    (0x01, 0): "mul", (0x01, 1): "mulh", (0x01, 2): "mulhsu", (0x01, 3): "mulhu",
    (0x01, 4): "div", (0x01, 5): "divu", (0x01, 6): "rem", (0x01, 7): "remu",
}
IMMEDIATE_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
IMMEDIATE_FORMS = set(IMMEDIATE_NAMES.values()) | {"slli", "srli", "srai"}
BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
MULTIPLY_NAMES = ("mul", "mulh", "mulhsu", "mulhu")
DIVIDE_NAMES = ("div", "divu", "rem", "remu")


def decode(word):
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 0x7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    immediate_i = sign_extend(word >> 20, 12)

    if opcode == 0x37:
        return Decoded(word, "lui", UPPER, rd=rd, imm=word & 0xFFFFF000)
    if opcode == 0x17:
        return Decoded(word, "auipc", UPPER, rd=rd, imm=word & 0xFFFFF000)
    if opcode == 0x6F:
        offset = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) \
            | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
        return Decoded(word, "jal", JAL, rd=rd, imm=sign_extend(offset, 21))
    if opcode == 0x67 and funct3 == 0:
        return Decoded(word, "jalr", JALR, rd=rd, rs1=rs1, imm=immediate_i)
    if opcode == 0x63 and funct3 in BRANCH_NAMES:
        offset = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) \
            | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
        return Decoded(word, BRANCH_NAMES[funct3], BRANCH, rs1=rs1, rs2=rs2,
                       imm=sign_extend(offset, 13))
    if opcode == 0x03 and funct3 in LOAD_NAMES:
        return Decoded(word, LOAD_NAMES[funct3], LOAD, rd=rd, rs1=rs1, imm=immediate_i)
    if opcode == 0x23 and funct3 in STORE_NAMES:
        offset = (funct7 << 5) | rd
        return Decoded(word, STORE_NAMES[funct3], STORE, rs1=rs1, rs2=rs2,
                       imm=sign_extend(offset, 12))
    if opcode == 0x13:
        if funct3 in IMMEDIATE_NAMES:
            return Decoded(word, IMMEDIATE_NAMES[funct3], ALU, rd=rd, rs1=rs1,
                           imm=immediate_i & MASK)
        if funct3 == 1 and funct7 == 0x00:
            return Decoded(word, "slli", ALU, rd=rd, rs1=rs1, imm=rs2)
        if funct3 == 5 and funct7 == 0x00:
            return Decoded(word, "srli", ALU, rd=rd, rs1=rs1, imm=rs2)
        if funct3 == 5 and funct7 == 0x20:
            return Decoded(word, "srai", ALU, rd=rd, rs1=rs1, imm=rs2)
    if opcode == 0x33 and (funct7, funct3) in OP_NAMES:
        name = OP_NAMES[(funct7, funct3)]
        if name in MULTIPLY_NAMES:
            kind = MULTIPLY
        elif name in DIVIDE_NAMES:
            kind = DIVIDE
        else:
            kind = ALU
        return Decoded(word, name, kind, rd=rd, rs1=rs1, rs2=rs2)
    if opcode == 0x0F and funct3 == 0:
        return Decoded(word, "fence", FENCE)
    if opcode == 0x73 and funct3 == 0 and rd == 0 and rs1 == 0:
        if word >> 20 == 0:
            return Decoded(word, "ecall", STOP)
        if word >> 20 == 1:
            return Decoded(word, "ebreak", STOP)
    return Decoded(word, "illegal", ILLEGAL)


def divide(name, a, b):
    if name in ("divu", "remu"):
        if b == 0:
            return MASK if name == "divu" else a
        return a // b if name == "divu" else a % b

    dividend = signed(a)
    divisor = signed(b)
    if divisor == 0:
        return MASK if name == "div" else a
    if dividend == -(1 << 31) and divisor == -1:
        return INT_MIN if name == "div" else 0
    quotient = abs(dividend) // abs(divisor)
    if (dividend < 0) != (divisor < 0):
        quotient = -quotient
    if name == "div":
        return quotient & MASK
    return (dividend - divisor * quotient) & MASK


def multiply(name, a, b):
    if name == "mul":
        return (a * b) & MASK
    if name == "mulh":
        return ((signed(a) * signed(b)) >> 32) & MASK
    if name == "mulhsu":
        return ((signed(a) * b) >> 32) & MASK
    return (a * b) >> 32


def operate(name, a, b):
    """ALU result for register and immediate forms; b is 32-bit unsigned."""
    if name in ("add", "addi"):
        return (a + b) & MASK
    if name == "sub":
        return (a - b) & MASK
    if name in ("sll", "slli"):
        return (a << (b & 31)) & MASK
    if name in ("slt", "slti"):
        return int(signed(a) < signed(b))
    if name in ("sltu", "sltiu"):
        return int(a < b)
    if name in ("xor", "xori"):
        return a ^ b
    if name in ("srl", "srli"):
        return a >> (b & 31)
    if name in ("sra", "srai"):
        return (signed(a) >> (b & 31)) & MASK
    if name in ("or", "ori"):
        return a | b
    if name in ("and", "andi"):
        return a & b
    if name in MULTIPLY_NAMES:
        return multiply(name, a, b)
    if name in DIVIDE_NAMES:
        return divide(name, a, b)
    raise ValueError(f"not an ALU operation: {name}")


def branch_taken(name, a, b):
    if name == "beq":
        return a == b
    if name == "bne":
        return a != b
    if name == "blt":
        return signed(a) < signed(b)
    if name == "bge":
        return signed(a) >= signed(b)
    if name == "bltu":
        return a < b
    return a >= b


def load_value(name, word, address):
    """Align and extend a loaded word; address gives the byte lane."""
    if name == "lw":
        return word
    if name in ("lh", "lhu"):
        half = (word >> (8 * (address & 2))) & 0xFFFF
        return sign_extend(half, 16) & MASK if name == "lh" else half
    byte = (word >> (8 * (address & 3))) & 0xFF
    return sign_extend(byte, 8) & MASK if name == "lb" else byte


def store_lanes(name, address, value):
    """Return (byte mask, data placed on its lanes) of a store."""
    if name == "sw":
        return 0xF, value
    if name == "sh":
        shift = 8 * (address & 2)
        return 0x3 << (address & 2), (value & 0xFFFF) << shift
    shift = 8 * (address & 3)
    return 0x1 << (address & 3), (value & 0xFF) << shift


def merge(old, byte_mask, data):
    bits = 0
    for lane in range(4):
        if byte_mask & (1 << lane):
            bits |= 0xFF << (8 * lane)
    return (old & ~bits & MASK) | (data & bits)
