Claim order level with the mended RTL, laid out anew
====================================================

The claim order patch with the five RTL mends of commit 547b851 (CNT_REPLAY, the crossbar's AHB
wait assertion, the INJ_CMP store flip reported from MA, injection writes in the firing cycle, and
the register-file clear against BIST_EN) reaches both pipelines, the CSR block, the register files'
clear and the SRAM wrappers, beyond the four arbiters that the ECO of runs 201 to 215 replaced. The
register files' ``A_MEN`` was release 1.1's worst placed endpoint, and the clear's change sits in
front of it. After run 216 the level was laid out by a new run of the flow's own stages on the
patched copy: ``make claim-order-final claim-order-views`` (7 threads) beside the rebuild of release
1.1's final database (8 threads), then ``signoff run signoff/quail_lsc_claim_order.toml -j 12
--record``, then ``make checks LEVEL=claim_order``.

Flow
----

================= ====== =========================================================================
stage             time   result
================= ====== =========================================================================
synthesis         2 min  72,900 cells, 1,116,518 um2 (release 1.1 rebuilt: 72,031, 1,107,365 um2)
placement         23 min setup -0.094 ns, TNS -0.255 ns (INJ_CMP bit to ``A_MEN``; run 118: -0.667 ns)
clock tree        5 min  -0.262 ns before repair, +0.052 ns after
global route      11 min overflow 0; -0.260 ns before repair, +0.171 ns after, fast hold -0.117 ns
detailed route    26 min 0 violations
ECO               19 min see below
fill, GDS, views  9 min
================= ====== =========================================================================

Stage times are from the logs' file times. The flow's ECO stage, as run 118's::

   eco: routed, slow corner setup WNS -0.162 ns, TNS -0.760 ns, hold WNS -0.071 ns, TNS -0.202 ns
   eco: routed, fast corner setup WNS 2.312 ns, TNS 0.000 ns, hold WNS -0.161 ns, TNS -10.893 ns
   eco: 2128 cells added or resized
   eco: 5051 nets changed, routing them again
   eco: after repair, slow corner setup WNS 0.006 ns, TNS 0.000 ns, hold WNS 0.179 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.357 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns
   eco: after repair, 29 slew, 0 capacitance and 4 fanout violations

The slew and fanout counts are at the flow's own 0.75 ns slew target; sign-off's electrical check
found no pin over the Liberty and SDC limits. The rebuild of release 1.1 beside it repeated run 118's
ECO lines exactly (-0.002 ns, 2,067 cells, 4,835 nets).

Sign-off
--------

::

   SIGNOFF PASS quail_lsc_claim_order: 30 passed; not applicable: rebuilt, levels, faults, record

======================================== ============================== ===============================
item                                     run 118 (release 1.1)          run 217 (claim order level)
======================================== ============================== ===============================
setup, func and mbist, slow, maximum RC  +0.196 ns                      +0.129 ns (bank 2's
                                                                        ``resv_valid`` to the stale
                                                                        watch)
setup, shift                             +3.160 ns                      +3.029 ns
hold, worst                              +0.031 ns (fast)               +0.057 ns (fast)
power, load phase                        172.4 mW (33.4 clock)          172.6 mW (33.3 clock)
static IR drop                           0.59%                          VDD 0.52%, VSS 0.54%
DRC, router violations                   0, 0                           0, 0
synthesized cells, cell area             72,015, 1,633,620 um2          72,884, 1,643,930 um2
wire length                              6.55 m                         6.54 m
mutants                                  28 of 30, 19 of 20             28 of 30, 19 of 20
coverage, lines and branches             99.86%, 99.61%                 99.87%, 99.63%
======================================== ============================== ===============================

The frozen check holds the ports, pin shapes, pin order and outline to release 1.1's final database
with no change. Its other figures describe a new layout (88,411 start cells moved, 107,894 nets
routed anew). The three mutant survivors are release 1.1's (the stale watch's held term, a clock
gate's inverted clock, the BIST collar's ``port_q``).

``make checks LEVEL=claim_order`` then passed every check: both proofs, the four-state reset check,
the scan flush through all eight chains of the final netlist (7 core chains of 1,680 to 1,681
flops, 152 on the fabric clock), current density (worst grid wire Metal5 of VDD at 61% of the held
limit, heaviest tap 39.1 mA at 1.25 times), the SRAM reset check, the clock trunk rule on all four
trunk nets, the floorplan check on the routed database (53.13% against the 54% ceiling) and the
views read back.

Not run: release 1.1's own sign-off on its rebuilt database (only its final database was rebuilt,
as the frozen table's start), and ``make signoff`` in one piece.
