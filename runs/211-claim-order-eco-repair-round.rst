Claim order ECO repair round on run 208's layout, two shorts left, setup missed by 5.0 ns
========================================================================================

Run 211 ran the repair round (``eco/claim_order/repair.tcl`` of commit fdce136) by hand on 8
threads, on the database that run 208's patch stage wrote before it stopped on ten Metal5 shorts,
with the SPEF of run 208's extraction by hand in place of the stage's own (which the stop left
unwritten) and an empty list of displaced fill (likewise unwritten; the list only feeds the delta
report). The round sizes and buffers the cells that the ECO added or resized and the cells on their
nets, on the routed extraction and placement estimates, legalizes what it adds among the locked
start, and routes the changed nets again with the start nets that cross its cells.

::

   eco: repair, routed, slow corner setup WNS -9.354 ns, TNS -385.037 ns, hold WNS 0.119 ns
   eco: repair, 2069 cells on 1573 nets free, 211465 cells and nets held
   eco: repair, repaired on the extraction and estimates, slow corner setup WNS -4.770 ns, TNS -139.332 ns
   eco: repair, 452 cells placed, 37 start cells resized in place of which 14 went back, 345 fill cells displaced
   over-cells: 810 start nets run Metal1 or Metal2 over 475 new or resized cells
   eco: repair, 1730 nets changed or crossing changed cells, routing them again

The repair halved the worst slack on its own figures, but -4.770 ns remains where the cells that
drive the long nets are already sized up and buffering is limited to the free sites near them.
Detailed routing went from 15,013 violations after its first pass to 5,798, 4,572, 2,358, 1,614, 859,
563, 427, 427, 376, 142, 129, 91, 37, 37, 37, 9, 11, 2 and 2 in its 20 passes (about 75 minutes), and
three rounds of routing the named nets again and one antenna round (37 rows with diodes, 55 fill
cells displaced) left 2 shorts on Metal5 between pipeline 0's ``resv_addr`` and ``dreq_addr`` nets
and their neighbours. The round stopped on them, as it should, 114 minutes in, after writing its
database. Against run 201's repair trial (8,986 violations to 5,061 in 50 minutes, without the
crossing start nets taken up) the router converged.

That database was extracted and timed by hand with the stage's own procedure, as in run 208::

   eco: routed, slow corner setup WNS -5.037 ns, TNS -283.837 ns, hold WNS 0.090 ns
   eco: routed, fast corner setup WNS 2.270 ns, TNS 0.000 ns, hold WNS -0.025 ns
   eco: routed, 448 slew, 0 capacitance and 3 fanout violations

The repair round took the routed slack from -9.354 to -5.037 ns and the slew misses from 737 to
448, the best routed figure of the claim order ECO so far, but it is still 5 ns short. The worst
path now runs from pipeline 1's ``resv_release`` register into bank 2's arbiter
(``resv_holder_pair[0]``). The lengths of the nets that the round routed again were not measured,
and a second round was not run.
