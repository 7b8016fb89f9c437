Claim order ECO on the final patch, stopped
===========================================

Run 203 ran the stage of commit d1f639a on the claim order's final RTL patch (a claim on another bank
takes the pair off the list), on another copy of release 1.1's build, beside run 202. The patched copy
synthesized to 72,810 cells and 1,115,544 um2 (release 1.1: 72,031 and 1,107,365 um2).

::

   eco: 248 cells and 248 nets removed, 1173 cells and 36 tie cells added
   eco: 1173 other cells placed 130.6 um from their pull on average
   eco: 1209 cells legalized, 1393 fill cells displaced
   eco: new flops clocked from 12 leaves, 6 of them new leaf buffers
   eco: placed, on estimates, slow corner setup WNS -9.176 ns, TNS -7100.732 ns
   eco: repaired, on estimates, slow corner setup WNS -0.284 ns, TNS -1.075 ns, hold WNS 0.168 ns
   eco: repair added 328 cells and resized 213, of which 7 start cells went back to their size
   eco: 1768 nets changed, routing them again

Detailed routing went from 17,082 violations to 6,570, 5,890, 3,697 and 3,143 in its first five
passes, about 8 minutes a pass with two such runs on the machine. It was not converging in the time
left, and it was stopped 45 minutes into routing so that run 202 had the cores. The larger patch
(162 more cells than run 202's) was placed further from its pull, which the estimates show.

What decides the next attempt: the new arbiter logic must stand closer to the crossbar than the free
sites in its column allow, and the router must not rework the crowded column for an hour. Both point
at the placement of the new cells (room made beside the arbiters, or the arbiters' new state placed as
a compact group with its own fill removed) rather than at the router's settings.
