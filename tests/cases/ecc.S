# Steady reads of code, registers and data

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 48

# Every pair writes a ring of eight words in its own region and reads each
# word back one turn of the loop later, so a check-bit flip injected into a
# data, code or register write is read and corrected within about 60 core
# cycles. Each turn is eight instructions, about 3,000 core cycles in all.
.macro ecc_pair pipeline, pair
    begin_pair \pipeline, \pair
    li s1, ITERATIONS
    li s2, 0
    li s3, 0
1:  add t0, s0, s3
    lw t1, 0x100(t0)
    add s2, s2, t1
    xor t2, s2, s1
    sw t2, 0x104(t0)
    addi s3, s3, 4
    andi s3, s3, 0x1c
    addi s1, s1, -1
    bnez s1, 1b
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
