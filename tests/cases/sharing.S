# Both pipelines on one data bank

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 40

# Every pair of both pipelines works in bank 0, and every word that two pairs
# share is shared only by byte lanes, so the final memory does not depend on
# timing. Pair i = 4*pipeline+k owns:
#   byte lane 2*(k%2)+pipeline of word 0x000 + 4*(k/2)
#   halfword lane pipeline of word 0x008 + 4*k
#   its counter word 0x040 + 4*i and result word 0x060 + 4*i
#   an eight-word table at 0x100 + 0x20*i, loaded from the initial data
# A pair loads whole shared words while others store into their other lanes,
# and checks only its own lane.
.macro sharing_pair pipeline, pair
    .section .text\pipeline, "ax"
    .org 0x200 * \pair
    .set number, 4 * \pipeline + \pair
    li s1, ITERATIONS
    li s2, 4 * (\pair / 2) + 2 * (\pair % 2) + \pipeline
    li s3, 0x008 + 4 * \pair + 2 * \pipeline
    li s4, 0x040 + 4 * number
    li s9, 0x100 + 0x20 * number
    li s8, 0x01010101 * (number + 1)
    andi t0, s2, 3
    slli s10, t0, 3
    andi t0, s3, 2
    slli s11, t0, 3
    li s5, 0
    li s6, 0
    li s7, 0
1:  add t0, s1, s8
    # byte store, then the whole shared word
    sb t0, 0(s2)
    lw t1, 0(s2)
    srl t1, t1, s10
    andi t1, t1, 0xff
    andi t2, t0, 0xff
    beq t1, t2, 2f
    addi s7, s7, 1
2:  add s5, s5, t1
    # halfword store, then the whole shared word
    sh t0, 0(s3)
    lw t2, 0(s3)
    srl t2, t2, s11
    slli t2, t2, 16
    srli t2, t2, 16
    xor s5, s5, t2
    # own counter
    lw t3, 0(s4)
    addi t3, t3, 1
    sw t3, 0(s4)
    # base register written right before the load that uses it
    addi s6, s6, 4
    andi s6, s6, 0x1c
    add t4, s9, s6
    lw t5, 0(t4)
    add s5, s5, t5
    addi s1, s1, -1
    bnez s1, 1b
    sw s5, 0x060 + 4 * number(zero)
    sw s7, 0x080 + 4 * number(zero)
    ecall
.endm

    sharing_pair 0, 0
    sharing_pair 0, 1
    sharing_pair 0, 2
    sharing_pair 0, 3
    sharing_pair 1, 0
    sharing_pair 1, 1
    sharing_pair 1, 2
    sharing_pair 1, 3

# tables of the pairs
    .data
    .org 0x100
    .set value, 0x3c6ef372
    .rept 64
    .set value, (value * 1664525 + 1013904223) & 0xffffffff
    .word value
    .endr
