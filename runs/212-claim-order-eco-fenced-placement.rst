Claim order ECO with the new cells placed by a fenced global placement
======================================================================

Run 212 is ``make THREADS=8 build/claim_order/eco/quail_lsc.odb`` on the build folder that
holds release 1.1 rebuilt from committed files (run 208's start), with the patch stage changed in
three ways:

- The new cells are placed by the global placer, fenced, among the locked start
  (``eco/claim_order/eco.tcl``). All fill comes out, every start cell is locked, and the 1,173 new
  cells and 36 tie cells move only inside one region about the mean of their pulled places: a square
  grown until the free sites in it hold 2.5 times the new cells' area (1437.5 to 1717.5 um in x,
  227.3 to 507.3 um in y; 31,618 um2 free for 12,117 um2). Each new cell keeps a free site on each
  side through the detailed placer's padding, and the fill that no new cell covers goes back under
  its own name, place and orientation. Runs 201 to 208 put each cell on the run of fill nearest to
  its pull, which spread every bank's arbiter over the crossbar column (bank 2's cells spanned 168
  to 626 um in y in run 211's layout).
- The patch stage no longer stops on the routing violations that it leaves: it writes its list of
  displaced fill and its extraction, reports the count, and leaves the violations to the repair
  round, which routes their nets again with its own and stops on any that it leaves.
- Both stages report the half-perimeters of the nets that reach the new cells.

A trial of the same placement without the fence (judged after placement, not routed) pushed the new
cells into the die's emptiest corners: the nets' median half-perimeter came to 1,788 um.

Patch stage
-----------

::

   eco: fence 1437.5 227.3 1717.5 507.3 um, 31618 um2 free for 12117 um2 of new cells (1.1 min)
   eco: 1209 cells legalized, 1533 fill cells displaced
   eco: new cells placed, 1313 nets, half-perimeter sum 106230 um, median 65.0 um, 90th percentile 154.4 um, largest 738.7 um (1.2 min)
   eco: new flops clocked from 5 leaves, 5 of them new leaf buffers
   eco: 2131 nets changed, routing them again (2.5 min)
   eco: global routes, slow corner setup WNS -1.783 ns, TNS -20.801 ns, hold WNS -0.171 ns, TNS -4.561 ns (2.6 min)
   eco: detailed routing (21.2 min)
   eco: antenna round 1, 9 rows with diodes, 9 fill cells displaced (31.7 min)
   eco: routed, slow corner setup WNS -8.906 ns, TNS -517.050 ns, hold WNS 0.127 ns, TNS 0.000 ns (33.0 min)
   eco: routed, fast corner setup WNS 1.740 ns, TNS 0.000 ns, hold WNS -0.009 ns, TNS -0.009 ns (33.0 min)
   eco: routed, 595 slew, 0 capacitance and 14 fanout violations (33.0 min)
   eco: routing violations 0, left to the repair round (33.0 min)

The same start and plan placed the old way (the committed stage before this change, run by hand to
its placement at 7 threads) gave a half-perimeter sum of 144,581 um over the same 1,313 nets, median
86.9 um and 90th percentile 245.7 um. With the fence, the detailed router took the changed nets from
6,861 violations to none in 9 passes (18.6 minutes), and the antenna round's diodes from 428 to none
in 5 more; the whole stage took 33 minutes and ended clean, where run 208 needed 76 minutes of
routing and stopped on 10 Metal5 shorts. The routed figure, -8.906 ns, is 0.45 ns better than run
208's (-9.354 ns) but the routed timing is still far from the global routes' -1.783 ns.

The worst path runs from pipeline 1's ``resv_pair[1]`` register through the start's fanout buffers
into bank 2's arbiter (``resv_pipe``). Its arbiter nets are driven by size-1 cells and carry 0.09 to
0.21 pF. A probe of the routed database (``dbWire`` length against the pins' half-perimeter) on that
path's nets read, for example, 951 um routed on 239 um (``_053_``), 738 on 187 (``_402_``) and 527 on
228 (``_130_``), while the nets under 50 um were routed within 14% of their half-perimeter. Over all
rerouted nets of 2 to 40 pins the ratio was 1.03 under 20 um, 1.14 from 20 to 50, 1.30 from 50 to 100,
1.63 from 100 to 200 and 1.41 above 200 um (run 208's layout: 1.05, 1.11, 1.14, 1.33 and 1.60). The
fence shortened the nets, but an arbiter still spans 100 to 300 um, because the start logic that its
nets reach is itself spread over about 250 by 150 um.

A second trial with a tighter fence (1.6 times the new cells' area, 220 um square) and a placement
density of 0.9, run by hand at 7 threads with the group removed before legalization (with the group
kept, the detailed placer crashed with signal 11 in its group legalization under padding), gave
nearly the same nets (half-perimeter sum 107,385 um), routed clean in 12 passes and read -8.316 ns
(TNS -609.4 ns). A tighter fence does not shorten the nets.
