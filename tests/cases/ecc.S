# Steady reads of code, registers and data

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 32

# Every pair writes a ring of eight words in its own region and reads each
# word back in the next turn of the loop, so a check-bit flip injected into
# a store is read about 8 core cycles later. Every register that the loop
# writes is read as a first operand before its next write (the branches on
# "below zero" are never taken and only read), so an injected register flip,
# which goes into the rs1 set only, is always read. Each turn is twelve
# instructions, about 3,100 core cycles in all.
.macro ecc_pair pipeline, pair
    begin_pair \pipeline, \pair
    li s1, ITERATIONS
    li s2, 0
    li s3, 0
1:  add t0, s0, s3
    lw t1, 0x100(t0)
    add s2, s2, t1
    bltu t1, zero, 2f
    xor t2, s2, s1
    addi s3, s3, 4
    andi s3, s3, 0x1c
    add t0, s0, s3
    sw t2, 0x100(t0)
    bltu t2, zero, 2f
    addi s1, s1, -1
    bnez s1, 1b
2:  bltu s3, zero, 2b
    put s2
    ecall
.endm

    ecc_pair 0, 0
    ecc_pair 0, 1
    ecc_pair 0, 2
    ecc_pair 0, 3
    ecc_pair 1, 0
    ecc_pair 1, 1
    ecc_pair 1, 2
    ecc_pair 1, 3
