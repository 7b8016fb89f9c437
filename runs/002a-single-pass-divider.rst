Single-pass divider
===================

The plan's divider retires the sixteen radix-4 digits of a 32-bit divide in the four stages from EX
to LA, four digits (eight quotient bits) per stage, so that a divide is compared at t+13 like any
single-pass instruction. Three attempts at it missed the slow corner, and divide then moved to two
passes (commit 12fcdb9, run 003). No record was written for the attempts when they were made. This
one is put together afterwards from the history of ``rtl/qlsc_divider.sv`` and its commit messages,
runs 001 and 002, and the specification (Multiply and divide).

Attempts
--------

The first attempt (commit 25bf1d1) is the plan's divider as written. Each digit adds the top seven
bits of the carry-save residual, compares the sum with four limits chosen by the divisor's three
bits after its leading one, and subtracts the multiple in carry-save form. EX also negates the
divisor, counts its leading zeros in a priority loop and shifts it, and LA adds up the remainder
and corrects it. Its commit message gives the stages at the slow corner::

   Timing is open: at the slow corner the
   stages need 16.6 (EX), 11.2 (MA), 11.6 (MD) and 17.0 ns (LA).

Run 001 placed this divider in the whole block. Its worst path was a ripple carry of about forty
``nand2`` and ``nor2`` cells, ending in ``divider.residual_ma`` at 16.1 ns (-9.459 ns).

The second attempt (commit 392043e) took the adds out of the digit selection and the carries out of
the rest. The estimate is compared with four registered offsets per stage instead of being added
first, the divisor negation and the leading-zero count are trees, and the final remainder and its
two corrections use Kogge-Stone adders. The digits were spread 3, 5, 5 and 3 to balance the stages
against the normalization in EX::

   Slow corner, ABC mapping with buffering:
   worst stage 11.43 ns (EX), against 7.04 ns that a 7.25 ns stage leaves,
   13,393 cells. Timing is still open by 4.4 ns.

The third attempt is run 002, which placed the whole block with every carry chain mapped to a
Sklansky tree by synthesis. Its record does not name the divider's commit, but its RTL already
circulates the slot PCs (commit b6e0d6b), which comes after 392043e in a linear history, so it
carried the second attempt's divider. The divider's stages stayed the worst, at -8.578
(``residual_ma``), -8.268 (``divide_result``), -8.018 (``residual_la``) and -7.765 ns
(``residual_md``), and the first 5 ns of the worst path were a chain of ``nor2`` cells in
``divider.control_ex``. The commit of the two-pass divider names the cause: the ABC pass inside
synthesis folds the negation's OR tree and the Kogge-Stone adders back into chains unless their
levels are kept.

Cause
-----

One radix-4 digit costs about 2.15 ns at the slow corner, where the plan assumed about 1.5 ns (0.75
ns a bit). A stage of 7.04 ns therefore holds three digits at most, and sixteen digits need six
stages where EX to LA give four. No spread of the digits over those four stages fits, so the
attempts could only move the miss between stages. The two-pass divider retires two digits per core
cycle over eight cycles and carries its state from the first pass to the second in a chain of
registers.

========= ================================== =============== =============== ===========
attempt   divider                            worst stage,    placed WNS (ns) cells,
                                             divider alone                   divider
========= ================================== =============== =============== ===========
1         four digits per stage, 25bf1d1     17.0 ns (LA)    -9.459 (001)    --
2         comparator selection, trees,       11.43 ns (EX)   not placed      13,393
          prefix adders, 3/5/5/3, 392043e
3         attempt 2 in the block, Sklansky   --              -8.578 (002)    --
          carries in synthesis
two-pass  two digits per cycle, 12fcdb9      5.59 ns         -0.930 (003)    11,919
========= ================================== =============== =============== ===========

Every stage has 7.04 ns. The divider-alone figures of attempt 2 and of the two-pass divider come
from synthesis of the divider with ``synth -flatten``, the flow's flip-flop mapping and ABC script
with buffering and sizing, and OpenSTA at 7.25 ns, unplaced. The commit of attempt 1 does not say
how its figures were made. Run 004's setup repair at placement brought the two-pass divider's worst
endpoint to -0.116 ns.

Not kept
--------

The netlists and timing reports of the divider-alone syntheses were not kept, and the script that
made them is not in the repository. The reference benches that checked the attempts on 690,000 and
7.6 million operand pairs are not in the repository either. Of runs 001 and 002 only the lines
quoted in their records remain, because their build folders were overwritten by later runs.

The cell count of attempt 1, the method behind its stage figures, the stage figures of attempt 2
other than EX, and a divider-alone figure for attempt 3 were never written down and cannot be
recovered. The RTL of both single-pass dividers stands in the history (25bf1d1 and 392043e) and can
be synthesized again, but that would use today's flow, and it was not done for this record.
