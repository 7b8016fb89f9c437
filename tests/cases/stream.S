# Sustained stream of single-pass instructions

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 120

# Each turn of the loop is 21 instructions, so 120 turns keep every slot busy
# for about 20,000 core cycles. Byte and halfword stores go to a ring of 32
# double words in the upper half of the pair's own region. The loop holds no
# multiply or divide, because both run in several passes.
.macro stream_pair pipeline, pair
    begin_pair \pipeline, \pair
    li s1, ITERATIONS
    li s2, (0x01234567 * (4 * \pipeline + \pair + 1)) & 0xffffffff
    li s3, 0x9e3779b9
    li s5, 0
    li s6, 0
1:  xor s2, s2, s3
    slli t0, s2, 7
    srli t1, s2, 9
    or t2, t0, t1
    add s2, t2, s1
    add s4, s0, s6
    sb s2, 0x100(s4)
    sh t2, 0x102(s4)
    sw t0, 0x104(s4)
    lw t3, 0x100(s4)
    lhu t4, 0x106(s4)
    lb t5, 0x101(s4)
    add s5, s5, t3
    xor s5, s5, t4
    sub s5, s5, t5
    sltu t6, s2, s1
    add s5, s5, t6
    addi s6, s6, 8
    andi s6, s6, 0xf8
    addi s1, s1, -1
    bnez s1, 1b
    put s5
    put s2
    ecall
.endm

    stream_pair 0, 0
    stream_pair 0, 1
    stream_pair 0, 2
    stream_pair 0, 3
    stream_pair 1, 0
    stream_pair 1, 1
    stream_pair 1, 2
    stream_pair 1, 3
