Closure run in one piece
========================

The RTL frozen at commit d6263b0 taken by ``make signoff SIGNOFF_ARGS="-j 10 --record"`` from a
fresh clone of commit e3b0aa8 with an empty build folder, on 8 threads, in one piece. Against run
112 the flow splits every clock tree buffer that drives more than eight sinks right after the tree
is built, and the ECO buffers macro outputs that drive more than 45 fF and every macro input of a
net with one pin over 0.35 ns at their pins. The clock trunk check accepts a router taper within
3 um of a pin, and the timing models declare their supplies as supply pins.

Flow
----

========================= ============ ==============================================
stage                     time         result
========================= ============ ==============================================
synthesis                 1.5 min      62,042 cells (the same netlist as run 112)
floorplan, placement      17 min       utilization 50.9%; setup -0.635 ns, TNS -41.9 ns,
                                       as in run 112
clock tree and repair     31 min       16 tree buffers split off for fanout; setup
                                       -0.451 ns, TNS -17.4 ns, hold +0.129 / +0.050 ns
                                       (estimates); macro leads 0.58 to 0.61 ns
global route and repair   14 min       overflow 0; 0 fanout misses before repair (run
                                       112: 14); after repair -0.467 ns, TNS -82.1 ns
detailed route            34 min       0 violations
ECO                       26 min       see below
fill, GDS, views          6 min
========================= ============ ==============================================

Stage times are from the logs' file times. The ECO stage's own lines::

   eco: routed, slow corner setup WNS -0.668 ns, TNS -45.799 ns, hold WNS -0.137 ns, TNS -1.510 ns
   eco: routed, fast corner setup WNS 2.453 ns, TNS 0.000 ns, hold WNS -0.183 ns, TNS -22.769 ns
   eco: routed, 10 slew, 34 capacitance and 16 fanout violations
   eco: 190 macro outputs buffered at their pins
   eco: 365 macro inputs buffered at their pins
   eco: sized, slow corner setup WNS -0.526 ns
   eco: buffered, slow corner setup WNS -0.317 ns
   eco: 1341 cells added or resized
   eco: 3321 nets changed, routing them again
   eco: after repair, slow corner setup WNS -0.577 ns, TNS -33.797 ns, hold WNS 0.131 ns, TNS 0.000 ns
   eco: after repair, fast corner setup WNS 2.454 ns, TNS 0.000 ns, hold WNS -0.021 ns, TNS -0.021 ns
   eco: after repair, 10 slew, 1 capacitance and 5 fanout violations

Detailed routing gave a worse start than run 112's (-0.668 against -0.590 ns) from the same
placement and a clock tree that differs only in the 16 split buffers.

Sign-off
--------

The sign-off run of ``make signoff`` ended::

   SIGNOFF FAIL quail_lsc (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

============================== ================================ ================================
item                           run 112                          run 113
============================== ================================ ================================
setup, func and mbist, slow    -0.495 ns, 273 endpoints,        -0.735 ns, 243 endpoints,
                               29.27 ns in all                  27.38 ns in all
setup, shift                   +2.811 ns                        +2.906 ns
hold, worst                    +0.009 ns                        -0.0015 ns (one endpoint, fast)
power, load phase              168.7 mW (32.1 clock tree)       168.9 mW (32.1 clock tree)
IR drop, VDD / VSS             0.56% / 0.62%                    0.55% / 0.53%
current density (own script)   pass, Metal5 59%                 pass, Metal5 59%; heaviest tap
                                                                38.6 mA at 1.25 times
DRC, LVS, antennas             0, pass, pass                    0, pass, pass
slew / capacitance / fanout    18 / 24 / 14 pins                10 / 1 / 0 pins, all on one net
clock slew, port skew          70 ps, 0.343 ns                  71 ps, 0.326 ns
clock trunk (own check)        one narrow segment               pass
mutants, coverage              28/30, 19/20; 99.86%, 99.60%     the same
============================== ================================ ================================

``runs/signoff.csv`` holds this run's figures (``--record``). Every project check after sign-off
passed: the four-state reset check, the scan flush of all eight chains on the final netlist (1,667
and 1,668 flops, and 152 on the fabric chain), current density, the SRAM reset check, the clock
trunk rule, the routed floorplan check and the views read-back. ``make signoff`` exited with status
2 on the sign-off verdict alone.

The electrical fixes reached their causes. No SRAM input is over its slew limit, no SRAM output over
its capacitance limit and no clock buffer over its fanout limit. What is left is one net that the
ECO made::

   slew/func/slow_1p08V_125C: 10 pins over; worst place32817/A 3.174 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout572/X 503.1 fF (at most 300)

``fanout572`` is an ``sg13g2_buf_1`` that the ECO's ``repair_design`` put on the BIST sequencer's
broadcast address bit 0, in front of four loads and four antenna diodes spread over about 1 mm. The
timer counts the diodes as fanout where sign-off does not, and a net that the ECO makes has no
parasitics until it is routed, so the buffer was chosen on its pin loads alone.

The hold miss is one path at the fast corner in every mode::

   hold/func/fast_1p32V_m40C: -0.001453 ns, rs1_check_bank.bist_addr[3] to rs1_check_bank.macro/A_BIST_ADDR[3]

The ECO repairs hold with 30 ps of margin before the changed nets are routed again, and its own
extraction after routing already read -0.021 ns at the fast corner. No pending row covered hold, so
the run ended FAIL rather than OPEN.

Setup is 0.24 ns worse than run 112 with the same five groups of paths. The divider's MA registers
from the EX function decode lead (``alu.branch_funct[0]`` to ``divider.residual_ma[92]``, -0.735 ns),
then the register file's write port (``wb_control[2]`` to ``rs1_check_bank``, -0.524 ns). Placement
and the tree's repair are the same as run 112's, so the difference comes from the routes of these
paths, and the RTL path has no margin to absorb it.

``signoff run signoff/quail_lsc.toml --release -j 4`` ran on the same build after the views were
written and ended ``SIGNOFF FAIL quail_lsc (not signed off): 28 passed; failed: slack, electrical``,
since a release allows nothing open.

Found while reading the results
-------------------------------

Sign-off's timing reads the flow platform's cell Liberty (revision 0.1.3), and the flow reads the
kit's (revision 0.1.4). With the kit's views and sign-off's slow parasitics, run 112's layout read
-0.668 ns where sign-off read -0.495 ns (``make port-timing`` on run 112's build, before it was set
to sign-off's Liberty). The flow's own slack is therefore pessimistic, and the timing models written
by ``make views`` use the kit's revision.

Afterwards
----------

The ECO at commit c77f582 repairs the design rules once more on placement estimates after the
timing repairs and repairs hold with 60 ps of margin. Run 114 tried it on this run's routed database
with sign-off's slack and electrical checks only: no electrical miss, hold +0.076 ns, setup
unchanged.
