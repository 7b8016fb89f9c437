# Load on every turn of every slot

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 7

# Each turn of the loop is 105 loads and 2 loop instructions, so seven turns
# take about 6,000 core cycles. The loads walk the pair's own region of
# pseudo-random data with a stride of 17 words, so addresses and data toggle.
.macro load_pair pipeline, pair
    begin_pair \pipeline, \pair
    li s1, ITERATIONS
    .set load_offset, 0
1:
    .rept 7
    .irp register, t0, t1, t2, t3, t4, t5, t6, a0, a1, a2, a3, a4, a5, a6, a7
    lw \register, load_offset(s0)
    .set load_offset, (load_offset + 68) & 0x1fc
    .endr
    .endr
    addi s1, s1, -1
    bnez s1, 1b
    xor t0, t0, a7
    put t0
    ecall
.endm

    load_pair 0, 0
    load_pair 0, 1
    load_pair 0, 2
    load_pair 0, 3
    load_pair 1, 0
    load_pair 1, 1
    load_pair 1, 2
    load_pair 1, 3

# pseudo-random data in every word
    .data
    .set value, 0x6d2b79f5
    .rept 1024
    .set value, (value * 1664525 + 1013904223) & 0xffffffff
    .word value
    .endr
