Claim order ECO with bins held to 65%
=====================================

Run 202 repeats run 201 with the placement bins held to 65% of their sites for new cells (commit
d1f639a), on the same patch (commit 5b51863) and database. It is the state of the stage at this
commit.

::

   eco: 245 cells and 245 nets removed, 1011 cells and 36 tie cells added
   eco: 1011 other cells placed 111.0 um from their pull on average
   eco: 1047 cells legalized, 1232 fill cells displaced
   eco: new flops stitched into chains 3:18, 4:18; lengths 1673, 1674, 1673, 1692, 1691, 1674, 1674
   eco: placed, on estimates, slow corner setup WNS -6.247 ns, TNS -1963.574 ns
   eco: repaired, on estimates, slow corner setup WNS -0.175 ns, TNS -0.554 ns, hold WNS 0.167 ns
   eco: repair added 276 cells and resized 141, of which 4 start cells went back to their size
   eco: 1542 nets changed, routing them again

The spread cells cost 6.2 ns on estimates before repair, and repair with buffers and sizing brought
the slow corner to -0.175 ns on estimates, which read pessimistic against the routed extraction in
every earlier run. Detailed routing then started from 11,524 violations and still had about 1,500
shorts after its eighth optimization pass, 80 minutes in. It was not converging and was stopped
there; setup was never measured on a routed layout.

The two ECO slacks at the start, -0.002 ns at the slow corner on the kit's cell Liberty 0.1.4
(``pipe[0].pipeline.slip_buffer.code_compare.result[17]``), were met by resizing two cells on that
path before the patch (+0.017 ns), as the hand-off timing models need.
