# Sustained stream with a divide in every other instruction

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 24

# One iteration of the loop issues 18 instructions, eight of them divides or
# remainders of two passes, in 26 turns of the slot. The loop has no load or
# store, so nothing replays, and 24 iterations keep every slot busy for about
# 5,000 core cycles.
.macro divide_pair pipeline, pair
    begin_pair \pipeline, \pair
    li s1, ITERATIONS
    li s2, (0x01234567 * (4 * \pipeline + \pair + 1)) & 0xffffffff
    li s3, 0x9e3779b9
    li s4, 0x12345 + 0x111 * (4 * \pipeline + \pair)
    li s5, 0
1:  divu t0, s2, s4
    add s2, s2, s3
    rem t1, s2, s4
    xor s5, s5, t0
    div t2, s3, s2
    add s5, s5, t1
    remu t3, s2, s1
    sub s5, s5, t2
    divu t4, s5, s1
    xor s2, s2, t3
    rem t5, s5, s3
    add s5, s5, t4
    div t6, s2, s1
    add s5, s5, t5
    remu t0, s3, s2
    add s5, s5, t6
    addi s1, s1, -1
    bnez s1, 1b
    put s5
    put s2
    ecall
.endm

    divide_pair 0, 0
    divide_pair 0, 1
    divide_pair 0, 2
    divide_pair 0, 3
    divide_pair 1, 0
    divide_pair 1, 1
    divide_pair 1, 2
    divide_pair 1, 3
