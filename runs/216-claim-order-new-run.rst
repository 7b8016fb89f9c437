Claim order level laid out by a new run
=======================================

The ECO of runs 201 to 215 never met setup on release 1.1's database: the best routed figure was
-0.205 ns by hand and -0.524 ns from make (run 215), inside bank 0's arbiter, whose cells found no
room to grow beside the crossbar. Its routing did not repeat at 8 threads either, so the fill that it
displaced, and with it the frozen table's exceptions, differed from run to run. This run asked whether
the flow's own stages, run anew on the patched copy (commit 503b09b's patches, before the RTL mends of
run 217), place and route the claim order as well as they do release 1.1.

It ran as ``make FLOW_DIR=<run folder> FLOW_THREADS=6 RTL_FILES=<the patched copy's files>`` through
the flow's stages, beside the rebuild of release 1.1 on 8 threads, with the flow's scripts unchanged.

================================= ==================== ====================
stage                             release 1.1 rebuild  claim order, run 216
================================= ==================== ====================
synthesis                         72,031 cells         72,810 cells
placement, setup WNS / TNS        -0.667 / -2.123 ns   -0.461 / -1.943 ns
placement, worst path             INJ_CMP to A_MEN     INJ_CMP to A_MEN
global route, slow setup          +0.094 ns            +0.033 ns
global route, fast hold           -0.107 ns            -0.122 ns
================================= ==================== ====================

The placed timing's worst paths are release 1.1's (the INJ_CMP bit decode into the register files'
``A_MEN``), not the arbiters, and the global routes' figures are within 0.06 ns of release 1.1's,
whose flow goes on to meet timing after its ECO stage. The run was stopped in detailed routing once
the mended patch of run 217 was ready, since its own netlist was not to ship. It decided that the
claim order level is laid out by a new run of the flow from the patched copy, as release 1.1 is from
``rtl/``, with the frozen table holding the ports, pins, pin order and outline to release 1.1's.
