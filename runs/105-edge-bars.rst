Edge bars in the supply grid
============================

The grid of run 007 feeds each rail only at six TopMetal1 taps, on the ends of the straps at
W/6, W/2 and 5W/6 on the north and south edges. Every other strap reaches a tap only sideways,
through the Metal5 straps and the Metal1 followpins, so the drop and the current on those thin
layers grow with the distance from the taps. Row D9 of the design review gives the fix that this
run puts into the floorplan: a TopMetal1 bar per rail along each edge that joins every strap of
that rail.

Change
------

The floorplan builds the grid as before and then adds the bars in the 22.68 um die margin,
clear of the rows and of the code banks' Metal5 stripes. At the south edge the VDD bar (10 um,
as deep as the taps) runs outside the VSS bar (6 um); at the north edge VSS is outside, so both
rails get the same grid. The outer rail's straps are cut around the inner bar and cross it on a
Metal5 bar of the outer rail, 19.5 um deep along the whole edge. The outer bar passes under the
inner rail's three taps on the same Metal5 bar, so the inner rail's tap straps stay whole. The
inner rail's other straps end on the inner bar. TopVia1 arrays join the Metal5 bar to the outer
bar at every strap of the outer rail and beside each tap gap, and to each cut strap above the
inner bar. The taps, their pins and sign-off's feed points do not move, so ``[power] sources``
is unchanged. The floorplan now checks both rails with ``check_power_grid``::

   grid: south edge, VDD bar outside, VSS inside, 46 VDD straps bridged, 9432 TopVia1 cuts
   grid: north edge, VSS bar outside, VDD inside, 46 VSS straps bridged, 9432 TopVia1 cuts
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

On the same database with the south Metal5 bar removed, which leaves the VDD bar east of the
last south tap floating, the check stops the session::

   [ERROR PSM-0069] Check connectivity failed on VDD.

Analysis
--------

Both grids were analysed with OpenROAD's ``analyze_power_grid`` on the same global placement
(synthesis of this commit's RTL, 67,602 cells), legalized with ``detailed_placement`` in the
analysis session only. The sources are the six tap pins of each rail, 16 by 10 um. No workload
power exists yet, so the currents follow an assumed 170 mW in all, the middle of D8's range:
the 16 macros at the specification's datasheet figures (94.5 mW, 10.4 mW for each 256x32
register file macro, 5.6 mW for each 256x16 and 3.8 mW for each 256x48 bank) and 75.5 mW for
the standard cells, spread as OpenSTA's typical-corner power at an input activity of 0.1 and
scaled to that sum. The solving session reads no Liberty. In a first try with the views read,
the taps carried 519 mA per rail, the sum of OpenSTA's own estimate (453 mW) and the powers set
for each instance. Current density comes from ``scripts/current_density.py`` on the solver's
segment currents, at 1.25 times::

   Net VDD   Worstcase IR drop: 1.26e-02 V   Percentage drop : 1.05 %     (present grid)
   Net VSS   Worstcase IR drop: 1.41e-02 V   Percentage drop : 1.17 %
   current_density: FAIL 11 items over 60% of the LEF's limit at 1.25 times the current

   Net VDD   Worstcase IR drop: 7.47e-03 V   Percentage drop : 0.62 %     (edge bars)
   Net VSS   Worstcase IR drop: 7.48e-03 V   Percentage drop : 0.62 %
   current_density: PASS

===================================================== ================ ================
run 105, at an assumed 170 mW unless stated           present grid     edge bars
===================================================== ================ ================
worst drop VDD, VSS at 150 mW                         10.0, 11.1 mV    5.8, 5.7 mV
worst drop VDD, VSS                                   12.6, 14.1 mV    7.5, 7.5 mV
worst drop VDD, VSS at 180 mW                         13.9, 15.6 mV    8.3, 8.4 mV
mean drop VDD, VSS                                    7.4, 7.9 mV      3.3, 3.3 mV
worst Metal1 rail, share of the allowed density       73%, 97%         51%, 49%
worst Via1 to Via4 stack (two cuts)                   38%, 38%         22%, 25%
worst Metal5                                          125%, 111%       60%, 41%
worst TopVia1                                         23%, 21%         26%, 33%
worst TopMetal1                                       27%, 26%         18%, 15%
heaviest tap at 1.25 times, VDD, VSS                  39.1, 37.4 mA    39.4, 34.9 mA
lightest tap at 1.25 times, VDD, VSS                  15.1, 16.0 mA    21.6, 19.1 mA
===================================================== ================ ================

At 150 and 180 mW only the standard cells' share changes (55.5 and 85.5 mW), and the macros
stay at 94.5 mW. The allowed density is the specification's 60% of the technology LEF's limit,
and a tap's current is the current that leaves its pin. Without the bars the eleven items over
the limit are Metal5: the code banks' 3 um stripes next to the outer taps (up to 125%) and the
2.5 um core straps beside the middle taps. With the bars the worst item is the same code bank
stripe at 60%, and the middle taps take a larger share of the current. At 180 mW that stripe
reaches 63% and the worst Metal1 rail 58%, and ``current_density.py`` still passes.

The worst drop lies in the logic north-east of the north data bank pair (1,581, 1,456 um on
VDD) for both grids, where the standard cells are densest by this estimate, and not over the
outer register file column of pipeline 1, where D9's mesh put it. Without the bars this
analysis also finds less drop than the mesh (11.1 mV at 150 mW against 18.5 mV), probably
because the two spread the power differently. Neither has the workload's. With the bars the
worst register file macro pin drops 4.0 mV at 170 mW. The worst drop of 7.5 mV per rail is
close to D9's estimate of 7.8 to 8.5 mV and is 39% of the 19.2 mV limit. The drop scales with
the current, so with the same spread of power the limit would be reached near 430 mW.

Global placement ran once with the new grid (``make global_place``) and gave the same
placement as before the change. ``make check-floorplan``, ``make ci-flow`` and ``make early``
pass on it.

Not checked
-----------

- Sign-off's IR check, which needs the workload's power on the routed layout. The figures
  here are estimates from an assumed power, a global placement and the floorplan's grid. The
  routing stage keeps only one row in four of the supply vias over the turned macros, which
  this analysis does not include.
- Design rules of the new shapes. A scratch check of the supply shapes within 45 um of the
  north and south edges found no TopMetal1 of the two rails closer than 1.64 um and no TopVia1
  cuts closer than 0.42 um. It found 100 Metal5 pairs of the two rails closer than 0.6 um both
  with and without the bars, so none of them involves a bar. TopMetal1 reached at most 66% in a
  200 um window against the kit's 70%. The router's checker and the kit's deck have not seen
  the bars.
- ``scripts/current_density.py`` counts a tap's current over a square of the wire's width at
  the feed point. On an outer bar that square is 10 um and misses part of the 16 um pin, so
  the script reports those taps low (13.6 mA for VDD at W/6 south against 21.0 mA that leaves
  the pin). Its verdict counts wires and vias and is not affected.
- Detailed routing near the edges, where the Metal5 bars close Metal5 in the margin.
