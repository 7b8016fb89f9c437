Floorplan check against the outline to be frozen
================================================

The floorplan check (``scripts/check_floorplan.tcl``, ``make check-floorplan`` in CI)
now holds the die and core to the outline of run 007, which is to be frozen at RTL
freeze and stands in ``flow/quail_lsc/outline.tcl``. It also checks each macro's
orientation against the specification's floorplan, the side and layer of every signal
pin by interface, and that no layer in the flow's settings lies above Metal5. The
specification gives the utilization as 52% with no tolerance, so the check requires the
figure to round to 52%. ``make checks`` runs the same check on the routed database
(``check-floorplan-routed``), and fails when there is none.

The check used to take 5 min 25 s on the global placement, nearly all of it in the
keep-out loop, which looked at every instance for every row. With the macros collected
once it takes 6 s.

Result
------

The flow ran from synthesis to global placement on the RTL of commit 4c94022, in a
build folder of its own. Synthesis gave the chip area of run 007 (1,057,198 um2), so
the floorplan is run 007's::

   check: ok   die 2671.20 x 1689.66 um (to be frozen: 2671.20 x 1689.66 um)
   check: ok   core 2630.88 x 1644.30 um (to be frozen: 2630.88 x 1644.30 um)
   check: ok   die 1.581:1, long side east-west (1.55 to 1.65)
   check: ok   utilization at floorplan 51.76% (synthesized cells 1057198 um2, macros 1181948 um2, core 4325956 um2; 52% to the whole percent)
   check: ok   orientation MXR90 of data_xbar.bank\[0\].memory.macro (specification: MXR90)
   check: ok   feed-through in: 145 pins on the west edge, Metal5
   check: ok   AHB-Lite: 90 pins on the south edge, Metal4
   check: ok   flow settings: signals on Metal1 to Metal5, routed from Metal2, pins on Metal5 and Metal4, none above Metal5
   check: all targets met

On the clock tree database of the back end's run of the same RTL, every item passed but
the scan chains, which all eight failed::

   check: FAIL chain 3 does not reach scan_out[3] after 0 flops

Hold repair had put delay cells on the chains, and the walk from ``scan_in`` followed
only buffers. It also took the first buffer that a flop's output drives, which can be
functional logic. The walk now runs backward from ``scan_out``, since every net has one
driver, and passes buffers and delay cells. All eight chains then reached their inputs
on both databases, with the same lengths as at stitching (1,630 or 1,631 flops on
chains 0 to 6 and 152 on chain 7).

Outline after the MA request change
-----------------------------------

After a rebase onto the MA request and grant change (commit 7323d1b), synthesis gave
1,054,394 um2, 0.3% less, and the floorplan came out one row shorter. The check failed
as it should::

   check: FAIL die 2665.44 x 1685.88 um (to be frozen: 2671.20 x 1689.66 um)
   check: FAIL core 2625.12 x 1640.52 um (to be frozen: 2630.88 x 1644.30 um)
   check: ok   utilization at floorplan 51.93% (synthesized cells 1054394 um2, macros 1181948 um2, core 4306562 um2; 52% to the whole percent)

Run 007's cell area put the core height 0.03 um above 434 rows, so a loss of about 80 um2
of cells was enough to drop a row. The floorplan now takes its core from
``flow/quail_lsc/outline.tcl`` instead of the cell area. On the same RTL it then built
run 007's outline at 51.7%, and the check passed.

Routed database
---------------

``make check-floorplan-routed`` ran on the detailed route of the back end's run of the
same RTL (``detail_route/quail_lsc.odb``, no router violation), read in place. Every item
passed in 9 s, with the figures above and the same eight chains.

The clock trunk check (``scripts/check_clock_trunk``) ran on the same database and
failed::

   check_clock_trunk: clk_core: rule clock_trunk, 41.440 um on Metal3, Metal4, 0 segments tapered at pins
   check_clock_trunk: clock_root_out: rule clock_trunk, 1165.440 um on Metal2, Metal3, 1 segments tapered at pins
   check_clock_trunk: clock_junction_east_out: rule clock_trunk, 1111.980 um on Metal2, Metal3, Metal4, Metal5, 3 segments tapered at pins
   check_clock_trunk: clock_junction_west_out: a Metal2 segment 0.200 um wide at (1041.020, 852.080), away from any pin
   check_clock_trunk: clock_junction_west_out: a Metal2 segment 0.200 um wide at (1041.020, 850.820), away from any pin
   check_clock_trunk: clock_junction_west_out: rule clock_trunk, 1106.840 um on Metal2, Metal3, Metal4, Metal5, 4 segments tapered at pins
   check_clock_trunk: FAIL 2 faults

All four trunk nets carry the rule, at 0.40 um width and 0.42 um spacing on Metal2 to
Metal5 against the kit's 0.20 and 0.21 um. The two narrow segments are the router's taper
into the input pin of ``clock_delay_3``, the delay cell ahead of a west branch buffer. The
wide wire ends at y = 851.12 um, and a dogleg at 0.20 um width (1.46 um up, 0.68 um east,
0.52 um up) reaches the pin at y = 852.40 um. Only its last leg overlaps the pin, which is
all that the check accepts as a taper. The check was not changed: whether a taper may run
about 2.7 um from a pin is a rule that the specification does not give yet.

Damaged inputs
--------------

Each damage below is made by ``scripts/damage_floorplan.tcl`` or a make rule on a copy
of the global placement, its synthesis report or its settings. In each target the
check exited with status 1 and make stopped.

=================================== ================================================ ==========================================
target                              damage                                           lines that failed
=================================== ================================================ ==========================================
``check-floorplan-outline-bad``     die one row (3.78 um) taller                     die 2671.20 x 1693.44 um, and the three
                                                                                     north tap pairs, which no longer reach
                                                                                     the edge
``check-floorplan-orientation-bad`` data bank 0 turned R270 in place, pins still     orientation R270 (specification: MXR90)
                                    facing west
``check-floorplan-pins-bad``        ``hsel`` on the north edge, ``ft_out_data[7]``   AHB-Lite, feed-through out, every signal
                                    on Metal4, a VDD tap on Metal5, a port           pin in an interface, and the north tap
                                    ``spare`` that no interface lists                pair at 5/6 W
``check-floorplan-utilization-bad`` synthesis report with a tenth more cell area     utilization at floorplan 54.20%
``check-floorplan-layers-bad``      ``signal_layer_top`` set to TopMetal1            flow settings, ``signal_layer_top
                                                                                     TopMetal1``
``check-floorplan-chain-bad``       chain 3 cut at the scan input of its first flop  chain 3, and 9933 of 11564 scan flops on
                                                                                     the chains
=================================== ================================================ ==========================================

The figures are those of the build on commit 4c94022. On the rebased RTL with the frozen
outline each target failed again on the same lines (54.13% for the utilization, and 10004 of
11646 scan flops for the chain).

The orientation damage keeps the outline and the pin side of the bank, so only the
comparison with the specification's table catches it. A missing database, a missing
synthesis report and a report without a chip area each stopped the check with an error
and exit status 1, and ``check-floorplan-routed`` failed in a build folder without a
routed database.

Not checked
-----------

Signal wires above Metal5 on the routed database are left to sign-off's routing check,
whose limit ``top_layer`` is Metal5, and are not checked again here.
