Claim order ECO: the repair round's estimates beneath the extraction
=====================================================================

Run 213 is the repair round (``eco/claim_order/repair.tcl``) run by ``make THREADS=8
build/claim_order/eco/quail_lsc.odb`` on run 212's patch stage (its layout and extraction, -8.906
ns), with the repair round changed step by step. Probes ran beside it at 7 threads, each into its
own folder, by hand. No layout of this run was routed to the end: it decided the repair round's
timing set-up, and its routing showed that run 212's placement, not the choice of nets to route
again, keeps the round's detailed routing from converging (run 214 takes that up).

Estimates beneath the extraction
--------------------------------

In run 212 the round's setup repair inserted no buffer (RSZ-0075 ``makeBufferedNet failed``) and
stopped at -2.995 ns. Two probes (copies of ``repair.tcl`` that end after the repair) set wire
estimates first and read the extraction over them, then repaired electrical limits and setup with
the same commands and nets free as the round:

===================================== ======== ======= ======= ===========================
estimates beneath the extraction      buffers  resized WNS ns  then all on global routes
===================================== ======== ======= ======= ===========================
global routes (``-global_routing``)   83 + 12  141     -0.339  +0.543 ns, hold -0.297 ns
placement (``-placement``)            54 + 45  137     -0.354  --
===================================== ======== ======= ======= ===========================

(buffers: setup repair + electrical repair). Neither printed RSZ-0075. The extraction alone read
-8.906 ns in both before repair, so the read SPEF does replace the estimates on every routed net;
the estimates serve only the nets that repair makes or splits.

Changes to the round, in the order tried
----------------------------------------

In all three, every net that the patch stage had routed lost its wires as well as the nets that the
round changed, so that the router would lay the change again from the start as the patch stage did.

1. Estimates on the global routes beneath the extraction, and every cell on the nets that the
   patch stage routed again made free for repair (2,080 nets and 3,271 cells against 1,462 and
   1,755). The electrical repair stopped with ``RSZ-0074 Failed to build tree from global routes``
   on a start net among the newly free ones, whose global route reached 2 of its 4 pins.
2. Estimates on the placement instead: setup repair inserted 69 buffers and 57 in the electrical
   repair, resized 149 and 116 cells, and ended at -0.032 ns (TNS -0.043 ns) on the extraction and
   estimates. Hold at the fast corner stayed at -0.009 ns on a scan link in bank 2's collar
   (``rdata_a[7]`` to ``rdata_a[37]``), whose nets were held; the path's launch and capture leaves
   sit on the west and east branches. The incremental global routing after the repair
   (``global_route -end_incremental``), with those 2,400 nets unrouted, then ran its maze routing
   for over 20 minutes on one thread without ending (run 212's round, with 1,395 nets, took about
   3 minutes), and the run was stopped there.
3. The data paths that miss hold at any corner made free as well, and the full global routing
   (bounded by its 10 congestion iterations, 0.5 minutes) in place of the incremental one: hold
   went to +0.005 ns on the estimates, setup stayed at -0.032 ns. With 2,432 nets to route, detailed
   routing went from 11,099 violations after its first pass to 8,430 and 8,612, at 10 to 20
   minutes a pass; run 212's round, routing the changed nets alone, went 11,326, 5,605 and 5,468.
   The run was stopped in the fourth pass.

Taken into the round: the placement's estimates beneath the extraction, the patch stage's
rerouted nets and the hold-failing paths free, and the full global routing (whose bound holds
whatever the number of nets). Not taken: routing every net of the patch stage again.

Why the round does not route
----------------------------

Of the 184 violations that run 212's round left after its first round on the violations' nets
(its last ``drc.rpt``), 169 lay in 110 by 40 um (x 1590 to 1700 um, y 400 to 440 um), and 163 of
the 184 were on Metal2. Cell density in bins of
20 um over run 212's fence, taken from its patch database (non-fill cell area over row area):
85 to 99% in most bins from y 240 to 420 um, where the start has 35 to 85%. The global placer's
log for the fenced region reads ``Fixed instances: 0`` and ``Utilization: 13.359 %``: the start's
cells inside the region were not counted, so the placer saw an empty square, and the legalizer
packed the new cells into the start's free sites nearest to where it put them. The repair round's
buffers and larger cells then had no room there. Run 214 places with the start's cells counted.
