Claim order ECO on a rebuilt start, ten Metal5 shorts left, setup missed by 9.4 ns
===================================================================================

Run 208 ran ``make claim-order-eco`` at commit fdce136 on 8 threads, on a build folder that began
empty: ``make build/quail_lsc/final/quail_lsc.odb`` first rebuilt release 1.1 (the RTL, constraints
and flow stages up to the final database are cd016b5's; 72 minutes to the final database on this
machine, against run 118's 1 h 46 min to GDS and views). The flow's own ECO stage printed the same
lines as run 118's record, down to -0.002 ns, TNS -0.002 ns and 2067 cells added or resized, so the
start is release 1.1's.

The patch stage (``eco/claim_order/eco.tcl``) printed::

   eco: 248 cells and 248 nets removed, 1173 cells and 36 tie cells added
   eco: 36 flops placed 170.2 um from their pull on average
   eco: 1173 other cells placed 76.6 um from their pull on average
   eco: 1209 cells legalized, 1464 fill cells displaced
   eco: repaired, on estimates, slow corner setup WNS -0.175 ns, TNS -0.465 ns, hold WNS 0.169 ns
   eco: repair added 174 cells and resized 78, of which 3 start cells went back to their size
   eco: 905 start nets that cross new cells on Metal1 or Metal2 lose their wires
   eco: 2509 nets changed, routing them again
   eco: global routes, slow corner setup WNS -0.846 ns, TNS -1.624 ns, hold WNS -0.138 ns
   eco: detailed routing (82.2 min)
   eco: 6 nets of the violations routed again, round 1 (87.1 min)
   eco: 7 nets of the violations routed again, round 2 (92.6 min)
   eco: 7 nets of the violations routed again, round 3 (97.7 min)
   eco: antenna round 1, 34 rows with diodes, 49 fill cells displaced (110.5 min)
   Error: eco.tcl, 909 eco: detailed routing left 10 violations

Up to the global routes every line equals run 207's, except the global routes' slack (run 207:
-1.468 ns on the same placement). The router's 20 passes went from 9,371 violations to 6 in 76
minutes, the last passes on about one core; the three rounds of routing the named nets again and
the antenna round ended at 10 shorts on Metal5 near x = 1,250 to 1,430 um, y = 265 to 275 um,
between changed nets and ordinary two- to six-pin signal nets. The stage stopped on them, as it
should, after writing its database.

That database was then extracted and timed by hand with the stage's own procedure
(``extract_and_report`` of ``common.tcl``, on 8 threads)::

   eco: routed, slow corner setup WNS -9.354 ns, TNS -385.037 ns, hold WNS 0.119 ns
   eco: routed, fast corner setup WNS 1.734 ns, TNS 0.000 ns, hold WNS -0.028 ns
   eco: routed, 737 slew, 1 capacitance and 11 fanout violations

The worst path is again inside bank 2's arbiter (``resv_holder_pair[1]`` to ``resv_valid``). A
probe of the database measured the nets that its weak cells drive:

============================ ===== ========== ==========
driver                       pins  HPWL, um   routed, um
============================ ===== ========== ==========
input_inverter_7 (inv_1)     5     303        786
_675_ (nor3_1)               5     302        738
_862_ (a22oi_1)              2     251        703
_865_ (nand4_1)              2     289        750
_866_ (a21oi_2)              3     317        748
_877_ (nand4_1)              2     324        667
============================ ===== ========== ==========

Two-pin nets inside one arbiter span 250 to 324 um before any detour, and the router lays them 2.3
to 2.8 times longer. Both causes of run 207 stand. The repair round was run on this layout as run
211.
