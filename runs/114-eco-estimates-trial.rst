ECO trial on run 113's routes
=============================

Run 113 ended with two misses that the ECO stage made itself. This run is the ECO of commit c77f582
applied to run 113's routed database, followed by fill, GDS streaming and sign-off's ``slack`` and
``electrical`` checks alone (``signoff run ... --only slack,electrical -j 4``). It ran on 4 threads,
not the flow's 8, and it is not a whole run.

Cause and fix
-------------

The ECO repairs the design rules on the extracted parasitics of the routed layout. A net that the
session makes has no parasitics until it is routed, and the timer counts antenna diodes as fanout.
In run 113 ``repair_design`` put an ``sg13g2_buf_1`` (``fanout572``) in front of a BIST address net
of about 1 mm that had four loads and four diodes, and at sign-off it drove 503 fF against 300 fF,
with 10 pins over the slew limit behind it. The hold repair left 30 ps of margin before the changed
nets were routed, and the routed layout read -0.021 ns on the ECO's own extraction and -0.0015 ns
at sign-off.

After the timing repairs, the ECO now estimates every net from placement and repairs the design
rules once more, so that new nets are seen with their wire, and it repairs hold with 60 ps of
margin.

Result
------

::

   eco: 1579 cells added or resized
   eco: after repair, slow corner setup WNS -0.577 ns, TNS -32.576 ns, hold WNS 0.179 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.454 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   eco: after repair, 0 slew, 0 capacitance and 3 fanout violations

The three fanout lines are drivers whose count includes antenna diodes, which sign-off leaves out.

============================== ================================ ================================
item                           run 113 (ECO of e3b0aa8)         run 114 (ECO of c77f582)
============================== ================================ ================================
hold buffers added             356                              577
setup, func and mbist, slow    -0.735 ns, 243 endpoints         -0.735 ns, 239 endpoints
                               27.38 ns in all                  26.63 ns in all
hold, worst                    -0.0015 ns                       +0.076 ns
slew / capacitance / fanout    10 / 1 / 0 pins                  0 / 0 / 0 pins
============================== ================================ ================================

Sign-off's electrical check failed only because the pending row for electrical rules had nothing
under it, and its slack check stood open on setup alone.

Not checked
-----------

DRC, LVS, antennas, power, IR drop, the function checks and the own checks were not run on this
layout, and it is not the layout of any release. The next whole run from a clean checkout takes
this ECO stage.
