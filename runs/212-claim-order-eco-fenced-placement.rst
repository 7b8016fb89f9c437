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
- The patch stage reports the half-perimeters of the nets that reach the new cells.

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

Repair round
------------

The repair round (``repair.tcl``, unchanged but for taking up the patch stage's violations, of which
there were none) ran on the patch stage's layout in the same make run::

   eco: repair, routed, slow corner setup WNS -8.906 ns, TNS -517.050 ns, hold WNS 0.127 ns, TNS 0.000 ns (0.7 min)
   eco: repair, 1755 cells on 1462 nets free, 211744 cells and nets held (0.8 min)
   eco: repair, repaired on the extraction and estimates, slow corner setup WNS -2.995 ns, TNS -116.834 ns, hold WNS 0.127 ns, TNS 0.000 ns (2.0 min)
   eco: repair, 323 cells placed, 49 start cells resized in place of which 19 went back, 161 fill cells displaced (2.2 min)
   eco: repair, 1395 nets changed or crossing changed cells, routing them again (5.4 min)

Setup repair resized 269 cells and inserted no buffer: the resizer printed its
``makeBufferedNet failed`` warning (RSZ-0075) for drivers in the arbiters up to its message limit
of 1,000, and stopped at -2.995 ns on its estimates; the electrical repair before it had inserted 34
buffers. Detailed routing of the round went from 11,326 violations after its first pass to 5,605,
5,468, 4,011, 2,857, 1,849, 1,264, 1,227, 1,153, 1,136, 638, 421, 351, 351, 349, 340, 337, 1,766, 638
and 340 in its 20 passes (173 minutes; 629 of the 1,136 after the tenth pass were Metal2 shorts),
against 9 passes and 19 minutes for the patch stage's 2,131 nets. Its first round on the
violations' nets went from 184 to 1,623, 1,036, 1,134, 1,005, 798, 603 and 584, and the run was
stopped there, 3 hours and 20 minutes into the round's routing, without a database or an extraction
of the round. The round is therefore not judged on routed timing. In run 211, whose round was
routed to 2 shorts, the round's estimate (-4.770 ns) was 0.27 ns better than its routed figure.

Trials beside the run
---------------------

All by hand on the same start and plan, in their own build folders, none taken:

- Padding the repair round's new cells by a site each side (6 threads): the first pass of detailed
  routing left 13,826 violations against 11,326 without padding, so the round's violations are not
  from cells abutting the start. Stopped after that pass.
- The fenced placement with the placer's timing-driven mode (6 threads): the same placement to the
  unit (half-perimeter sum 106,230 um); the mode reweights nothing here. Stopped at the global
  routes.
- The patch stage's repair on estimates with the wire's resistance and capacitance per um doubled,
  after the doubled capacitance that the routed extraction gave the arbiters' nets against the
  global routes (6 threads): repair added 515 cells and resized 296 (against 115 and 51), the global
  routes read -4.162 ns, detailed routing of its 2,957 nets went from 10,209 violations to 14 in 20
  passes (51 minutes), and its rounds on the violations' nets were at 17 when it was stopped,
  without an extraction.

Probe of the repair round's buffering
-------------------------------------

After the run was stopped, the repair round's setup repair was run by hand (8 threads) on the patch
stage's layout and extraction, in two copies of ``repair.tcl`` that end after the repair and leave
out its electrical repair. With every net free for repair (only cells held), the resizer still
printed RSZ-0075 for the arbiters' drivers, so the held nets are not the cause. With
``estimate_parasitics -global_routing`` after the incremental global routes, so that the global
routes' estimates replaced the extraction, it printed no RSZ-0075, inserted 4 buffers, resized 16
cells and ended at +0.063 ns on those estimates, with hold at -0.297 ns (slow) and -0.156 ns (fast)
on them. The buffering therefore fails when the only parasitics are the read SPEF's; on the global
routes' estimates it works, but those estimates read the patch stage -1.783 ns where its extraction
read -8.906 ns. Neither copy was placed or routed.

Conclusion
----------

The fenced placement makes the patch stage route clean and fast, and it stays in the stage. It does
not make the arbiters' longer nets short enough: the routed slack of the patch stage is -8.906 ns,
and the repair round, whose buffering fails and whose new cells crowd Metal2 in the crossbar column,
has not been routed to a judged figure. The repair round's buffering needs an estimate of the nets
that it makes, beside the extraction of the nets that it keeps; giving it both is the next step.
