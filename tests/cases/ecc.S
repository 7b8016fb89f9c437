# Steady reads of code, registers and data

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 9

# Every pair keeps a ring of eight words in its own region, and each step
# loads the word that the step before stored, so a check-bit flip injected
# into a store is read one step later.
#
# An injected register flip goes into the rs1 set only, and the leading copy
# takes the result of its previous instruction from the slip buffer instead
# of the register file. Every register that a pair writes is therefore read
# as a first operand at least two instructions later and before its next
# write. The branches on "below zero" are never taken and serve only as such
# reads. Each turn of the loop is 42 instructions, about 3,100 core cycles
# in all.
.macro ring_step offset
    lw t1, 0x100 + \offset(s0)
    xor t2, s2, s1
    add s2, t1, s2
    sw t2, 0x100 + ((\offset + 4) & 0x1c)(s0)
    bltu t2, zero, 2f
.endm

.macro ecc_pair pipeline, pair
    .section .text\pipeline, "ax"
    .org 0x200 * \pair
    .set result_offset, 0
    lui s0, \pipeline
    li s1, ITERATIONS
    addi s0, s0, 0x200 * \pair - 0x800 * \pipeline
    li s2, 0
1:  addi s1, s1, -1
    .irp offset, 0, 4, 8, 12, 16, 20, 24, 28
    ring_step \offset
    .endr
    bnez s1, 1b
    bltu s2, zero, 2f
    put s2
2:  ecall
.endm

    ecc_pair 0, 0
    ecc_pair 0, 1
    ecc_pair 0, 2
    ecc_pair 0, 3
    ecc_pair 1, 0
    ecc_pair 1, 1
    ecc_pair 1, 2
    ecc_pair 1, 3
