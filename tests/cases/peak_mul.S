# Multiply and load on every slot

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 6

# Each turn of the loop is 25 loads and 25 four-pass multiplies of two loaded
# words, 125 issue turns, so six turns take about 6,000 core cycles.
.macro multiply_pair pipeline, pair
    begin_pair \pipeline, \pair
    li s1, ITERATIONS
    .set load_offset, 0
1:
    .rept 5
    lw t0, load_offset(s0)
    mul a0, t0, t1
    lw t1, load_offset + 4(s0)
    mulh a1, t1, t0
    lw t0, load_offset + 8(s0)
    mulhsu a2, t0, t1
    lw t1, load_offset + 12(s0)
    mulhu a3, t1, t0
    lw t0, load_offset + 16(s0)
    mul a4, t0, t1
    .set load_offset, (load_offset + 92) & 0x1fc
    .endr
    addi s1, s1, -1
    bnez s1, 1b
    put a0
    put a1
    put a2
    put a3
    put a4
    ecall
.endm

    multiply_pair 0, 0
    multiply_pair 0, 1
    multiply_pair 0, 2
    multiply_pair 0, 3
    multiply_pair 1, 0
    multiply_pair 1, 1
    multiply_pair 1, 2
    multiply_pair 1, 3

# pseudo-random data in every word
    .data
    .set value, 0x2545f491
    .rept 1024
    .set value, (value * 1664525 + 1013904223) & 0xffffffff
    .word value
    .endr
