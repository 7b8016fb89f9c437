Supply vias over the turned macros
==================================

Detailed routing of run 102 (the tree of the 07:55 placement, routed globally through the
routing view) fell quickly and then stalled::

   iteration      0       1      2      3      4      5      6      7      8
   violations     23,062  4,690  3,546  1,404  1,297  1,248  1,208  1,151  1,106

Nearly all that was left were shorts on Metal5 over the data bank pairs and the inner
register file columns (1,205 of 1,248 after the fifth iteration), lined up at a few x
positions just beside the TopMetal1 straps::

   violation type: Short
        srcs: net:_015198_ net:net22501
        bbox = (1428.3400, 685.3400) - (1428.5400, 685.9600) on Layer Metal5

The global route of net ``_015198_`` is one straight Metal5 row across the bank pair. The
detailed router stepped it between tracks with a short piece of Metal5 across its
neighbours, to pass a supply via pad.

Cause
-----

Every Metal4 supply strip of a turned macro has a via stack to each TopMetal1 strap that
crosses it, with a 6 by 4.4 um pad on Metal5. Over a macro no layer below Metal5 is open,
so a route can change track only by crossing its neighbours. Counting every pad with the
layer's spacing, 48% to 56% of each macro's height has no track that runs clear across.
The global router counts capacity one routing cell at a time and does not see this.

Trials
------

The trials ran on the same tree. The third trial's detailed routing ended after its sixth
iteration, when it could not write a report into a folder that did not exist.

================================================== ===================================
trial                                              result
================================================== ===================================
Metal5 over each macro derated by its closed share global route: 11 overflow after 50
                                                   iterations, setup -1.217 ns
the same share, halved                             global route: no overflow,
                                                   setup -3.211 ns (detours)
one via row in four kept over the turned macros    no overflow; router violations
                                                   20,222, 3,012, 2,080, 109, 93, 57
================================================== ===================================

The derated global routes pushed the crossing nets around the columns and lost 0.5 to
2.5 ns of setup against the -0.69 ns of run 102, so that approach was dropped.

Fix
---

The global routing stage keeps one row in four of the supply vias over each turned macro
(1,080 kept, 3,240 removed) and checks the grid's connectivity after it. Each kept pad has
108 Via4 cuts, and each macro keeps about 30 per rail, against the 42 cuts that an SRAM
drawing 8 mA needs in all. The grid is the floorplan's, so the rule belongs in the floorplan
script; until it moves there, the routing stage applies it.

Not checked
-----------

Static IR and current density with the thinned vias, which sign-off's ir check and the
project's current-density script judge on the final layout.
