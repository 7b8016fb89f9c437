Closure run
===========

The RTL frozen again at commit d6263b0 (the setup-cause fixes and the 49 clock gates) taken by
``make signoff`` from a fresh clone with an empty build folder, on 8 threads, with the flow fixes
of runs 109 and 110 and the clock tree's macro lead modelled at placement.

The first pass ran from commit d6263b0 through every stage to the views. Sign-off's Yosys then
refused the final netlist::

   final.v:275647: ERROR: Failed to detect width for identifier \macro_input_23!

The ECO stage had named the net behind each new macro pin buffer after the buffer itself, and a
Verilog net and instance may not share a name. Commit 3bbe6c7 gives the net a suffix. The same
build folder was brought to that commit and ``make signoff`` ran again. Only the ECO stage's inputs
had changed, so it reran from the ECO on, and every earlier stage is the first pass's.

Flow
----

========================= ============ ==============================================
stage                     time         result
========================= ============ ==============================================
synthesis                 2 min        62,042 cells, 1,021,346 um2
floorplan, placement      17 min       utilization 50.9%; setup -0.635 ns, TNS -41.9 ns
                                       with the macros' 0.6 ns lead
clock tree and repair     31 min       setup -0.451 ns, TNS -17.2 ns, hold +0.129 /
                                       +0.050 ns (estimates); macro leads 0.57 to 0.61 ns
global route and repair   16 min       overflow 0; routed estimate -0.561 ns, after repair
                                       -0.503 ns, TNS -89.8 ns
detailed route            59 min       0 violations, two antenna rounds
ECO                       31 min       see below
========================= ============ ==============================================

Stage times are from the end of each stage's log.

::

   eco: routed, slow corner setup WNS -0.590 ns, TNS -42.017 ns, hold WNS -0.122 ns, TNS -1.196 ns
   eco: routed, fast corner setup WNS 2.478 ns, TNS 0.000 ns, hold WNS -0.165 ns, TNS -10.146 ns
   eco: routed, 20 slew, 36 capacitance and 30 fanout violations
   eco: 111 macro inputs buffered at their pins
   eco: sized, slow corner setup WNS -0.376 ns
   eco: buffered, slow corner setup WNS -0.213 ns
   eco: 994 cells added or resized
   eco: 2826 nets changed, routing them again
   eco: after repair, slow corner setup WNS -0.435 ns, TNS -39.747 ns, hold WNS 0.144 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.472 ns, TNS 0.000 ns, hold WNS -0.006 ns, TNS -0.010 ns
   eco: after repair, 0 slew, 12 capacitance and 16 fanout violations

The fanout misses left after the ECO are clock drivers that the tree builder made: the fabric
clock's first buffer (32 sinks), ``clock_memory_west`` (27) and the root buffer below each slot
accumulator's clock gate (16).

Sign-off
--------

The sign-off run of ``make signoff`` ended::

   SIGNOFF FAIL quail_lsc (not signed off): 26 passed; failed: drc; open: slack, electrical

The DRC check found no marker, and it failed only because the two grid rows of runs 106 and 107
(TV1 and M5.b at x = 628 um) still stood in ``signoff/pending`` with nothing under them. The rows
were removed after the run. ``runs/signoff.csv`` holds this run's figures (``--record``).

============================== ================================ ================================
item                           run 111 (RTL 749c094)            run 112 (RTL d6263b0)
============================== ================================ ================================
setup, func and mbist, slow    -1.426 ns, 1,091 endpoints,      -0.495 ns, 273 endpoints,
                               434.9 ns in all                  29.27 ns in all
setup, shift                   +2.545 ns                        +2.811 ns
hold, worst                    +0.035 ns                        +0.009 ns
power, load phase              191.8 mW (40.3 clock tree)       168.7 mW (32.1 clock tree)
IR drop, worst rail            0.58%                            0.62%
current density (own script)   pass                             pass, worst Metal5 59% of the
                                                                held limit
DRC                            25 grid via markers              0
slew / capacitance / fanout    61 / 59 / 1 pins                 18 / 24 / 14 pins
clocks                         1 pin over the clock slew        pass (clock slew 70 ps)
mutants, all / control         29 of 30 / 17 of 20              28 of 30 / 19 of 20
============================== ================================ ================================

The clock gates took 8.2 mW from the clock tree and 23 mW in all from the load phase. The worst
setup paths now fall into five groups: the divider's MA registers from the EX function decode
(``alu.branch_funct[0]`` to ``divider.residual_ma[88]``, -0.495 ns), the register files' write port
(``wb_control[2]`` to ``rs1_check_bank`` ``A_DIN`` and ``A_MEN``, -0.465 ns), where the macros' 0.6 ns
clock lead takes its share of the period, the data banks' late return into WB (-0.392 ns), the
divider's fourth to fifth cycle (-0.388 ns) and the multiplier from ``ex_valid`` (-0.311 ns). The
bank macros' ``A_WEN`` and ``A_REN`` of design review E1 now have positive slack with the routed
clock.

The remaining electrical misses have three causes. The SRAM outputs ``A_DOUT`` and ``B_DOUT`` drive
up to 84.6 fF against the macro's 64 fF, since the ECO buffers macro inputs at their pins but not
outputs. The clock tree's root buffers of the fabric clock (32 sinks) and of each slot
accumulator's clock gate (16) exceed the fanout of 8, because the tree builder inserts no buffer on
a tree shorter than its 300 um buffer distance. ``clock_memory_west`` drives its 8 macro taps and 19
antenna diodes that detailed routing added. A trial of the clock tree stage with a branching-point
buffer distance of 30 um cleared every clock fanout miss at the tree, but added 775 buffers and took
setup after the tree's repair from -0.451 to -0.595 ns, so it was not kept. Splitting only the
trees over the limit is the next step.

The project's own checks ran after sign-off in the same ``make signoff``. The four-state reset
check, the scan flush on the final netlist (chains of 1,667 and 1,668 flops and the fabric chain of
152), current density, the SRAM reset check and the routed floorplan check pass. The clock trunk
check fails on one segment::

   check_clock_trunk: clock_junction_west_out: a Metal2 segment 0.200 um wide at (704.540, 869.300), away from any pin

Run 111 showed the same kind of segment on the same net. There the detailed routing stage had
already laid it, before the ECO, where the router narrows the trunk wire to minimum width along an
L-shaped path into a delay buffer's input pin, and one leg ends about 0.6 um from the pin's box.
``make signoff`` therefore exited with status 2.

How it ran
----------

``make signoff`` did not run in one piece. The first pass stopped at the netlist (above). While
the ECO stage ran again, the first pass's sign-off run, which had not been stopped, went on reading
the layout as it was replaced, so it was stopped, and ``make signoff`` was started once more in the
same build folder at commit 3bbe6c7. Every stage was then up to date, and the command ran the whole
sign-off and the own checks on the layout of the second ECO. The stages before the ECO were built
from a fresh clone with an empty build folder, from inputs of the same content.

Not checked
-----------

The clock tree fix and the buffering of the SRAM outputs are not in this run. The multiply phase of
the peak workload was not run through power and IR on this layout.
