Trunk nets routed again in the ECO
==================================

Run 106's ECO stage left the four trunk nets open (its record gives the cause). Run 107 repeats
that ECO on the same routed database with the change of commit c0287d3, which takes the trunk
nets' wires off with those of the changed nets so that detailed routing lays them afresh. Fill,
GDS and the whole sign-off run follow, with the sign-off configuration of run 106 completed by
the scan ([[inserted]]) and clock crossing ([[crossing]]) entries.

ECO
---

::

   eco: routed, slow corner setup WNS -2.705 ns, TNS -1031.521 ns, hold WNS -0.076 ns, TNS -0.207 ns
   eco: routed, fast corner setup WNS 2.462 ns, TNS 0.000 ns, hold WNS -0.130 ns, TNS -4.319 ns
   eco: 102 cells added or resized
   eco: 203 nets changed, routing them again

Detailed routing of the patch reached no violation at its fourth iteration, and one antenna round
followed. The stage took 21 minutes.

Sign-off
--------

========================= ============================== ==============================
check                     run 106                        run 107
========================= ============================== ==============================
routing                   4 opens, 21 minimum-area       pass
lvs                       4 opens on the trunk nets      pass
parasitics                4 nets without parasitics      pass
equiv, crossings          no configuration               pass
========================= ============================== ==============================

The run ended ``SIGNOFF OPEN quail_lsc (not signed off): 26 passed; open: drc, slack, electrical``,
every open check under its row in ``signoff/pending``. Setup is unchanged at -3.054 ns (1,542
endpoints), hold is met with +0.013 ns at the worst, the load phase draws 191.7 mW, and DRC keeps the
25 grid via markers of run 106 with none on the trunk nets. ``runs/signoff.csv`` holds this run's
figures.

Both phases of the peak workload were run through power and IR on this layout. The load phase
gives the higher power, and sign-off's power window stays on it.

========================= ============ ============ ============ ============
phase                     power (mW)   macros (mW)  VDD drop     VSS drop
========================= ============ ============ ============ ============
load (run 106)            191.5        64.0         1.14%        1.34%
multiply and load         166.1        37.0         1.08%        1.23%
========================= ============ ============ ============ ============

The project's current-density script on this run's IR results gives the same 89 grid items over
the limit as on run 106's, with the heaviest tap at 42.8 mA at 1.25 times.
