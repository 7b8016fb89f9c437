# Store loop for compare flips

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 48

# The first instruction of every pair is a word store of zero to the last
# word of its region, so a compare flip armed before RUN_START lands on a
# store: a flipped data bit written by mistake would show as a non-zero word
# there. Most instructions of the loop are stores of all sizes, so a flip
# armed while the loop runs most often lands on a store too. Each turn is
# eight instructions, about 3,100 core cycles in all.
.macro replay_pair pipeline, pair
    .set region, 0x800 * \pipeline + 0x200 * \pair
    .section .text\pipeline, "ax"
    .org 0x200 * \pair
    sw zero, ((region + 0x1fc + 0x800) & 0xfff) - 0x800(zero)
    .set result_offset, 0
    li s0, region
    li s1, ITERATIONS
    li s2, 0x100 * (4 * \pipeline + \pair + 1)
1:  add s2, s2, s1
    sw s2, 0x100(s0)
    sb s2, 0x104(s0)
    sh s2, 0x106(s0)
    sw s1, 0x108(s0)
    sb s1, 0x10d(s0)
    addi s1, s1, -1
    bnez s1, 1b
    put s2
    ecall
.endm

    replay_pair 0, 0
    replay_pair 0, 1
    replay_pair 0, 2
    replay_pair 0, 3
    replay_pair 1, 0
    replay_pair 1, 1
    replay_pair 1, 2
    replay_pair 1, 3
