Grid strap width
================

An estimate of the static drop on the grid of run 006, to see whether the planned grid
can reach the specification's 2% per rail at 1.25 times peak power (1.6% at the
workload's own power). Sign-off's IR check needs the routed layout and the workload's
activity, so OpenROAD's ``analyze_power_grid`` ran on run 006's placement instead, at the
typical corner, with the six taps per rail as the only sources, placement-estimated
wires and every input toggling at 0.1 a cycle. That gave 391 mW, against the plan's
estimate of 150 mW, so these figures are estimates and compare grids rather than judge
the block. The drop scales with the current, so 1.6% at 150 mW is about 4.2% here.

Each variant ripped up the grid of run 006's placement, built it again with other
widths and timed it on the same cells:

======= ================== =============== =========== ===========
variant TopMetal1 straps   Metal5 straps   worst drop  mean drop
======= ================== =============== =========== ===========
run 006 6 um, 4 um apart   every 20 rows   7.30%       39.6 mV
B       12 um              every 20 rows   5.97%       27.6 mV
C       6 um               every 10 rows   6.82%       35.1 mV
I       16 um              every 20 rows   5.46%       23.5 mV
G       16 um              every 10 rows   5.02%       19.9 mV
D       20 um              every 20 rows   5.07%       20.1 mV
E       20 um              every 10 rows   4.66%       16.9 mV
======= ================== =============== =========== ===========

All straps stay one pair every 48th of the die width, so that pairs fall on the taps.
The worst drop sits above the north data pair and east of it (about 1466, 1455 um),
the mean drop is spread over the whole die, and the north half drops more than the south.

Decision
--------

The TopMetal1 straps go to 16 um. At 6 um they covered 21.6% of the die, below the
kit's minimum TopMetal1 density of 25% (rule TM1.c), and 20 um would reach 72%, above
its maximum of 70% (TM1.d). The Metal5 straps stay every 20 rows, since doubling them
gains 0.4% of drop for twice the Metal5 tracks taken from the feed-through and the
crossbar.

Result
------

The flow ran again from synthesis on the RTL of commit 614dd03 with the wider straps::

   floorplan: cells 1057293 um2, macros 1181948 um2, core 2630.88 x 1644.30 um, utilization 51.8%
   grid: VDD taps at x = 427.20 to 443.20 um
   [INFO GPL-1005] Routability final weighted congestion: 1.2678
   Design area 2593908 um^2 60% utilization.
   timing: setup WNS -0.000 ns, TNS -0.000 ns, hold WNS -0.527 ns

One endpoint, ``slot_acc[3][62]`` of pipeline 0, misses by less than a picosecond. The
picture ``doc/layout.png`` is this database, from ``make layout-image``. The same
estimate on this placement::

   Net VDD   Total power : 3.88e-01 W   Worstcase IR drop: 5.33e-02 V   Percentage drop : 4.44 %
   Net VSS   Total power : 3.88e-01 W   Worstcase IR drop: 6.19e-02 V   Percentage drop : 5.16 %

Scaled to 150 mW that is 1.7% on VDD and 2.0% on VSS, so the grid still misses 1.6% by this
estimate.

Fifteen SRAM pins exceeded their 0.6 ns slew limit after the last legalization. A last
``repair_design`` after the second sizing pass, run again on the same global placement,
left one (``rs2_check_bank`` ``A_DIN[0]`` of pipeline 1, 0.61 ns) with the same timing::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   timing: setup WNS -0.000 ns, TNS -0.000 ns, hold WNS -0.527 ns

The taps feed the die only from its north and south edges, and lateral
spreading rests on the thin Metal5 and Metal1 layers: the next step is sign-off's own IR
check at the real workload, then more lateral metal where the map shows it.
