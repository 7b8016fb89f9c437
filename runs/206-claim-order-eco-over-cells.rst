Claim order ECO with the crossing start nets routed again, routed clean
=======================================================================

Run 206 ran the patch stage of commit 89a9a5b (``eco/claim_order/eco.tcl``) on a copy of run 118's
build and the final RTL patch, on 8 threads. Against run 205 it took the wires off the start nets
whose Metal1 or Metal2 runs over a new or resized cell (``over_cells.py``), so that the router lays
them again with the new pins in place.

::

   eco: 1173 other cells placed 76.6 um from their pull on average
   eco: 1209 cells legalized, 1464 fill cells displaced
   eco: new flops stitched into chains 3:19, 4:17; lengths 1673, 1674, 1673, 1693, 1690, 1674, 1674
   eco: new flops clocked from 14 leaves, 6 of them new leaf buffers
   eco: repair added 174 cells and resized 78, of which 3 start cells went back to their size
   over-cells: 905 start nets run Metal1 or Metal2 over 1401 new or resized cells
   eco: 2509 nets changed, routing them again
   eco: global routes, slow corner setup WNS -0.992 ns, TNS -1.347 ns, hold WNS -0.171 ns
   eco: detailed routing (61.3 min)

Detailed routing went from 8,615 violations after its first pass (run 205: 11,651) to 2,414, 1,869,
834, 513, 450, 310, 181, 169, 146, 101, 35, 21 and 0, in 52 minutes, so the bounded passes and the
rounds of routing again were not needed. The slow corner on the global routes read -0.992 ns on one
path in bank 2's arbiter (``resv_pipe`` to ``resv_valid``, a nor4_1 and a nand4_1 each driving about
0.09 pF); run 205's global routes of the same placement read +0.245 ns.

The first antenna round then stopped the stage: repair_antennas found 18 nets over the ratio, and
the detailed placer could not place 2 of its diodes (DPL-0036), since every gap of the start holds
fill. The routed database was not written, so the run gave no routed timing. The next stage takes
the fill out for the diodes and puts back what no diode covers, with one iteration on detailed
routes (GRT-0121), and writes the routed database before the antenna rounds.
