RTL setup attempt, whole run
============================

The RTL of commit 4195d04, which was not merged and is not in the repository (runs 116's two changes and the
multiplier on the kept prefix adder) taken by ``make signoff SIGNOFF_ARGS="-j 6 --record"`` from a
fresh clone with an empty build folder, on 8 threads, beside run 115. The flow is run 115's. The
sign-off was stopped once its slack and electrical checks had reported, since the run could not be
kept; DRC, LVS, power, IR and the gate-level and mutant checks did not finish, and the project's own
checks did not run.

Flow
----

========================= ============ ===============================================
stage                     time         result (run 115 in brackets)
========================= ============ ===============================================
synthesis                 1.5 min      63,491 cells, 1,033,388 um2 (62,042, 1,021,346)
floorplan, placement      13 min       setup -0.645 ns, TNS -32.5 ns (-0.635, -41.9)
clock tree and repair     14 min       -0.976 ns before repair, -0.583 ns after (-0.792)
global route and repair   20 min       overflow 0; -0.600 ns, TNS -59.2 ns (-0.467, -82.1)
detailed route            40 min       0 violations
ECO                       32 min       see below
========================= ============ ===============================================

The ECO stage's own lines::

   eco: routed, slow corner setup WNS -0.686 ns, TNS -73.033 ns, hold WNS -0.105 ns, TNS -1.021 ns
   eco: routed, 13 slew, 45 capacitance and 23 fanout violations
   eco: 201 macro outputs buffered at their pins
   eco: 279 macro inputs buffered at their pins
   eco: sized, slow corner setup WNS -0.681 ns
   eco: buffered, slow corner setup WNS -0.236 ns
   eco: 1317 cells added or resized
   eco: 2975 nets changed, routing them again
   eco: after repair, slow corner setup WNS -0.696 ns, TNS -70.699 ns, hold WNS 0.190 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.463 ns, TNS 0.000 ns, hold WNS 0.014 ns, TNS 0.000 ns
   eco: after repair, 0 slew, 0 capacitance and 4 fanout violations

Sign-off, as far as it ran
--------------------------

Lock, design, size, structure, antenna, bench (15 of 15, the new ``replay`` case among them), grid,
crossings, placement, equivalence, coverage, parasitics and corners passed. The other two::

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout500/X 313.7 fF (at most 300), place30658/X 313.7 fF (at most 300)
   OPEN  slack        55 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.77929 ns (at least 0), pipe[0].pipeline.divider.control_la[38]$_DFF_P_/Q to pipe[0].pipeline.divider.first_cycle4[110]$_DFF_P_/D; 262 of 25453 endpoints miss, by 64.09 ns in all

Failing setup endpoints at the slow corner in func mode, grouped by start and end (sign-off's
``sta.tsv``), against run 115:

=============================================================== =============== ===============
start group, end                                                run 115         run 117
=============================================================== =============== ===============
``alu.branch_funct`` to the divider's MA registers              -0.735 (33)     none
``wb_control`` to the register files' write port                -0.459 (12)     none
``ex_valid``                                                    -0.331 (4)      none
data banks' read registers into the pipeline                    -0.328 (19)     none
multiplier ``shift_q`` to the accumulators                      -0.174 (8)      none
``divider.control_la`` to the first pass's fourth cycle         -0.159 (57)     -0.779 (61)
``divider.divisor_cycle4`` / ``divisor_cycle5``, next cycle     -0.434 (76)     -0.509 (128)
``divider.carry_final`` (second pass's LA)                      --              -0.455 (7)
``core_bridge.access_addr`` to ``csr_rdata``                    -0.336 (2)      -0.330 (1)
``divider.sum_final``                                           --              -0.246 (44)
=============================================================== =============== ===============

The three groups that the change aimed at left the list, and so did ``ex_valid`` and the data
banks' read registers. The divider's first-pass stages, each two radix-4 digits in one cycle, took
their place and came out 0.1 to 0.6 ns worse than in run 115. In this run's placement the worst of
them, ``control_la[38]`` to ``first_cycle4[110]``, arrives at 7.33 ns with ideal clocks against
6.68 ns required, through about 35 cells (``detail_place/timing.rpt``), so the stage has no margin
for the wire that a placement gives it. Nine of the ten worst groups are now the divider's.

Outcome
-------

Setup -0.779 ns on 262 endpoints (64.09 ns in all) against run 115's -0.735 ns on 239 (26.63 ns),
and two buffers 14 fF over the capacitance limit, which no pending row covers. The change was not
merged, and run 115 stands as the closure run. What it shows is where the remaining setup miss
lives: with the decode, compare and multiplier causes gone, it is the divider's two-digit stage.
The next step is in that stage's RTL (the digit selection of the second digit overlapped with the
first, or fewer digits a cycle with the pass structure kept), not in the flow.
