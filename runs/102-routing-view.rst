Global routing over the register file columns
=============================================

Global routing of the first tree (run 101) did not converge. With the layer deratings of
the flow (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the router was still in its extra
iterations after 45 of them and 25 minutes; with 0.3 on every layer it was at 44 after 30
minutes. Both runs were stopped.

Cause
-----

Short runs of two iterations on the same tree mapped the overflow. Nearly all of it was
horizontal, over the two inner register file columns (x = 407 to 544 um and 2,121 to
2,258 um), in rows of routing cells whose horizontal capacity was zero::

   violation type: Horizontal congestion
        srcs: net:_006632_ net:net39749 net:pipe\[0\].pipeline.multiplier.product_extended\[11\]
        comment: capacity:0 usage:2 overflow:2

About 700 nets cross each inner column, which Metal5 alone can carry: the column is
1,143 um tall and Metal5 has a track every 0.42 um there. The supply vias between the
macros' Metal4 pins and the TopMetal1 straps cover 471 um of that height, but thinning
them to a quarter only took the overflow from 4,531 to 3,122. Trials with the macros'
LEF changed showed the cause: the global router closes the layer above a macro's own
obstructions, and the macros' Metal4 obstructions span the columns' full width.

=================================================== =========== ========== ==========
trial on the tree of the 07:15 placement            iterations  Metal5     overflow
=================================================== =========== ========== ==========
kit LEF, 0.3 on every layer                         2           679,935    9,242
kit LEF, flow deratings                             2           850,535    7,225
kit LEF, 0.3, 0.3, 0.1 and 0.0                      2           1,042,593  4,531
the same, supply vias over the macros thinned       2           1,047,165  3,122
kit LEF, no derating                                0           1,042,593  14,577
no macros, no derating                              0           1,357,863  0
macros without Metal4 obstructions, no derating     0           1,357,863  1,095
the same, with a Metal4 obstruction over outlines   0           1,357,863  1,260
the same, flow deratings                            30          1,112,330  0
=================================================== =========== ========== ==========

Metal5 is the global router's capacity after derating, in routing-cell tracks.

The detailed router does not share the global router's view. Sixty nets that cross the
west inner column, globally routed with the macros' Metal4 obstructions removed and then
routed in detail with the kit's LEF, gave Metal5 wires straight across the column and no
violation in three iterations.

Fix
---

The global routing stage reads the macros through a routing view: the kit's LEF without
its Metal4 obstructions, written at run time into the stage folder, with a Metal4
obstruction over each macro's outline in their place. It writes a DEF and route guides
without those obstructions, and detailed routing reads them with the kit's LEF. With the
flow's deratings the router reached no overflow in five iterations (34 s for the first
pass on the tree of 07:55)::

   route: overflow 0 after global routing
   timing: global route, slow corner setup WNS -0.690 ns, hold WNS 0.169 ns
   timing: global route, fast corner setup WNS 2.551 ns, hold WNS 0.033 ns

A second fault showed in the same stage. ``repair_timing`` on the incremental routes
stopped at once::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (84, 131) usage=65514 limit=3400

The global routing stage therefore repairs slew and capacitance only. Its setup figure
reads about 0.37 ns worse than the tree stage's placement estimate (-0.690 against
-0.316 ns), and timing is repaired on extracted parasitics in the ECO stage instead.

Not checked
-----------

Whether the global router's rule is meant for macros whose upper layers must stay free,
and whether Metal5 over the columns is also reduced by the detailed router near the
supply vias, which the sixty-net trial does not cover.
