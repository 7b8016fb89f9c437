# Every RV32IM instruction

    .include "common.inc"
    .set pairs_to_start, 0xff

# record a branch: add bit to the signature register when not taken
.macro check_branch op, first, second, signature, bit
    \op \first, \second, 1f
    addi \signature, \signature, \bit
1:
.endm

# one operation on every operand pair of the divide list
.macro divide_cases op
    \op t0, a0, a2
    put t0
    \op t0, a1, a2
    put t0
    \op t0, a0, a3
    put t0
    \op t0, a1, a3
    put t0
    \op t0, a0, a4
    put t0
    \op t0, a1, a4
    put t0
    \op t0, a4, a4
    put t0
    \op t0, a5, a6
    put t0
    \op t0, a5, s1
    put t0
    \op t0, a5, a5
    put t0
    \op t0, a7, a6
    put t0
    \op t0, a2, a0
    put t0
    \op t0, s5, s4
    put t0
    \op t0, s6, s4
    put t0
    \op t0, a7, s2
    put t0
    \op t0, a5, s2
    put t0
.endm

# set the operands of the divide list
.macro divide_operands
    li a0, 7
    li a1, -7
    li a2, 2
    li a3, -2
    li a4, 0
    li a5, 0x80000000
    li a6, -1
    li a7, 0x7fffffff
    li s1, 1
    li s2, 3
    li s4, 1000
    li s5, 123456789
    li s6, -123456789
.endm

# pipeline 0, pair 0: integer register and immediate operations
    begin_pair 0, 0
    li a0, 0x12345678
    li a1, 0x9abcdef0
    li a2, -1
    li a3, 0x80000000
    li a4, 0x7fffffff
    li a5, 5
    li a6, -5
    add t0, a0, a1
    put t0
    add t0, a3, a3
    put t0
    add t0, a4, a5
    put t0
    sub t0, a0, a1
    put t0
    sub t0, zero, a3
    put t0
    sub t0, a5, a6
    put t0
    and t0, a0, a1
    put t0
    or t0, a0, a1
    put t0
    xor t0, a0, a1
    put t0
    slt t0, a6, a5
    put t0
    slt t0, a5, a6
    put t0
    slt t0, a3, a4
    put t0
    slt t0, a5, a5
    put t0
    sltu t0, a6, a5
    put t0
    sltu t0, a5, a6
    put t0
    sltu t0, zero, a5
    put t0
    addi t0, a0, -1
    put t0
    addi t0, a2, 1
    put t0
    addi t0, zero, -2048
    put t0
    addi t0, zero, 2047
    put t0
    slti t0, a6, -4
    put t0
    slti t0, a5, -4
    put t0
    sltiu t0, a5, -1
    put t0
    sltiu t0, a2, -1
    put t0
    sltiu t0, zero, 1
    put t0
    xori t0, a0, -1
    put t0
    ori t0, a0, 0x7ff
    put t0
    ori t0, a0, -2048
    put t0
    andi t0, a1, 0x0f0
    put t0
    andi t0, a1, -16
    put t0
    slli t0, a0, 31
    put t0
    slli t0, a0, 4
    put t0
    srli t0, a1, 1
    put t0
    srli t0, a1, 31
    put t0
    srai t0, a1, 1
    put t0
    srai t0, a3, 31
    put t0
    srai t0, a4, 31
    put t0
    sll t0, a0, a5
    put t0
    srl t0, a1, a5
    put t0
    sra t0, a1, a5
    put t0
    li t1, 0xffffffe3
    sll t0, a0, t1
    put t0
    srl t0, a1, t1
    put t0
    sra t0, a1, t1
    put t0
    sra t0, a1, zero
    put t0
    ecall

# pipeline 0, pair 1: loads and stores of every size
    begin_pair 0, 1
    li s1, 0x300
    li a0, 0x80ff7f01
    li a1, 0x12345678
    sw a0, 0(s1)
    lb t0, 0(s1)
    put t0
    lb t0, 1(s1)
    put t0
    lb t0, 2(s1)
    put t0
    lb t0, 3(s1)
    put t0
    lbu t0, 2(s1)
    put t0
    lbu t0, 3(s1)
    put t0
    lh t0, 0(s1)
    put t0
    lh t0, 2(s1)
    put t0
    lhu t0, 2(s1)
    put t0
    lw t0, 0(s1)
    put t0
    sb a1, 1(s1)
    lw t0, 0(s1)
    put t0
    sh a1, 2(s1)
    lw t0, 0(s1)
    put t0
    # sub-word stores into words never written since reset
    sb a0, 5(s1)
    lw t0, 4(s1)
    put t0
    sh a0, 10(s1)
    lw t0, 8(s1)
    put t0
    # every lane of one word
    sb a1, 12(s1)
    sb a0, 13(s1)
    sb a1, 14(s1)
    sb a0, 15(s1)
    lw t0, 12(s1)
    put t0
    sh a1, 16(s1)
    sh a0, 18(s1)
    lw t0, 16(s1)
    put t0
    # negative offsets
    addi s2, s1, 16
    lw t0, -16(s2)
    put t0
    sw a1, -4(s2)
    lw t0, 12(s1)
    put t0
    # low address bits of halfword and word accesses are ignored
    lw t0, 1(s1)
    put t0
    lw t0, 3(s1)
    put t0
    lh t0, 3(s1)
    put t0
    lhu t0, 1(s1)
    put t0
    sw a0, 22(s1)
    lw t0, 20(s1)
    put t0
    sh a1, 25(s1)
    lw t0, 24(s1)
    put t0
    # address bits 31:12 are ignored
    li s3, 0xfffff300
    lw t0, 0(s3)
    put t0
    li s3, 0x12345300
    sb zero, 0(s3)
    lw t0, 0(s1)
    put t0
    # a loaded value used at once
    lw t1, 0(s1)
    addi t0, t1, 1
    put t0
    lb t1, 3(s1)
    add t0, t1, t1
    put t0
    # a stored value loaded at once
    sw a1, 28(s1)
    lw t0, 28(s1)
    put t0
    sb a0, 29(s1)
    lbu t0, 29(s1)
    put t0
    ecall

# pipeline 0, pair 2: branches, jumps, upper immediates, fence
    begin_pair 0, 2
    li a0, 5
    li a1, -5
    li a2, 5
    li a3, 0x80000000
    li a4, 0x7fffffff
    li s1, 0
    li s2, 0
    check_branch beq, a0, a2, s1, 1
    check_branch beq, a0, a1, s1, 2
    check_branch bne, a0, a1, s1, 4
    check_branch bne, a0, a2, s1, 8
    check_branch blt, a1, a0, s1, 16
    check_branch blt, a0, a1, s1, 32
    check_branch blt, a3, a4, s1, 64
    check_branch blt, a0, a0, s1, 128
    check_branch bge, a0, a1, s1, 256
    check_branch bge, a1, a0, s1, 512
    check_branch bge, a0, a0, s1, 1024
    check_branch bge, a4, a3, s2, 1
    check_branch bltu, a0, a1, s2, 2
    check_branch bltu, a1, a0, s2, 4
    check_branch bltu, a0, a0, s2, 8
    check_branch bltu, zero, a0, s2, 16
    check_branch bgeu, a1, a0, s2, 32
    check_branch bgeu, a0, a1, s2, 64
    check_branch bgeu, a0, a0, s2, 128
    check_branch bgeu, zero, a0, s2, 256
    check_branch bgeu, a3, a4, s2, 512
    put s1
    put s2
    # backward branch, taken three times
    li t0, 3
    li t1, 0
1:  addi t1, t1, 7
    addi t0, t0, -1
    bnez t0, 1b
    put t1
    # jal forward and backward, link values
    jal ra, 2f
3:  put ra
    j 4f
2:  put ra
    jal t2, 3b
4:  put t2
    # jalr with an odd target and with rd equal to rs1
    auipc t1, 0
    jalr ra, t1, 13
    li t0, 0x3bd
    put ra
    auipc t1, 0
    addi t1, t1, 16
    jalr t1, t1, 0
    li t0, 0x3bd
    put t1
    put t0
    # upper immediates
    lui t0, 0xfffff
    put t0
    lui t0, 0x80000
    put t0
    lui t0, 0x12345
    put t0
    auipc t0, 0
    put t0
    auipc t0, 0xfffff
    put t0
    auipc t0, 0x7ffff
    put t0
    # fence changes nothing
    li t0, 0x600d
    fence
    fence rw, rw
    put t0
    ecall

# pipeline 0, pair 3: multiplies
    begin_pair 0, 3
    li a0, -1
    li a1, 0x80000000
    li a2, 0x7fffffff
    li a3, 0x9abcdef0
    li a4, 0x12345678
    li a5, 0xffff0000
    li a6, 0x0000ffff
    li s1, 1
.irp op, mul, mulh, mulhsu, mulhu
    \op t0, a0, a0
    put t0
    \op t0, a1, a1
    put t0
    \op t0, a1, a0
    put t0
    \op t0, a0, a1
    put t0
    \op t0, a2, a2
    put t0
    \op t0, a1, a2
    put t0
    \op t0, a3, a4
    put t0
    \op t0, a4, a3
    put t0
    \op t0, a5, a6
    put t0
    \op t0, a6, a6
    put t0
    \op t0, a0, s1
    put t0
    \op t0, zero, a0
    put t0
.endr
    # a multiply result used at once
    mul t1, a4, a4
    addi t0, t1, 1
    put t0
    ecall

# pipeline 1, pair 0: divides
    begin_pair 1, 0
    divide_operands
    divide_cases div
    divide_cases divu
    ecall

# pipeline 1, pair 1: remainders
    begin_pair 1, 1
    divide_operands
    divide_cases rem
    divide_cases remu
    ecall

# pipeline 1, pair 2: register zero, dependent chains
    begin_pair 1, 2
    li s1, 0xd00
    addi zero, zero, 5
    lui zero, 0x12345
    jal zero, 1f
1:  put zero
    li t0, 0x55aa
    sw t0, 0(s1)
    lw zero, 0(s1)
    add t1, zero, zero
    put t1
    # each result feeds the next instruction of the same slot
    li t0, 1
    add t0, t0, t0
    add t0, t0, t0
    slli t0, t0, 3
    xori t0, t0, 0x123
    sub t0, zero, t0
    put t0
    lw t1, 0(s1)
    lw t2, 0(s1)
    add t0, t1, t2
    put t0
    li t1, 12345
    li t2, 678
    mul t0, t1, t2
    addi t0, t0, -3
    divu t0, t0, t2
    remu t1, t0, t2
    put t0
    put t1
    div t0, t1, t2
    put t0
    # the same register as both sources and destination
    li t0, 0x7777
    mul t0, t0, t0
    put t0
    li t0, -100
    div t0, t0, t0
    put t0
    # branches on loaded values
    li t0, 0
    lw t1, 0(s1)
    beq t1, zero, 2f
    addi t0, t0, 1
2:  lw t1, 4(s1)
    bne t1, zero, 3f
    addi t0, t0, 2
3:  put t0
    ecall

# pipeline 1, pair 3: divides of pseudo-random operands, ended by ebreak
    begin_pair 1, 3
    li s1, 0x2545f491
    li s2, 0x9e3779b9
    li s3, 32
1:  slli t0, s1, 13
    xor s1, s1, t0
    srli t0, s1, 17
    xor s1, s1, t0
    slli t0, s1, 5
    xor s1, s1, t0
    add s2, s2, s1
    sra t1, s2, s1
    div t0, s1, t1
    sw t0, 0(s0)
    divu t0, s1, t1
    sw t0, 4(s0)
    rem t0, s1, t1
    sw t0, 8(s0)
    remu t0, s1, t1
    sw t0, 12(s0)
    addi s0, s0, 16
    addi s3, s3, -1
    bnez s3, 1b
    ebreak
