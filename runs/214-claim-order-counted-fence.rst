Claim order ECO with the start's cells counted in the fence, and repair rounds
===============================================================================

Run 214 is ``make THREADS=8 build/claim_order/eco/quail_lsc.odb`` on the build folder that holds
release 1.1 rebuilt from committed files (run 208's start, unchanged since), with the patch stage's
placement and the repair round changed as below. A trial of the same placement at 6 threads ran
beside it by hand.

Placement: the start's cells counted
------------------------------------

Run 213 found that the global placer saw run 212's fence as empty (``Fixed instances: 0``,
utilization 13%), so that the legalizer packed the new cells into bins at 85 to 99%. In run 214
(``eco/claim_order/eco.tcl``):

- the start's cells inside the fence join the fence's group while the placer runs (3,998 cells;
  the placer's log then reads 56,981 um2 of fixed area in the region and 22.9% utilization);
- the placer aims at a density of 0.7 with a free site on each side of every new cell
  (``-pad_left 1 -pad_right 1``), where it aimed at 0.8 without padding;
- the fence grows until the room that the target leaves beside the start's cells, in bins of 10 um,
  holds 1.2 times the new cells' padded area (1392.5 to 1762.5 um in x, 182.3 to 552.3 um in y:
  20,959 um2 of room for 16,504 um2), where it grew until its free sites held 2.5 times their area.

::

   eco: fence 1392.5 182.3 1762.5 552.3 um, 50008 um2 free and 20959 um2 of room under 0.70 for 12117 um2 of new cells (16504 um2 padded) (1.2 min)
   eco: 3998 start cells inside the fence join its group for the placer (1.2 min)
   eco: new cells placed, 1313 nets, half-perimeter sum 68610 um, median 32.6 um, 90th percentile 109.3 um, largest 721.5 um (1.4 min)
   eco: repair added 103 cells and resized 16, of which 0 start cells went back to their size (2.5 min)
   eco: 2186 nets changed, routing them again (2.8 min)
   eco: global routes, slow corner setup WNS 0.797 ns, TNS 0.000 ns, hold WNS -0.171 ns, TNS -4.374 ns (2.9 min)
   eco: detailed routing (13.2 min)
   eco: routed, slow corner setup WNS -3.127 ns, TNS -269.053 ns, hold WNS 0.104 ns, TNS 0.000 ns (20.2 min)
   eco: routed, fast corner setup WNS 2.385 ns, TNS 0.000 ns, hold WNS -0.001 ns, TNS -0.001 ns (20.2 min)
   eco: routed, 157 slew, 0 capacitance and 14 fanout violations (20.3 min)
   eco: routing violations 0, left to the repair round (20.4 min)

Against run 212 (the same plan and start): the new nets' half-perimeter sum fell from 106,230 to
68,610 um (median 65.0 to 32.6 um), the global routes read +0.797 ns where they read -1.783 ns,
detailed routing went from 4,063 violations after its first pass to none in 8 passes (6,861 and 9
passes in run 212), and the extraction reads -3.127 ns where it read -8.906 ns. The trial at 6
threads gave the same half-perimeters, +0.855 ns on the global routes and -2.848 ns routed.

A first trial of the target and padding without the start's cells in the group (6 threads, judged
at the global routes) gave a half-perimeter sum of 88,857 um and -0.113 ns on the global routes,
where counting the start's cells took it to 68,610 um and +0.797 ns.

Cell density in bins of 20 um after the patch stage's placement and repair (trial database):
the rows beside the crossbar from y 240 to 400 um still read 80 to 99%, where the start has 35 to
85%, as in run 212's: counting the start's cells shortened the nets but did not thin those rows;
the placer's target holds on average over its own bins, not in each.

Repair rounds
-------------

The repair round (``eco/claim_order/repair.tcl``) now reads the extraction over the placement's
estimates, frees the patch stage's rerouted nets and the paths that miss hold, and routes through the
full global routing (run 213). Two more faults showed in run 214 and were fixed in turn, each
stopping the round:

- a start cell resized in place grew past its row's end (``DPL-0033``, placed-in-rows check); a
  resized start cell now also has to stay inside its row, or goes back to its size;
- ``clk_core``, a trunk net with the non-default rule, was kept with its patch-stage wires, and the
  round's routing read them back wrongly: its extraction had no connection (``*CONN`` empty), and
  reading the SPEF stopped the round (STA-1670). The trunk nets now lose their wires in the round too,
  as in the patch stage.

The round's first complete run (setup margin 0.08 ns) repaired to +0.017 ns on the extraction and
estimates (40 buffers and 89 cells resized in setup repair, 31 buffers and 33 cells in electrical
repair, one hold buffer), placed 135 cells, resized 50 start cells in place of which 15 went back,
routed its 734 nets clean in 14.7 minutes, and read -0.931 ns (TNS -26.548 ns) at the slow corner
and -0.050 ns hold at the fast corner on its own extraction.

make then ran the round as the first of three (``CLAIM_ORDER_ROUNDS``, each round on the one before),
with the round repairing to the flow's margin for estimates against extraction (0.3 ns) rather than
the ECO's target (0.08 ns)::

   eco: repair, repaired on the extraction and estimates, slow corner setup WNS 0.017 ns, TNS 0.000 ns, hold WNS 0.104 ns, TNS 0.000 ns (2.0 min)
   eco: repair, 158 cells placed, 90 start cells resized in place of which 26 went back, 161 fill cells displaced (2.2 min)
   eco: repair, 925 nets changed or crossing changed cells, routing them again (2.7 min)
   eco: routing violations 0 (17.8 min)
   eco: repair, routed again, slow corner setup WNS -0.909 ns, TNS -15.551 ns, hold WNS 0.103 ns, TNS 0.000 ns (18.7 min)
   eco: repair, routed again, fast corner setup WNS 2.346 ns, TNS 0.000 ns, hold WNS -0.050 ns, TNS -1.034 ns (18.7 min)
   eco: repair, routed again, 51 slew, 0 capacitance and 3 fanout violations (18.8 min)

-0.909 ns (TNS -15.551 ns) at the slow corner, clean routing, was the best routed figure of the ECO
until the rerun below (run 211: -5.037 ns with 2 shorts). The worst paths run from pipeline 0's
``resv_release`` register, in the west third, through the start's fanout buffers to bank 0's
arbiter. The hold misses (80 endpoints at the round's 0.03 ns margin, worst -0.050 ns) are at the
macros' BIST pins, far from the change: the round routes the clock trunks again (as the patch stage
does, see above), and their routed lengths grew from the patch stage's to the round's
(``clock_junction_west_out`` 1,081 to 1,348 um, ``clock_memory_east_out`` 3,639 to 3,816 um,
``clock_memory_west_out`` 3,768 to 3,893 um), so the macros take their clock later.

The second round stopped at once: its hold repair, on the first round's misses, failed with
``RSZ-3009 insert_buffer failed`` on a driver whose other loads were held, since only the failing
path's own cells had been freed. Every cell on a hold-failing path's nets is now free. Run again by
hand (8 threads, the flow's settings, into its own folder) on the first round's layout, the second
round inserted 32 hold buffers, repaired setup to +0.017 ns on its estimates, and routed its 605 nets
clean, but its antenna round's detailed routing stopped with ``DRT-0352 Input route guides are
congested``: its full global routing had ended with congestion (GRT-0115), which the first round's had
not. The antenna rounds now route the whole layout globally again after the diodes go in, where the
round asks for it. Run once more by hand so::

   eco: repair, routed again, slow corner setup WNS -1.393 ns, TNS -38.499 ns, hold WNS 0.172 ns, TNS 0.000 ns (17.2 min)
   eco: repair, routed again, fast corner setup WNS 2.345 ns, TNS 0.000 ns, hold WNS -0.019 ns, TNS -0.118 ns (17.2 min)
   eco: repair, routed again, 93 slew, 0 capacitance and 3 fanout violations (17.2 min)

The second round is worse in setup than the first. On the same worst path the nets that it routed
again came out longer: the start's fanout buffers' nets went from 0.117, 0.093 and 0.114 pF to 0.184,
0.182 and 0.198 pF, and one arbiter net to 0.144 pF (1.16 ns), with the trunks at about the first
round's lengths. The rounds do not converge: each one's repair is estimated on places, and the nets
that it routes again among the kept wires, in a region whose global routing is now congested, change
length by 50% and more. make is set to one round.

Trial: the patch stage's repair on scaled estimates
---------------------------------------------------

By hand (6 threads, its own folder), the patch stage with the wire's resistance and capacitance per
um scaled by 1.5 for its repair before routing, after the routed length of the arbiters' 50 to 200
um nets against their half-perimeter (1.3 to 1.6 in run 212): repair added 134 cells and resized 75
(against 103 and 16), the global routes read +0.739 ns, routing was clean in 14.2 minutes, and the
extraction read -3.382 ns (TNS -246.169 ns), no better than the unscaled stage (-3.127 ns at 8
threads, -2.848 ns in the 6-thread trial). The scale applied to every net, so the start's held paths
read -1.6 ns on those estimates and the repair stopped there (TNS -1,064 ns); a scale on the change's
nets alone was not tried. Not taken.

What runs where
---------------

- The patch stage is make's (8 threads) with the committed ``eco.tcl``.
- The first round's figure (-0.909 ns) is make's with ``repair.tcl`` as it stood before the two
  fixes of the second round (every cell on a hold-failing path's nets free; the antenna rounds'
  global routing). The committed script, with both, ran through make afterwards (below).
- The second round ran by hand, with the committed ``repair.tcl`` and ``common.tcl``. Its layout is
  not taken.

Rerun with the committed scripts
--------------------------------

After the commits above, ``make THREADS=8 build/claim_order/eco/quail_lsc.odb`` ran the patch stage
(its comments and ``common.tcl`` had changed) and the one repair round with the committed scripts::

   eco: new cells placed, 1313 nets, half-perimeter sum 68610 um, median 32.6 um, 90th percentile 109.3 um, largest 721.5 um (1.5 min)
   eco: global routes, slow corner setup WNS 0.745 ns, TNS 0.000 ns, hold WNS -0.171 ns, TNS -4.374 ns (3.2 min)
   eco: routed, slow corner setup WNS -3.032 ns, TNS -249.549 ns, hold WNS 0.128 ns, TNS 0.000 ns (18.9 min)
   eco: repair, 153 cells placed, 92 start cells resized in place of which 27 went back, 140 fill cells displaced (2.5 min)
   eco: routing violations 0 (17.5 min)
   eco: repair, routed again, slow corner setup WNS -0.785 ns, TNS -16.783 ns, hold WNS 0.110 ns, TNS 0.000 ns (18.7 min)
   eco: repair, routed again, fast corner setup WNS 2.352 ns, TNS 0.000 ns, hold WNS -0.049 ns, TNS -1.023 ns (18.7 min)
   eco: repair, routed again, 79 slew, 0 capacitance and 3 fanout violations (18.8 min)

The placement is the same to the unit, but the global routes (+0.745 against +0.797 ns) and the
routed patch stage (-3.032 against -3.127 ns) differ from the first run at the same 8 threads, so the
stage does not repeat exactly from the routing on. The round routed clean and reads -0.785 ns setup
(TNS -16.783 ns) and -0.049 ns hold: the layout in ``build/claim_order/eco`` that make now gives,
and the ECO's best routed figure. It was not taken on to fill, views or sign-off, since it fails
timing.

Open
----

No ECO layout meets timing yet, so there is no fill, GDS, views or sign-off of the ECO level from
this run. Two causes are measured: the change's nets, routed among the start's kept wires beside the
crossbar, come out much longer than the estimates that repair works on; and routing the clock trunks
again in each round moves the macros' clock. The next step from the evidence is to keep the trunks'
wires in the rounds (held as special wires while the changed nets are routed) and to repair before
the patch stage's routing on estimates scaled, for the change's nets alone, to what the router lays
in this region.
