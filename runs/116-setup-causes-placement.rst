Setup causes in the RTL, stopped after the clock tree
=====================================================

Commit 95b3492, which was not merged and is not in the repository (see run 117), took run 113's two
worst setup groups out at their cause in the RTL:

- ``alu.branch_funct[0]`` to ``divider.residual_ma``, -0.735 ns at sign-off: the EX function decode
  fanned out into the divider's signed/unsigned decision, the divisor's negation and the normalizing
  shift. The operation and both operands' signs are now registered in OP, in registers of the
  divider's own.
- ``wb_control`` to the register file's ``rs1_check_bank`` (``A_DIN``, ``A_MEN``), -0.524 ns: the WB
  result multiplexer, the SEC-DED encoder, the commit compare, the write request and the check flip
  in series, ahead of the macros' 0.6 ns clock lead. The check flip is now armed without the write
  request, and the commit compare takes the leading entry's syndrome beside the data compare, which
  is the same function because the code is linear (a yosys SAT proof of the old against the new
  compare, run at that commit and not committed, and a variant without the flip's check bits that
  it failed).

This run is ``make signoff SIGNOFF_ARGS="-j 6 --record"`` from a fresh clone of commit 95b3492 on
8 threads. It was stopped in the clock tree stage, for the cause below.

Placement
---------

The flow's own lines, against run 115 (the same flow on run 113's RTL, d6263b0)::

   run 116  timing: setup WNS -0.697 ns, TNS -65.659 ns, hold WNS -0.426 ns
   run 116  timing: after the tree, slow corner setup WNS -0.880 ns, hold WNS -0.230 ns
   run 115  timing: setup WNS -0.635 ns, TNS -41.900 ns, hold WNS -0.444 ns
   run 115  timing: after the tree, slow corner setup WNS -0.792 ns, hold WNS -0.254 ns

Failing endpoints of the placement (``detail_place/endpoints.rpt``, ideal clocks), worst slack and
count per register group:

====================================== ================= =================
endpoint group                         run 115 (d6263b0) run 116 (95b3492)
====================================== ================= =================
regfile ``rs1_check_bank``             -0.635 (11)       none
regfile ``rs1_data_bank``, ``rs2_*``   -0.499 (5)        -0.001 (1)
divider ``first_cycle4``               -0.479 (89)       -0.399 (64)
multiplier accumulators ``acc``        -0.406 (56)       -0.697 (112)
``md_result``                          -0.350 (7)        -0.658 (13)
multiplier ``product_q``               -0.350 (3)        none
divider ``residual_ma``                -0.005 (1)        none
====================================== ================= =================

Both targeted groups left the list. A 4-thread trial placement of the same commit gave the same
figures to the picosecond, so the thread count did not decide them.

Cause of the new worst group
----------------------------

The worst path runs from ``multiplier.shift_q[3]`` to ``acc_gate[3].acc[61]`` through a NOR3, a
buffer and then about 60 NAND2 and NAND3 gates in a chain, 6.9 ns of logic. The accumulate
addition was written as a Kogge-Stone function without kept levels, and synthesis folds its carry
tree into a chain. The mapper recovers area on every path shorter than the design's longest, so
how long the chain comes out depends on the rest of the netlist; run 115's placement read the same
group at -0.406 ns (the two netlists were not compared gate by gate). ``md_result`` takes the same
sum in MA.

Synthesis of ``qlsc_mul_pass`` alone (16 by 8, slow corner Liberty, no wires, OpenSTA):

================================= ========================= =========================
path                              function adder            kept prefix adder
================================= ========================= =========================
``shift_q`` to ``out_acc``        5.86 ns, 54 cells         4.44 ns, 24 cells
partial products to ``product_q`` 5.01 ns                   3.20 ns
area of the module                17,962 um2                22,732 um2
================================= ========================= =========================

Changing the ABC mapping's delay target (``-D``) moved nothing, since the flow's own ABC script
has no ``{D}`` for yosys to fill: synthesis with 5,500 and 6,000 ps gave the same cell count and
area as 7,250.

Fix
---

Commit 4195d04, after it and also not merged: both additions of the multiplier use ``qlsc_adder``, the
Sklansky adder with kept levels that the ALU already uses. The whole design then synthesizes to
63,491 cells and 1,033,388 um2 (62,106 and 1,024,567 um2 at 95b3492). Run 117 takes it through the
whole flow.

Commit 4195d04 also adds a bench case for the mutant that 95b3492 left (the data half of the new
compare stuck at 1, which every single-bit flip of INJ_CMP also trips through the syndrome half):
the ``replay`` run rewrites a code word between two ``addi`` immediates while its pair loops on it,
in each pipeline. The design counted 75 and 84 mismatches in 745 and 750 rewrites, and the mutant's
run stopped when ``fault`` rose. With it, sign-off's mutant check on 4195d04 caught 28 of 30 and 19
of 20, as on d6263b0.
