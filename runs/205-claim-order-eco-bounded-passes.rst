Claim order ECO with bounded router passes, stopped
===================================================

Run 205 ran the stage of commit c09c0a9 through ``make claim-order-final`` on a copy of run 118's
build and the claim order's final RTL patch (248 released cells out, 1,173 cells and 36 tie cells
in). Against run 204 the stage timed the global routes on their own parasitics before detailed
routing, and bounded the router to 20 passes, with up to three rounds of routing the nets that the
remaining violations name again.

::

   eco: 36 flops placed 170.2 um from their pull on average
   eco: 220 cells legalized, 320 fill cells displaced
   eco: repaired, on estimates, slow corner setup WNS -0.175 ns, TNS -0.465 ns
   eco: repair added 174 cells and resized 78, of which 3 start cells went back to their size
   eco: 1604 nets changed, routing them again
   eco: global routes, slow corner setup WNS 0.245 ns, TNS 0.000 ns, hold WNS -0.171 ns
   eco: global routes, fast corner setup WNS 2.571 ns, TNS 0.000 ns, hold WNS -0.081 ns

Setup held on the global routes, so the placement was not what failed timing in run 201. Detailed
routing went from 11,651 violations after its first pass to 6,390, 6,215, 4,530 and 3,965, and its
fourth pass took 28 minutes on about one core: the passes end on the few crowded workers round the
arbiters. Of the violations after the third pass, 3,908 were Metal2 shorts.

A probe on the same placement (commit c09c0a9's stage, stopped at global routing) found 807 start
nets whose Metal1 or Metal2 wires cross the outline of a new or resized cell: the start routed them
over fill, where the new cells' pins now stand. Run 205 was stopped after its fourth pass, and the
next run takes those nets' wires off as well.

The same probe measured release 1.1's own routing round the arbiters: Metal2 carries 25 to 35% of
its tracks in 20 um bins, Metal3 35 to 60%, and the placement bins are 35 to 60% full, so the room is
there, in small gaps between start cells.

Two probes of other ways, both stopped at global routing: the flow's own layer adjustments (0.65,
0.5, 0.15, 0.15) during the ECO's incremental global routing left the maze router still working
after 12 minutes, and placing the new cells with the flow's global placer among the locked start
(fill taken out within 150 um, density 0.6) diverged (GPL-0305) with the timing-driven mode spending
its time in the resizer over the whole design.
