Release run of 1.1
==================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a fresh clone of commit cd016b5, with an empty
build folder, on 8 threads, in one piece. The RTL is frozen at that commit with the changes of runs
012 and 013 and the register file's write port (the commit compare beside the leading entry's
syndrome, the check flip armed without the write request), the multiplier's additions on the kept
prefix adder and the two-cycle CSR read. The flow is that of commit 2eafb02: synthesis toward a
5.5 ns delay target, each corner at its own RC, and a 0.75 ns slew target for data nets.

Flow
----

========================= ============ ==================================================
stage                     time         result
========================= ============ ==================================================
synthesis                 1.5 min      72,031 cells, 1,107,365 um2, 52.9% at the floorplan
floorplan, placement      19 min       setup -0.667 ns, TNS -2.12 ns (7 endpoints, A_MEN)
clock tree and repair     7 min        -0.781 ns before repair, -0.145 ns after
global route and repair   11 min       overflow 0; -0.327 ns before repair, +0.094 ns after
detailed route            29 min       0 violations
ECO                       32 min       see below
fill, GDS and views       6 min
========================= ============ ==================================================

Stage times are from the logs' file times. Placement failed only at the register files' ``A_MEN``
(``rs1_data_bank`` -0.667 ns, ``rs2_data_bank`` -0.628 ns, ``rs1_check_bank`` -0.500 ns). The worst
path starts at the INJ_CMP bit number in the CSR block and runs through the flip's decode and
syndrome to the compare, 5.7 ns with ideal clocks. Every divider stage placed with positive slack,
the least +0.035 ns at the fourth cycle's inputs and +0.044 ns at MA. The tree's repair, which may
buffer, took ``A_MEN`` to -0.145 ns, and the repair on the global routes, with its 0.3 ns margin,
left every endpoint positive on its own estimate.

The ECO stage's own lines, on the routed layout at maximum RC (slow) and minimum RC (fast)::

   eco: routed, slow corner setup WNS -0.303 ns, TNS -4.253 ns, hold WNS -0.143 ns, TNS -1.209 ns
   eco: routed, fast corner setup WNS 2.293 ns, TNS 0.000 ns, hold WNS -0.202 ns, TNS -16.248 ns
   eco: routed, 941 slew, 39 capacitance and 6 fanout violations
   eco: 210 macro outputs buffered at their pins
   eco: 256 macro inputs buffered at their pins
   eco: sized, slow corner setup WNS 0.029 ns
   eco: buffered, slow corner setup WNS 0.082 ns
   eco: 2067 cells added or resized
   eco: 4835 nets changed, routing them again
   eco: after repair, slow corner setup WNS -0.002 ns, TNS -0.002 ns, hold WNS 0.167 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.392 ns, TNS 0.000 ns, hold WNS 0.008 ns, TNS 0.000 ns
   eco: after repair, 17 slew, 0 capacitance and 2 fanout violations

Sign-off
--------

The sign-off run of ``make signoff`` ended::

   SIGNOFF PASS quail_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. Its figures, which ``--record`` wrote to ``runs/signoff.csv``:

============================================ ================================= =================================
item                                         run 115 (release 1.0's RTL)       run 118
============================================ ================================= =================================
setup, func and mbist, slow, maximum RC      -0.735 ns, 239 endpoints          +0.196 ns
setup, shift                                 +2.843 ns                         +3.160 ns
hold, worst                                  +0.076 ns (fast)                  +0.031 ns (fast)
power, load phase                            169.0 mW (32.1 clock, 63.9        172.4 mW (33.4 clock, 63.9
                                             macros)                           macros)
static IR drop                               0.56%                             0.59%
DRC, router violations                       0, 0                              0, 0
synthesized cells, cell area (sign-off's      62,026, 1,536,570 um2             72,015, 1,633,620 um2
figures)
wire length                                  6.09 m                            6.55 m
============================================ ================================= =================================

``make signoff`` took 178.6 minutes in all: the flow 1 h 46 min, the sign-off run 68 min at
``-j 8``, and the project's own checks 8 min. Every own check passed: the divider stage's and the
commit compare's proofs, the four-state reset check, the scan flush through all eight chains of the
final netlist (1,673 to 1,674 flops on clk_core, 152 on clk_fabric), current density (worst grid
wire Metal5 of VDD at 61% of the held limit, heaviest tap 39.2 mA at 1.25 times), the SRAM reset
check, the clock trunk rule, the floorplan check on the routed database (52.92% against the 54%
ceiling) and the hand-off views read back.

A first ``signoff run --release`` on this build, started beside the sign-off run before ``--record``
had written the new figures, failed its ``record`` check against run 115's figures. It is not the
release result. The release run given below ran after the record was written.

``signoff run signoff/quail_lsc.toml --release -j 8`` on the same build, after ``--record``, ended::

   SIGNOFF PASS quail_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check found every main figure within 2% of those that run 118 recorded. The block is
signed off at commit cd016b5, release 1.1. The divide compare bound stays in ``signoff/pending`` as
a row of the project's own, as in release 1.0.

On the hand-off side, ``make port-timing RUN=118`` gives the block's worst setup at the slow corner
as +0.196 ns on the flow platform's cell Liberty (0.1.3), which sign-off reads, and -0.002 ns on one
endpoint on the kit's 0.1.4, which the flow and the timing models read. ``make power-multiply``
gives 149.1 mW for the multiply-and-load phase, with drops of 0.56% on VDD and 0.50% on VSS.

Extraction against sign-off
---------------------------

``make compare-parasitics`` timed the final layout at the slow corner in func mode three times,
each with sign-off's cell Liberty (the flow platform's revision 0.1.3) and differing only in the
parasitics read::

   compare-parasitics: slow_1p08V_125C.spef: setup WNS 0.1955 ns, TNS 0.0000 ns, 0 failing endpoints, hold WNS 0.1989 ns
   compare-parasitics: quail_lsc_slow.spef: setup WNS 0.1955 ns, TNS 0.0000 ns, 0 failing endpoints, hold WNS 0.1989 ns
   compare-parasitics: quail_lsc_slow.spef: setup WNS 0.1955 ns, TNS 0.0000 ns, 0 failing endpoints, hold WNS 0.1989 ns

The first line is sign-off's own extraction, the second the ECO's maximum-RC copy and the third the
hand-off view's. The three read the same slack to the tenth of a picosecond, and the first equals
sign-off's slack check (0.195508 ns). The flow's extraction at maximum RC is therefore sign-off's.
The ECO's own figure, -0.002 ns, differs by 0.198 ns from sign-off's only through the cell Liberty:
the flow and the hand-off timing models read the kit's revision 0.1.4, which is slower. In run 115,
whose ECO extracted at nominal RC, the ECO read -0.577 ns and sign-off -0.735 ns on the same layout.

Clock skew for the divider
--------------------------

The flow's tree has no step that borrows skew. Its regions are balanced by
``clock_tree_synthesis``, and ``repair_timing`` in this OpenROAD moves cells only (its log lists
the moves UnbufferMove, SizeUpMove, SwapPinsMove and CloneMove, and buffering), never a sink's
clock arrival. Borrowing for a divider stage would take delay cells placed by hand on the capturing
registers' clock pins in the ECO, and each stage would lend its margin to the next stage of the
same chain, whose stages are equally full. No divider stage misses in this run, so none was used.
