Frozen RTL with the edge bars
=============================

The RTL of the first freeze (commit 749c094) taken through the whole flow of commit 16dcbf5, with
the edge bars of run 105 in the grid, on 4 threads, and through the whole sign-off run and the
project's own checks. It is the first routed and signed-off layout with the edge bars, and the
reference against which the closure changes (run 112) are judged.

Flow
----

========================= ============ ==============================================
stage                     time         result
========================= ============ ==============================================
placement                 16 min       setup -0.964 ns, TNS -160.6 ns
clock tree and repair     30 min       setup -1.143 ns, TNS -275.8 ns, hold +0.080 /
                                       +0.051 ns (estimates)
global route              7 min        overflow 0
detailed route            56 min       0 violations after 9 iterations, two antenna rounds
ECO                       13 min       107 cells added or resized for hold, 215 nets routed
                                       again; setup left, beyond the sizing threshold
========================= ============ ==============================================

::

   eco: routed, slow corner setup WNS -1.436 ns, TNS -399.438 ns, hold WNS -0.049 ns, TNS -0.106 ns
   eco: setup -1.436 ns is beyond what an ECO can repair, left as it is

Sign-off
--------

The run ended ``SIGNOFF FAIL quail_lsc (not signed off): 25 passed; failed: clocks, record; open:
drc, slack, electrical``.

============================== ================================ ================================
item                           run 107 (routed RTL c62663e)     run 111
============================== ================================ ================================
setup, func and mbist, slow    -3.054 ns, 1,542 endpoints       -1.426 ns, 1,091 endpoints
hold, worst                    +0.013 ns                        +0.035 ns
power, load phase              191.7 mW (39.9 clock tree)       191.8 mW (40.3 clock tree)
IR drop VDD / VSS              1.14% / 1.34%                    0.58% / 0.58%
current density (own script)   89 items over                    pass, worst Metal5 68% of the
                                                                held limit
DRC                            25 grid via markers              the same 25 markers
slew / capacitance / fanout    50 / 63 / 0 pins                 61 / 59 / 1 pins
clock slew                     pass                             1 pin at 263 ps against 150 ps
                                                                (typical corner)
clock trunk rule (own check)   pass                             1 segment at 0.2 um
============================== ================================ ================================

The worst setup path runs from the multiplier's product register into a slot accumulator
(``multiplier.product_q[1]`` to ``slot_acc[7][63]``), and the divider's later stages follow it. The
MA request and grant loop of run 107 no longer appears. The edge bars halve the static drop and
bring every grid wire and via under 60% of the LEF limit at 1.25 times the current. The heaviest
tap carries 43.3 mA at 1.25 times.

The record check fails because ``runs/signoff.csv`` still holds run 107's figures. The clock slew
miss is one register of the core bridge (``core_bridge.csr_rdata[11]``) at the typical corner. The
fanout miss is the fabric clock's first tree buffer, which drives 32 sinks where the SDC allows 8.
The capacitance misses are SRAM ``A_DOUT`` pins, which drive up to 92 fF against the macro's 64 fF,
and the slew misses are SRAM ``A_DIN`` pins at up to 1.03 ns. The clock trunk check finds one
Metal2 segment of ``clock_junction_west_out`` 0.2 um wide, away from any pin, which the ECO's
reroute of the trunk nets left.

Not checked
-----------

The DRC fix of run 109 and the repair steps of run 110 came after this flow and are not in it.
