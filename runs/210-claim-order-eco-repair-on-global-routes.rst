Claim order ECO with a second repair on the global routes, stopped in detailed routing
=====================================================================================

Run 210 ran the patch stage of commit 8b82d3c on 4 threads beside runs 208 and 211, on the same
start and plan. Against fdce136 the touched cone's repair (sizing and buffering only, every start
cell and net off the change held) runs twice: on the placement's estimates, as before, and again on
the incremental global routes, after which the nets that it changed, and the start nets that cross
the cells that it added or resized, are routed globally again before detailed routing. The reason:
in run 208 the repair on estimates ended at -0.175 ns, but the global routes read -0.846 ns with a
nor4_1 and a nand4_1 of bank 2's arbiter each driving 0.07 to 0.08 pF to one load, which the
estimates had not seen.

::

   eco: repaired, on estimates, slow corner setup WNS -0.175 ns, TNS -0.465 ns, hold WNS 0.169 ns
   eco: on global routes, slow corner setup WNS -1.210 ns, TNS -2.001 ns, hold WNS -0.171 ns
   eco: electrical repair, on global routes, slow corner setup WNS -0.567 ns, TNS -1.007 ns
   eco: repaired, on global routes, slow corner setup WNS 0.125 ns, TNS 0.000 ns
   eco: repair, on global routes, added 11 cells and resized 40, of which 0 start cells went back to their size
   eco: 17 start nets that cross new cells on Metal1 or Metal2 lose their wires
   eco: 2537 nets changed, routing them again
   eco: global routes, repaired, slow corner setup WNS 0.065 ns, TNS 0.000 ns, hold WNS -0.171 ns

The lines up to the first repair equal run 208's. The first global routes read -1.210 ns where run
208's read -0.846 ns on the same placement, at 4 threads against 8. The second repair met setup on
the global routes with 11 cells added and 40 resized; hold stayed at -0.171 ns at the slow corner,
which the repair's hold step did not change.

Detailed routing went from 9,919 violations after its first pass to 4,147, 3,641, 2,442, 2,062,
1,277, 989, 889, 781, 741, 500, 358, 293, 198, 166, 164 and 94 after its seventeenth pass, about 2 h
15 min in on 4 threads (run 208's router, on 8, stood at 18 after its seventeenth pass), and the run
was stopped there for time. Setup was not measured on routed wires, so the run does not show whether
meeting setup on the global routes survives detailed routing: in run 208 the global routes read
-0.846 ns and the extraction -9.354 ns. The script change stays on its own commit and is not taken
into the ECO stage.
