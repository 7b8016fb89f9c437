# Store loop for compare flips

    .include "common.inc"
    .set pairs_to_start, 0xff
    .equ ITERATIONS, 48

# Most instructions of the loop are stores of all sizes, so an injected flip
# most often lands on a store's compare. Each turn is eight instructions,
# about 3,000 core cycles in all.
.macro replay_pair pipeline, pair
    begin_pair \pipeline, \pair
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
