Closure run with the ECO fix
============================

The RTL frozen at commit d6263b0 taken by ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a
fresh clone of commit d0ef021 with an empty build folder, on 8 threads, in one piece. Against run
113 (commit e3b0aa8) the only change to the flow is the ECO of commit c77f582: after its timing
repairs it estimates every net from placement and repairs the design rules once more, and it
repairs hold with 60 ps of margin. ``signoff/pending`` no longer holds the hold and electrical rows
of run 113, since run 114 had shown the fix on run 113's routes.

Flow
----

========================= ============ ==============================================
stage                     time         result
========================= ============ ==============================================
synthesis                 1.5 min      62,042 cells, as in run 113
floorplan, placement      14.5 min     setup -0.635 ns, TNS -41.9 ns, as in run 113
clock tree and repair     28 min       setup -0.792 ns before repair; as in run 113
global route and repair   14 min       overflow 0; -0.467 ns, TNS -82.1 ns, as in run 113
detailed route            29 min       0 violations
ECO                       20 min       see below
fill, GDS, views          4 min
sign-off                  63 min       at -j 8, beside another flow run
========================= ============ ==============================================

Stage times are from the logs' file times. Every stage before the ECO gave run 113's figures to
the picosecond, as the flow's inputs before the ECO are unchanged and the thread count is fixed.
The ECO stage's own lines::

   eco: routed, slow corner setup WNS -0.668 ns, TNS -45.799 ns, hold WNS -0.137 ns, TNS -1.510 ns
   eco: routed, fast corner setup WNS 2.453 ns, TNS 0.000 ns, hold WNS -0.183 ns, TNS -22.769 ns
   eco: routed, 10 slew, 34 capacitance and 16 fanout violations
   eco: 190 macro outputs buffered at their pins
   eco: 365 macro inputs buffered at their pins
   eco: sized, slow corner setup WNS -0.526 ns
   eco: buffered, slow corner setup WNS -0.317 ns
   eco: 1579 cells added or resized
   eco: 3776 nets changed, routing them again
   eco: after repair, slow corner setup WNS -0.577 ns, TNS -32.576 ns, hold WNS 0.179 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.454 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   eco: after repair, 0 slew, 0 capacitance and 3 fanout violations

These are run 114's lines, in which the same ECO ran on run 113's routed database.

Sign-off
--------

The sign-off run of ``make signoff`` ended::

   SIGNOFF OPEN quail_lsc (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The two open items are setup in func and mbist at the slow corner, which ``signoff/pending`` lists::

   fail setup/func/slow_1p08V_125C: -0.73497 ns (at least 0), pipe[1].pipeline.alu.branch_funct[0]$_DFF_P_/Q to pipe[1].pipeline.divider.residual_ma[92]$_DFF_P_/D; 239 of 25413 endpoints miss, by 26.63 ns in all

============================== ================================ ================================
item                           run 113                          run 115
============================== ================================ ================================
setup, func and mbist, slow    -0.735 ns, 243 endpoints,        -0.735 ns, 239 endpoints,
                               27.38 ns in all                  26.63 ns in all
setup, shift                   +2.906 ns                        +2.843 ns
hold, worst                    -0.0015 ns (one endpoint, fast)  +0.076 ns (fast)
power, load phase              168.9 mW (32.1 clock tree)       169.0 mW (32.1 clock tree,
                                                                63.9 macros)
IR drop, VDD / VSS             0.55% / 0.53%                    0.56% / 0.53%
DRC, LVS, antennas             0, pass, pass                    0, pass, pass
slew / capacitance / fanout    10 / 1 / 0 pins, all on one net  0 / 0 / 0
clock slew, port skew          71 ps, 0.326 ns                  71 ps, 0.328 ns
mutants, coverage              28/30, 19/20; 99.86%, 99.60%     the same
============================== ================================ ================================

``runs/signoff.csv`` holds this run's figures (``--record``). The project's own checks that
``make signoff`` runs after sign-off are listed in the README with this run's results.

Failing setup endpoints at the slow corner in func mode, grouped by start and end (sign-off's
``sta.tsv``), worst slack and count:

================================================================= ========== =====
start group, end                                                  worst ns   count
================================================================= ========== =====
``alu.branch_funct`` (EX funct3) to the divider's MA registers    -0.735     33
``wb_control`` to the register files' write port                  -0.459     12
``divider.divisor_cycle4`` to the first pass's fifth cycle        -0.434     76
``core_bridge.access_addr`` to ``csr_rdata``                      -0.336     2
``ex_valid``                                                      -0.331     4
data banks' read registers (``collar.rdata_a``) into the pipeline -0.328     19
``data_xbar`` late return                                         -0.228     4
``dreq_addr`` to the data banks                                   -0.205     3
multiplier ``shift_q`` to the accumulators                        -0.174     8
``divider.control_la`` to the first pass's fourth cycle           -0.159     57
================================================================= ========== =====

The ECO fix did what run 114 showed: no pin over a design-rule limit and hold met with 76 ps at
the fast corner. Setup is run 113's. Runs 116 and 117 are the next attempt at it, on the RTL.
