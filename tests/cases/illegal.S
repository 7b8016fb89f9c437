# Illegal instruction halts its pair

    .include "common.inc"
    .set pairs_to_start, 0x4f

# Pair 6 (pipeline 1, pair 2) stores one word and then meets a CSR read,
# which this design does not implement, so it halts with cause 5 at the PC of
# that instruction and never makes the store after it. The other started
# pairs store one word and stop normally.
.macro plain_pair pipeline, pair
    begin_pair \pipeline, \pair
    li t0, 0x100 + 4 * \pipeline + \pair
    put t0
    ecall
.endm

    plain_pair 0, 0
    plain_pair 0, 1
    plain_pair 0, 2
    plain_pair 0, 3

    begin_pair 1, 2
    li t0, 0x600d
    put t0
    # csrrs t1, mcycle, zero
    .word 0xb0002373
    li t0, 0x0bad
    put t0
    ecall
