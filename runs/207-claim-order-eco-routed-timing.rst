Claim order ECO routed clean, setup missed by 10.2 ns
=====================================================

Run 207 ran the patch stage of commit 4711582 (``eco/claim_order/eco.tcl`` with ``common.tcl``) on a
copy of run 118's build and the final RTL patch, on 8 threads: run 206's stage with the fill taken out
for the antenna diodes and put back where no diode stands.

::

   eco: 1173 other cells placed 76.6 um from their pull on average
   eco: 1209 cells legalized, 1464 fill cells displaced
   eco: repaired, on estimates, slow corner setup WNS -0.175 ns, TNS -0.465 ns
   eco: 905 start nets that cross new cells on Metal1 or Metal2 lose their wires
   eco: 2509 nets changed, routing them again
   eco: global routes, slow corner setup WNS -1.468 ns, TNS -3.039 ns, hold WNS -0.171 ns
   eco: detailed routing (55.2 min)
   eco: antenna round 1, 29 rows with diodes, 42 fill cells displaced
   eco: antenna round 2, 1 rows with diodes, 0 fill cells displaced
   eco: routing violations 0
   eco: routed, slow corner setup WNS -10.246 ns, TNS -370.716 ns, hold WNS 0.070 ns
   eco: routed, fast corner setup WNS 1.410 ns, TNS 0.000 ns, hold WNS -0.011 ns
   eco: routed, 721 slew, 0 capacitance and 10 fanout violations

The stage ran whole in 66 minutes and the router left no violation, but timing failed on the stage's
own extraction. The worst path runs inside bank 2's arbiter from ``resv_holder_pair[1]`` to
``resv_valid`` through nine cells, of which a nand4_1 drives 0.219 pF (3.8 ns) and an a21oi_2 0.250 pF
(3.0 ns), each on one load. The global routes of the same placement had read -1.468 ns, and those of
runs 205 and 206 +0.245 and -0.992 ns: the incremental global routes differ from run to run at one
thread count, and the worst arbiter paths with them.

A probe of the routed database counted 1,623 nets on the arbiters' cells with 245 mm of wire against
167 mm of half-perimeter; 102 of them are over 300 um long and more than 2.5 times their
half-perimeter, and two-pin nets inside one arbiter span 230 to 290 um before any detour. The cause
is thus both the placement, which spreads a bank's new cells over 250 um of gaps between locked start
cells, and the router, which detours the crowded changed nets 3 to 4 times round the crossbar column.

The repair round (``repair.tcl``), tried on run 201's routed layout with the same method, reached
-2.623 ns from -6.762 ns on the extraction and estimates with 234 cells added, and its detailed
routing of 986 nets started from 8,986 violations and stood at 5,061 after 50 minutes; it was
stopped. It was not run on run 207's layout.
