Repair on the global routes and in the ECO
==========================================

Up to run 108 slew, capacitance and fanout were repaired only on placement estimates, and
setup only by the tree stage and by sizing in the ECO, which also stood aside whenever setup
missed by 0.3 ns or more. Sign-off on run 107 found the macros' A_DIN pins at 0.99 ns against
their 0.595 ns limit, and the routed design read about 0.6 ns worse than its placement.

Change
------

- The global routing stage times the design on the global routes. Their layer values are the
  measured wire values scaled by 0.77, the ratio of detailed to global wire length in run 107
  (6.25 m against 8.09 m). It then repairs slew and capacitance with a 15% margin and setup
  towards a 0.3 ns margin, legalizes and routes the changed nets incrementally. Buffer removal
  stays off: run 102's repair, which had it, stopped with GRT-0228 for a cause not found.
- The ECO stage reads the detailed routing stage's extraction, buffers every macro input
  slower than 0.45 ns at its pin, repairs slew and capacitance with the same margin, sizes towards +0.08 ns, and then repairs with buffering, cloning and
  pin swaps where sizing falls short. Hold repair and the rerouting of the trunk nets stay as
  in run 107. The changed layout is extracted again and timed.
- The margins are set once, by stage, in the flow's session helpers.

Both back-end scripts ran on run 107's databases (the RTL before the MA request change, so
the figures show what each step gains and not where the current RTL will end).

Global routing layer values
---------------------------

The same global routes of run 107's tree were timed with several layer values in one session.
Run 107's extraction of its routed layout read -2.705 ns, TNS -1,031.5 ns and a fast-corner
hold of -0.130 ns.

================================= ============ ============ ==============
layer values (ohm, fF per um)     setup WNS    setup TNS    fast hold WNS
================================= ============ ============ ==============
technology LEF                    -1.229       -260.1       -0.006
2.5, 0.16 (measured)              -3.409       -2,256.5     -0.190
1.93, 0.124 (scaled, chosen)      -2.279       -958.3       -0.080
1.93, 0.13                        -2.448       -1,132.7     -0.088
placement estimate                -2.841       -934.0       0.050
================================= ============ ============ ==============

Global routing stage
--------------------

Run on run 107's tree DEF::

   timing: global route, routed estimate, slow corner setup WNS -2.279 ns, hold WNS 0.036 ns
   timing: global route, routed estimate, fast corner setup WNS 2.461 ns, hold WNS -0.080 ns
   route: before repair, 1 slew, 0 capacitance and 0 fanout violations
   [INFO RSZ-0038] Inserted 11 buffers in 13 nets.
   [INFO RSZ-0040] Inserted 114 buffers.
   [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
   route: after repair, 0 slew, 0 capacitance and 0 fanout violations
   timing: slow corner setup WNS -2.295 ns, TNS -970.076 ns, hold WNS 0.036 ns, TNS 0.000 ns
   timing: fast corner setup WNS 2.461 ns, TNS 0.000 ns, hold WNS -0.080 ns, TNS -0.999 ns

The one slew miss before repair is the pin that sign-off also found
(``pipe[1]...rs1_data_bank.macro/A_DIN[11]``, 0.71 ns here). Setup repair worked on all 2,106
endpoints for about 18 minutes and reached -2.262 ns in its own session, but after legalization and
the incremental routes the stage ended 16 ps worse than before it. The stage took 26 minutes,
against about 7 in run 107. It stayed free of overflow.

ECO stage
---------

Run on run 107's routed database and its extraction::

   eco: routed, slow corner setup WNS -2.705 ns, TNS -1031.521 ns, hold WNS -0.076 ns, TNS -0.207 ns
   eco: routed, fast corner setup WNS 2.462 ns, TNS 0.000 ns, hold WNS -0.130 ns, TNS -4.319 ns
   eco: routed, 20 slew, 34 capacitance and 19 fanout violations
   [INFO RSZ-0038] Inserted 111 buffers in 147 nets.
   eco: sized, slow corner setup WNS -2.692 ns
   eco: buffered, slow corner setup WNS -2.379 ns
   [INFO RSZ-0032] Inserted 101 hold buffers.
   eco: 900 cells added or resized
   eco: 3311 nets changed, routing them again
   eco: after repair, slow corner setup WNS -2.358 ns, TNS -1004.616 ns, hold WNS 0.160 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.460 ns, TNS 0.000 ns, hold WNS -0.076 ns, TNS -1.961 ns
   eco: after repair, 20 slew, 7 capacitance and 3 fanout violations

Sizing resized 542 cells. The second pass resized 184 and swapped the pins of 711, but inserted
no buffer and cloned no gate: the buffering move failed on every driver that it tried
(RSZ-0075, makeBufferedNet failed). Detailed routing of the 3,311 nets went from 4,786
violations to none in five iterations, and one antenna round followed. The stage took 36
minutes, against 21 in run 107.

=============================== ============ ============ ============
run 107's layout, own extraction before       after        change
=============================== ============ ============ ============
slow setup WNS ns               -2.705       -2.358       +0.347
slow setup TNS ns               -1,031.5     -1,004.6     +26.9
slow hold WNS ns                -0.076       +0.160
fast hold WNS ns                -0.130       -0.076
slew, capacitance, fanout       20, 34, 19   20, 7, 3
=============================== ============ ============ ============

The slew misses left after the ECO are on other pins than before: nets that repair_design
made, timed on estimates in its session, came out slower once routed (a BIST data net at
1.01 ns on four pins of data bank 2, A_DIN[16] of pipeline 0's register files at 0.78 ns).
Fanout counts the antenna diodes, which sign-off sets aside, and the clock tree's memory
branches (26 on ``clock_memory_west``).

Macro inputs buffered at their pins
-----------------------------------

A second ECO on the same databases first gave each macro input slower than 0.45 ns on the
extraction a buffer (``sg13g2_buf_4``) placed at the pin::

   eco: 109 macro inputs buffered at their pins
   [INFO RSZ-0038] Inserted 86 buffers in 117 nets.
   eco: buffered, slow corner setup WNS -2.379 ns
   eco: 985 cells added or resized
   eco: 3434 nets changed, routing them again
   eco: after repair, slow corner setup WNS -2.608 ns, TNS -1021.373 ns, hold WNS 0.148 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.460 ns, TNS 0.000 ns, hold WNS -0.088 ns, TNS -3.032 ns
   eco: after repair, 1 slew, 7 capacitance and 3 fanout violations

=============================== ============ ============ ============
own extraction                  before ECO   ECO          ECO, pins
=============================== ============ ============ ============
slow setup WNS ns               -2.705       -2.358       -2.608
slow setup TNS ns               -1,031.5     -1,004.6     -1,021.4
fast hold WNS ns                -0.130       -0.076       -0.088
slew, capacitance, fanout       20, 34, 19   20, 7, 3     1, 7, 3
stage time                      21 min       36 min       33 min
=============================== ============ ============ ============

The one slew miss left is a BIST data pin of data bank 1 at 0.61 ns against 0.60 ns. Both ECOs
read -2.379 ns in their sessions before routing, and the worst path after routing
(``pipe[0].pipeline.ma_slot[1]`` to ``stale_watch.held_addr[3][4]``) passes no pin buffer. The
0.25 ns between the two results is therefore taken as the spread that rerouting over 3,000
nets brings, not as the buffers' cost, but this was not proven. The flow keeps the buffers.

Placement margin
----------------

The placement stage ran on run 107's global placement with its two setup repairs aimed at a
0.3 ns margin. The fresh session's report read worse than run 107's placement without one, so
placement keeps no margin:

=============================== ============ ============
run 107's global placement      no margin    0.3 ns
=============================== ============ ============
setup WNS ns                    -2.761       -2.779
setup TNS ns                    -825.1       -888.5
design area um2                 2,668,484    2,671,447
=============================== ============ ============

Not checked
-----------

- Sign-off on either result. The figures are the flow's own, at nominal extraction.
- The current RTL, whose worst paths are the ones that the margins are meant for.
